# r2m_top clock tree: the divider's gate at the root, matched lane spines, SRAMs on the register tree
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/kit.tcl
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/clock_domains.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/views.tcl

read_top_libs {ss ff}
read_db $::env(STAGE_INPUT)
read_flow_sdc $::env(SDC_FILE) $scan_enable
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set stage_dir [file dirname $::env(STAGE_OUTPUT)]

# The platform estimates clock wires at 51 ohm/um, against about 19 on M5.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts macros without an insertion delay on the lanes' tree,
# ahead of the registers. The SRAMs come off the clock here and join the
# register tree of their own queue once it is built.
set sram_clocks {}
foreach sram [sram_insts] {
  set iterm [$sram findITerm clk]
  if {[[$iterm getNet] getName] ne "clk_ring"} {
    error "[$sram getName]/clk is on [[$iterm getNet] getName], not clk_ring"
  }
  $iterm disconnect
  lappend sram_clocks $sram
}

# Root
# The divider's gate takes clk_ring from the port. Behind the port and behind
# the gate, one buffer drives the top's own registers, and for clk_mesh
# another drives the queues' and ports' clock gates: at the leaves of the
# register tree those gates put the 3,600 gated flops about 200 ps behind the
# rest. Each branch is balanced apart below. Sinks that share one spot lost
# their connection in the tree builder, so the buffers stand apart.
proc add_clock_buffer {name input_net place dx dy} {
  global db clock_root_buffer
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [$db findMaster $clock_root_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lassign $place x y
  $inst setLocation [expr {$x + [ord::microns_to_dbu $dx]}] [expr {$y + [ord::microns_to_dbu $dy]}]
  $inst setPlacementStatus PLACED
  return $net
}

# The lanes' clock pins come off the clock too, and get a spine of their own
# once the tree is built. Left to the tree builder, the east half of the
# lanes' tree climbed a channel to the north strip and back, and reached
# lanes 6 and 7 up to 150 ps after lane 2.
set gate [$block findInst $mesh_gate]
set gate_place [$gate getLocation]
set sources [dict create clk_ring [[$block findBTerm clk_ring] getNet] clk_mesh [[$gate findITerm GCLK] getNet]]
set lane_pins {}
set branches {}
set offset 0
dict for {clock source} $sources {
  set nets [dict create registers [add_clock_buffer ${clock}_registers $source $gate_place $offset -2.0]]
  if {$clock eq "clk_mesh"} {
    dict set nets gates [add_clock_buffer ${clock}_gates $source $gate_place $offset -5.0]
  }
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $gate || [string match ${clock}_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    $iterm disconnect
    if {$master eq "r2m_lane"} {
      dict lappend lane_pins $clock $iterm
    } elseif {[string match ICG* $master] && [dict exists $nets gates]} {
      $iterm connect [dict get $nets gates]
    } else {
      $iterm connect [dict get $nets registers]
    }
  }
  puts "$clock: [llength [dict get $lane_pins $clock]] lane pins for the spine"
  lappend branches $clock lanes
  dict for {branch net} $nets {
    puts "$clock: [expr {[llength [$net getITerms]] - 1}] sinks on the branch of the $branch"
    lappend branches $clock $branch
  }
  set offset 2.0
}

# Tree
# The builder's own balancing of the lanes' views against the registers put
# a chain of 14 delay buffers on the root, so it is switched off and the
# branches are balanced below.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Root buffers
# The builder puts two buffers between the port and the gate, and two between
# the gate and the branches. With both corners loaded, the timer gives the
# divided clock the slow corner's latency up to the gate at the fast corner
# too, which showed 50 ps of false hold misses from clk_ring to clk_mesh and
# hid as much on the way back. The port and the gate drive their three
# branch buffers directly instead.
proc bypass_root {source heads} {
  set block [ord::get_db_block]
  set removed {}
  foreach head $heads {
    set net [$head getNet]
    while {$net ne $source} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "[[$head getInst] getName] does not lead back to [$source getName] through buffers"
      }
      dict set removed $driver 1
      set net [[$driver findITerm A] getNet]
    }
    $head disconnect
    $head connect $source
  }
  # A dummy load that the builder hung on a root net goes with it
  foreach inst [dict keys $removed] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {[dict exists $removed $load]} continue
      set used 0
      foreach other [$load getITerms] {
        if {$other ne $iterm && [$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {$used} {
        error "[$load getName] still hangs on the root net [$output getName]"
      }
      odb::dbInst_destroy $load
    }
    odb::dbNet_destroy $output
  }
  puts "[$source getName]: [dict size $removed] root buffers taken out"
}

bypass_root [dict get $sources clk_ring] [list [$gate findITerm CLK] [[$block findInst clk_ring_registers] findITerm A]]
bypass_root [dict get $sources clk_mesh] [list [[$block findInst clk_mesh_registers] findITerm A] \
  [[$block findInst clk_mesh_gates] findITerm A]]

# Lane spines
# Each clock runs east and west along the strip between the SRAM row and the
# lanes, as a binary tree whose halves mirror each other: every branch point
# sits at the middle of the pins it serves, and every wire is cut into equal
# pieces of at most 50 um by repeaters. Both clocks get the same tree, a row
# apart, so every lane pin of either clock sees the same cells and wire.
set sram_top 0
foreach sram [sram_insts] {
  set sram_top [expr {max($sram_top, [[$sram getBBox] yMax])}]
}
set lane_bottom [[[lindex [lane_insts] 0] getBBox] yMin]
set spine_y [expr {($sram_top + $lane_bottom) / 2}]
set spine_buffers 0

proc spine_wire {name net from to y pieces} {
  global spine_buffers
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set x [expr {round($from + ($to - $from) * $piece / double($pieces))}]
    set net [add_clock_buffer ${name}_$piece $net [list $x $y] 0 0]
    incr spine_buffers
  }
  return $net
}

# Both halves of a branch get as many repeaters as the longer one needs
proc spine {name net from pins y} {
  global spine_piece
  if {[llength $pins] == 1} {
    [lindex $pins 0 0] connect $net
    return
  }
  set half [expr {[llength $pins] / 2}]
  set parts [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]]
  set middles [lmap part $parts {
    expr {round([tcl::mathop::+ {*}[lmap pin $part {lindex $pin 1}]] / double([llength $part]))}
  }]
  set longest [tcl::mathfunc::max {*}[lmap middle $middles {expr {abs($middle - $from)}}]]
  set pieces [expr {max(1, int(ceil($longest / double([ord::microns_to_dbu $spine_piece]))))}]
  foreach side {0 1} part $parts middle $middles {
    spine ${name}$side [spine_wire ${name}$side $net $from $middle $y $pieces] $middle $part $y
  }
}

set spine_row [ord::microns_to_dbu 0.54]
set row 0
dict for {clock pins} $lane_pins {
  set points [lsort -integer -index 1 [lmap iterm $pins {list $iterm [lindex [$iterm getAvgXY] 1]}]]
  set y [expr {round($spine_y + ($row - 0.5) * $spine_row)}]
  set root [add_clock_buffer ${clock}_lanes [dict get $sources $clock] $gate_place 0 0]
  set root_x [lindex $gate_place 0]
  [$block findInst ${clock}_lanes] setLocation $root_x $y
  spine ${clock}_spine_ $root $root_x $points $y
  incr row
}
puts "lane spines: $spine_buffers buffers"
detailed_placement
estimate_parasitics -placement

# SRAMs on the register tree
# Each SRAM takes the net of the nearest leaf buffer that clocks clk_ring
# registers. The leaf of its own queue's nearest register could lie 100 um
# away and left 200 ps of wire on the SRAM's clock.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[clock_domain $clock_pin $clock_roots] ne "clk_ring"} continue
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      dict set leaves $iterm 1
    }
  }
}
foreach sram $sram_clocks {
  lassign [[$sram findITerm clk] getAvgXY] found sram_x sram_y
  set best ""
  foreach leaf [dict keys $leaves] {
    lassign [$leaf getAvgXY] found x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clk_ring leaf buffer for [$sram getName]"
  }
  [$sram findITerm clk] connect [$best getNet]
  puts [format "%s/clk on %s, %.1f um from its buffer" [$sram getName] [[$best getNet] getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
estimate_parasitics -placement

# Balance
# The lanes' pins of both clocks are brought to one arrival, and the mean
# arrival at each branch's registers to that plus the mean of the lane view's
# own two latencies, so that the top's registers and the lanes' see the clock
# together. Delay buffers go in front of a branch's first buffer.
proc lane_pin_mean {clock} {
  set arrivals [lmap lane [lane_insts] {pin_clock_arrival [$lane getName]/$clock $clock ss}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Register clock pins below a branch's buffer, through buffers and gates
proc branch_registers {buffer} {
  set block [ord::get_db_block]
  set pins {}
  set nets [list [[[$block findInst $buffer] findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        dict set pins $iterm 1
      } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc branch_mean {clock pins} {
  lassign [::clock_arrival::measure $clock] name arrivals means
  set total 0.0
  set count 0
  dict for {pin corners} $arrivals {
    if {[dict exists $pins [sta::sta_to_db_pin $pin]]} {
      set total [expr {$total + [dict get $corners ss]}]
      incr count
    }
  }
  if {!$count} {
    error "$clock: no registers found on the branch"
  }
  return [expr {$total / $count * 1e12}]
}

# One buffer is put in and measured, and the rest that its step suggests go
# in together, because each measurement times the whole tree.
set delay_count 0
proc pad_branch {head measure target buffer} {
  global delay_count
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  set step 0
  set arrival [{*}$measure]
  while {$target - $arrival > ($step > 0 ? $step : 20.0) / 2} {
    set batch [expr {$step > 0 ? max(1, int(($target - $arrival) / $step)) : 1}]
    lassign [[[sta::sta_to_db_pin [get_pins $head]] getInst] getLocation] x y
    for {set index 0} {$index < $batch} {incr index} {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $head] -buffer_name clock_delay_$delay_count \
        -net_name clock_delay_${delay_count}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr delay_count
    }
    incr count $batch
    estimate_parasitics -placement
    set before $arrival
    set arrival [{*}$measure]
    set step [expr {max(5.0, ($arrival - $before) / $batch)}]
    if {$count > 40} {
      error "$head stays at $arrival ps after $count delay buffers"
    }
  }
  puts [format "%s: %d delay buffers, %.1f ps at ss against %.1f" $head $count $arrival $target]
}

set measures {}
foreach {clock branch} $branches {
  if {$branch eq "lanes"} {
    dict set measures $clock $branch [list lane_pin_mean $clock]
  } else {
    dict set measures $clock $branch [list branch_mean $clock [branch_registers ${clock}_$branch]]
  }
}
proc report_branches {when} {
  global measures
  dict for {clock branches} $measures {
    dict for {branch measure} $branches {
      puts [format "%s %s at ss %s: %.1f ps" $clock $branch $when [{*}$measure]]
    }
  }
}
report_branches "after the tree"

set lane_latency [expr {([lane_view_latency ss clk_ring] + [lane_view_latency ss clk_mesh]) / 2.0}]
set lanes 0
set registers 0
dict for {clock branches} $measures {
  dict for {branch measure} $branches {
    if {$branch eq "lanes"} {
      set lanes [expr {max($lanes, [{*}$measure])}]
    } else {
      set registers [expr {max($registers, [{*}$measure])}]
    }
  }
}
set lanes [expr {max($lanes, $registers - $lane_latency)}]
dict for {clock branches} $measures {
  dict for {branch measure} $branches {
    set target [expr {$branch eq "lanes" ? $lanes : $lanes + $lane_latency}]
    pad_branch ${clock}_$branch/A $measure $target $clock_delay_buffer
  }
}
detailed_placement
estimate_parasitics -placement
report_branches "balanced"

# Leaves
# The register trees still spread their leaves over about 120 ps at SS.
# Every leaf buffer with a register that sees the clock more than
# leaf_window ps before its clock's mean gets delay buffers in front of it,
# about 25 ps each, so that the early leaves come up toward the mean.
proc leaf_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set leaves {}
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaves [$iterm getInst] [expr {[dict get $corners ss] * 1e12}]
      }
    }
  }
  return [list [expr {[dict get $means ss] * 1e12}] $leaves]
}

set leaf_window 35
set leaf_buffers 0
foreach clock {clk_ring clk_mesh} {
  lassign [leaf_arrivals $clock] mean leaves
  set dbu [$block getDbUnitsPerMicron]
  dict for {leaf arrivals} $leaves {
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set early [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]
    set count [expr {int(round(($early - $leaf_window / 2.0) / 25.0))}]
    if {$early < $leaf_window || $count < 1} continue
    lassign [$leaf getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$leaf getName]/A] \
        -buffer_name leaf_delay_$leaf_buffers -net_name leaf_delay_${leaf_buffers}_net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr leaf_buffers
    }
  }
}
detailed_placement
estimate_parasitics -placement
puts "leaves: $leaf_buffers delay buffers"
report_branches "with the leaves balanced"

# Port budgets from the built tree
set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FILE) $scan_enable
estimate_parasitics -placement

# Repair
# Hold is repaired to zero here and to the margin at global route, where the
# wire estimates come closer to the routed ones.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
report_design_area
write_stage_reports $stage_dir flow/top/cts.tcl
write_hierarchy_clocks $stage_dir/clock_hierarchy.txt flow/top/cts.tcl

write_db $::env(STAGE_OUTPUT)
