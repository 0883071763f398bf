// Top-level testbench of r2m_top
module r2m_tb;
  import r2m_model_pkg::*;

  // Clocks
  real period_ns;
  real drive_delay;
  logic clk_ring;
  logic pclk;
  longint cycle;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 4.0;
    clk_ring = 1'b0;
    forever #(period_ns / 2.0) clk_ring = ~clk_ring;
  end

  // pclk is asynchronous to clk_ring, so its edges are offset from every ring edge. Its phase to clk_ring
  // walks 3 ns forward over eight cycles and back over the next eight, so that the core side sees APB
  // requests at every phase of clk_mesh, while the mean period stays 10 ns.
  initial begin
    pclk = 1'b0;
    #3.3;
    forever begin
      repeat (16) #5.1875 pclk = ~pclk;
      repeat (16) #4.8125 pclk = ~pclk;
    end
  end

  initial cycle = 0;

  // Resets and divider sync
  logic rst_n;
  logic presetn;
  logic div_sync;
  bit outputs_defined;
  int sync_offset;
  bit sync_hold;
  longint extra_sync;

  // Core reset as the testbench knows it. core_waiting is set from rst_n falling until the release edge is
  // known. The phase is valid once a pulse has come after power-on or after the new ratio was loaded, and
  // pulses before phase_from may have come too early to count.
  bit core_waiting;
  longint rise_cycle;
  bit phase_valid;
  longint phase_from;
  bit power_seen;

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    div_sync = 1'b0;
    outputs_defined = 0;
    sync_offset = 0;
    sync_hold = 0;
    extra_sync = -1;
    core_waiting = 1;
    rise_cycle = NEVER;
    phase_valid = 0;
    phase_from = NEVER;
    power_seen = 0;
  end

  function automatic void phase_lost(longint now);
    phase_valid = 0;
    phase_from = now + 8;
  endfunction

  always @(posedge clk_ring) begin
    longint next;
    longint release_edge;
    bit pulse;
    cycle <= cycle + 1;
    if (cycle == 80)
      outputs_defined = 1;

    // Any overlap of the two resets is a power-on
    if (core_waiting && !presetn) begin
      if (!power_seen)
        u_score.power_on(cycle);
      power_seen = 1;
      phase_valid = 0;
      phase_from = NEVER;
    end else if (core_waiting && power_seen && phase_from == NEVER) begin
      phase_from = cycle + 8;
    end

    // A pulse seen in reset sets the phase
    if (div_sync && core_waiting) begin
      u_score.clock.phase = cycle + 1;
      if (cycle >= phase_from)
        phase_valid = 1;
    end

    if (core_waiting && rst_n && rise_cycle == NEVER)
      rise_cycle = cycle;
    if (core_waiting && rise_cycle != NEVER && phase_valid) begin
      release_edge = u_score.clock.next_edge(later(rise_cycle + 2, cycle + 1), u_score.ratio_next);
      core_waiting = 0;
      u_score.released(release_edge);
    end

    next = cycle + 1;
    pulse = (!sync_hold && (next - sync_offset) % 4 == 0) || next == extra_sync;
    #(drive_delay);
    div_sync = pulse;
  end

  // Design
  logic [123:0] ring_in_flit[LANES];
  logic [11:0]  ring_in_tag[LANES];
  logic [123:0] ring_out_flit[LANES];
  logic [11:0]  ring_out_tag[LANES];
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  logic         mesh0_tx_valid;
  logic [1:0]   mesh0_tx_vc;
  logic [255:0] mesh0_tx_word;
  logic [3:0]   mesh0_tx_credit;
  logic         mesh0_rx_valid;
  logic [1:0]   mesh0_rx_vc;
  logic [255:0] mesh0_rx_word;
  logic [3:0]   mesh0_rx_credit;
  logic         mesh0_link_rst;
  logic         mesh1_tx_valid;
  logic [1:0]   mesh1_tx_vc;
  logic [255:0] mesh1_tx_word;
  logic [3:0]   mesh1_tx_credit;
  logic         mesh1_rx_valid;
  logic [1:0]   mesh1_rx_vc;
  logic [255:0] mesh1_rx_word;
  logic [3:0]   mesh1_rx_credit;
  logic         mesh1_link_rst;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  r2m_top dut (
    .ring0_in_flit(ring_in_flit[0]), .ring0_in_tag(ring_in_tag[0]),
    .ring0_out_flit(ring_out_flit[0]), .ring0_out_tag(ring_out_tag[0]),
    .ring1_in_flit(ring_in_flit[1]), .ring1_in_tag(ring_in_tag[1]),
    .ring1_out_flit(ring_out_flit[1]), .ring1_out_tag(ring_out_tag[1]),
    .ring2_in_flit(ring_in_flit[2]), .ring2_in_tag(ring_in_tag[2]),
    .ring2_out_flit(ring_out_flit[2]), .ring2_out_tag(ring_out_tag[2]),
    .ring3_in_flit(ring_in_flit[3]), .ring3_in_tag(ring_in_tag[3]),
    .ring3_out_flit(ring_out_flit[3]), .ring3_out_tag(ring_out_tag[3]),
    .ring4_in_flit(ring_in_flit[4]), .ring4_in_tag(ring_in_tag[4]),
    .ring4_out_flit(ring_out_flit[4]), .ring4_out_tag(ring_out_tag[4]),
    .ring5_in_flit(ring_in_flit[5]), .ring5_in_tag(ring_in_tag[5]),
    .ring5_out_flit(ring_out_flit[5]), .ring5_out_tag(ring_out_tag[5]),
    .ring6_in_flit(ring_in_flit[6]), .ring6_in_tag(ring_in_tag[6]),
    .ring6_out_flit(ring_out_flit[6]), .ring6_out_tag(ring_out_tag[6]),
    .ring7_in_flit(ring_in_flit[7]), .ring7_in_tag(ring_in_tag[7]),
    .ring7_out_flit(ring_out_flit[7]), .ring7_out_tag(ring_out_tag[7]),
    .clk_ring(clk_ring),
    .div_sync(div_sync),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mesh0_tx_valid(mesh0_tx_valid), .mesh0_tx_vc(mesh0_tx_vc), .mesh0_tx_word(mesh0_tx_word),
    .mesh0_tx_credit(mesh0_tx_credit), .mesh0_rx_valid(mesh0_rx_valid), .mesh0_rx_vc(mesh0_rx_vc),
    .mesh0_rx_word(mesh0_rx_word), .mesh0_rx_credit(mesh0_rx_credit), .mesh0_link_rst(mesh0_link_rst),
    .mesh1_tx_valid(mesh1_tx_valid), .mesh1_tx_vc(mesh1_tx_vc), .mesh1_tx_word(mesh1_tx_word),
    .mesh1_tx_credit(mesh1_tx_credit), .mesh1_rx_valid(mesh1_rx_valid), .mesh1_rx_vc(mesh1_rx_vc),
    .mesh1_rx_word(mesh1_rx_word), .mesh1_rx_credit(mesh1_rx_credit), .mesh1_link_rst(mesh1_link_rst),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Testbench parts
  r2m_scoreboard u_score ();

  for (genvar l = 0; l < LANES; l++) begin : g_ring
    r2m_ring_agent #(.LANE(l)) u_agent (
      .clk_ring(clk_ring),
      .in_flit(ring_in_flit[l]),
      .in_tag(ring_in_tag[l]),
      .out_flit(ring_out_flit[l]),
      .out_tag(ring_out_tag[l])
    );
  end

  r2m_mesh_router #(.PORT(0)) u_router0 (
    .clk_ring(clk_ring),
    .tx_valid(mesh0_tx_valid), .tx_vc(mesh0_tx_vc), .tx_word(mesh0_tx_word), .tx_credit(mesh0_tx_credit),
    .rx_valid(mesh0_rx_valid), .rx_vc(mesh0_rx_vc), .rx_word(mesh0_rx_word), .rx_credit(mesh0_rx_credit),
    .link_rst(mesh0_link_rst)
  );

  r2m_mesh_router #(.PORT(1)) u_router1 (
    .clk_ring(clk_ring),
    .tx_valid(mesh1_tx_valid), .tx_vc(mesh1_tx_vc), .tx_word(mesh1_tx_word), .tx_credit(mesh1_tx_credit),
    .rx_valid(mesh1_rx_valid), .rx_vc(mesh1_rx_vc), .rx_word(mesh1_rx_word), .rx_credit(mesh1_rx_credit),
    .link_rst(mesh1_link_rst)
  );

  r2m_apb_master u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  r2m_sequences u_seq ();
  r2m_tests_traffic u_traffic ();
  r2m_tests_control u_control ();
  r2m_tests_corners u_corners ();
  r2m_tests_edges u_edges ();

  // Run selection
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    u_seq.power_on();
    case (test_name)
      "workload": u_traffic.workload(2);
      "workload_r4": u_traffic.workload(4);
      "shared_class": u_traffic.shared_class();
      "transit_lists": u_traffic.transit_lists();
      "packing": u_traffic.packing();
      "refusals": u_traffic.refusals();
      "core_reset": u_control.core_reset_alone();
      "apb_reset": u_control.apb_reset_alone();
      "ratio": u_control.ratio_change();
      "inject_limit": u_control.inject_limit();
      "registers": begin
        u_edges.lane_timing();
        u_control.registers();
      end
      "sync_and_links": u_control.sync_and_links();
      default: u_score.fail($sformatf("unknown test %s", test_name));
    endcase
    u_seq.finish();
  end

  // Watchdog
  initial begin
    #(400_000.0);
    $display("watchdog: %s still running at cycle %0d", test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
