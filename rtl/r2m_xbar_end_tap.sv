// The tap of an outermost lane, which starts a half-chain of the crossbar
//
// Every bit is one kit AO22 cell and every select one AND2 cell, for the same reason as in r2m_xbar_tap.
(* keep_hierarchy *)
module r2m_xbar_end_tap
  import r2m_pkg::*;
(
  input  logic [WORD_W-1:0]              head_word,
  input  logic [PORTS-1:0]               grant,
  input  logic                           clk_ring,
  input  logic                           phase_last,
  output logic [PORTS-1:0][WORD_W/2-1:0] bus_out
);

  logic low_half_q;
  logic high_half_q;

  // Half selects
  // Each tap keeps its own copy of the divider's phase, taken from phase_last one ring cycle ahead, because
  // a single phase_first net across the block left the far taps' low halves 130 ps short of the staging
  // register. The copies follow phase_first while the divider runs undisturbed, as it does outside a core
  // reset.
  always_ff @(posedge clk_ring) begin
    low_half_q <= phase_last;
    high_half_q <= ~phase_last;
  end

  for (genvar port = 0; port < PORTS; port++) begin : port_bus
    logic select_low;
    logic select_high;

    AND2x2_ASAP7_75t_R u_select_low (
      .A(grant[port]),
      .B(low_half_q),
      .Y(select_low)
    );

    AND2x2_ASAP7_75t_R u_select_high (
      .A(grant[port]),
      .B(high_half_q),
      .Y(select_high)
    );

    for (genvar index = 0; index < WORD_W / 2; index++) begin : word_bit
      AO22x1_ASAP7_75t_R u_and_or (
        .A1(select_low),
        .A2(head_word[index]),
        .B1(select_high),
        .B2(head_word[WORD_W/2 + index]),
        .Y(bus_out[port][index])
      );
    end
  end

endmodule
