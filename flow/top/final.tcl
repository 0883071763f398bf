# r2m_top final database: filled rows, supply connections, DEF for the stream-out, sign-off timing
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/kit.tcl
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/views.tcl

read_top_libs {ss ff}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FILE) $scan_enable
set_kit_parasitics
set stage_dir [file dirname $::env(STAGE_OUTPUT)]
set block [ord::get_db_block]

# Rows
# Fill went in before routing, so every site must already hold a cell.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
if {$cell_area != $row_area} {
  error [format "final: cells cover %.4f%% of the rows" [expr {100.0 * $cell_area / $row_area}]]
}
global_connect
check_placement -verbose

# A net named like an instance reads as that instance's pins in SPEF, and Yosys
# refuses the netlist, so such a net gets a suffix. The scan stage used to
# give its enable tree such names.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# Outputs
write_db $::env(STAGE_OUTPUT)
write_def $stage_dir/r2m_top.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stage_dir/r2m_top.v

# Sign-off timing
extract_kit_parasitics $stage_dir/r2m_top.spef {ss ff}
report_design_area
write_stage_reports $stage_dir flow/top/final.tcl
# Arrivals through the hierarchy are measured by the hierarchy checks on the
# final databases.
