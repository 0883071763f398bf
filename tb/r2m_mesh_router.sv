// Router port facing one mesh port of the block, which resets its end of the link only on link_rst
module r2m_mesh_router #(
  parameter int PORT = 0
) (
  input  logic         clk_ring,
  input  logic         tx_valid,
  input  logic [1:0]   tx_vc,
  input  logic [255:0] tx_word,
  output logic [3:0]   tx_credit,
  output logic         rx_valid,
  output logic [1:0]   rx_vc,
  output logic [255:0] rx_word,
  input  logic [3:0]   rx_credit,
  input  logic         link_rst
);
  import r2m_model_pkg::*;

  // Knobs, set by the tests
  logic [3:0] drain;
  int drain_budget[CLASSES];
  int drain_permille;
  logic [3:0] credit_allow;
  int send_left;
  int send_permille;
  logic [3:0] send_classes;
  int send_dests[$];
  int pair_permille;
  bit junk_in_reset;

  r2m_link_model link;
  int serial;
  int tx_by_vc[CLASSES];
  int rx_by_vc[CLASSES];

  // Rate window
  bit measuring;
  int window_cycles;
  int window_tx;
  int window_rx;

  // Output values of the previous ring cycle, to check that they change only at mesh edges
  logic         last_tx_valid;
  logic [1:0]   last_tx_vc;
  logic [255:0] last_tx_word;
  logic [3:0]   last_rx_credit;
  logic         last_link_rst;

  initial begin
    link = new(PORT);
    drain = 4'hf;
    drain_permille = 1000;
    credit_allow = 4'hf;
    send_left = 0;
    send_permille = 0;
    send_classes = 4'h0;
    pair_permille = 500;
    junk_in_reset = 0;
    serial = 0;
    clear_counts();
    measuring = 0;
    window_cycles = 0;
    window_tx = 0;
    window_rx = 0;
    tx_credit = '0;
    rx_valid = 1'b0;
    rx_vc = '0;
    rx_word = '0;
  end

  function automatic void clear_counts();
    for (int vc = 0; vc < CLASSES; vc++) begin
      tx_by_vc[vc] = 0;
      rx_by_vc[vc] = 0;
      drain_budget[vc] = 0;
    end
  endfunction

  function automatic void start_window();
    window_cycles = 0;
    window_tx = 0;
    window_rx = 0;
    measuring = 1;
  endfunction

  function automatic word_t new_word(int vc);
    int dest;
    bit pair;
    flit_t flit0;
    flit_t flit1;
    dest = send_dests[$urandom_range(send_dests.size() - 1)];
    pair = $urandom_range(999) < pair_permille;
    flit0 = make_flit(SOURCE_MESH + PORT, 6'(dest), serial, 1'b0);
    flit1 = make_flit(SOURCE_MESH + PORT, 6'(dest), serial + 1, 1'b0);
    serial += 2;
    return make_word(6'(dest), flit0, pair, flit1);
  endfunction

  // A class with a credit, starting from a random one
  function automatic int pick_class();
    int first;
    first = $urandom_range(CLASSES - 1);
    for (int i = 0; i < CLASSES; i++) begin
      int vc;
      vc = (first + i) % CLASSES;
      if (send_classes[vc] && link.credits[vc] > 0)
        return vc;
    end
    return -1;
  endfunction

  always @(posedge clk_ring) begin
    longint now;
    bit edge_next;
    logic [3:0] next_credit;
    logic next_valid;
    logic [1:0] next_vc;
    logic [255:0] next_word;
    string fault;
    bit judged;

    now = r2m_tb.cycle;
    judged = r2m_tb.outputs_defined && !r2m_tb.u_score.shift_masked;
    edge_next = r2m_tb.u_score.clock.mesh_edge(now + 1);

    // Outputs change only at mesh edges of the routers' phase
    if (judged && !r2m_tb.u_score.clock.mesh_edge(now) &&
        (tx_valid !== last_tx_valid || tx_vc !== last_tx_vc || tx_word !== last_tx_word ||
         rx_credit !== last_rx_credit || link_rst !== last_link_rst))
      r2m_tb.u_score.fail($sformatf("port %0d outputs changed%s at a ring edge that is not a mesh edge of the routers (%0d:1)",
                                    PORT, link_rst !== last_link_rst ? ", link_rst among them," : "",
                                    r2m_tb.u_score.clock.ratio));
    last_tx_valid = tx_valid;
    last_tx_vc = tx_vc;
    last_tx_word = tx_word;
    last_rx_credit = rx_credit;
    last_link_rst = link_rst;

    // Words from the block, taken one ring cycle into their mesh cycle so that the lane models hear of
    // each returned credit before the slots that may use it are judged
    if (judged && r2m_tb.u_score.clock.mesh_edge(now)) begin
      if (link_rst && tx_valid) begin
        r2m_tb.u_score.fail($sformatf("port %0d sent a word while link_rst was high", PORT));
      end else if (tx_valid) begin
        fault = link.tx_word(int'(tx_vc));
        if (fault != "")
          r2m_tb.u_score.fail(fault);
        r2m_tb.u_score.tx_seen(PORT, int'(tx_vc), tx_word, now);
        tx_by_vc[tx_vc]++;
        if (measuring)
          window_tx++;
      end else if (tx_vc != 0 || tx_word != 0) begin
        r2m_tb.u_score.fail($sformatf("port %0d tx_vc %0d or tx_word %h not zero while tx_valid was low", PORT, tx_vc,
                                      tx_word[255:224]));
      end
    end

    if (edge_next) begin
      next_credit = '0;
      next_valid = 1'b0;
      next_vc = 2'($urandom);
      for (int i = 0; i < 8; i++)
        next_word[32 * i +: 32] = $urandom;

      if (!judged) begin
        next_vc = '0;
        next_word = '0;
      end else if (link_rst) begin
        if (rx_credit != 0)
          r2m_tb.u_score.fail($sformatf("port %0d returned credits %b while link_rst was high", PORT, rx_credit));
        link.link_reset();

        // Junk only while rst_n is low, because link_rst then stays high for at least two more mesh cycles
        if (junk_in_reset && !r2m_tb.rst_n) begin
          next_valid = 1'b1;
          next_credit = 4'hf;
        end
      end else begin
        if (!link.up) begin
          link.link_up(now + 1 - r2m_tb.u_score.clock.ratio);
          if (r2m_tb.core_waiting || link.fall_cycle < r2m_tb.u_score.run_first + r2m_tb.u_score.clock.ratio)
            r2m_tb.u_score.fail($sformatf("port %0d link_rst fell at cycle %0d, before the mesh logic could leave reset",
                                          PORT, link.fall_cycle));
        end

        link.cycle_end();

        // Credits from the block
        fault = link.rx_credit(rx_credit);
        if (fault != "")
          r2m_tb.u_score.fail(fault);

        // Drain the receive buffer and return credits
        for (int vc = 0; vc < CLASSES; vc++)
          if (link.held[vc] > 0 && drain[vc] && $urandom_range(999) < drain_permille) begin
            link.drain(vc);
          end else if (link.held[vc] > 0 && drain_budget[vc] > 0) begin
            link.drain(vc);
            drain_budget[vc]--;
          end
        next_credit = link.next_credits(credit_allow);

        // Words to the block
        if (send_left != 0 && send_dests.size() != 0 && $urandom_range(999) < send_permille) begin
          int vc;
          vc = pick_class();
          if (vc >= 0) begin
            next_valid = 1'b1;
            next_vc = 2'(vc);
            next_word = new_word(vc);
            link.credits[vc]--;
            r2m_tb.u_score.rx_sent(PORT, vc, next_word, now + 1);
            rx_by_vc[vc]++;
            if (send_left > 0)
              send_left--;
            if (measuring)
              window_rx++;
          end
        end
        if (measuring)
          window_cycles++;
      end

      #(r2m_tb.drive_delay);
      tx_credit = next_credit;
      rx_valid = next_valid;
      rx_vc = next_vc;
      rx_word = next_word;
    end
  end

endmodule
