// Crossbar: an AND-OR bus from the ejection heads to each mesh port, and the write data of each transit queue
module r2m_xbar
  import r2m_pkg::*;
(
  input  logic [LANES-1:0][WORD_W-1:0]   head_word,
  input  logic [PORTS-1:0][LANES-1:0]    grant,
  output logic [PORTS-1:0][WORD_W-1:0]   send_word,
  input  logic                           phase_first,
  input  logic [CLASSES-1:0]             port0_valid,
  input  logic [PORTS-1:0][WORD_W-1:0]   receive_word,
  output logic [CLASSES-1:0][WORD_W-1:0] transit_word
);

  // Ejection heads to mesh ports, one tap per lane along the bus
  for (genvar port = 0; port < PORTS; port++) begin : port_bus
    logic [LANES:0][WORD_W-1:0] chain;

    assign chain[0] = '0;
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_tap
      assign chain[lane+1] = chain[lane] | ({WORD_W{grant[port][lane]}} & head_word[lane]);
    end
    assign send_word[port] = chain[LANES];
  end

  // Mesh ports to transit queues
  // Port 0's word takes the first write edge of the mesh cycle, so it is stored and leaves first.
  for (genvar vc = 0; vc < CLASSES; vc++) begin : transit_select
    assign transit_word[vc] = (phase_first & port0_valid[vc]) ? receive_word[0] : receive_word[1];
  end

endmodule
