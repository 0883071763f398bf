# r2m_top slew repair on the routed database: drivers of nets whose routed
# slew is over the limit are sized up or swapped to a lower threshold
# voltage, nets that their wire still limits get a buffer halfway, and only
# what changed is routed again
#
# repair_design in the ECO stage judges slew on wire estimates. On the ninth
# run's database it left 66 pins over the limit that the extracted wires put
# there, and the scan_shift ECO's hold buffers added 22 more (87 at sign-off,
# the worst 0.627 ns against 0.32 ns). Those nets run 100 to 180 um across
# the SRAM row on the resistive lower layers: the worst, 108 um from a BUFx3,
# extracted at 6.8 kOhm and 55 fF. This stage reads the extracted wires and
# judges every change on them before it routes.
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/kit.tcl
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/views.tcl
source $flow_dir/top/sram_edge.tcl
source $flow_dir/top/eco_route.tcl
source $flow_dir/top/slew_repair.tcl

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

set input_spef [file rootname $::env(STAGE_INPUT)].spef
read_spef -corner ss $input_spef
read_spef -corner ff $input_spef
# test_mode is held by case analysis, and sign-off measures its net all the
# same (see eco.tcl)
unset_case_analysis [get_ports test_mode]
write_timing_summary $stage_dir/timing_before.txt flow/top/eco_slew.tcl
set routed [eco_cells]

# Rounds of sizing on the extracted wires (slew_resize_rounds). A resize
# calls the global router back for the cell's nets, so the router is started
# first, as in the ECO stage.
set pins [slew_violators $stage_dir/slew_before.rpt]
puts "eco_slew: [llength $pins] pins over the limit as routed"
if {[llength $pins]} {
  remove_fillers
  global_route -start_incremental
}
lassign [slew_resize_rounds $pins $stage_dir 6] resized pins

# A net still over the limit is limited by its wire, and gets a buffer
# (slew_buffer_nets)
set inserted [slew_buffer_nets $pins]

# Legalization and rerouting
set stage_spef $stage_dir/r2m_top.spef
if {[dict size $resized] || $inserted} {
  set changed [eco_legalize $routed]
  # Ten passes, as in the ECO stages before this one
  eco_reroute $routed $changed $stage_dir $fill_cells 10
  sram_edges_open
  write_db $::env(STAGE_OUTPUT)
  extract_kit_parasitics $stage_spef {ss ff}
} else {
  if {[llength $pins]} {
    filler_placement $fill_cells
  }
  sram_edges_open
  write_db $::env(STAGE_OUTPUT)
  file copy -force $input_spef $stage_spef
}

# Timing after, on the new wires
report_design_area
set pins [slew_violators $stage_dir/slew_after.rpt]
puts "eco_slew: [llength $pins] pins over the limit on the new wires"
set_case_analysis 0 [get_ports test_mode]
write_stage_reports $stage_dir flow/top/eco_slew.tcl
