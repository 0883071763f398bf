// Mesh port: link reset, port registers and the credit counters of both directions
module r2m_mesh_port
  import r2m_pkg::*;
(
  input  logic                       clk_mesh,
  input  logic                       rst_mesh_n,
  input  logic                       core_reset,
  input  logic                       scan_en,

  // Router
  output logic                       tx_valid,
  output logic [1:0]                 tx_vc,
  output logic [WORD_W-1:0]          tx_word,
  input  logic [CLASSES-1:0]         tx_credit,
  input  logic                       rx_valid,
  input  logic [1:0]                 rx_vc,
  input  logic [WORD_W-1:0]          rx_word,
  output logic [CLASSES-1:0]         rx_credit,
  output logic                       link_rst,

  // Allocator and crossbar
  input  logic                       claim_valid,
  input  logic [1:0]                 claim_vc,
  input  logic                       send_valid,
  input  logic [1:0]                 send_vc,
  input  logic [WORD_W-1:0]          send_word,
  output logic [CLASSES-1:0]         credit_available,

  // Transit queues
  output logic [CLASSES-1:0]         receive_valid,
  output logic [WORD_W-1:0]          receive_word,
  input  logic [CLASSES-1:0][1:0]    credit_return
);

  localparam int LINK_WAIT = 8;

  logic                      link_rst_q;
  logic                      link_rst_next;
  logic [2:0]                link_wait_q;
  logic                      tx_valid_q;
  logic [1:0]                tx_vc_q;
  logic [WORD_W-1:0]         tx_word_q;
  logic [CLASSES-1:0]        credit_in_q;
  logic [CLASSES-1:0][5:0]   tx_count_q;
  logic [CLASSES-1:0]        receive_valid_q;
  logic [WORD_W-1:0]         receive_word_q;
  logic [CLASSES-1:0][5:0]   rx_owed_q;
  logic [CLASSES-1:0]        rx_credit_q;
  logic                      link_open;
  logic [CLASSES-1:0]        rx_send;

  // Link reset
  // link_rst and the outputs take the ring-domain core reset directly, so they go to reset at the first mesh
  // edge of a core reset. rst_mesh_n only falls at that edge, and the queues behind the port stop one mesh
  // cycle later. This is a clk_ring to clk_mesh path, timed to the nearest ring edge.
  assign link_rst_next = core_reset | ~rst_mesh_n;

  always_ff @(posedge clk_mesh) begin
    link_rst_q <= link_rst_next;
  end

  // Transmit
  always_ff @(posedge clk_mesh) begin
    if (link_rst_next) begin
      tx_valid_q <= 1'b0;
      tx_vc_q <= 2'd0;
      tx_word_q <= '0;
    end else begin
      tx_valid_q <= send_valid;
      tx_vc_q <= send_vc;
      tx_word_q <= send_word;
    end
  end

  // Transmit credits, counted from the first cycle after link_rst falls
  // The allocator claims a credit one mesh cycle before its word crosses to tx_word_q.
  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_n || link_rst_q)
      credit_in_q <= '0;
    else
      credit_in_q <= tx_credit;
  end

  for (genvar vc = 0; vc < CLASSES; vc++) begin : tx_credits
    logic sent;

    assign sent = claim_valid && claim_vc == 2'(vc);

    always_ff @(posedge clk_mesh) begin
      if (!rst_mesh_n || link_rst_q)
        tx_count_q[vc] <= '0;
      else
        tx_count_q[vc] <= tx_count_q[vc] + 6'(credit_in_q[vc]) - 6'(sent);
    end

    assign credit_available[vc] = (tx_count_q[vc] != 6'd0) | credit_in_q[vc];
  end

  // Receive
  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_n || link_rst_q || !rx_valid)
      receive_valid_q <= '0;
    else
      receive_valid_q <= CLASSES'(1) << rx_vc;
  end

  // Each quarter of the word has a gate of its own. With one gate for all 256 flops, the ninth top run
  // clocked them through three levels of tree below the gate and up to 90 ps after the other mesh registers.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : receive_quarter
    logic receive_clk;

    r2m_clock_gate u_gate (
      .clk(clk_mesh),
      .enable(rx_valid & ~link_rst_q),
      .test_enable(scan_en),
      .gated_clk(receive_clk)
    );

    always_ff @(posedge receive_clk) begin
      receive_word_q[quarter*WORD_W/4 +: WORD_W/4] <= rx_word[quarter*WORD_W/4 +: WORD_W/4];
    end
  end

  // Link wait
  always_ff @(posedge clk_mesh) begin
    if (link_rst_q)
      link_wait_q <= '0;
    else if (!link_open)
      link_wait_q <= link_wait_q + 3'd1;
  end

  assign link_open = link_wait_q == 3'(LINK_WAIT - 1);

  // Receive credits owed to the router, 32 per VC at link reset
  // Both lanes of a class can take a word from this port in one cycle, so up to two credits are owed at once,
  // and the count sends them one per mesh cycle.
  for (genvar vc = 0; vc < CLASSES; vc++) begin : rx_credits
    // A word leaving a transit queue is owed from its own cycle, so with nothing else owed its credit goes
    // out in the next mesh cycle.
    assign rx_send[vc] = link_open & ((rx_owed_q[vc] != 6'd0) | (credit_return[vc] != 2'd0));

    always_ff @(posedge clk_mesh) begin
      if (!rst_mesh_n || link_rst_q)
        rx_owed_q[vc] <= 6'(TRANSIT_CREDITS);
      else
        rx_owed_q[vc] <= rx_owed_q[vc] + 6'(credit_return[vc]) - 6'(rx_send[vc]);
    end
  end

  always_ff @(posedge clk_mesh) begin
    if (link_rst_next || link_rst_q)
      rx_credit_q <= '0;
    else
      rx_credit_q <= rx_send;
  end

  assign tx_valid = tx_valid_q;
  assign tx_vc = tx_vc_q;
  assign tx_word = tx_word_q;
  assign rx_credit = rx_credit_q;
  assign link_rst = link_rst_q;
  assign receive_valid = receive_valid_q;
  assign receive_word = receive_word_q;

endmodule
