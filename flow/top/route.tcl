# r2m_top detailed route, then timing on extracted parasitics
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/kit.tcl
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/views.tcl
source $flow_dir/top/sram_edge.tcl

read_top_libs {ss ff}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FILE) $scan_enable
set_kit_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
sram_edges_close
set stage_dir [file dirname $::env(STAGE_OUTPUT)]

# Detailed route
# ROUTE_ITERATIONS on make's command line cuts the router's iterations short,
# for a layout that is wanted by a given time more than clean.
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}
detailed_route -output_drc $stage_dir/drc.rpt \
  -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1
if {![design_is_routed -verbose]} {
  error "detailed route left nets open"
}
lassign [router_violations_at_strips $stage_dir/drc.rpt] at elsewhere
puts "detailed route: router violations $at at the SRAM ring, $elsewhere elsewhere"

# The database is written before extraction, which drops the router's patches
sram_edges_open
write_db $::env(STAGE_OUTPUT)

# Extracted timing
extract_kit_parasitics $stage_dir/r2m_top.spef {ss ff}
report_design_area
write_stage_reports $stage_dir flow/top/route.tcl
save_image -resolution 0.55 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $stage_dir/r2m_top_routed.png
