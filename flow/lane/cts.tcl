# Lane clock tree: both clocks built to one insertion delay, then timing repair
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/kit.tcl
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/lane/settings.tcl

read_kit_libs {ss ff}
read_db $::env(STAGE_INPUT)
read_flow_sdc $::env(SDC_FILE) $scan_enable
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and M5 at about 19, so the tree would come out deeper than it needs.
set_wire_rc -clock -layer M5

# Tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Insertion delay
# Each clock gets a chain of buffers between its pin and its tree until its
# mean arrival at the registers reaches the target at the slow corner. Both
# clocks then leave the top's spines with the same latency to their registers.
proc pad_clock_root {clock target buffer} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$port getFirstPinLocation] found x y
  set count 0
  while {[set arrival [mean_clock_arrival $clock ss]] < $target - 6} {
    set name ${clock}_delay_$count
    insert_buffer -buffer_cell $buffer -net [[$port getNet] getName] \
      -buffer_name $name -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    estimate_parasitics -placement
    incr count
    if {$count > 20} {
      error "$clock stays at $arrival ps after $count buffers"
    }
  }
  puts [format "%s: %d delay buffers, mean arrival %.1f ps at ss" $clock $count $arrival]
}

foreach clock {clk_ring clk_mesh} {
  puts [format "%s: mean arrival %.1f ps at ss after the tree" $clock [mean_clock_arrival $clock ss]]
}
set target [expr {max($insertion_delay, [mean_clock_arrival clk_ring ss], [mean_clock_arrival clk_mesh ss])}]
foreach clock {clk_ring clk_mesh} {
  pad_clock_root $clock $target $clock_delay_buffer
}
detailed_placement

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
set stage_dir [file dirname $::env(STAGE_OUTPUT)]
report_design_area
write_stage_reports $stage_dir flow/lane/cts.tcl

write_db $::env(STAGE_OUTPUT)
