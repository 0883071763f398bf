# r2m_top hold repair in scan_shift on the routed database: repair on
# extracted parasitics, reroute only what changed
#
# The ECO stage before this one repairs func_r2, and the hold stage after the
# clock tree repaired scan_shift on placement estimates only. This stage reads
# the scan_shift set alone, in a session of its own, because a second read_sdc
# adds to the first set instead of replacing it.
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/kit.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/views.tcl
source $flow_dir/top/sram_edge.tcl
source $flow_dir/top/hold.tcl
source $flow_dir/top/scan_mode.tcl
source $flow_dir/top/eco_route.tcl

read_top_libs {ss ff}
read_db $::env(STAGE_INPUT)
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
sram_edges_close
set stage_dir [file dirname $::env(STAGE_OUTPUT)]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
open_held_clock_gates

# Timing as routed
set routed_spef [file rootname $::env(STAGE_INPUT)].spef
read_spef -corner ss $routed_spef
read_spef -corner ff $routed_spef
write_timing_summary $stage_dir/timing_before.txt flow/top/eco_scan.tcl
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $stage_dir/hold_before.rpt

# Repair against both port references, as in the hold stage after the clock
# tree: the second read counts the port budgets from the mean over every
# register, with the gates open.
# The margin covers the difference between this extraction and sign-off's.
# On the fourth run's global-route wires the repair met its ceiling of 30% of
# the cells (18,415 buffers) with misses left at the SRAMs' write data. Here
# it stops at 5% (about 3,000 buffers).
set scan_hold_margin 5
set scan_buffer_percent 5
if {[info exists ::env(ECO_HOLD_PERCENT)] && $::env(ECO_HOLD_PERCENT) ne ""} {
  set scan_buffer_percent $::env(ECO_HOLD_PERCENT)
}
set routed [eco_cells]

# The routed database is opened for changes only where a miss is found
set repairing 0
proc repair_scan_hold {} {
  global repairing scan_hold_margin scan_buffer_percent
  if {[sta::worst_slack -min] >= $scan_hold_margin || $scan_buffer_percent == 0} {
    return
  }
  if {!$repairing} {
    remove_fillers
    global_route -start_incremental
    set repairing 1
  }
  eco_repair_hold $scan_hold_margin $scan_buffer_percent
}
repair_scan_hold
read_sdc $::env(SDC_FILE)
write_timing_summary $stage_dir/timing_every_register.txt flow/top/eco_scan.tcl
repair_scan_hold

# Legalization and rerouting
set stage_spef $stage_dir/r2m_top.spef
if {$repairing} {
  set changed [eco_legalize $routed]
  set added {}
  foreach inst $changed {
    if {![dict exists $routed [$inst getName]]} {
      dict incr added [[$inst getMaster] getName]
    }
  }
  puts "eco_scan: [llength $changed] new or resized cells, added [tcl::mathop::+ 0 {*}[dict values $added]] ($added)"
  # Ten passes, as in the ECO stage before this one
  eco_reroute $routed $changed $stage_dir $fill_cells 10
  sram_edges_open
  write_db $::env(STAGE_OUTPUT)
  extract_kit_parasitics $stage_spef {ss ff}
} else {
  puts "eco_scan: no hold miss in scan_shift, database unchanged"
  sram_edges_open
  write_db $::env(STAGE_OUTPUT)
  file copy -force $routed_spef $stage_spef
}

# Timing after
report_design_area
write_stage_reports $stage_dir flow/top/eco_scan.tcl

set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
puts [format "scan_shift: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_worst $hold_worst]
