# r2m_lane, scan_shift: both chains shift at 100 MHz (ps, fF)

# Shift clocks
# In scan_shift the top holds its divider's gate open, so both pins carry clk_ring at 100 MHz with the same edges.
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
create_clock -name clk_mesh -period 10000 [get_ports clk_mesh]
set_clock_uncertainty -setup 300 [get_clocks {clk_ring clk_mesh}]
set_clock_uncertainty -hold 10 [get_clocks {clk_ring clk_mesh}]

# Between the two clock pins
# The same 50 ps for the offset of the top's spines as in the functional modes.
set_clock_uncertainty -setup 350 -from [get_clocks clk_ring] -to [get_clocks clk_mesh]
set_clock_uncertainty -setup 350 -from [get_clocks clk_mesh] -to [get_clocks clk_ring]
set_clock_uncertainty -hold 60 -from [get_clocks clk_ring] -to [get_clocks clk_mesh]
set_clock_uncertainty -hold 60 -from [get_clocks clk_mesh] -to [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# scan_en is high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, half the shift period on every port
# Each input counts from the clock that launches it at the top, as in the functional modes, so that the
# 60 ps between the spines falls only on paths that cross between the two trees.
source /opt/signoff/sdc.tcl
set ring_clock [at_mean_arrival clk_ring]
set mesh_clock [at_mean_arrival clk_mesh]

set mesh_inputs [get_ports {inject_valid inject_word* rst_mesh_n scan_in[1]}]
set ring_inputs [get_ports {ring_in_flit* ring_in_tag* cfg_* rst_ring_n scan_en scan_in[0]}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_input_delay {*}$mesh_clock -max 5000 $mesh_inputs
set_input_delay {*}$mesh_clock -min 0 $mesh_inputs
set_input_delay {*}$mesh_clock -max 5000 [get_ports eject_credit]
set_input_delay {*}$mesh_clock -min 15 [get_ports eject_credit]
set_output_delay {*}$ring_clock -max 5000 [all_outputs]
set_output_delay {*}$ring_clock -min 0 [all_outputs]
