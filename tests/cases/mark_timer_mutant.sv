// The starved-mark timer of rtl/r2m_ring_stop.sv twice: as written (a) and as the surviving control
// mutant has it, with bit 7 of mark_timer_q inverted at the flop's output (b). Block b keeps its own
// expiry count so that the check can give it a wrong one.
module mark_timer_mutant #(
  parameter logic [7:0] EXPIRY_B = 8'd253
) (
  input logic clk,
  input logic rst_n,
  input logic restart,
  input logic leave
);
  logic       mark_a, expired_a;
  logic [7:0] timer_a;
  logic       mark_b, expired_b;
  logic [7:0] timer_b;
  logic [7:0] seen_b;

  assign seen_b = timer_b ^ 8'h80;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_a <= 1'b0; timer_a <= '0; expired_a <= 1'b0;
    end else if (restart) begin
      mark_a <= 1'b1; timer_a <= '0; expired_a <= 1'b0;
    end else if (mark_a) begin
      mark_a <= !leave && !expired_a;
      timer_a <= timer_a + 8'd1;
      expired_a <= timer_a == 8'd253;
    end else begin
      timer_a <= '0; expired_a <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_b <= 1'b0; timer_b <= '0; expired_b <= 1'b0;
    end else if (restart) begin
      mark_b <= 1'b1; timer_b <= '0; expired_b <= 1'b0;
    end else if (mark_b) begin
      mark_b <= !leave && !expired_b;
      timer_b <= seen_b + 8'd1;
      expired_b <= seen_b == EXPIRY_B;
    end else begin
      timer_b <= '0; expired_b <= 1'b0;
    end
  end

  // Both start from a reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  always_comb if (started) begin
    assert (mark_a == mark_b);
    assert (expired_a == expired_b);
    // Induction invariant: the stored timers differ in bit 7 on odd counts
    assert (timer_b == (timer_a ^ {timer_a[0], 7'b0}));
  end
endmodule
