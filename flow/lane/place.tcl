# Lane placement: global placement, port buffers, electrical repair, legalization
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/kit.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/lane/settings.tcl

read_kit_libs {ss ff}
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers
# They go in ahead of global placement, so that the half-density bands along
# the pin edges hold them too.
buffer_ports

# Global placement
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# The detailed placer takes the half-density bands along the pin edges for full
# blockages and then rejects the taps beneath them. They have done their work
# once global placement has spread the cells, so they are removed here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Repair
repair_design

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
set stage_dir [file dirname $::env(STAGE_OUTPUT)]
report_design_area
write_stage_reports $stage_dir flow/lane/place.tcl

write_db $::env(STAGE_OUTPUT)
save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $stage_dir/r2m_lane_placed.png
