// Ejection queue credit counter
module r2m_credit (
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic eject_credit,
  input  logic take,
  output logic available
);

  logic       toggle_q;
  logic       returned;
  logic       returned_q;
  logic [6:0] count_q;
  logic [6:0] credits;
  logic       available_q;

  // The queue toggles eject_credit on clk_mesh, but every mesh edge is a ring edge, so we sample
  // it on clk_ring with no synchronizer and each change is counted exactly once at either ratio.
  always_ff @(posedge clk_ring) begin
    toggle_q <= eject_credit;
  end

  assign returned = eject_credit ^ toggle_q;

  // Count
  // The port arrives late from the top, so at the first edge a returned credit only sets the
  // available flag, and it joins count_q one cycle later through returned_q. The credits held
  // are count_q + returned_q in every cycle.
  assign credits = count_q + {6'd0, returned_q};

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      returned_q <= 1'b0;
    end else begin
      returned_q <= returned;
    end
  end

  // The queue starts empty in the same core reset, so the lane holds all its credits
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      count_q <= 7'd64;
      available_q <= 1'b1;
    end else begin
      count_q <= credits - {6'd0, take};
      available_q <= returned || (take ? credits > 7'd1 : credits != 7'd0);
    end
  end

  assign available = available_q;

endmodule
