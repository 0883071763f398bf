# r2m_top setup repair on the routed database by threshold-voltage swaps
#
# The kit draws a cell alike in every threshold voltage, so a swap keeps the
# placement and every wire, and the stage needs no routing. It runs once in
# each functional mode, in a session of its own, because a second read_sdc
# adds to the first set instead of replacing it.
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/kit.tcl
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/views.tcl
source $flow_dir/top/eco_route.tcl

read_top_libs {ss ff}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FILE) $scan_enable
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage_dir [file dirname $::env(STAGE_OUTPUT)]

set input_spef [file rootname $::env(STAGE_INPUT)].spef
read_spef -corner ss $input_spef
read_spef -corner ff $input_spef
write_timing_summary $stage_dir/timing_before.txt flow/top/eco_setup.tcl
set routed [eco_cells]

# Swaps
# Cells of the kinds that set_kit_dont_use bars, the hold buffers among them,
# have their twins in the other flavours barred too, and the repair put a
# buffer of another footprint in place of a hold buffer. They stay as they
# are. A swap calls the global router back for the cell's nets, and without a
# started router that call crashes.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
    if {[string match $pattern $master]} {
      $inst setDoNotTouch 1
      lappend kept $inst
      break
    }
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin $vt_setup_margin -sequence vt_swap -skip_last_gasp -repair_tns 100
foreach inst $kept {
  $inst setDoNotTouch 0
}

# Every change must be a swap within one footprint
set cells [dict get $routed cells]
set swaps 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    error "eco_setup: $name is a new cell"
  }
  set state [eco_cell_state $inst]
  set before [dict get $cells $name]
  if {[eco_footprint [lindex $before 0]] ne [eco_footprint [lindex $state 0]] || [lrange $before 2 end] ne [lrange $state 2 end]} {
    error "eco_setup: $name changed from [lindex $before 0] to [lindex $state 0] or moved"
  }
  if {[lindex $before 0] ne [lindex $state 0]} {
    incr swaps
  }
}
if {[dict size $cells] != [llength [[ord::get_db_block] getInsts]]} {
  error "eco_setup: repair removed cells"
}
puts "eco_setup: $swaps threshold-voltage swaps"

write_db $::env(STAGE_OUTPUT)
file copy -force $input_spef $stage_dir/r2m_top.spef
report_design_area
write_stage_reports $stage_dir flow/top/eco_setup.tcl
