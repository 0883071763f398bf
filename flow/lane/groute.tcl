# Lane global route: guides, repair on routed wire estimates, fill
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

# Global route
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
pin_access
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
repair_hold_at_pins groute_hold $hold_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
estimate_parasitics -global_routing

# Fill
# Fill goes in ahead of detailed routing, because the decap cells hold M1
# shapes that wires routed before them could come too close to.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Reports
report_design_area
write_stage_reports $stage_dir flow/lane/groute.tcl
write_db $::env(STAGE_OUTPUT)

# Detailed routing takes most of the run, so it starts only from a placement
# that is close to timing closure.
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
puts [format "global route: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_worst $hold_worst]
if {$setup_worst < $route_setup_floor || $hold_worst < $route_hold_floor} {
  error "global route: slack below the floor for detailed routing ($route_setup_floor ps setup, $route_hold_floor ps hold)"
}
