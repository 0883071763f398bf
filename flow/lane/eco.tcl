# Lane ECO on the routed database: repair on extracted parasitics, reroute only what changed
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/kit.tcl
source $flow_dir/common/constraints.tcl
source $flow_dir/common/repair.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/lane/settings.tcl

read_kit_libs {ss ff}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FILE) $scan_enable
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage_dir [file dirname $::env(STAGE_OUTPUT)]
set block [ord::get_db_block]

# Timing as routed
set routed_spef [file rootname $::env(STAGE_INPUT)].spef
read_spef -corner ss $routed_spef
read_spef -corner ff $routed_spef
write_timing_summary $stage_dir/timing_before.txt flow/lane/eco.tcl

# Cells as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Repair
# Buffer removal, cloning and pin swaps would change nets of cells that keep
# their master, which the rerouting below does not look for.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
repair_hold_at_pins eco_hold $hold_margin $setup_margin

# Legalization
# Cells that repair left alone are locked, so that only new and resized
# cells move and the routing of the rest stays valid.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]} {
    $inst setPlacementStatus [lindex [dict get $routed $name] 1]
  }
}
puts "eco: [llength $changed] new or resized cells"

# Rerouting
# Every net on a new, resized or moved cell loses its wires and is routed again,
# and so does every net on a cell beside one. Kept wires over a neighbour's pin
# left it without an access point in the first run (DRT-1231).
set dbu [$block getDbUnitsPerMicron]
set reach [expr {2 * $dbu}]
set bin [expr {10 * $dbu}]
set areas {}
foreach inst $changed {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $reach}]
  set x_high [expr {[$box xMax] + $reach}]
  set y_low [expr {[$box yMin] - $reach}]
  set y_high [expr {[$box yMax] + $reach}]
  for {set i [expr {$x_low / $bin}]} {$i <= $x_high / $bin} {incr i} {
    for {set j [expr {$y_low / $bin}]} {$j <= $y_high / $bin} {incr j} {
      dict lappend areas $i,$j [list $x_low $y_low $x_high $y_high]
    }
  }
}
set touched $changed
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set candidates {}
  foreach key [list [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] [expr {[$box xMax] / $bin}],[expr {[$box yMax] / $bin}]] {
    if {[dict exists $areas $key]} {
      lappend candidates {*}[dict get $areas $key]
    }
  }
  foreach area $candidates {
    lassign $area x_low y_low x_high y_high
    if {[$box xMax] >= $x_low && [$box xMin] <= $x_high && [$box yMax] >= $y_low && [$box yMin] <= $y_high} {
      lappend touched $inst
      break
    }
  }
}
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# Full reroute
# When most nets would lose their wires anyway, every signal wire goes and the
# guides are made again from a fresh global route. The incremental guides left
# 628 violations that 60 iterations did not clear, where the route stage,
# routing the same cells on fresh guides, ended clean.
set signal_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr signal_nets
  }
}
proc reroute_everything {block stage_dir} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
  pin_access
  global_route -congestion_report_file $stage_dir/congestion_full.rpt
}
puts "eco: [llength $touched] cells changed or beside a change, [dict size $nets] of $signal_nets nets to reroute"
if {2 * [dict size $nets] > $signal_nets} {
  puts "eco: most nets are touched, routing every signal net again from a fresh global route"
  global_route -end_incremental
  reroute_everything $block $stage_dir
  set full_reroute 1
} else {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
  set full_reroute 0
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router can stop on a routed pin that has lost its access points under
# the wires that were kept (DRT-1231). The block is then routed again in full.
if {[catch {detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1} message]} {
  if {$full_reroute} {
    error "eco: detailed route stopped on a full reroute ($message)"
  }
  puts "eco: detailed route stopped ($message), routing every signal net again from a fresh global route"
  remove_fillers
  reroute_everything $block $stage_dir
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1
}
if {![design_is_routed -verbose]} {
  error "eco: detailed route left nets open"
}
write_db $::env(STAGE_OUTPUT)

# Timing after
extract_kit_parasitics $stage_dir/r2m_lane.spef {ss ff}
report_design_area
write_stage_reports $stage_dir flow/lane/eco.tcl
