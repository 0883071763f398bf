# r2m_top ECO on the routed database: slew and hold repair on extracted
# parasitics, reroute only what changed. Setup is repaired after the scan_shift
# ECO, by threshold-voltage swaps alone (eco_setup.tcl).
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/kit.tcl
source $flow_dir/common/constraints.tcl
source $flow_dir/common/repair.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/views.tcl
source $flow_dir/top/sram_edge.tcl
source $flow_dir/top/hold.tcl
source $flow_dir/top/eco_route.tcl

read_top_libs {ss ff}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FILE) $scan_enable
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
sram_edges_close
set stage_dir [file dirname $::env(STAGE_OUTPUT)]
set block [ord::get_db_block]

# Timing as routed
set routed_spef [file rootname $::env(STAGE_INPUT)].spef
read_spef -corner ss $routed_spef
read_spef -corner ff $routed_spef
write_timing_summary $stage_dir/timing_before.txt flow/top/eco.tcl

# Cells as routed
set routed [eco_cells]

# Repair
# Setup is left to the swaps after the scan_shift ECO. Repaired here with
# buffers and sizing, the ninth run's routed database went from -51.5 to
# -98.1 ps once the new cells were routed, while swaps alone on the same
# database reached -0.9 ps with every wire kept.
remove_fillers
global_route -start_incremental
# test_mode is held low by case analysis, so repair_design would leave its net
# alone, while sign-off still measures its slew: 0.731 ns at the mesh clock
# gate's SE pin in the ninth run. The case is lifted for the repair.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
# Hold repair stops at 5% of the cells (about 3,000 buffers), where the hold
# stage after the clock tree needed 2,033 in scan_shift. More would point to a
# clock fault. ECO_HOLD_PERCENT=0 on make's command line leaves hold to the
# clock tree: on the fifth run's routed database most hold misses came from
# clock nets that routing had lengthened, and the 5,267 hold buffers gave an
# incremental global route of 11,127 nets that had not ended after an hour.
set hold_percent 5
if {[info exists ::env(ECO_HOLD_PERCENT)] && $::env(ECO_HOLD_PERCENT) ne ""} {
  set hold_percent $::env(ECO_HOLD_PERCENT)
}
if {$hold_percent > 0} {
  eco_repair_hold $hold_margin $hold_percent
  repair_hold_at_pins eco_hold $hold_margin $setup_margin
}

# Legalization and rerouting
# The fifth run's route stage left about 380 violations after its ninth pass
# and gained under 2% a pass from the seventh on, at about four minutes a
# pass. The ECO's route stops after ten passes.
set changed [eco_legalize $routed]
puts "eco: [llength $changed] new or resized cells"
if {[llength $changed]} {
  set eco_route_iterations 10
  eco_reroute $routed $changed $stage_dir $fill_cells $eco_route_iterations
  sram_edges_open
  write_db $::env(STAGE_OUTPUT)
  extract_kit_parasitics $stage_dir/r2m_top.spef {ss ff}
} else {
  filler_placement $fill_cells
  sram_edges_open
  write_db $::env(STAGE_OUTPUT)
  file copy -force $routed_spef $stage_dir/r2m_top.spef
}

# Timing after
report_design_area
write_stage_reports $stage_dir flow/top/eco.tcl
# Arrivals through the hierarchy are written after the clock tree alone, since
# they take about 12 minutes; the hierarchy checks measure them on the final
# databases.
