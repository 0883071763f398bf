// A two-flop lane whose ring flop hangs behind ten clock buffers, so skew and the crossing into its mesh flop fail
module r2m_lane (clk_ring, clk_mesh, d_in, q_out);
  input clk_ring;
  input clk_mesh;
  input d_in;
  output q_out;

  wire clk_ring_1, clk_ring_2, clk_ring_3, clk_ring_4, clk_ring_5;
  wire clk_ring_6, clk_ring_7, clk_ring_8, clk_ring_9, clk_ring_10;
  wire ring_n, mesh_d;

  BUFx2_ASAP7_75t_R clock_delay_1 (.A(clk_ring), .Y(clk_ring_1));
  BUFx2_ASAP7_75t_R clock_delay_2 (.A(clk_ring_1), .Y(clk_ring_2));
  BUFx2_ASAP7_75t_R clock_delay_3 (.A(clk_ring_2), .Y(clk_ring_3));
  BUFx2_ASAP7_75t_R clock_delay_4 (.A(clk_ring_3), .Y(clk_ring_4));
  BUFx2_ASAP7_75t_R clock_delay_5 (.A(clk_ring_4), .Y(clk_ring_5));
  BUFx2_ASAP7_75t_R clock_delay_6 (.A(clk_ring_5), .Y(clk_ring_6));
  BUFx2_ASAP7_75t_R clock_delay_7 (.A(clk_ring_6), .Y(clk_ring_7));
  BUFx2_ASAP7_75t_R clock_delay_8 (.A(clk_ring_7), .Y(clk_ring_8));
  BUFx2_ASAP7_75t_R clock_delay_9 (.A(clk_ring_8), .Y(clk_ring_9));
  BUFx2_ASAP7_75t_R clock_delay_10 (.A(clk_ring_9), .Y(clk_ring_10));

  DFFHQNx1_ASAP7_75t_R ring_q (.CLK(clk_ring_10), .D(d_in), .QN(ring_n));
  INVx1_ASAP7_75t_R crossing (.A(ring_n), .Y(mesh_d));
  DFFHQNx1_ASAP7_75t_R mesh_q (.CLK(clk_mesh), .D(mesh_d), .QN(q_out));
endmodule
