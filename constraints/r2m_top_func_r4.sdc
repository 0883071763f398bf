# r2m_top, func_r4: clk_mesh runs at a quarter of the ring rate (ps, fF)

# Ring clock
create_clock -name clk_ring -period 1000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# Mesh clock
# Declared on the divider's clock gate, because the gate passes one ring pulse in every four ring cycles.
# The edges follow that pulse (high for half a ring cycle), so every mesh edge is a ring edge.
create_generated_clock -name clk_mesh -source [get_ports clk_ring] -master_clock clk_ring \
  -edges {1 2 9} [get_pins u_clock_div.u_mesh_gate.u_icg/GCLK]
set_clock_uncertainty -setup 120 [get_clocks clk_mesh]
set_clock_uncertainty -hold 10 [get_clocks clk_mesh]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# test_mode is low in every functional mode: the divider gate follows its enable and the APB logic runs on pclk.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low only at sign-off. The flow leaves it free so that the shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set ring_clock [at_mean_arrival clk_ring]
set mesh_clock [at_mean_arrival clk_mesh]
set apb_clock [at_mean_arrival pclk]

# North: ring slots and divider sync
set ring_inputs [get_ports {ring*_in_flit* ring*_in_tag* div_sync}]
set ring_outputs [get_ports {ring*_out_flit* ring*_out_tag*}]
set_input_delay {*}$ring_clock -max 450 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 450 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# South: mesh ports, 40% of the mesh period
set mesh_inputs [get_ports {mesh*_tx_credit* mesh*_rx_valid mesh*_rx_vc* mesh*_rx_word*}]
set mesh_outputs [get_ports {mesh*_tx_valid mesh*_tx_vc* mesh*_tx_word* mesh*_rx_credit* mesh*_link_rst}]
set_input_delay {*}$mesh_clock -max 1600 $mesh_inputs
set_input_delay {*}$mesh_clock -min 0 $mesh_inputs
set_output_delay {*}$mesh_clock -max 1600 $mesh_outputs
set_output_delay {*}$mesh_clock -min 0 $mesh_outputs

# West: APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# West: scan, half a period of the clock of each chain's flops
# Each chain's ports count from the clock of its flops in these modes: clk_mesh for the lanes' odd chains and
# the top's chains 17 and 18, pclk for chain 19 (the APB flops), clk_ring for the rest. Counted from clk_ring,
# chain 19's input delay alone used up the 1000 ps bound on the crossing into pclk. A lane chain's ports meet
# its head and tail flops beside them, so these are plain port-to-register budgets.
set scan_ports {}
foreach port [get_ports {scan_en scan_in* scan_out*}] {
  set name [get_full_name $port]
  set domain ring
  if {[regexp {\[([0-9]+)\]$} $name match chain]} {
    if {$chain == 19} {
      set domain apb
    } elseif {$chain == 17 || $chain == 18 || ($chain < 16 && $chain % 2 == 1)} {
      set domain mesh
    }
  }
  set direction [expr {[string match scan_out* $name] ? "out" : "in"}]
  dict lappend scan_ports $domain,$direction $port
}
foreach {domain clock half} [list ring $ring_clock 500 mesh $mesh_clock 2000 apb $apb_clock 5000] {
  set_input_delay {*}$clock -max $half [dict get $scan_ports $domain,in]
  set_input_delay {*}$clock -min 0 [dict get $scan_ports $domain,in]
  set_output_delay {*}$clock -max $half [dict get $scan_ports $domain,out]
  set_output_delay {*}$clock -min 0 [dict get $scan_ports $domain,out]
}

# Asynchronous resets
# rst_n and presetn may fall at any time and meet only two-flop synchronizers. Bound their delay to one
# ring period and drop the hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossings
# pclk is asynchronous to clk_ring. The request, the acknowledge, CTRL.RATIO, the core reset and the loaded
# ratio cross through two-flop synchronizers, and the held address, write data and read word are used only
# once a synchronized request or acknowledge says so. Bound every such path to one ring period and drop the
# hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_ring]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks pclk]

# Ejection queue writes
# An ejection queue writes its SRAM only at the ring edge one ring cycle after a mesh edge, never at a ring
# edge that is also a mesh edge (assertion write_between_mesh_edges in r2m_queue). Data launched at a mesh
# edge therefore needs no hold at that same edge, so we move the hold check back one ring cycle.
set_multicycle_path -hold 1 -end -from [get_clocks clk_mesh] \
  -to [get_pins {u_eq*.u_sram.u_macro/wd_in*}]

# Transit staging registers
# A transit queue's staging register loads only at the ring edge one ring cycle after a mesh edge (assertion
# staging_between_mesh_edges in r2m_transit_queue), and the clockwise head takes it at mesh edges. No staging
# word changes at an edge at which that head captures, so we move the hold launch one ring cycle later.
# Setup keeps the nearer ring edge.
set_multicycle_path -hold 1 -start -from [get_cells {u_tq*.staging_word_q*}] \
  -to [get_pins {u_tq*.clockwise_word_q*/D}]

# Allocator decisions
# The allocators decide from the queues' next heads, which come from the SRAMs' read words and the route
# table's lookups of them. A queue reads its SRAM only at a ring edge that is also a mesh edge (assertion
# read_at_mesh_edge in r2m_queue), and the route table takes APB writes only there (access_at_mesh_edge in
# r2m_apb, phase_copy_equal in r2m_route_table), so every clk_ring path into the allocators' and credit
# counters' registers has a whole mesh cycle. Hold stays at the shared edge.
set_multicycle_path -setup 2 -start -from [get_clocks clk_ring] \
  -to [get_pins {u_alloc*/D u_port*.tx_count_q*/D}]
set_multicycle_path -hold 1 -start -from [get_clocks clk_ring] \
  -to [get_pins {u_alloc*/D u_port*.tx_count_q*/D}]
