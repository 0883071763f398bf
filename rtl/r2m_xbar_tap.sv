// One lane's tap on the half-width crossbar buses of both mesh ports
//
// Every bit is one kit AO221 cell and every select one AND2 cell. Synthesis maps a kept module on its own,
// where all of its paths are critical, and from plain logic it gave every bit an SLVT gate and an inverter,
// which put the top over the specification's SLVT share.
(* keep_hierarchy *)
module r2m_xbar_tap
  import r2m_pkg::*;
(
  input  logic [WORD_W-1:0]              head_word,
  input  logic [PORTS-1:0]               grant,
  input  logic                           low_half,
  input  logic                           high_half,
  input  logic [PORTS-1:0][WORD_W/2-1:0] bus_in,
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
      AO221x1_ASAP7_75t_R u_and_or (
        .A1(select_low),
        .A2(head_word[index]),
        .B1(select_high),
        .B2(head_word[WORD_W/2 + index]),
        .C(bus_in[port][index]),
        .Y(bus_out[port][index])
      );
    end
  end

endmodule
