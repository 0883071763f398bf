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

# clock tree and repair
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set insertion_delay 200
# The first routed run missed setup by 2 ps from a 10 ps margin, and hold by
# 2 ps at TT (not repaired) from 2 ps. Flat timing reads a block's hold 4 to
# 6 ps worse than the block alone. A 15 ps hold margin asked for a buffer on
# nearly every scan path and ran out of buffers (RSZ-0060). With 6 ps, a flat
# run on the top missed hold by 4.9 ps inside every lane (mesh_reset_n_q to
# the inject buffer) where the lane alone had +1.3 ps, so the margin is 12 ps:
# after the ECO the lane's worst register-to-register hold at FF went from
# 3.7 to 9.5 ps, for 150 more hold buffers and 2% more of the core.
set setup_margin 20
set hold_margin 12
set eco_setup_margin 5
set hold_buffer_percent 30

# routing
set signal_layers M2-M5
set clock_layers M4-M5
set routing_adjustment 0.25
set route_iterations 64

# A gap takes fill of the threshold voltage beside it, so each flavour needs its own
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Worst slack at global route below which detailed routing does not start, ps
set route_setup_floor -150
set route_hold_floor -30

