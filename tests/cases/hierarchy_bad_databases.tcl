# Builds a bad database for the utilization, channel and Vt checks: BAD_LEVEL (lane or top) into BAD_OUT
set root [file normalize [file dirname [info script]]/../..]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source $root/flow/common/kit.tcl
set out_dir $::env(BAD_OUT)
file mkdir $out_dir

# Lane: mostly SLVT cells in a core that they fill to 62%
if {$::env(BAD_LEVEL) eq "lane"} {
  read_kit_lefs
  read_verilog $root/tests/cases/hierarchy_bad_lane.v
  link_design r2m_lane
  initialize_floorplan -site asap7sc7p5t -die_area {0 0 1.296 1.62} -core_area {0.216 0.27 1.08 1.35}
  write_db $out_dir/r2m_lane.odb
  exit
}

# Top: the lane as a bare 77.004 x 59.67 um block, with a 14.04 um channel between lanes 3 and 4
set db [ord::get_db]
read_kit_lefs [list $kit_dir/lef/fakeram7_64x256.lef]
set tech [$db getTech]
set lane_lib [odb::dbLib_create $db bad_lane $tech]
set lane_master [odb::dbMaster_create $lane_lib r2m_lane]
$lane_master setType BLOCK
$lane_master setWidth 77004
$lane_master setHeight 59670
$lane_master setFrozen

read_verilog $root/tests/cases/hierarchy_bad_top.v
link_design r2m_top
initialize_floorplan -site asap7sc7p5t -die_area {0 0 700 130} -core_area {0 0.27 700 129.73}
set block [ord::get_db_block]

set x 4320
foreach index {0 1 2 3 4 5 6 7} {
  set lane [$block findInst u_lane$index]
  $lane setOrigin $x 68040
  $lane setPlacementStatus FIRM
  set x [expr {$x + 77004 + ($index == 3 ? 14040 : 9828)}]
}
foreach index {0 1 2 3 4 5 6 7 8 9 10 11} {
  set sram [$block findInst sram$index]
  $sram setOrigin [expr {4320 + $index * 54612}] 16740
  $sram setPlacementStatus FIRM
}
write_db $out_dir/r2m_top.odb
