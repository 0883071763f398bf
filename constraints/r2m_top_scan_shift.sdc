# r2m_top, scan_shift: every chain shifts on clk_ring at 100 MHz (ps, fF)

# Shift clock
# test_mode holds the divider's gate open and moves the APB logic onto clk_ring, so clk_ring is the only clock
# and reaches the mesh and APB registers through the gate and the test clock mux.
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Both are high for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# fakeram7_64x256 comes with a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, half the shift period on every port
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk_ring]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$shift_clock -max 5000 $inputs
set_input_delay {*}$shift_clock -min 0 $inputs
set_output_delay {*}$shift_clock -max 5000 [all_outputs]
set_output_delay {*}$shift_clock -min 0 [all_outputs]

# SRAM write data
# Every SRAM is held disabled while scan_en is high (assertion off_in_scan_shift in r2m_sram_64x256), so no SRAM
# samples its write data during a shift. In this mode every mesh edge is a ring edge, and without this an
# ejection SRAM's data would be checked for hold at the edge that launches it.
set_false_path -to [get_pins {u_eq*.u_sram.u_macro/wd_in* u_tq*.u_sram.u_macro/wd_in*}]
