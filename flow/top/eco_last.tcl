# r2m_top ECO for the last violations on the routed database, after the slew
# stage and before the setup swaps:
# - the router's violations that the slew stage's route left (its drc.rpt),
#   all at the SRAMs' top edges: their nets, and every net on the first
#   tracks around an SRAM, lose their wires and are routed again with those
#   tracks closed (last_fixes.tcl);
# - pins still over the slew limit on the slew stage's extracted wires, sized
#   and buffered as in the slew stage (slew_repair.tcl);
# - clock buffers that stand across a macro from their sinks move to them,
#   or are copied where their sinks stand on both sides.
# Only what changed is routed again, in one route.
#
# In the tenth run the slew stage left 12 pins over the limit once its
# changed nets were routed (worst 339.5 ps at SS), 4 M3 spacing violations at
# the SRAMs' top edges, and a clock slew of 125.4 ps at TT at u_tq0's
# transit-source flops, 37 um across the SRAM from their buffer.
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
set slew_prefix eco_last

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
write_timing_summary $stage_dir/timing_before.txt flow/top/eco_last.tcl
set routed [eco_cells]

# What the stages before left
set violation_nets [router_violation_nets [file dirname $::env(STAGE_INPUT)]/drc.rpt]
set edge_nets [sram_edge_nets $stage_dir]
set pins [slew_violators $stage_dir/slew_before.rpt]
puts "eco_last: [llength $pins] pins over the slew limit as routed"

remove_fillers
global_route -start_incremental

# Slew, as in the slew stage
lassign [slew_resize_rounds $pins $stage_dir 6] resized pins
set inserted [slew_buffer_nets $pins]

# Clock buffers across a macro from their loads, where a load's clock slew
# is at least 50 ps (the clock slew limit is 60 ps at TT)
set moved [clock_drivers_across_macros 50.0]
puts "eco_last: [llength $moved] clock buffers moved or added"

# The nets of the router's violations and on the first tracks around the
# SRAMs lose their wires
set released [eco_release_nets [dict merge $violation_nets $edge_nets]]
puts "eco_last: $released nets of router violations and SRAM edges lose their wires"

# Legalization and rerouting, ten passes as in the ECO stages before
set changed [last_legalize $routed]
eco_reroute $routed $changed $stage_dir $fill_cells 10
lassign [router_violations_at_strips $stage_dir/drc.rpt] at elsewhere
puts "eco_last: router violations after the route: $at at the strips, $elsewhere elsewhere"
# The database is written before the extraction, which drops the router's
# patches: written after it, in the fourth try of this stage on the tenth
# run, the database lost every patch and sign-off found 27,800 M2 min-area
# violations. Hold misses that the moved clock buffers leave are mended in
# the next stage (eco_last_hold.tcl).
sram_edges_open
write_db $::env(STAGE_OUTPUT)
extract_kit_parasitics $stage_dir/r2m_top.spef {ss ff}

# Timing after, on the new wires
report_design_area
set pins [slew_violators $stage_dir/slew_after.rpt]
puts "eco_last: [llength $pins] pins over the slew limit on the new wires"
set_case_analysis 0 [get_ports test_mode]
write_stage_reports $stage_dir flow/top/eco_last.tcl
