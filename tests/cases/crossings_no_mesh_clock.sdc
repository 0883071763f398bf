# Lane constraints without clk_mesh, on which scripts/crossings.tcl must fail (ps)
create_clock -name clk_ring -period 1000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]
