# Settings that several r2m_top stages share

# floorplan
set lane_lef $::env(LANE_LEF)
set sram_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
set apb_clock_mux u_clock_div.u_apb_clock_mux.u_mux

# scan
# Chains 0 to 15 are the lanes' own, joined to the ports in the RTL. The
# mesh flops are stitched as chain 17 and split in half into 17 and 18 at
# placement.
set scan_chains {
  {index 16 domains clk_ring}
  {index 17 domains clk_mesh}
  {index 19 domains apb}
}
set clock_roots [list \
  clk_ring clk_ring \
  u_clock_div.u_mesh_gate.u_icg/GCLK clk_mesh \
  $apb_clock_mux/Y apb]
set scan_enable scan_en
set sync_first_stage {*first_q*}

# placement
set place_density 0.60

# routing
set signal_layers M2-M7
set clock_layers M4-M7
