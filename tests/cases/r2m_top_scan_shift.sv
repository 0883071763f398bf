// Scan shift testbench for one of the top's own chains (16 to 19), built with r2m_lane_scan_shift.sv
`timescale 1ns / 10ps
module r2m_top_scan_shift;

  logic        clk;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        low = 1'b0;

  scan_shift_driver #(.PORTS(20)) driver (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));

  // Ring, mesh and APB data ports are left open. With scan_en high they reach no chain.
  r2m_top dut (
    .clk_ring(clk), .pclk(low), .div_sync(low), .rst_n(low), .presetn(low),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

endmodule
