# Both levels in one sta session for one mode and corner, then the checks named in CHECKS

set root [file normalize [file dirname [info script]]/..]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source $root/flow/common/kit.tcl

set ::failures {}

proc check_fail {check message} {
  puts "FAIL $check: $message"
  lappend ::failures "$check: $message"
}

proc stop {message} {
  puts "FAIL flat-session: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Settings
set mode [setting MODE ""]
set corner [setting CORNER ""]
if {$mode ni {func_r2 func_r4 scan_shift} || $corner ni {SS FF}} {
  stop "set MODE (func_r2, func_r4, scan_shift) and CORNER (SS, FF)"
}
set lane_netlist [setting LANE_NETLIST $root/build/lane/final/r2m_lane.v]
set lane_spef [setting LANE_SPEF $root/build/lane/final/r2m_lane.spef]
set top_netlist [setting TOP_NETLIST $root/build/top/final/r2m_top.v]
set top_spef [setting TOP_SPEF $root/build/top/final/r2m_top.spef]
set sdc [setting SDC $root/constraints/r2m_top_$mode.sdc]
set lane_instances [setting LANE_INSTANCES {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}]
set out_dir [setting OUT $root/build/hierarchy]
# Nets that no SPEF annotates (constants and the like) may make up at most this share
set unannotated_limit [setting UNANNOTATED_LIMIT 0.001]

set sram_lib $kit_dir/lib/NLDM/fakeram7_64x256.lib
foreach file [list $lane_netlist $lane_spef $top_netlist $top_spef $sdc $sram_lib] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}
file mkdir $out_dir
puts "flat-session: $mode $corner, top $top_netlist ($top_spef), lane $lane_netlist ($lane_spef), $sdc"

# Views
suppress_msg 1212 1111
set view [string tolower $corner]
foreach file [kit_liberty_files $view] {
  read_liberty $file
}
read_liberty $sram_lib

# Netlists
read_verilog $lane_netlist
read_verilog $top_netlist
link_design r2m_top

set found_lanes {}
foreach cell [get_cells -quiet -filter "ref_name == r2m_lane" *] {
  lappend found_lanes [get_full_name $cell]
}
set found_lanes [lsort $found_lanes]
if {$found_lanes ne [lsort $lane_instances]} {
  stop "the top holds lane instances {$found_lanes}, expected {$lane_instances}"
}

# Parasitics
# The lane's SPEF is read once for every copy, with the copy's instance path.
if {[catch {read_spef $top_spef} message]} {
  stop "can't read $top_spef: $message"
}
foreach lane $lane_instances {
  if {[catch {read_spef -path $lane $lane_spef} message]} {
    stop "can't read $lane_spef for $lane: $message"
  }
}

# Annotation
# A driver whose net has no load (a clock tree's dummy load, an unused input port) has no wire to extract,
# so only drivers with a load count against the limit.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "can't parse the parasitic annotation report"
}
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    stop "can't find the unannotated driver $name"
  }
  set loaded 0
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      set loaded 1
    }
  }
  $edges finish
  if {$loaded} {
    lappend missing $name
  }
}
set nets [llength [get_nets -hierarchical *]]
set unannotated_share [expr {double([llength $missing]) / max($nets, 1)}]
puts [format "flat-session: %d nets, %d drivers unannotated (%d of them with loads, %.3f%%)" \
        $nets [expr {$unannotated + $partial}] [llength $missing] [expr {100 * $unannotated_share}]]
if {$unannotated_share > $unannotated_limit} {
  stop [format "%.3f%% of the loaded nets lack parasitics, more than %.3f%%, among them %s" \
          [expr {100 * $unannotated_share}] [expr {100 * $unannotated_limit}] [lrange $missing 0 4]]
}

# Constraints
# The SDC holds scan_en by case analysis only when SIGNOFF_MODE is set, as sign-off does.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc

# Clock gates held open
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1 (every gate in scan_shift), so the
# registers behind it would go unclocked. Marking the held pin as rising only keeps the gate open.
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
  foreach name {ENA SE} {
    set pin [get_pins [get_full_name $gate]/$name]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_case_analysis rising $pin
    }
  }
}

# Every register and SRAM clocked
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] register clock pins have no clock, among them [lrange $unclocked 0 2]"
}

# Crossing endpoints
# Each capturing pin of a crossing is listed with its worst path, whose startpoint names the launching register.
# The skew and crossing checks share the result. Ports are left out, because the port budgets cover them.
set crossings {}

# capture pin name -> {launch instance, slack in ps, capture pin}
# A path end lives only until the next find_timing_paths, so each result is copied out before the next query.
proc crossing_endpoints {from to delay} {
  global crossings
  if {![dict exists $crossings $from,$to,$delay]} {
    set endpoints {}
    set port_launched {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                    -group_path_count 100000000 -endpoint_path_count 1] {
      set pin [$path pin]
      if {[$pin is_top_level_port]} continue
      set start [get_property $path startpoint]
      if {[$start is_top_level_port]} {
        lappend port_launched $pin
        continue
      }
      dict set endpoints [get_full_name $pin] \
        [list [get_full_name [$start instance]] [sta::time_sta_ui [$path slack]] $pin]
    }

    # Where a port launches the worst path, the worst one from a register of the launching clock is looked up
    # on its own, if the pin's fan-in holds such a register.
    foreach pin $port_launched {
      set registers 0
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {![$start is_top_level_port] && $from in [lmap clock [get_property $start clocks] {get_name $clock}]} {
          incr registers
        }
      }
      if {!$registers} continue
      foreach path [find_timing_paths -from [get_clocks $from] -to $pin -path_delay $delay \
                      -endpoint_path_count 50 -group_path_count 50] {
        set start [get_property $path startpoint]
        if {![$start is_top_level_port]} {
          dict set endpoints [get_full_name $pin] \
            [list [get_full_name [$start instance]] [sta::time_sta_ui [$path slack]] $pin]
          break
        }
      }
    }
    dict set crossings $from,$to,$delay $endpoints
  }
  return [dict get $crossings $from,$to,$delay]
}

# Checks
set checks {flat_timing clock_tree_hierarchy crossings_flat}
if {[info exists ::env(CHECKS)]} {
  set checks $::env(CHECKS)
}
foreach check $checks {
  source $root/scripts/$check.tcl
}
if {[llength $::failures]} {
  puts "flat-session: [llength $::failures] failures in $mode $corner"
  exit 1
}
puts "flat-session: $mode $corner passed"
