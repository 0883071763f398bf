# Clocks of the flat checks' bad case (ps): a ring period too short for the lane's late ring flop

create_clock -name clk_ring -period 150 [get_ports clk_ring]
set_clock_uncertainty -setup 5 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

create_generated_clock -name clk_mesh -source [get_ports clk_ring] -master_clock clk_ring \
  -edges {1 2 5} [get_pins u_clock_div.u_mesh_gate.u_icg/GCLK]
set_clock_uncertainty -setup 10 [get_clocks clk_mesh]
set_clock_uncertainty -hold 10 [get_clocks clk_mesh]

set_propagated_clock [all_clocks]
