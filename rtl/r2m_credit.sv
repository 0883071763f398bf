// Ejection queue credit counter
module r2m_credit (
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic eject_credit,
  input  logic take,
  output logic available
);

  logic       toggle_q;
  logic [6:0] count_q;
  logic       available_q;
  logic       returned;
  logic [6:0] count_up;
  logic [6:0] count_down;

  // The queue toggles eject_credit on clk_mesh, but every mesh edge is a ring edge, so we sample
  // it on clk_ring with no synchronizer and each change is counted exactly once at either ratio.
  // The port only drives an XOR and the selects below, so a credit counts at the first ring edge.
  always_ff @(posedge clk_ring) begin
    toggle_q <= eject_credit;
  end

  assign returned = eject_credit ^ toggle_q;

  // Count and flag
  assign count_up = count_q + 7'd1;
  assign count_down = count_q - 7'd1;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      count_q <= '0;
      available_q <= 1'b0;
    end else if (returned && !take) begin
      count_q <= count_up;
      available_q <= 1'b1;
    end else if (take && !returned) begin
      count_q <= count_down;
      available_q <= count_q > 7'd1;
    end else begin
      available_q <= count_q != 7'd0;
    end
  end

  assign available = available_q;

endmodule
