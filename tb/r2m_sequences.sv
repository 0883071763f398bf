// Steps shared by the tests: resets, register access with its model updates, traffic set-up and drain
module r2m_sequences;
  import r2m_model_pkg::*;

  // Destinations 0 to 31 are on the ring, 32 to 47 behind port 0 and 48 to 63 behind port 1
  localparam int PORT0_FIRST = 32;
  localparam int PORT1_FIRST = 48;

  // Register values the design must read back
  int ctrl_ratio;
  int inject_limit;
  int pack_wait;
  int reserve_period;
  logic [1:0] routes[CORES];

  int credit_return_worst;
  bit credit_return_measured;

  initial begin
    ctrl_ratio = 0;
    credit_return_worst = 0;
    credit_return_measured = 0;
    registers_reset();
  end

  function automatic void registers_reset();
    inject_limit = INJECT_LIMIT_RESET;
    pack_wait = PACK_WAIT_RESET;
    reserve_period = RESERVE_PERIOD_RESET;
    for (int d = 0; d < CORES; d++)
      routes[d] = ROUTE_CW;
  endfunction

  function automatic logic [1:0] standard_route(int d);
    if (d < PORT0_FIRST)
      return d % 2 == 0 ? ROUTE_CW : ROUTE_CCW;
    return d < PORT1_FIRST ? ROUTE_PORT0 : ROUTE_PORT1;
  endfunction

  task automatic ring_cycles(int count);
    repeat (count) @(posedge r2m_tb.clk_ring);
  endtask

  // Resets

  // Power-on puts the configuration and CTRL.RATIO back to their reset values
  function automatic void power_on_values();
    ctrl_ratio = 0;
    registers_reset();
  endfunction

  task automatic assert_core_reset();
    @(posedge r2m_tb.clk_ring);
    #(r2m_tb.drive_delay);
    r2m_tb.rst_n = 1'b0;
    r2m_tb.core_waiting = 1;
    r2m_tb.rise_cycle = NEVER;
    r2m_tb.power_seen = 0;
    r2m_tb.u_score.reset_asserted(r2m_tb.cycle);
    r2m_tb.u_score.ratio_next = ctrl_ratio ? 4 : 2;
    r2m_tb.u_score.clock.ratio_loading = r2m_tb.u_score.ratio_next;
    if (r2m_tb.u_score.ratio_next != r2m_tb.u_score.clock.ratio)
      r2m_tb.phase_lost(r2m_tb.cycle);
  endtask

  task automatic release_core();
    @(posedge r2m_tb.clk_ring);
    #(r2m_tb.drive_delay);
    r2m_tb.rst_n = 1'b1;
  endtask

  task automatic wait_running();
    int polls;
    logic [31:0] status;
    bit error;
    for (int i = 0; i < 400 && r2m_tb.core_waiting; i++)
      ring_cycles(1);
    if (r2m_tb.core_waiting)
      r2m_tb.u_score.fail("core never left reset");
    for (int i = 0; i < 400 && !(r2m_tb.u_router0.link.up && r2m_tb.u_router1.link.up); i++)
      ring_cycles(1);
    if (!(r2m_tb.u_router0.link.up && r2m_tb.u_router1.link.up))
      r2m_tb.u_score.fail("mesh link reset never fell");
    polls = 0;
    do begin
      r2m_tb.u_apb.read(ADDR_STATUS, status, error);
      polls++;
    end while (status[1] && polls < 20);
    if (status[1])
      r2m_tb.u_score.fail("STATUS.CORE_RESET still reads 1 with the core running");
  endtask

  task automatic core_reset(int hold);
    assert_core_reset();
    ring_cycles(hold);
    release_core();
    wait_running();
  endtask

  // Both resets fall at the same instant. The phase must be valid again before rst_n rises, so presetn rises
  // well before it, and CTRL.RATIO is written in between for 4:1.
  task automatic power_on_reset(int ratio = 2, int hold_pclk = 12);
    assert_core_reset();
    r2m_tb.presetn = 1'b0;
    end_power_on(ratio, hold_pclk);
  endtask

  task automatic end_power_on(int ratio, int hold_pclk);
    repeat (hold_pclk) @(posedge r2m_tb.pclk);
    #2.0;
    r2m_tb.presetn = 1'b1;
    if (ratio == 4)
      set_ratio(4);
    ring_cycles(24);
    release_core();
    wait_running();
  endtask

  // Waits until the next ring edge starts a cycle that lies offset ring cycles after a mesh edge
  task automatic wait_mesh_offset(int offset);
    do begin
      @(posedge r2m_tb.clk_ring);
      #(r2m_tb.drive_delay);
    end while ((r2m_tb.cycle + 1 - r2m_tb.u_score.clock.phase) % r2m_tb.u_score.clock.ratio != offset);
  endtask

  task automatic power_on();
    power_on_reset();
    program_standard_routes();
  endtask

  // Scan shift

  // Each chain is found by its own word, shifted in ahead of zeros and searched for at its scan_out, so the
  // check does not depend on the chain length. A stitched chain inverts at every SDFHx1 (QN only), so the
  // word may come back inverted. In RTL a lane chain is the top's head flop, the lane's scan flop and the
  // top's tail flop, none inverting. Chains 16 to 19 are tied to 0 until the top's flops are stitched.
  localparam int SCAN_CHAINS = 20;
  localparam int SCAN_LANE_CHAINS = 16;
  localparam int SCAN_RTL_DEPTH = 3;
  localparam int SCAN_STITCHED_DEPTH = 64;
  localparam int SCAN_DEPTH_LIMIT = 4096;
  localparam int SCAN_WORD_BITS = 32;
  localparam int SCAN_MATCH_BITS = 48;
  localparam real SCAN_PERIOD_NS = 10.0;

  // No word followed by zeros matches itself shifted by 1 to 23 bits, either way up, so a false match needs
  // at least 24 bits of earlier chain contents to agree by chance
  function automatic logic [SCAN_WORD_BITS-1:0] scan_word(int chain);
    return 32'h5a0f_c3e1 ^ 32'(chain * 32'h9e37_79b9);
  endfunction

  function automatic string polarity(bit inverted);
    if (inverted)
      return "inverted";
    return "true";
  endfunction

  task automatic scan_shift();
    logic [SCAN_MATCH_BITS-1:0] expected[SCAN_CHAINS];
    logic [SCAN_MATCH_BITS-1:0] seen[SCAN_CHAINS];
    int depth[SCAN_CHAINS];
    bit inverted[SCAN_CHAINS];
    bit moved[SCAN_CHAINS];
    int top_stitched;

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      expected[chain] = SCAN_MATCH_BITS'(scan_word(chain));
      seen[chain] = '0;
      depth[chain] = -1;
      inverted[chain] = 0;
      moved[chain] = 0;
    end

    // clk_mesh follows clk_ring from the first edge after its gate has latched test_mode
    @(posedge r2m_tb.clk_ring);
    #(r2m_tb.drive_delay);
    r2m_tb.test_mode = 1'b1;
    r2m_tb.scan_en = 1'b1;
    ring_cycles(2);

    // Bit k of a stream is driven after edge k and reaches scan_out after edge k + depth
    for (int shift = 0; shift < SCAN_DEPTH_LIMIT + SCAN_MATCH_BITS; shift++) begin
      @(posedge r2m_tb.clk_ring);
      #(r2m_tb.drive_delay);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        seen[chain] = {r2m_tb.scan_out[chain], seen[chain][SCAN_MATCH_BITS-1:1]};
        if (r2m_tb.scan_out[chain] !== 1'b0)
          moved[chain] = 1;
        if (depth[chain] < 0 && shift >= SCAN_MATCH_BITS - 1) begin
          if (seen[chain] === expected[chain] || seen[chain] === ~expected[chain]) begin
            depth[chain] = shift - SCAN_MATCH_BITS + 1;
            inverted[chain] = seen[chain] !== expected[chain];
          end
        end
        r2m_tb.scan_in[chain] = shift < SCAN_WORD_BITS ? expected[chain][shift] : 1'b0;
      end
    end

    r2m_tb.scan_en = 1'b0;
    r2m_tb.test_mode = 1'b0;

    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      if (depth[chain] >= 0)
        $display("scan chain %0d: %0d flops, %s", chain, depth[chain], polarity(inverted[chain]));
      else if (moved[chain])
        $display("scan chain %0d: word not found within %0d flops", chain, SCAN_DEPTH_LIMIT);
      else
        $display("scan chain %0d: word not found within %0d flops, output held at 0", chain, SCAN_DEPTH_LIMIT);

    // Lane chains
    for (int chain = 0; chain < SCAN_LANE_CHAINS; chain++) begin
      if (depth[chain] < 0)
        r2m_tb.u_score.fail($sformatf("scan chain %0d: word not found within %0d flops", chain, SCAN_DEPTH_LIMIT));
      else if (depth[chain] < SCAN_STITCHED_DEPTH && (depth[chain] != SCAN_RTL_DEPTH || inverted[chain]))
        r2m_tb.u_score.fail($sformatf("scan chain %0d: %0d flops, %s, expected %0d flops, true", chain,
                                      depth[chain], polarity(inverted[chain]), SCAN_RTL_DEPTH));
    end

    // Every lane is the same netlist, so its chains match lane 0's on the same clock
    for (int chain = 2; chain < SCAN_LANE_CHAINS; chain++)
      if (depth[chain] >= 0 && depth[chain % 2] >= 0 &&
          (depth[chain] != depth[chain % 2] || inverted[chain] != inverted[chain % 2]))
        r2m_tb.u_score.fail($sformatf("scan chain %0d: %0d flops, %s, but chain %0d has %0d flops, %s", chain,
                                      depth[chain], polarity(inverted[chain]), chain % 2,
                                      depth[chain % 2], polarity(inverted[chain % 2])));

    // Top chains, either all tied to 0 or all stitched
    top_stitched = 0;
    for (int chain = SCAN_LANE_CHAINS; chain < SCAN_CHAINS; chain++) begin
      if (depth[chain] >= 0)
        top_stitched++;
      else if (moved[chain])
        r2m_tb.u_score.fail($sformatf("scan chain %0d: word not found within %0d flops and output not held at 0",
                                      chain, SCAN_DEPTH_LIMIT));
    end
    if (top_stitched != 0 && top_stitched != SCAN_CHAINS - SCAN_LANE_CHAINS)
      r2m_tb.u_score.fail($sformatf("scan chains %0d to %0d: %0d of them stitched", SCAN_LANE_CHAINS,
                                    SCAN_CHAINS - 1, top_stitched));
  endtask

  // A scan shift inside a power-on reset. The shift loads every flop in the netlist, so both resets are
  // held across it and the core starts again as at power-on. The mesh ports take link reset before
  // clk_mesh speeds up to the ring rate. The outputs carry chain data during the shift, so their checks
  // are masked from just before it until the resets have cleared the flops again.
  task automatic power_on_with_scan_shift();
    assert_core_reset();
    r2m_tb.presetn = 1'b0;
    ring_cycles(16);
    r2m_tb.u_score.mask_outputs("scan shift");
    scan_shift();
    power_on_after_shift("scan shift");
  endtask

  // Scan clocks at 100 MHz with the core running and traffic in flight, as a tester may apply them with no
  // reset first. The block then starts again at power-on, and the flits that the shift took off the rings
  // unseen are forgotten.
  task automatic scan_clocks_in_traffic(int clocks);
    real run_period;
    run_period = r2m_tb.period_ns;
    r2m_tb.u_score.mask_outputs("scan clocks");
    quiet();
    @(posedge r2m_tb.clk_ring);
    #(r2m_tb.drive_delay);
    r2m_tb.period_ns = SCAN_PERIOD_NS;
    r2m_tb.test_mode = 1'b1;
    r2m_tb.scan_en = 1'b1;
    ring_cycles(clocks);
    #(r2m_tb.drive_delay);
    r2m_tb.test_mode = 1'b0;
    r2m_tb.scan_en = 1'b0;
    r2m_tb.period_ns = run_period;
    assert_core_reset();
    r2m_tb.presetn = 1'b0;
    power_on_after_shift("scan clocks");
  endtask

  // Both resets are held until every flop has been cleared, and output checks come back on in reset
  task automatic power_on_after_shift(string what);
    ring_cycles(32);
    for (int l = 0; l < LANES; l++)
      r2m_tb.u_score.traffic[l].clear_ring = 1;
    ring_cycles(4);
    r2m_tb.u_score.unmask_outputs(what);
    end_power_on(2, 12);
    program_standard_routes();
  endtask

  task automatic apb_reset(int hold);
    @(posedge r2m_tb.pclk);
    #2.0;
    r2m_tb.presetn = 1'b0;
    repeat (hold) @(posedge r2m_tb.pclk);
    #2.0;
    r2m_tb.presetn = 1'b1;
  endtask

  // Core registers, with the model told when a change can take effect. Each task takes the value as
  // written and the model keeps the bits that exist.

  task automatic program_route(int d, logic [31:0] value);
    r2m_tb.u_score.route.change(d, value[1:0]);
    r2m_tb.u_apb.write_core(ADDR_ROUTE + 12'(4 * d), value);
    r2m_tb.u_score.route.settle(d, r2m_tb.cycle + ROUTE_SETTLE + 2);
    routes[d] = value[1:0];
  endtask

  task automatic program_standard_routes();
    for (int d = 0; d < CORES; d++)
      if (standard_route(d) != routes[d])
        program_route(d, standard_route(d));
  endtask

  task automatic set_inject_limit(logic [31:0] value);
    for (int l = 0; l < LANES; l++)
      r2m_tb.u_score.stop[l].open_limit();
    r2m_tb.u_apb.write_core(ADDR_INJECT_LIMIT, value);
    ring_cycles(ROUTE_SETTLE + 2);
    inject_limit = value & 32'hf;
    for (int l = 0; l < LANES; l++)
      r2m_tb.u_score.stop[l].set_limit(inject_limit);
  endtask

  // Changed only with no open word, so the timeout that applies is never in doubt
  task automatic set_pack_wait(logic [31:0] value);
    r2m_tb.u_apb.write_core(ADDR_PACK_WAIT, value);
    pack_wait = value & 32'hff;
    for (int l = 0; l < LANES; l++)
      r2m_tb.u_score.eject[l].pack_wait = pack_wait;
  endtask

  task automatic set_reserve_period(logic [31:0] value);
    for (int l = 0; l < LANES; l++)
      r2m_tb.u_score.stop[l].open_reserve_period();
    r2m_tb.u_apb.write_core(ADDR_RESERVE_PERIOD, value);
    ring_cycles(ROUTE_SETTLE + 2);
    reserve_period = value & 32'hff;
    for (int l = 0; l < LANES; l++)
      r2m_tb.u_score.stop[l].set_reserve_period(reserve_period, r2m_tb.cycle);
  endtask

  task automatic check_error(string what);
    logic [31:0] value;
    string fault;
    r2m_tb.u_apb.read_core(ADDR_ERROR, value);
    fault = r2m_tb.u_score.errors.check(value);
    if (fault != "")
      r2m_tb.u_score.fail($sformatf("%s: %s", what, fault));
  endtask

  task automatic clear_error(logic [2:0] bits);
    r2m_tb.u_apb.write_core(ADDR_ERROR, {29'd0, bits});
    r2m_tb.u_score.errors.write_one(bits);
  endtask

  task automatic check_registers(string what);
    logic [31:0] ratio;
    ratio = r2m_tb.u_score.clock.ratio == 4 ? 1 : 0;
    r2m_tb.u_apb.expect_read(ADDR_CTRL, ctrl_ratio, 0, what);
    r2m_tb.u_apb.expect_read(ADDR_STATUS, ratio, 0, what);
    r2m_tb.u_apb.expect_read(ADDR_INJECT_LIMIT, inject_limit, 0, what);
    r2m_tb.u_apb.expect_read(ADDR_PACK_WAIT, pack_wait, 0, what);
    r2m_tb.u_apb.expect_read(ADDR_RESERVE_PERIOD, reserve_period, 0, what);
    check_error(what);
    for (int d = 0; d < CORES; d++)
      r2m_tb.u_apb.expect_read(ADDR_ROUTE + 12'(4 * d), routes[d], 0, what);
  endtask

  // Traffic

  // Every lane sends to two port 0 and two port 1 destinations of its own
  function automatic void mixed_traffic(int mesh_permille, int local_permille);
    for (int l = 0; l < LANES; l++) begin
      int dests[$];
      dests = '{PORT0_FIRST + 2 * l, PORT0_FIRST + 2 * l + 1, PORT1_FIRST + 2 * l, PORT1_FIRST + 2 * l + 1};
      r2m_tb.u_score.traffic[l].set(mesh_permille, local_permille, 0, 0, 0);
      r2m_tb.u_score.traffic[l].set_dests(dests);
    end
  endfunction

  function automatic void router_send(int port, logic [3:0] classes, int permille, int pair_permille, int count,
                                      int first_dest, int dest_count, int dest_step);
    if (port == 0) begin
      r2m_tb.u_router0.send_classes = classes;
      r2m_tb.u_router0.send_permille = permille;
      r2m_tb.u_router0.pair_permille = pair_permille;
      r2m_tb.u_router0.send_left = count;
      r2m_tb.u_router0.send_dests.delete();
      for (int i = 0; i < dest_count; i++)
        r2m_tb.u_router0.send_dests.push_back(first_dest + i * dest_step);
    end else begin
      r2m_tb.u_router1.send_classes = classes;
      r2m_tb.u_router1.send_permille = permille;
      r2m_tb.u_router1.pair_permille = pair_permille;
      r2m_tb.u_router1.send_left = count;
      r2m_tb.u_router1.send_dests.delete();
      for (int i = 0; i < dest_count; i++)
        r2m_tb.u_router1.send_dests.push_back(first_dest + i * dest_step);
    end
  endfunction

  function automatic void router_drain(int port, logic [3:0] vcs);
    if (port == 0)
      r2m_tb.u_router0.drain = vcs;
    else
      r2m_tb.u_router1.drain = vcs;
  endfunction

  task automatic set_ratio(int ratio);
    bit error;
    r2m_tb.u_apb.write(ADDR_CTRL, ratio == 4 ? 1 : 0, error);
    if (error)
      r2m_tb.u_score.fail("CTRL write refused");
    ctrl_ratio = ratio == 4 ? 1 : 0;
    if (r2m_tb.core_waiting) begin
      if (ratio != r2m_tb.u_score.clock.ratio_loading)
        r2m_tb.phase_lost(r2m_tb.cycle);
      r2m_tb.u_score.ratio_next = ratio;
      r2m_tb.u_score.clock.ratio_loading = ratio;
    end
  endtask

  task automatic quiet();
    for (int l = 0; l < LANES; l++)
      r2m_tb.u_score.traffic[l].stop();
    r2m_tb.u_router0.send_left = 0;
    r2m_tb.u_router1.send_left = 0;
  endtask

  function automatic int outstanding();
    int total;
    total = 0;
    for (int l = 0; l < LANES; l++)
      total += r2m_tb.u_score.traffic[l].outstanding();
    return total;
  endfunction

  function automatic bit links_settled();
    return r2m_tb.u_router0.link.settled() && r2m_tb.u_router1.link.settled();
  endfunction

  task automatic wait_drained(int limit, string what);
    int waited;
    waited = 0;
    while ((outstanding() != 0 || !r2m_tb.u_score.drained() || !links_settled()) && waited < limit) begin
      ring_cycles(16);
      waited += 16;
    end
    if (outstanding() != 0 || !r2m_tb.u_score.drained() || !links_settled())
      r2m_tb.u_score.fail($sformatf("%s: traffic did not drain in %0d cycles: %0d flits on the rings, %s", what,
                                    limit, outstanding(), r2m_tb.u_score.drain_report()));
  endtask

  task automatic finish();
    int longest;
    longest = 0;
    for (int l = 0; l < LANES; l++)
      if (r2m_tb.u_score.traffic[l].longest_pass > longest)
        longest = r2m_tb.u_score.traffic[l].longest_pass;
    $display("FIGURE ring_pass_cycles %0d", longest);
    if (longest > 3)
      r2m_tb.u_score.fail($sformatf("a slot took %0d ring cycles to pass the stop", longest));
    if (credit_return_measured)
      $display("FIGURE credit_return_cycles %0d", credit_return_worst);
    $display("%0d APB accesses, %0d refused; %0d words out, %0d words in", r2m_tb.u_apb.accesses,
             r2m_tb.u_apb.refused, r2m_tb.u_score.tx_words[0] + r2m_tb.u_score.tx_words[1],
             r2m_tb.u_score.rx_words[0] + r2m_tb.u_score.rx_words[1]);
    if (r2m_tb.u_score.transit.latency_most != 0)
      $display("words from the mesh reached their ring %0d to %0d ring cycles after they were sampled",
               r2m_tb.u_score.transit.latency_least, r2m_tb.u_score.transit.latency_most);
    for (int l = 0; l < LANES; l++)
      $display("lane %0d: %0d ejected in %0d words (%0d pairs), %0d injected, %0d refused, %0d marked, %0d reserved",
               l, r2m_tb.u_score.stop[l].ejections, r2m_tb.u_score.eject[l].words_closed,
               r2m_tb.u_score.eject[l].pairs, r2m_tb.u_score.stop[l].injections, r2m_tb.u_score.stop[l].refusals,
               r2m_tb.u_score.stop[l].marks, r2m_tb.u_score.stop[l].reserves);
    if (r2m_tb.u_score.failures != 0) begin
      $display("%0d mismatches", r2m_tb.u_score.failures);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
