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

  // The phase must be valid again before rst_n rises, so presetn rises well before it
  task automatic power_on_reset();
    assert_core_reset();
    r2m_tb.presetn = 1'b0;
    repeat (12) @(posedge r2m_tb.pclk);
    #2.0;
    r2m_tb.presetn = 1'b1;
    ring_cycles(24);
    release_core();
    wait_running();
  endtask

  task automatic power_on();
    power_on_reset();
    program_standard_routes();
  endtask

  // Scan shift

  // In RTL each lane chain is the top's head flop, the lane's own scan flop and the top's tail flop, and
  // none of them inverts. Chains 16 to 19 exist only once the flow has stitched them, so their outputs
  // are driven but not checked.
  localparam int SCAN_CHAINS = 20;
  localparam int SCAN_LANE_CHAINS = 16;
  localparam int SCAN_DEPTH = 3;
  localparam int SCAN_BITS = 32;
  localparam logic [63:0] SCAN_SEED = 64'hd3a5_1c7e_96b0_4f28;

  task automatic scan_shift();
    logic [SCAN_BITS-1:0] pattern[SCAN_CHAINS];
    int mismatches;
    mismatches = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      pattern[chain] = SCAN_BITS'(SCAN_SEED >> chain);

    // clk_mesh follows clk_ring from the first edge after its gate has latched test_mode
    @(posedge r2m_tb.clk_ring);
    #(r2m_tb.drive_delay);
    r2m_tb.test_mode = 1'b1;
    r2m_tb.scan_en = 1'b1;
    ring_cycles(2);

    for (int shift = 0; shift < SCAN_BITS + SCAN_DEPTH; shift++) begin
      @(posedge r2m_tb.clk_ring);
      #(r2m_tb.drive_delay);
      if (shift >= SCAN_DEPTH)
        for (int chain = 0; chain < SCAN_LANE_CHAINS; chain++)
          if (r2m_tb.scan_out[chain] !== pattern[chain][shift - SCAN_DEPTH]) begin
            if (mismatches < 8)
              r2m_tb.u_score.fail($sformatf("scan chain %0d: bit %0d shifted out as %b, expected %b", chain,
                                            shift - SCAN_DEPTH, r2m_tb.scan_out[chain],
                                            pattern[chain][shift - SCAN_DEPTH]));
            mismatches++;
          end
      for (int chain = 0; chain < SCAN_CHAINS; chain++)
        r2m_tb.scan_in[chain] = shift < SCAN_BITS ? pattern[chain][shift] : 1'b0;
    end
    if (mismatches != 0)
      r2m_tb.u_score.fail($sformatf("scan shift: %0d bits wrong on chains 0 to %0d", mismatches,
                                    SCAN_LANE_CHAINS - 1));
    $display("scan shift: %0d bits through each of chains 0 to %0d, %0d wrong", SCAN_BITS,
             SCAN_LANE_CHAINS - 1, mismatches);

    r2m_tb.scan_en = 1'b0;
    r2m_tb.test_mode = 1'b0;
    ring_cycles(2);
  endtask

  // A scan shift inside a power-on reset. The shift loads every flop in the netlist, so both resets are
  // held across it and the core starts again as at power-on. The mesh ports take link reset before
  // clk_mesh speeds up to the ring rate.
  task automatic power_on_with_scan_shift();
    assert_core_reset();
    r2m_tb.presetn = 1'b0;
    ring_cycles(16);
    scan_shift();
    repeat (12) @(posedge r2m_tb.pclk);
    #2.0;
    r2m_tb.presetn = 1'b1;
    ring_cycles(24);
    release_core();
    wait_running();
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
      r2m_tb.u_score.ratio_next = ratio;
      r2m_tb.u_score.clock.ratio_loading = ratio;
      if (ratio != r2m_tb.u_score.clock.ratio)
        r2m_tb.phase_lost(r2m_tb.cycle);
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
