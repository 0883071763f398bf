// One lane's tap on the crossbar buses of both mesh ports
//
// Every bit is one kit AO21 cell. Synthesis maps a kept module on its own, where all of its paths are
// critical, and from plain logic it gave every bit an SLVT AOI21 and inverter, which put the top over the
// specification's SLVT share.
(* keep_hierarchy *)
module r2m_xbar_tap
  import r2m_pkg::*;
(
  input  logic [WORD_W-1:0]            head_word,
  input  logic [PORTS-1:0]             grant,
  input  logic [PORTS-1:0][WORD_W-1:0] bus_in,
  output logic [PORTS-1:0][WORD_W-1:0] bus_out
);

  for (genvar port = 0; port < PORTS; port++) begin : port_bus
    for (genvar index = 0; index < WORD_W; index++) begin : word_bit
      AO21x1_ASAP7_75t_R u_and_or (
        .A1(grant[port]),
        .A2(head_word[index]),
        .B(bus_in[port][index]),
        .Y(bus_out[port][index])
      );
    end
  end

endmodule
