// The tap of an outermost lane, which starts a half-chain of the crossbar
//
// Every bit is one kit AO22 cell and every select one AND2 cell, for the same reason as in r2m_xbar_tap.
(* keep_hierarchy *)
module r2m_xbar_end_tap
  import r2m_pkg::*;
(
  input  logic [WORD_W-1:0]              head_word,
  input  logic [PORTS-1:0]               grant,
  input  logic                           low_half,
  input  logic                           high_half,
  output logic [PORTS-1:0][WORD_W/2-1:0] bus_out
);

  for (genvar port = 0; port < PORTS; port++) begin : port_bus
    logic select_low;
    logic select_high;

    AND2x2_ASAP7_75t_R u_select_low (
      .A(grant[port]),
      .B(low_half),
      .Y(select_low)
    );

    AND2x2_ASAP7_75t_R u_select_high (
      .A(grant[port]),
      .B(high_half),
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
