// Ejection queue credit counter
module r2m_credit (
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic eject_credit,
  input  logic take,
  output logic available,
  output logic available_two
);

  logic       credit_q;
  logic       toggle_q;
  logic       returned;
  logic [6:0] count_q;
  logic [6:0] credits;
  logic       available_q;
  logic       available_two_q;

  // The queue toggles eject_credit on clk_mesh, but every mesh edge is a ring edge, so we sample
  // it on clk_ring with no synchronizer and each change is counted exactly once at either ratio.
  // The port goes straight into credit_q and nowhere else: driving the count as well, it missed setup
  // at SS by 2 ps while its hold buffers for FF were still short by 8 ps.
  always_ff @(posedge clk_ring) begin
    credit_q <= eject_credit;
    toggle_q <= credit_q;
  end

  assign returned = credit_q ^ toggle_q;

  // Count
  // credit_q takes the late port, so the count can take a returned credit at once.
  assign credits = count_q + {6'd0, returned};

  // The queue starts empty in the same core reset, so the lane holds all its credits
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      count_q <= 7'd64;
      available_q <= 1'b1;
      available_two_q <= 1'b1;
    end else begin
      count_q <= credits - {6'd0, take};
      available_q <= take ? credits > 7'd1 : credits != 7'd0;
      available_two_q <= take ? credits > 7'd2 : credits > 7'd1;
    end
  end

  assign available = available_q;
  assign available_two = available_two_q;

endmodule
