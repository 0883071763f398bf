# Ring-to-mesh and mesh-to-ring register pairs with setup and hold slack, for one level, mode and corner

set root [file normalize [file dirname [info script]]/..]
source $root/flow/common/kit.tcl

proc fail {message} {
  puts stderr "crossings: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL ""]
set mode [setting MODE ""]
set corner [setting CORNER ""]
if {$level ni {lane top} || $mode ni {func_r2 func_r4 scan_shift} || $corner ni {SS FF}} {
  fail "set LEVEL (lane, top), MODE (func_r2, func_r4, scan_shift) and CORNER (SS, FF)"
}
set design r2m_$level
set signoff_dir $root/build/signoff/$design
set db [setting DB $signoff_dir/layout/final.odb]
set spef [setting SPEF $signoff_dir/parasitics/$corner.spef]
set sdc [setting SDC $root/constraints/${design}_$mode.sdc]
set out [setting OUT $root/build/crossings/${design}_${mode}_$corner.tsv]

# Views
set view [string tolower $corner]
foreach file [kit_liberty_files $view] {
  read_liberty $file
}
if {$level eq "top"} {
  read_liberty $kit_dir/lib/NLDM/fakeram7_64x256.lib
  set lane_lib [setting LANE_LIB $root/build/lane/abstract/r2m_lane_$view.lib]
  if {![file exists $lane_lib]} {
    fail "no timing view of the lane at $lane_lib"
  }
  read_liberty $lane_lib
}
if {![file exists $db]} {
  fail "no database at $db"
}
read_db $db

# Parasitics and constraints
# The SDC holds scan_en by case analysis only when SIGNOFF_MODE is set, as sign-off does.
set ::env(SIGNOFF_MODE) $mode
if {[file exists $spef]} {
  read_spef $spef
  set ::clock_tree_built 1
} else {
  set spef none
}
read_sdc $sdc

# Clock gates held open
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1 (every gate in scan_shift), so
# the registers behind it would go unclocked. Marking the held pin as rising only keeps the gate open.
foreach gate [get_cells *] {
  if {![string match ICG* [get_property $gate ref_name]]} continue
  foreach name {ENA SE} {
    set pin [get_pins [get_full_name $gate]/$name]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_case_analysis rising $pin
    }
  }
}

# In scan_shift the top's divider gate passes clk_ring itself. We name its output clk_mesh here only to tell
# the two trees apart, with the same edges and the latency through the gate.
set mesh_gate u_clock_div.u_mesh_gate.u_icg/GCLK
if {$level eq "top" && ![llength [get_clocks -quiet clk_mesh]]} {
  create_generated_clock -name clk_mesh -source [get_ports clk_ring] -master_clock clk_ring -combinational \
    [get_pins $mesh_gate]
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [get_clocks clk_mesh]
  }
}

foreach clock {clk_ring clk_mesh} {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "$mode defines no $clock, so its crossings can't be listed"
  }
}

set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins have no clock, among them [lrange $unclocked 0 2]"
}

# Pairs: launch register, capture pin, worst slack
# Paths are enumerated up to 256 for each capture pin. Where a pin reaches that count, its other launch
# registers are taken from its fan-in and timed one by one, so that no pair is left out.
set per_endpoint 256

proc launch_registers {endpoint clock} {
  set registers {}
  foreach pin [get_fanin -to $endpoint -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    foreach launch_clock [get_property $pin clocks] {
      if {[get_name $launch_clock] eq $clock} {
        lappend registers $pin
      }
    }
  }
  return $registers
}

proc worst {pairs key slack} {
  if {![dict exists $pairs $key] || $slack < [dict get $pairs $key]} {
    dict set pairs $key $slack
  }
  return $pairs
}

proc crossing_slacks {from to delay} {
  global per_endpoint
  set pairs {}
  set counts {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                  -group_path_count 100000000 -endpoint_path_count $per_endpoint -unique_paths_to_endpoint] {
    if {[[$path pin] is_top_level_port]} continue
    set endpoint [get_full_name [$path pin]]
    dict incr counts $endpoint
    set start [get_property $path startpoint]
    if {[$start is_top_level_port]} continue
    set key [list [get_full_name [$start instance]] $endpoint]
    set pairs [worst $pairs $key [sta::time_sta_ui [$path slack]]]
  }
  dict for {endpoint count} $counts {
    if {$count < $per_endpoint} continue
    foreach start [launch_registers [get_pins $endpoint] $from] {
      set key [list [get_full_name [$start instance]] $endpoint]
      if {[dict exists $pairs $key]} continue
      foreach path [find_timing_paths -from $start -to [get_pins $endpoint] -path_delay $delay] {
        set pairs [worst $pairs $key [sta::time_sta_ui [$path slack]]]
      }
    }
  }
  return $pairs
}

# Both directions, setup and hold
file mkdir [file dirname $out]
set report [open $out w]
puts $report "# generated by scripts/crossings.tcl: $design $mode $corner, $db, parasitics $spef"
puts $report "direction\tlaunch\tcapture\tsetup_ps\thold_ps"
set missing 0

foreach {direction from to} {ring_to_mesh clk_ring clk_mesh mesh_to_ring clk_mesh clk_ring} {
  set setup [crossing_slacks $from $to max]
  set hold [crossing_slacks $from $to min]
  set keys [lsort -unique [concat [dict keys $setup] [dict keys $hold]]]
  if {![llength $keys]} {
    fail "$mode has no $direction register pairs"
  }

  set worst_setup inf
  set worst_hold inf
  foreach key $keys {
    set row [list $direction {*}$key]
    foreach {slacks name} [list $setup worst_setup $hold worst_hold] {
      if {[dict exists $slacks $key]} {
        set slack [dict get $slacks $key]
        lappend row [format %.1f $slack]
        set $name [expr {min([set $name], $slack)}]
      } else {
        lappend row -
        incr missing
      }
    }
    puts $report [join $row \t]
  }
  puts [format "%-13s %6d pairs  worst setup %8.1f ps  worst hold %8.1f ps" \
          $direction [llength $keys] $worst_setup $worst_hold]
}

close $report
puts "crossings: $out"
if {$missing} {
  fail "$missing pairs have no setup or no hold check (marked - in $out)"
}
