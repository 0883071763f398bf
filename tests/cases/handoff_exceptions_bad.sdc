# r2m_top, func_r2, bad case: a multicycle with no assertion behind it, and the mesh clock cut from the ring clock

create_clock -name clk_ring -period 1000 [get_ports clk_ring]
create_generated_clock -name clk_mesh -source [get_ports clk_ring] -master_clock clk_ring \
  -edges {1 2 5} [get_pins u_clock_div.u_mesh_gate.u_icg/GCLK]

# Port registers
# The transmit word is taken only every other mesh edge.
set_multicycle_path -setup 2 -from [get_clocks clk_mesh] -to [get_pins {u_port*.tx_word_q*/D}]

# Ejection words
# The eject words settle long before they are written.
set_false_path -from [get_clocks clk_mesh] -to [get_clocks clk_ring]
