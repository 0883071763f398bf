# Lane floorplan: outline, tracks, pins, keep-outs and taps
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/kit.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/lane/settings.tcl

read_kit_lefs
read_verilog $::env(STAGE_INPUT)
link_design r2m_lane

# Outline
# The core is sized for 58% utilization at sign-off. The sized netlist grows
# far more than the 20% first allowed for: on the eighth run, with the 12 ps
# hold margin, 3,525.9 um2 of cells stood in the first core of 5,539.5 um2
# (63.7%).
#   cells at sign-off, eighth run            3,525.9 um2
#   core at 58%                              6,079.1 um2
# At 1.3:1 that is 1,664 sites of 0.054 um by 256 rows of 0.27 um, 89.856 by
# 69.12 um (6,210.8 um2, 56.8% for the same cells). The 609 south pins then
# sit 0.148 um apart, 3.1 M5 tracks.
set core_width 89.856
set core_height 69.12
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# Ring pins, north
# Each flit or tag bit enters beside the bit that leaves, so the slot
# registers and the pass-through mux form one column per bit.
set north_pins {}
for {set bit 0} {$bit < 124} {incr bit} {
  lappend north_pins "ring_in_flit\[$bit\]" "ring_out_flit\[$bit\]"
}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend north_pins "ring_in_tag\[$bit\]" "ring_out_tag\[$bit\]"
}
place_pin_row north $pin_layer $north_pins $margin [expr {$margin + $core_width}]

# Mesh, clock, test and configuration pins, south
# Word bits b and b+124 carry flit bit b, so they sit under ring bit b. The
# clocks, resets and handshakes go in the middle, the configuration under the tags.
set south_pins {}
for {set bit 0} {$bit < 124} {incr bit} {
  if {$bit == 62} {
    lappend south_pins eject_valid eject_credit inject_valid inject_ready
    for {set high 248} {$high < 256} {incr high} {
      lappend south_pins "eject_word\[$high\]" "inject_word\[$high\]"
    }
    lappend south_pins rst_mesh_n clk_mesh scan_in\[1\] scan_out\[1\] scan_en
    lappend south_pins scan_out\[0\] scan_in\[0\] clk_ring rst_ring_n
  }
  set upper [expr {$bit + 124}]
  lappend south_pins "eject_word\[$bit\]" "eject_word\[$upper\]" "inject_word\[$bit\]" "inject_word\[$upper\]"
}
foreach {bus width} {cfg_eject_mask 64 cfg_inject_limit 4 cfg_pack_wait 8 cfg_reserve_period 8} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend south_pins "$bus\[$bit\]"
  }
}
place_pin_row south $pin_layer $south_pins $margin [expr {$margin + $core_width}]

# Keep-outs
# Cells along the pin edges are held to half density, so that about 900 pins
# can reach M5 through the rows beneath them.
set core_top [expr {$margin + $core_height}]
set core_right [expr {$margin + $core_width}]
create_blockage -max_density $keepout_density \
  -region [list $margin $margin $core_right [expr {$margin + $keepout_depth}]]
create_blockage -max_density $keepout_density \
  -region [list $margin [expr {$core_top - $keepout_depth}] $core_right $core_top]

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $::env(STAGE_OUTPUT)
