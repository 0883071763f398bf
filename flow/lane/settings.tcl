# Settings that several r2m_lane stages share

# floorplan
set pin_layer M5
set keepout_depth 2.16
set keepout_density 50

# scan
set scan_chains {
  {index 0 domains clk_ring}
  {index 1 domains clk_mesh}
}
set clock_roots {clk_ring clk_ring clk_mesh clk_mesh}
set scan_enable scan_en
set sync_first_stage {*first_q*}

# placement
# At 0.68 the cells gathered toward the south pins and left a quarter of the
# core empty. At 0.60 they fill it, with less congestion and more setup slack.
set place_density 0.60

# routing
set signal_layers M2-M5
set clock_layers M4-M5
