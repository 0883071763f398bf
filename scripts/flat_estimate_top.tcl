# Netlist and placement-estimated SPEF of a placed top, for development runs of the flat checks only
# openroad -exit scripts/flat_estimate_top.tcl, with ESTIMATE_DB and ESTIMATE_OUT (a folder)

set root [file normalize [file dirname [info script]]/..]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source $root/flow/common/kit.tcl

set out_dir $::env(ESTIMATE_OUT)
file mkdir $out_dir
read_kit_libs {ss} [dict create ss [list $kit_dir/lib/NLDM/fakeram7_64x256.lib]]
read_db $::env(ESTIMATE_DB)
set_kit_parasitics

# The estimate covers the top's own nets. The SPEF is written with the same
# names as the netlist, so the flat session reads both as a pair.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/r2m_top.v
estimate_parasitics -placement -spef_file $out_dir/r2m_top.spef
