// The tap of an outermost lane, which starts a half-chain of the crossbar
//
// Every bit is one kit AND2 cell, for the same reason as in r2m_xbar_tap.
(* keep_hierarchy *)
module r2m_xbar_end_tap
  import r2m_pkg::*;
(
  input  logic [WORD_W-1:0]            head_word,
  input  logic [PORTS-1:0]             grant,
  output logic [PORTS-1:0][WORD_W-1:0] bus_out
);

  for (genvar port = 0; port < PORTS; port++) begin : port_bus
    for (genvar index = 0; index < WORD_W; index++) begin : word_bit
      AND2x2_ASAP7_75t_R u_and (
        .A(grant[port]),
        .B(head_word[index]),
        .Y(bus_out[port][index])
      );
    end
  end

endmodule
