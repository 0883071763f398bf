# r2m_lane, func_r2: clk_mesh at the lane's pin runs at half the ring rate (ps, fF)

# Ring clock
create_clock -name clk_ring -period 1000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# Mesh clock
# The top gates clk_mesh out of clk_ring, so its rising edges fall on every second ring edge and it is high
# for half a ring cycle. It is a clock of its own at its pin, with those edges, because a generated clock
# between two input ports has no path to its master and leaves the ring registers unclocked in OpenSTA.
create_clock -name clk_mesh -period 2000 -waveform {0 500} [get_ports clk_mesh]
set_clock_uncertainty -setup 60 [get_clocks clk_mesh]
set_clock_uncertainty -hold 10 [get_clocks clk_mesh]

# Between the two clock pins
# The top brings clk_ring and clk_mesh to our pins over separate spines. We add 50 ps for their offset at
# the pins (derates on about 350 ps of unshared tree, plus mismatch) to every crossing inside the lane.
set_clock_uncertainty -setup 110 -from [get_clocks clk_ring] -to [get_clocks clk_mesh]
set_clock_uncertainty -setup 80 -from [get_clocks clk_mesh] -to [get_clocks clk_ring]
set_clock_uncertainty -hold 60 -from [get_clocks clk_ring] -to [get_clocks clk_mesh]
set_clock_uncertainty -hold 60 -from [get_clocks clk_mesh] -to [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# scan_en is held low only at sign-off. The flow leaves it free so that the shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set ring_clock [at_mean_arrival clk_ring]
set mesh_clock [at_mean_arrival clk_mesh]

# Ring slots
set ring_inputs [get_ports {ring_in_flit* ring_in_tag*}]
set ring_outputs [get_ports {ring_out_flit* ring_out_tag*}]
set_input_delay {*}$ring_clock -max 520 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 540 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Configuration and ring reset
set config_inputs [get_ports {cfg_* rst_ring_n}]
set_input_delay {*}$ring_clock -max 700 $config_inputs
set_input_delay {*}$ring_clock -min 0 $config_inputs

# Transit words and mesh reset, from clk_mesh to clk_mesh
set transit_inputs [get_ports {inject_valid inject_word* rst_mesh_n}]
set_input_delay {*}$mesh_clock -max 1200 $transit_inputs
set_input_delay {*}$mesh_clock -min 0 $transit_inputs

# Queue credit, launched on clk_mesh and sampled at the next ring edge
# Its -min is the clock-to-output of the top's credit flop at FF. From 0 ps, the 60 ps between the spines
# asked for more hold delay than the setup budget left room for.
set_input_delay {*}$mesh_clock -max 700 [get_ports eject_credit]
set_input_delay {*}$mesh_clock -min 15 [get_ports eject_credit]

# Ejection words and inject ready
# Both leave on clk_mesh and are captured at the top by the next ring edge (the ejection SRAM and the transit
# queue's read enable), so they are budgeted against clk_ring.
set queue_outputs [get_ports {eject_valid eject_word* inject_ready}]
set_output_delay {*}$ring_clock -max 700 $queue_outputs
set_output_delay {*}$ring_clock -min 0 $queue_outputs

# Scan, half a ring period
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$ring_clock -max 500 $scan_inputs
set_input_delay {*}$ring_clock -min 0 $scan_inputs
set_output_delay {*}$ring_clock -max 500 $scan_outputs
set_output_delay {*}$ring_clock -min 0 $scan_outputs
