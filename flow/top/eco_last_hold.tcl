# r2m_top hold round after the stage for the last violations (eco_last.tcl)
#
# A moved clock buffer changes its registers' clock arrival. In the tenth
# run, after the stage for the last violations had moved or copied 12 clock
# buffers, hold at FF was -2.4 ps on its extracted wires (u_tq2's write
# pointer into its SRAM's address in the first try). Where hold on the input's
# wires is negative, delay cells go in with a margin of 5 ps, and what
# changed is routed again with the ring around the SRAMs closed, as in
# eco_last.tcl. Pins then left over the slew limit on the stage's wires get
# up to two passes of sizing and buffering, each routed again.
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/kit.tcl
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/views.tcl
source $flow_dir/top/sram_edge.tcl
source $flow_dir/top/hold.tcl
source $flow_dir/top/eco_route.tcl
source $flow_dir/top/slew_repair.tcl
source $flow_dir/top/last_fixes.tcl
set slew_prefix eco_last_hold

read_top_libs {ss ff}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FILE) $scan_enable
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
sram_edges_close
set stage_dir [file dirname $::env(STAGE_OUTPUT)]

set input_spef [file rootname $::env(STAGE_INPUT)].spef
read_spef -corner ss $input_spef
read_spef -corner ff $input_spef
unset_case_analysis [get_ports test_mode]
write_timing_summary $stage_dir/timing_before.txt flow/top/eco_last_hold.tcl

# Route what changed with the ring closed, then write the database before the
# extraction, which drops the router's patches
proc route_write_extract {routed changed what} {
  global stage_dir fill_cells
  eco_reroute $routed $changed $stage_dir $fill_cells 10
  lassign [router_violations_at_strips $stage_dir/drc.rpt] at elsewhere
  puts "eco_last_hold: router violations after $what: $at at the strips, $elsewhere elsewhere"
  sram_edges_open
  write_db $::env(STAGE_OUTPUT)
  extract_kit_parasitics $stage_dir/r2m_top.spef {ss ff}
}

set hold_worst [sta::worst_slack -min]
puts [format "eco_last_hold: worst hold %.1f ps as routed" $hold_worst]
if {$hold_worst < 0} {
  set routed [eco_cells]
  remove_fillers
  global_route -start_incremental
  eco_repair_hold 5 1
  set changed [last_legalize $routed]
  puts "eco_last_hold: [llength $changed] cells for hold"
  route_write_extract $routed $changed "the hold round"
} else {
  sram_edges_open
  write_db $::env(STAGE_OUTPUT)
  file copy -force $input_spef $stage_dir/r2m_top.spef
  file copy -force [file dirname $::env(STAGE_INPUT)]/drc.rpt $stage_dir/drc.rpt
}

# Slew on this stage's own wires
# The tenth run's delay cells for hold, routed in this stage, left 6 pins
# over the slew limit at SS where the stage before had left none. Each pass
# sizes and buffers them as the slew stage does, routes what changed with the
# ring closed, and judges the new wires; the database is written again only
# after a pass.
set pins [slew_violators $stage_dir/slew_after.rpt]
puts "eco_last_hold: [llength $pins] pins over the slew limit"
for {set pass 1} {$pass <= 2 && [llength $pins]} {incr pass} {
  set routed [eco_cells]
  sram_edges_close
  remove_fillers
  global_route -start_incremental
  lassign [slew_resize_rounds $pins $stage_dir 6] resized pins
  set inserted [slew_buffer_nets $pins]
  set changed [last_legalize $routed]
  puts "eco_last_hold: slew pass $pass, [dict size $resized] cells resized, $inserted buffers"
  route_write_extract $routed $changed "slew pass $pass"
  set pins [slew_violators $stage_dir/slew_pass$pass.rpt]
  puts "eco_last_hold: [llength $pins] pins over the slew limit after slew pass $pass"
}

report_design_area
set_case_analysis 0 [get_ports test_mode]
write_stage_reports $stage_dir flow/top/eco_last_hold.tcl
