// A divider flop, the mesh clock gate and two lanes in a chain, for the flat checks' bad case
module r2m_top (clk_ring);
  input clk_ring;

  wire clk_mesh, enable, test_low, lane0_q, lane1_q, capture_n;

  DFFHQNx1_ASAP7_75t_R \u_clock_div.enable_q  (.CLK(clk_ring), .D(enable), .QN(enable));
  TIELOx1_ASAP7_75t_R \u_clock_div.test_tie  (.L(test_low));
  ICGx1_ASAP7_75t_R \u_clock_div.u_mesh_gate.u_icg  (.CLK(clk_ring), .ENA(enable), .SE(test_low), .GCLK(clk_mesh));

  r2m_lane u_lane0 (.clk_ring(clk_ring), .clk_mesh(clk_mesh), .d_in(enable), .q_out(lane0_q));
  r2m_lane u_lane1 (.clk_ring(clk_ring), .clk_mesh(clk_mesh), .d_in(lane0_q), .q_out(lane1_q));

  DFFHQNx1_ASAP7_75t_R capture_q (.CLK(clk_ring), .D(lane1_q), .QN(capture_n));
endmodule
