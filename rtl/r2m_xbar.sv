// Crossbar from the ejection heads to the mesh ports, and the write data of each transit queue.
// Each lane has a tap that ORs its head word into the passing bus of every port whose grant it holds. The
// buses are half a word wide and run at the ring rate: the low half crosses in the first ring cycle of the
// mesh cycle and waits in a staging register at the port, and the high half crosses in the rest of the
// cycle and meets it in the port register. The taps are kept as their own instances and chained in two
// halves, lanes 0 to 3 from the west end and lanes 7 to 4 from the east end, which meet at the ports in the
// south centre. If synthesis could see through the taps, it would fold each port's chain into one OR tree at
// the centre and pull every head word there.
module r2m_xbar
  import r2m_pkg::*;
(
  input  logic                           clk_ring,
  input  logic                           scan_en,
  input  logic                           phase_first,
  input  logic                           phase_last,
  input  logic [LANES-1:0][WORD_W-1:0]   head_word,
  input  logic [PORTS-1:0][LANES-1:0]    grant,
  output logic [PORTS-1:0][WORD_W-1:0]   send_word,
  input  logic [CLASSES-1:0]             port0_valid,
  input  logic [PORTS-1:0][WORD_W-1:0]   receive_word,
  output logic [CLASSES-1:0][WORD_W-1:0] transit_word
);

  localparam int HALF = LANES / 2;
  localparam int BUS_W = WORD_W / 2;

  logic [LANES-1:0][PORTS-1:0][BUS_W-1:0] bus;
  logic [PORTS-1:0][BUS_W-1:0]            bus_end;
  logic [PORTS-1:0][BUS_W-1:0]            low_half_q;
  logic                                   staging_clk;

  // Ejection heads to mesh ports
  for (genvar lane = 0; lane < LANES; lane++) begin : tap
    logic [PORTS-1:0] lane_grant;

    for (genvar port = 0; port < PORTS; port++) begin : port_grant
      assign lane_grant[port] = grant[port][lane];
    end

    if (lane == 0 || lane == LANES - 1) begin : chain
      r2m_xbar_end_tap u_tap (
        .head_word(head_word[lane]),
        .grant(lane_grant),
        .clk_ring(clk_ring),
        .phase_last(phase_last),
        .bus_out(bus[lane])
      );
    end else begin : chain
      r2m_xbar_tap u_tap (
        .head_word(head_word[lane]),
        .grant(lane_grant),
        .clk_ring(clk_ring),
        .phase_last(phase_last),
        .bus_in(bus[lane < HALF ? lane - 1 : lane + 1]),
        .bus_out(bus[lane])
      );
    end
  end

  // The two half-chains meet at the ports
  for (genvar port = 0; port < PORTS; port++) begin : port_join
    assign bus_end[port] = bus[HALF-1][port] | bus[HALF][port];
  end

  // Low halves wait for the high halves
  // The staging register takes the bus at the ring edge that ends the first ring cycle, and it takes every
  // mesh cycle, so an idle port still sends a zero word.
  r2m_clock_gate u_staging_gate (
    .clk(clk_ring),
    .enable(phase_first),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    low_half_q <= bus_end;
  end

  for (genvar port = 0; port < PORTS; port++) begin : port_word
    assign send_word[port] = {bus_end[port], low_half_q[port]};
  end

  // Mesh ports to transit queues
  // Port 0's word takes the first write edge of the mesh cycle, so it is stored and leaves first.
  for (genvar vc = 0; vc < CLASSES; vc++) begin : transit_select
    assign transit_word[vc] = (phase_first & port0_valid[vc]) ? receive_word[0] : receive_word[1];
  end

endmodule
