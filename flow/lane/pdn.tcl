# Lane power grid: M1 and M2 rails, M5 straps that are also the block's supply pins
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/kit.tcl

read_db $::env(STAGE_INPUT)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top reaches the lane only from above, so the M5 straps run the full core
# height and carry the pins. No ring, because M4 and M5 along the edges are
# needed for the signal pins.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
pdngen

write_db $::env(STAGE_OUTPUT)
