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

# clock tree and repair
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_delay_buffer BUFx4_ASAP7_75t_L
# The spines' wires are cut into pieces of at most this length. At 50 um the
# tenth run's lane pitch put every level of the spine just past a multiple,
# with 76 repeaters against the ninth run's 48 and the lanes' clock pins
# 60 ps later (416.0 against 356.7 ps at SS after the tree).
set spine_piece 55.0
set mesh_gate u_clock_div.u_mesh_gate.u_icg
set setup_margin 20
set hold_margin 15
set vt_setup_margin 10
set hold_buffer_percent 30

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
set congestion_iterations 10
set route_with_overflow 0
# The fourth run's detailed route took about 30 minutes for each of its first
# two passes on 12 threads. The route stops after 24 passes, clean or not, and
# the ECO stage's own route goes on with what is left.
set route_iterations 24

# A gap takes fill of the threshold voltage beside it, so each flavour needs its own
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
