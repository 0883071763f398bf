// Control tests: each reset alone, ratio change, injection limit, registers, divider sync and mesh links
module r2m_tests_control;
  import r2m_model_pkg::*;

  localparam int PORT0_DEST = 32;
  localparam int PORT1_DEST = 48;

  task automatic expect_vc_traffic(string what);
    for (int vc = 0; vc < CLASSES; vc++) begin
      if (r2m_tb.u_router0.tx_by_vc[vc] == 0 || r2m_tb.u_router1.tx_by_vc[vc] == 0)
        r2m_tb.u_score.fail($sformatf("%s: no word left on VC %0d of both ports", what, vc));
      if (r2m_tb.u_router0.rx_by_vc[vc] == 0 || r2m_tb.u_router1.rx_by_vc[vc] == 0)
        r2m_tb.u_score.fail($sformatf("%s: no word arrived on VC %0d of both ports", what, vc));
    end
  endtask

  task automatic start_traffic();
    r2m_tb.u_seq.mixed_traffic(250, 250);
    r2m_tb.u_seq.router_send(0, 4'hf, 500, 500, -1, 0, 32, 1);
    r2m_tb.u_seq.router_send(1, 4'hf, 500, 500, -1, 0, 32, 1);
  endtask

  task automatic expect_status(int ratio, string what);
    r2m_tb.u_apb.expect_read(ADDR_STATUS, ratio == 4 ? 32'h1 : 32'h0, 0, what);
  endtask

  task automatic traffic_burst(int cycles, string what);
    start_traffic();
    r2m_tb.u_seq.ring_cycles(cycles);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(5000, what);
  endtask

  // Core reset alone in mid-traffic. The rings keep running with local flits in every slot around the
  // release, the routers keep sending and reset their ends only on link_rst, and nothing is reprogrammed.
  // The long PACK_WAIT leaves open words in the lanes as the reset starts.
  task automatic core_reset_alone();
    logic [31:0] data;
    bit error;
    r2m_tb.u_router0.junk_in_reset = 1;
    r2m_tb.u_router1.junk_in_reset = 1;
    r2m_tb.u_seq.set_inject_limit(5);
    r2m_tb.u_seq.set_pack_wait(200);
    r2m_tb.u_seq.set_reserve_period(70);
    start_traffic();
    r2m_tb.u_seq.ring_cycles(1500);

    // A core reset that starts during an access ends it with pslverr
    fork
      r2m_tb.u_apb.read(ADDR_PACK_WAIT, data, error);
      begin
        repeat (2) @(posedge r2m_tb.pclk);
        r2m_tb.u_seq.assert_core_reset();
      end
    join
    if (!error)
      r2m_tb.u_score.fail("core register read cut by a core reset completed without pslverr");

    // Refused while in reset, with no effect
    r2m_tb.u_apb.write(ADDR_INJECT_LIMIT, 3, error);
    if (!error)
      r2m_tb.u_score.fail("core register write during core reset completed without pslverr");
    r2m_tb.u_apb.expect_read(ADDR_STATUS, 32'h2, 0, "STATUS during core reset");
    r2m_tb.u_apb.expect_read(ADDR_ROUTE, 0, 1, "ROUTE[0] during core reset");

    // Every slot full of local flits as the reset ends
    for (int l = 0; l < LANES; l++)
      r2m_tb.u_score.traffic[l].fill_local = 1;
    r2m_tb.u_seq.ring_cycles(20);
    r2m_tb.u_seq.release_core();
    r2m_tb.u_seq.ring_cycles(12);
    for (int l = 0; l < LANES; l++)
      r2m_tb.u_score.traffic[l].fill_local = 0;

    // First access after the reset: refused or served with the value kept
    r2m_tb.u_apb.read(ADDR_INJECT_LIMIT, data, error);
    if (!error && data != 5)
      r2m_tb.u_score.fail($sformatf("INJECT_LIMIT read %0d right after core reset, expected 5", data));
    r2m_tb.u_seq.wait_running();
    r2m_tb.u_seq.check_registers("after core reset");

    // Traffic resumes on every VC with no software action
    r2m_tb.u_router0.junk_in_reset = 0;
    r2m_tb.u_router1.junk_in_reset = 0;
    r2m_tb.u_router0.clear_counts();
    r2m_tb.u_router1.clear_counts();
    r2m_tb.u_seq.ring_cycles(2000);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(4000, "after core reset");
    expect_vc_traffic("after core reset");
    r2m_tb.u_seq.check_error("after core reset");
  endtask

  // APB reset alone in mid-traffic: the core keeps running with its configuration
  task automatic apb_reset_alone();
    logic [31:0] data;
    bit error;
    r2m_tb.u_seq.set_inject_limit(11);
    r2m_tb.u_seq.set_pack_wait(23);
    r2m_tb.u_seq.set_reserve_period(50);
    r2m_tb.u_seq.set_ratio(4);
    r2m_tb.u_apb.expect_read(ADDR_STATUS, 32'h0, 0, "STATUS after a ratio write with the core running");
    start_traffic();
    r2m_tb.u_seq.ring_cycles(1000);

    // An APB reset in mid-access abandons it
    fork
      r2m_tb.u_apb.read(ADDR_PACK_WAIT, data, error);
      begin
        @(posedge r2m_tb.pclk);
        r2m_tb.u_seq.apb_reset(6);
      end
    join
    if (!r2m_tb.u_apb.last_abandoned)
      r2m_tb.u_score.fail("access in progress at an APB reset was not abandoned");

    // The first access after presetn rises completes normally
    r2m_tb.u_apb.read(ADDR_CTRL, data, error);
    if (error || data != 1)
      r2m_tb.u_score.fail($sformatf("first access after APB reset: CTRL read %h, pslverr %b", data, error));
    r2m_tb.u_apb.read(ADDR_PACK_WAIT, data, error);
    if (error || data != 23)
      r2m_tb.u_score.fail($sformatf("PACK_WAIT read %0d, pslverr %b after APB reset", data, error));
    r2m_tb.u_seq.ring_cycles(1000);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(4000, "after APB reset");
    r2m_tb.u_seq.check_registers("after APB reset");

    // A second APB reset with the bus idle, then the ratio put back
    r2m_tb.u_seq.apb_reset(4);
    r2m_tb.u_apb.expect_read(ADDR_CTRL, 32'h1, 0, "CTRL after an idle APB reset");
    r2m_tb.u_seq.set_ratio(2);
    r2m_tb.u_seq.check_registers("end of APB reset test");
  endtask

  // A ratio change takes effect at the next core reset and needs a div_sync pulse, and it survives an APB
  // reset alone
  task automatic ratio_change();
    logic [31:0] data;
    bit error;
    start_traffic();
    r2m_tb.u_seq.ring_cycles(500);
    r2m_tb.u_seq.set_ratio(4);
    r2m_tb.u_apb.expect_read(ADDR_CTRL, 32'h1, 0, "CTRL after the ratio write");
    expect_status(2, "STATUS before the core reset");
    r2m_tb.u_seq.ring_cycles(500);

    // With no pulse after the new ratio loads, the core waits with the rings still passing traffic
    r2m_tb.sync_hold = 1;
    r2m_tb.u_seq.assert_core_reset();
    r2m_tb.u_seq.ring_cycles(24);
    r2m_tb.u_seq.release_core();
    r2m_tb.u_seq.ring_cycles(200);
    if (!r2m_tb.core_waiting || r2m_tb.u_router0.link.up || r2m_tb.u_router1.link.up)
      r2m_tb.u_score.fail("mesh links left reset after a ratio change with no div_sync pulse");
    r2m_tb.u_apb.read(ADDR_STATUS, data, error);
    if (error || !data[1])
      r2m_tb.u_score.fail($sformatf("STATUS read %h while the core waits for div_sync", data));
    r2m_tb.u_apb.read(ADDR_PACK_WAIT, data, error);
    if (!error)
      r2m_tb.u_score.fail("core register read served while the core waits for div_sync");

    // The pulse that comes sets a new phase and ends the reset
    r2m_tb.sync_offset = 2;
    r2m_tb.sync_hold = 0;
    r2m_tb.u_seq.wait_running();
    expect_status(4, "STATUS after the core reset");
    traffic_burst(1500, "first run at 4:1");

    // APB reset alone at 4:1, then core reset alone: still 4:1
    start_traffic();
    r2m_tb.u_seq.apb_reset(5);
    r2m_tb.u_apb.expect_read(ADDR_CTRL, 32'h1, 0, "CTRL after APB reset at 4:1");
    expect_status(4, "STATUS after APB reset at 4:1");
    r2m_tb.u_seq.ring_cycles(600);
    r2m_tb.u_seq.core_reset(16);
    expect_status(4, "STATUS after APB reset and core reset");
    r2m_tb.u_apb.expect_read(ADDR_CTRL, 32'h1, 0, "CTRL after APB reset and core reset");
    traffic_burst(1500, "4:1 after APB reset and core reset");

    // Back to 2:1
    r2m_tb.u_seq.set_ratio(2);
    r2m_tb.u_seq.core_reset(16);
    expect_status(2, "STATUS back at 2:1");
    traffic_burst(1000, "back at 2:1");

    // presetn pulsed while the core is in reset is a power-on: the ratio select and the configuration
    // go back to their reset values
    r2m_tb.u_seq.set_ratio(4);
    r2m_tb.u_seq.set_inject_limit(3);
    r2m_tb.u_seq.set_pack_wait(5);
    r2m_tb.u_seq.set_reserve_period(90);
    r2m_tb.u_seq.program_route(40, ROUTE_PORT1);
    r2m_tb.u_seq.assert_core_reset();
    r2m_tb.u_seq.ring_cycles(30);
    r2m_tb.u_seq.apb_reset(6);
    r2m_tb.u_seq.ring_cycles(24);
    r2m_tb.u_seq.release_core();
    r2m_tb.u_seq.wait_running();
    r2m_tb.u_seq.check_registers("after presetn during core reset");
    expect_status(2, "STATUS after presetn during core reset");
    r2m_tb.u_seq.program_standard_routes();
    traffic_burst(800, "after power-on");
    power_on_running();
  endtask

  // Power-on of a block that runs at 4:1 with traffic, with both resets falling in each ring cycle of the
  // mesh cycle in turn. The divider must keep its ratio and phase until the mesh ports have taken link reset
  // at the first mesh edge of the reset, which the routers' check on link_rst sees. Power-on clears the route
  // table, so every lane sends to one core behind each port, and only those two entries are written again.
  task automatic power_on_running();
    r2m_tb.u_seq.power_on_reset(4, 20);
    expect_status(4, "STATUS after power-on at 4:1");
    traffic_to_two_cores();
    for (int offset = 0; offset < 4; offset++) begin
      r2m_tb.u_seq.wait_mesh_offset(offset);
      r2m_tb.u_seq.power_on_reset(4, 20);
      expect_status(4, $sformatf("STATUS after power-on %0d ring cycles after a mesh edge", offset));
      report_link_fall($sformatf("power-on %0d ring cycles after a mesh edge", offset));
      traffic_to_two_cores();
    end
    r2m_tb.u_seq.ring_cycles(500);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(4000, "after power-on at every phase");
    r2m_tb.u_seq.check_error("after power-on at every phase");
    r2m_tb.u_seq.program_standard_routes();
  endtask

  task automatic traffic_to_two_cores();
    int dests[$] = '{PORT0_DEST, PORT1_DEST};
    foreach (dests[i])
      r2m_tb.u_seq.program_route(dests[i], r2m_tb.u_seq.standard_route(dests[i]));
    start_traffic();
    for (int l = 0; l < LANES; l++)
      r2m_tb.u_score.traffic[l].set_dests(dests);
    r2m_tb.u_seq.ring_cycles(100);
  endtask

  // Injection limits 0, 1 and 15 on a ring with few free slots and a full transit queue behind it
  task automatic inject_limit();
    int limits[] = '{0, 1, 15};
    r2m_tb.u_seq.quiet();
    for (int l = 4; l < 6; l++)
      r2m_tb.u_score.traffic[l].set(0, 750, 0, 0, 0);
    r2m_tb.u_seq.router_send(0, 4'b0100, 1000, 700, -1, 0, 32, 1);
    foreach (limits[i]) begin
      int injections;
      int passes;
      int waited;
      r2m_tb.u_seq.set_inject_limit(limits[i]);

      // The interface leaves the count open when the limit changes, and the model counts only the passes it
      // is sure of. We therefore measure from the point where the model knows the count, because before it a
      // limit pass can look like a slot that passed with nothing to inject.
      waited = 0;
      while (limits[i] != 0 && !r2m_tb.u_score.stop[4].count_known() && waited < 1000) begin
        r2m_tb.u_seq.ring_cycles(1);
        waited++;
      end
      if (limits[i] != 0 && !r2m_tb.u_score.stop[4].count_known())
        r2m_tb.u_score.fail($sformatf("INJECT_LIMIT %0d: lane 4 count still unknown %0d cycles after the write",
                                      limits[i], waited));

      injections = r2m_tb.u_score.stop[4].counted_injections;
      passes = r2m_tb.u_score.stop[4].limit_passes;
      r2m_tb.u_seq.ring_cycles(800);
      injections = r2m_tb.u_score.stop[4].counted_injections - injections;
      passes = r2m_tb.u_score.stop[4].limit_passes - passes;
      $display("INJECT_LIMIT %0d: lane 4 injected %0d flits into unreserved slots and let %0d pass for the limit", limits[i],
               injections, passes);
      if (injections < 40)
        r2m_tb.u_score.fail($sformatf("INJECT_LIMIT %0d: lane 4 injected only %0d flits", limits[i], injections));
      if (limits[i] == 0 && passes != 0)
        r2m_tb.u_score.fail("INJECT_LIMIT 0 let free slots pass");
      if (limits[i] != 0 && passes < injections / limits[i] - 2)
        r2m_tb.u_score.fail($sformatf("INJECT_LIMIT %0d: %0d passes for %0d injections", limits[i], passes,
                                      injections));
    end
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(5000, "injection limit");
    r2m_tb.u_seq.set_inject_limit(INJECT_LIMIT_RESET);
    r2m_tb.u_corners.jammed_class();
    r2m_tb.u_seq.check_registers("end of injection limit");
  endtask

  // Read-write patterns on every register, refused addresses, reset values and the error bits
  task automatic registers();
    bit error;
    int ejections;
    logic [31:0] patterns[] = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a};
    logic [11:0] refused[] = '{12'h008, 12'h00c, 12'h024, 12'h028, 12'h100, 12'h3fc, 12'h500, 12'h800, 12'hffc};

    // APB-domain registers answer at once
    foreach (patterns[i]) begin
      r2m_tb.u_apb.write(ADDR_CTRL, patterns[i], error);
      r2m_tb.u_apb.expect_read(ADDR_CTRL, {31'd0, patterns[i][0]}, 0, "CTRL pattern");
      if (r2m_tb.u_apb.last_waits != 0)
        r2m_tb.u_score.fail("CTRL read took wait states");
    end
    r2m_tb.u_seq.set_ratio(2);
    r2m_tb.u_apb.write(ADDR_STATUS, 32'hffff_ffff, error);
    r2m_tb.u_apb.expect_read(ADDR_STATUS, 32'h0, 0, "STATUS after a write");
    if (r2m_tb.u_apb.last_waits != 0)
      r2m_tb.u_score.fail("STATUS read took wait states");
    foreach (refused[i]) begin
      r2m_tb.u_apb.write(refused[i], 32'hffff_ffff, error);
      if (!error || r2m_tb.u_apb.last_waits != 0)
        r2m_tb.u_score.fail($sformatf("write to %h: pslverr %b after %0d waits", refused[i], error,
                                      r2m_tb.u_apb.last_waits));
      r2m_tb.u_apb.expect_read(refused[i], 32'h0, 1, "unused address");
    end

    // Core registers, through the crossing
    foreach (patterns[i]) begin
      r2m_tb.u_seq.set_inject_limit(patterns[i]);
      r2m_tb.u_seq.set_pack_wait(patterns[i]);
      r2m_tb.u_seq.set_reserve_period(patterns[i]);
      r2m_tb.u_seq.program_route(i, patterns[i]);
      r2m_tb.u_seq.program_route(63 - i, ~patterns[i]);
      r2m_tb.u_apb.expect_read(ADDR_INJECT_LIMIT, patterns[i] & 32'hf, 0, "INJECT_LIMIT pattern");
      if (r2m_tb.u_apb.last_waits == 0)
        r2m_tb.u_score.fail("core register read took no wait state");
      r2m_tb.u_apb.expect_read(ADDR_PACK_WAIT, patterns[i] & 32'hff, 0, "PACK_WAIT pattern");
      r2m_tb.u_apb.expect_read(ADDR_RESERVE_PERIOD, patterns[i] & 32'hff, 0, "RESERVE_PERIOD pattern");
      r2m_tb.u_apb.expect_read(ADDR_ROUTE + 12'(4 * i), patterns[i] & 32'h3, 0, "ROUTE pattern");
      r2m_tb.u_apb.expect_read(ADDR_ROUTE + 12'(4 * (63 - i)), ~patterns[i] & 32'h3, 0, "ROUTE pattern");
    end

    r2m_tb.u_apb.expect_reads_chained(ADDR_PACK_WAIT, 32'h5a, ADDR_RESERVE_PERIOD, 32'h5a);

    // TRANSIT_EMPTY is read-only and reads all lanes empty with no traffic
    r2m_tb.u_apb.write_core(ADDR_TRANSIT_EMPTY, 32'h0);
    r2m_tb.u_apb.expect_read(ADDR_TRANSIT_EMPTY, 32'hff, 0, "TRANSIT_EMPTY with no traffic");
    r2m_tb.u_apb.expect_reads_chained(ADDR_ROUTE + 12'(4 * 3), 32'h2, ADDR_ROUTE + 12'(4 * 60), 32'h1);

    // Bits 1:0 of the address are ignored
    r2m_tb.u_seq.set_inject_limit(6);
    r2m_tb.u_apb.expect_read(ADDR_INJECT_LIMIT | 12'h3, 32'h6, 0, "INJECT_LIMIT at byte 3");
    r2m_tb.u_score.route.change(9, ROUTE_PORT1);
    r2m_tb.u_apb.write_core(ADDR_ROUTE + 12'h1 + 12'(4 * 9), 32'h1);
    r2m_tb.u_score.route.settle(9, r2m_tb.cycle + ROUTE_SETTLE + 2);
    r2m_tb.u_seq.routes[9] = ROUTE_PORT1;
    r2m_tb.u_seq.check_registers("after the register patterns");

    // A short core reset alone in mid-traffic keeps every core register and route entry, and traffic goes
    // on with them. PACK_WAIT is longer than the reset, so only the reset can close the open words.
    r2m_tb.u_seq.program_standard_routes();
    r2m_tb.u_seq.mixed_traffic(400, 100);
    r2m_tb.u_seq.ring_cycles(300);
    r2m_tb.u_seq.core_reset(16);
    r2m_tb.u_seq.check_registers("after core reset");
    r2m_tb.u_seq.ring_cycles(300);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(4000, "after core reset");

    // Power-on puts them all back, so no flit leaves before software programs the table
    r2m_tb.u_seq.power_on_reset();
    r2m_tb.u_seq.check_registers("after power-on");
    ejections = 0;
    for (int l = 0; l < LANES; l++)
      ejections -= r2m_tb.u_score.stop[l].ejections;
    r2m_tb.u_seq.mixed_traffic(400, 100);
    r2m_tb.u_seq.ring_cycles(300);
    for (int l = 0; l < LANES; l++)
      ejections += r2m_tb.u_score.stop[l].ejections;
    if (ejections != 0)
      r2m_tb.u_score.fail($sformatf("%0d flits ejected after power-on before the route table was programmed",
                                    ejections));
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.program_standard_routes();
    r2m_tb.u_seq.wait_drained(4000, "after the route table came back");

    route_errors();
  endtask

  // An ejection head whose entry names the ring, and a transit head whose entry names a port
  task automatic route_errors();
    // Words to 48 wait in lane 1's queue while port 1 holds VC 0, then 48 is moved to the ring
    r2m_tb.u_seq.router_drain(1, 4'b1110);
    r2m_tb.u_score.traffic[1].set(600, 0, 48, 2, 1);
    r2m_tb.u_seq.ring_cycles(200);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.ring_cycles(60);
    r2m_tb.u_seq.check_error("before the route error");
    r2m_tb.u_seq.program_route(48, ROUTE_CCW);
    r2m_tb.u_seq.program_route(49, ROUTE_CW);
    r2m_tb.u_seq.router_drain(1, 4'hf);
    r2m_tb.u_seq.wait_drained(4000, "ejection route error");
    r2m_tb.u_seq.check_error("ejection route error");
    r2m_tb.u_seq.clear_error(3'b101);
    r2m_tb.u_seq.check_error("after clearing other bits");
    r2m_tb.u_seq.clear_error(3'b010);
    r2m_tb.u_seq.check_error("after clearing EJECT_ROUTE");

    // Words from the mesh to a destination served by a port go clockwise
    r2m_tb.u_seq.router_send(0, 4'b0010, 1000, 500, 12, 40, 2, 1);
    r2m_tb.u_seq.wait_drained(4000, "transit route error");
    r2m_tb.u_seq.check_error("transit route error");
    r2m_tb.u_seq.clear_error(3'b111);
    r2m_tb.u_seq.check_error("after clearing every bit");

    // A core reset clears the error bits
    r2m_tb.u_seq.router_send(1, 4'b0001, 1000, 500, 4, 50, 1, 1);
    r2m_tb.u_seq.wait_drained(4000, "second transit route error");
    r2m_tb.u_seq.check_error("second transit route error");
    r2m_tb.u_seq.core_reset(16);
    r2m_tb.u_seq.check_error("after core reset");
    r2m_tb.u_seq.program_standard_routes();
  endtask

  // Schedules an extra div_sync pulse in the next cycle c with c % 4 equal to phase
  task automatic extra_pulse(int phase);
    longint target;
    target = r2m_tb.cycle + 8;
    while (target % 4 != phase)
      target++;
    r2m_tb.extra_sync = target;
    r2m_tb.u_seq.ring_cycles(int'(target - r2m_tb.cycle) + 4);
  endtask

  function automatic void report_link_fall(string what);
    $display("%s: ring logic out of reset from cycle %0d or %0d, link_rst fell at cycles %0d and %0d", what,
             r2m_tb.u_score.run_first, r2m_tb.u_score.run_sure, r2m_tb.u_router0.link.fall_cycle,
             r2m_tb.u_router1.link.fall_cycle);
  endfunction

  task automatic sync_and_links();
    r2m_tb.u_seq.power_on_with_scan_shift();

    // Scan clocks with traffic in flight and no reset first, then a power-on and checked traffic
    start_traffic();
    r2m_tb.u_seq.ring_cycles(600);
    r2m_tb.u_seq.scan_clocks_in_traffic(40);
    traffic_burst(1000, "after scan clocks in traffic");
    r2m_tb.u_seq.check_error("after scan clocks in traffic");

    // A pulse that agrees with the running phase changes nothing, and one that disagrees sets ERROR.SYNC
    start_traffic();
    r2m_tb.u_seq.ring_cycles(300);
    extra_pulse(2);
    r2m_tb.u_seq.check_error("after an agreeing div_sync");
    extra_pulse(3);
    r2m_tb.u_score.errors.raise(ERROR_SYNC);
    r2m_tb.u_seq.ring_cycles(600);
    r2m_tb.u_seq.check_error("after a disagreeing div_sync");
    r2m_tb.u_seq.clear_error(3'b001);
    r2m_tb.u_seq.check_error("after clearing ERROR.SYNC");

    // The phase stays valid through a core reset alone, so the core leaves it with no pulse at all
    r2m_tb.sync_hold = 1;
    r2m_tb.u_seq.core_reset(20);
    report_link_fall("core reset with no div_sync");
    r2m_tb.sync_hold = 0;
    r2m_tb.u_seq.ring_cycles(1000);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(4000, "after a core reset with no div_sync");
    r2m_tb.u_seq.check_error("after a core reset with no div_sync");

    // Pulses at a new offset during the reset move the phase without ERROR.SYNC
    start_traffic();
    r2m_tb.u_seq.assert_core_reset();
    r2m_tb.u_seq.ring_cycles(12);
    r2m_tb.sync_offset = 1;
    r2m_tb.u_seq.ring_cycles(16);
    r2m_tb.u_seq.release_core();
    r2m_tb.u_seq.wait_running();
    report_link_fall("core reset with a new phase");
    r2m_tb.u_seq.ring_cycles(1500);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(4000, "on the new phase");
    r2m_tb.u_seq.check_error("on the new phase");

    // Words and credits driven while link_rst is high are ignored, and a router that only counts from
    // its eighth mesh cycle after link_rst falls still gets every credit
    r2m_tb.u_router0.junk_in_reset = 1;
    r2m_tb.u_router1.junk_in_reset = 1;
    r2m_tb.u_router1.link.count_from = LINK_WAIT - 1;
    r2m_tb.u_seq.core_reset(40);
    r2m_tb.u_router0.junk_in_reset = 0;
    r2m_tb.u_router1.junk_in_reset = 0;
    r2m_tb.u_seq.ring_cycles((LINK_WAIT + TRANSIT_CREDITS + 4) * r2m_tb.u_score.clock.ratio);
    for (int vc = 0; vc < CLASSES; vc++)
      if (r2m_tb.u_router1.link.credits[vc] != TRANSIT_CREDITS || r2m_tb.u_router1.link.missed[vc] != 0)
        r2m_tb.u_score.fail($sformatf("late router on port 1 holds %0d credits on VC %0d and missed %0d",
                                      r2m_tb.u_router1.link.credits[vc], vc, r2m_tb.u_router1.link.missed[vc]));
    r2m_tb.u_router1.link.count_from = 0;
    start_traffic();
    r2m_tb.u_seq.ring_cycles(1200);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(4000, "after link reset");
    // Three power-ons and three core resets
    if (r2m_tb.u_router0.link.ups != 6 || r2m_tb.u_router1.link.ups != 6)
      r2m_tb.u_score.fail("mesh links did not come up after every core reset");
  endtask

endmodule
