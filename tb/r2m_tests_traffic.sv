// Traffic tests: the workload at both ratios, one class from both ports, the transit lists, packing and refusals
module r2m_tests_traffic;
  import r2m_model_pkg::*;
  import r2m_bench_pkg::*;

  localparam int WINDOW_WARMUP = 100;
  localparam int WINDOW_MESH_CYCLES = 200;
  localparam int RATE_WARMUP = 800;
  localparam int RATE_WINDOW = 2000;

  task automatic go_to_ratio(int ratio);
    r2m_tb.u_seq.set_ratio(ratio);
    r2m_tb.u_seq.core_reset(20);
    r2m_tb.u_seq.program_standard_routes();
  endtask

  function automatic int ratio();
    return r2m_tb.u_score.clock.ratio;
  endfunction

  // Both directions on both ports, every class, with the rings partly full
  task automatic mixed_phase(int cycles);
    r2m_tb.u_seq.mixed_traffic(300, 200);
    r2m_tb.u_seq.router_send(0, 4'hf, 600, 500, -1, 0, 32, 1);
    r2m_tb.u_seq.router_send(1, 4'hf, 600, 500, -1, 0, 32, 1);
    r2m_tb.u_seq.ring_cycles(cycles / 2);
    r2m_tb.u_seq.check_error("error bits under traffic");
    r2m_tb.u_seq.ring_cycles(cycles / 2);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(4000, "mixed traffic");
  endtask

  // Lanes 0 to 3 keep both ports busy outbound while each port sends its own class inbound, spread over
  // both lanes of that class
  task automatic steady_window(output real lowest);
    real rates[4];
    r2m_tb.u_seq.quiet();
    for (int l = 0; l < 4; l++) begin
      r2m_tb.u_score.traffic[l].set(900, 0, (l % 2 == 0 ? 32 : 48) + 4 * l, 2, 1);
    end
    for (int l = 4; l < LANES; l++)
      r2m_tb.u_score.traffic[l].set(0, 100, 0, 0, 0);
    r2m_tb.u_seq.router_send(0, 4'b0100, 1000, 1000, -1, 0, 32, 1);
    r2m_tb.u_seq.router_send(1, 4'b1000, 1000, 1000, -1, 0, 32, 1);
    r2m_tb.u_seq.ring_cycles(WINDOW_WARMUP * ratio());
    r2m_tb.u_router0.start_window();
    r2m_tb.u_router1.start_window();
    r2m_tb.u_seq.ring_cycles(WINDOW_MESH_CYCLES * ratio());
    r2m_tb.u_router0.measuring = 0;
    r2m_tb.u_router1.measuring = 0;
    rates[0] = real'(r2m_tb.u_router0.window_tx) / r2m_tb.u_router0.window_cycles;
    rates[1] = real'(r2m_tb.u_router1.window_tx) / r2m_tb.u_router1.window_cycles;
    rates[2] = real'(r2m_tb.u_router0.window_rx) / r2m_tb.u_router0.window_cycles;
    rates[3] = real'(r2m_tb.u_router1.window_rx) / r2m_tb.u_router1.window_cycles;
    $display("steady window at %0d:1 over %0d mesh cycles: out %.3f %.3f, in %.3f %.3f words per mesh cycle",
             ratio(), r2m_tb.u_router0.window_cycles, rates[0], rates[1], rates[2], rates[3]);
    lowest = rates[0];
    foreach (rates[i])
      if (rates[i] < lowest)
        lowest = rates[i];
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(6000, "steady window");
  endtask

  // A burst into lane 0, destinations alternating between two, on a ring with no reserved slot
  task automatic lane_burst(int flits, output real rate);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.set_reserve_period(0);
    r2m_tb.u_score.traffic[0].strip_reserved = 1;
    r2m_tb.u_seq.ring_cycles(40);
    r2m_tb.u_score.traffic[0].strip_reserved = 0;
    r2m_tb.u_score.traffic[0].set(0, 0, 32, 2, 1);
    r2m_tb.u_score.traffic[0].clear_burst();
    r2m_tb.u_score.traffic[0].burst_left = flits;
    while (r2m_tb.u_score.traffic[0].burst_left != 0)
      r2m_tb.u_seq.ring_cycles(1);
    r2m_tb.u_seq.wait_drained(4000, "lane burst");
    rate = real'(r2m_tb.u_score.traffic[0].burst_ejected) /
           real'(r2m_tb.u_score.traffic[0].burst_last - r2m_tb.u_score.traffic[0].burst_first + 1);
    if (r2m_tb.u_score.traffic[0].burst_ejected != flits)
      r2m_tb.u_score.fail($sformatf("lane burst: %0d of %0d flits ejected", r2m_tb.u_score.traffic[0].burst_ejected,
                                    flits));
    $display("lane burst at %0d:1: %0d flits ejected in %0d ring cycles", ratio(),
             r2m_tb.u_score.traffic[0].burst_ejected,
             r2m_tb.u_score.traffic[0].burst_last - r2m_tb.u_score.traffic[0].burst_first + 1);
    r2m_tb.u_seq.set_reserve_period(RESERVE_PERIOD_RESET);
  endtask

  // Lane 0 runs out of queue credits with its ring full of starved flits, so a returned credit is taken
  // by the first slot that can see it. The time runs from the word appearing on port 0 to that slot's
  // decode cycle, one cycle after it entered.
  task automatic credit_return(output int worst);
    int sent_before;
    longint sent_cycle;
    longint decode_cycle;
    int cycles;
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.set_reserve_period(0);
    r2m_tb.u_score.traffic[0].strip_reserved = 1;
    r2m_tb.u_seq.router_drain(0, 4'b1110);
    r2m_tb.u_score.traffic[0].set(1000, 0, 32, 3, 1);
    r2m_tb.u_seq.ring_cycles(100 * ratio() + 300);
    r2m_tb.u_score.traffic[0].strip_reserved = 0;
    r2m_tb.u_score.traffic[0].starve_mesh = 1;
    r2m_tb.u_score.traffic[0].mesh_permille = 0;
    r2m_tb.u_seq.ring_cycles(60 + 8 * ratio());
    worst = 0;
    for (int i = 0; i < 4; i++) begin
      sent_before = r2m_tb.u_score.eject[0].sends.size();
      r2m_tb.u_score.traffic[0].first_eject = -1;
      r2m_tb.u_router0.drain_budget[0] = 1;
      for (cycles = 0; cycles < 100 && r2m_tb.u_score.eject[0].sends.size() == sent_before; cycles++)
        r2m_tb.u_seq.ring_cycles(1);
      for (cycles = 0; cycles < 100 && r2m_tb.u_score.traffic[0].first_eject < 0; cycles++)
        r2m_tb.u_seq.ring_cycles(1);
      if (r2m_tb.u_score.eject[0].sends.size() == sent_before || r2m_tb.u_score.traffic[0].first_eject < 0) begin
        r2m_tb.u_score.fail("credit return: no word left lane 0's queue, or no flit took its credit");
        break;
      end
      sent_cycle = r2m_tb.u_score.eject[0].sends[sent_before];
      decode_cycle = r2m_tb.u_score.traffic[0].first_eject + 1;
      if ((decode_cycle - sent_cycle + ratio() - 1) / ratio() > worst)
        worst = int'((decode_cycle - sent_cycle + ratio() - 1) / ratio());
      r2m_tb.u_seq.ring_cycles(40);
    end
    $display("credit return at %0d:1: at most %0d mesh cycles from a word leaving to its credit being used",
             ratio(), worst);
    r2m_tb.u_score.traffic[0].starve_mesh = 0;
    r2m_tb.u_seq.router_drain(0, 4'hf);
    r2m_tb.u_seq.wait_drained(4000, "credit return");
    r2m_tb.u_seq.set_reserve_period(RESERVE_PERIOD_RESET);
  endtask

  // Port 1 sends class 3 at full rate while rings 6 and 7 have few free slots, so both inject buffers fill
  task automatic inject_pressure();
    r2m_tb.u_seq.quiet();
    r2m_tb.u_score.traffic[6].set(0, 750, 0, 0, 0);
    r2m_tb.u_score.traffic[7].set(0, 750, 0, 0, 0);
    r2m_tb.u_seq.router_send(1, 4'b1000, 1000, 1000, -1, 0, 32, 1);
    r2m_tb.u_seq.ring_cycles(1200);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(4000, "inject buffers full");
  endtask

  task automatic workload(int target_ratio);
    real lowest;
    real burst;
    int credit;
    if (target_ratio == 4)
      go_to_ratio(4);
    mixed_phase(3000);
    steady_window(lowest);
    lane_burst(target_ratio == 4 ? 24 : 64, burst);
    credit_return(credit);
    if (target_ratio == 4) begin
      inject_pressure();
      r2m_tb.u_corners.starvation(RING_SLOTS, 2, 1'b0);
      r2m_tb.u_corners.starvation(10, 12, 1'b1);
    end
    if (target_ratio == 2) begin
      $display("FIGURE lane_burst_flits_per_cycle %.3f", burst);
      $display("FIGURE mesh_words_per_cycle %.3f", lowest);
    end else begin
      $display("FIGURE lane_burst_r4_flits_per_cycle %.3f", burst);
    end
    r2m_tb.u_seq.credit_return_worst = credit;
    r2m_tb.u_seq.credit_return_measured = 1;
    r2m_tb.u_seq.check_registers("end of workload");
  endtask

  // Both ports send class 3 at full rate into one transit queue, which has one SRAM
  task automatic shared_rate(output real rate);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.set_inject_limit(0);
    r2m_tb.u_seq.router_send(0, 4'b1000, 1000, 1000, -1, 0, 32, 1);
    r2m_tb.u_seq.router_send(1, 4'b1000, 1000, 1000, -1, 0, 32, 1);
    r2m_tb.u_seq.ring_cycles(WINDOW_WARMUP * ratio());
    r2m_tb.u_router0.start_window();
    r2m_tb.u_router1.start_window();
    r2m_tb.u_seq.ring_cycles(WINDOW_MESH_CYCLES * ratio());
    r2m_tb.u_router0.measuring = 0;
    r2m_tb.u_router1.measuring = 0;
    rate = real'(r2m_tb.u_router0.window_rx + r2m_tb.u_router1.window_rx) / r2m_tb.u_router0.window_cycles;
    $display("class 3 from both ports at %0d:1: %0d and %0d words in %0d mesh cycles, %.3f words per mesh cycle",
             ratio(), r2m_tb.u_router0.window_rx, r2m_tb.u_router1.window_rx, r2m_tb.u_router0.window_cycles, rate);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(6000, "shared class");
    r2m_tb.u_seq.set_inject_limit(INJECT_LIMIT_RESET);
  endtask

  task automatic shared_class();
    real rate;
    shared_rate(rate);
    if (rate < 0.95)
      r2m_tb.u_score.fail($sformatf("one class from both ports reached %.3f words per mesh cycle at 2:1", rate));
    go_to_ratio(4);
    shared_rate(rate);
    if (rate < 1.9)
      r2m_tb.u_score.fail($sformatf("one class from both ports reached %.3f words per mesh cycle at 4:1", rate));
  endtask

  // Rings 6 and 7 full of local flits with no reserved slot, so neither class 3 lane can inject
  task automatic block_class3(bit clockwise, bit counter);
    r2m_tb.u_seq.set_reserve_period(0);
    r2m_tb.u_score.traffic[6].strip_reserved = clockwise;
    r2m_tb.u_score.traffic[7].strip_reserved = counter;
    r2m_tb.u_seq.ring_cycles(RING_SLOTS + 8);
    r2m_tb.u_score.traffic[6].strip_reserved = 0;
    r2m_tb.u_score.traffic[7].strip_reserved = 0;
    r2m_tb.u_score.traffic[6].fill_local = clockwise;
    r2m_tb.u_score.traffic[7].fill_local = counter;
    r2m_tb.u_seq.ring_cycles(RING_SLOTS + 8);
  endtask

  function automatic int class3_injections();
    return r2m_tb.u_score.stop[6].injections + r2m_tb.u_score.stop[7].injections;
  endfunction

  task automatic expect_transit_empty(logic [31:0] value, string what);
    r2m_tb.u_apb.expect_read(ADDR_TRANSIT_EMPTY, value, 0, what);
  endtask

  function automatic int send_left(int port);
    return port == 0 ? r2m_tb.u_router0.send_left : r2m_tb.u_router1.send_left;
  endfunction

  function automatic int router_credits(int port, int vc);
    return port == 0 ? r2m_tb.u_router0.link.credits[vc] : r2m_tb.u_router1.link.credits[vc];
  endfunction

  task automatic expect_full_credits(string what);
    for (int port = 0; port < PORTS; port++)
      for (int vc = 0; vc < CLASSES; vc++)
        if (router_credits(port, vc) != TRANSIT_CREDITS)
          r2m_tb.u_score.fail($sformatf("%s: router %0d holds %0d credits on VC %0d, expected %0d", what, port,
                                        router_credits(port, vc), vc, TRANSIT_CREDITS));
  endtask

  // One port alone fills both class 3 lists at 4:1 while both lanes are blocked, and they then drain
  // together. Every word is that port's, so two words taken in one mesh cycle owe it two credits on VC 3.
  // Words taken from the heads number at least the words injected less what the two lanes held already (a
  // ratio buffer and the unpacker's word each), and when they outnumber the mesh cycles of the drain, some
  // cycle took two.
  task automatic lists_drain_together(int port);
    int injected;
    int earlier;
    int taken;
    longint first;
    longint last;
    int mesh_cycles;
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.set_inject_limit(0);
    block_class3(1'b1, 1'b1);
    r2m_tb.u_seq.router_send(port, 4'b1000, 1000, 1000, 2 * RATIO_DEPTH + 30, 0, 32, 1);
    for (int i = 0; i < 2000 && send_left(port) != 0; i++)
      r2m_tb.u_seq.ring_cycles(1);
    r2m_tb.u_seq.ring_cycles(100);
    if (send_left(port) != 0)
      r2m_tb.u_score.fail($sformatf("transit lists: port %0d still had %0d words to send with both lanes blocked",
                                    port, send_left(port)));
    expect_transit_empty(32'h3f, "TRANSIT_EMPTY with both class 3 lanes blocked");

    earlier = class3_injections();
    injected = 0;
    first = -1;
    last = -1;
    r2m_tb.u_score.traffic[6].fill_local = 0;
    r2m_tb.u_score.traffic[7].fill_local = 0;
    for (int i = 0; i < 1000; i++) begin
      r2m_tb.u_seq.ring_cycles(1);
      if (class3_injections() - earlier != injected) begin
        if (first < 0)
          first = r2m_tb.cycle;
        last = r2m_tb.cycle;
        injected = class3_injections() - earlier;
      end
    end
    mesh_cycles = int'((last - first) / ratio()) + 1;
    taken = injected / 2 - 2 * (RATIO_DEPTH + 1);
    $display("transit lists at %0d:1, port %0d: %0d flits injected on rings 6 and 7 in %0d mesh cycles, at least %0d words taken from the heads",
             ratio(), port, injected, mesh_cycles, taken);
    if (injected != 2 * (2 * RATIO_DEPTH + 30))
      r2m_tb.u_score.fail($sformatf("transit lists: %0d flits injected, expected %0d", injected,
                                    2 * (2 * RATIO_DEPTH + 30)));
    if (taken <= mesh_cycles)
      r2m_tb.u_score.fail("transit lists: the two lanes never took words from the heads in the same mesh cycle");
    r2m_tb.u_seq.wait_drained(4000, "transit lists drained together");
    expect_full_credits("transit lists");
    expect_transit_empty(32'hff, "TRANSIT_EMPTY after the class 3 lists drained");
  endtask

  // Twenty words for core 5 wait behind the blocked clockwise lane when its route entry turns
  // counter-clockwise. Later words for core 5 take the new lane at once and leave ahead of the twenty, and
  // the clockwise lane's bit of TRANSIT_EMPTY reads 1 only once the twenty have left.
  task automatic route_change_queued();
    int clockwise_flits;
    int counter_flits;
    logic [31:0] empty_bits;
    int polls;
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.program_route(5, ROUTE_CW);
    block_class3(1'b1, 1'b0);
    r2m_tb.u_seq.router_send(0, 4'b1000, 1000, 1000, RATIO_DEPTH + 20, 5, 1, 1);
    for (int i = 0; i < 2000 && r2m_tb.u_router0.send_left != 0; i++)
      r2m_tb.u_seq.ring_cycles(1);
    r2m_tb.u_seq.ring_cycles(100);
    expect_transit_empty(32'hbf, "TRANSIT_EMPTY with core 5's words on the blocked clockwise lane");

    r2m_tb.u_seq.program_route(5, ROUTE_CCW);
    clockwise_flits = r2m_tb.u_score.stop[6].injections;
    counter_flits = r2m_tb.u_score.stop[7].injections;
    r2m_tb.u_seq.router_send(0, 4'b1000, 1000, 1000, 4, 5, 1, 1);
    r2m_tb.u_seq.ring_cycles(60 * ratio());
    clockwise_flits = r2m_tb.u_score.stop[6].injections - clockwise_flits;
    counter_flits = r2m_tb.u_score.stop[7].injections - counter_flits;
    $display("route change with %0d words for core 5 queued: %0d flits left clockwise, %0d counter-clockwise", 20,
             clockwise_flits, counter_flits);
    if (clockwise_flits != 0 || counter_flits != 8)
      r2m_tb.u_score.fail($sformatf("route change: %0d flits left clockwise and %0d counter-clockwise, expected 0 and 8",
                                    clockwise_flits, counter_flits));
    expect_transit_empty(32'hbf, "TRANSIT_EMPTY after later words left on the new lane");

    r2m_tb.u_score.traffic[6].fill_local = 0;
    polls = 0;
    do begin
      r2m_tb.u_apb.read_core(ADDR_TRANSIT_EMPTY, empty_bits);
      polls++;
    end while (!empty_bits[6] && polls < 50);
    // The bit covers the transit queue alone, so the lane may still hold a ratio buffer and an unpacker
    // word of them.
    $display("TRANSIT_EMPTY bit 6 read 1 after %0d polls, %0d flits still due on lane 6", polls,
             r2m_tb.u_score.transit.pending[6].size());
    if (!empty_bits[6] || r2m_tb.u_score.transit.pending[6].size() > 2 * (RATIO_DEPTH + 1))
      r2m_tb.u_score.fail($sformatf("route change: TRANSIT_EMPTY read %h with %0d flits still due on lane 6", empty_bits,
                                    r2m_tb.u_score.transit.pending[6].size()));
    r2m_tb.u_seq.wait_drained(4000, "route change with words queued");
    r2m_tb.u_seq.program_route(5, r2m_tb.u_seq.standard_route(5));
  endtask

  // Both ports fill one lane's list of every class while every lane is blocked, until the credits run out.
  // Each transit SRAM then holds about 60 words on that list, taken from both ends of the free map, and every
  // entry's next pointer is read as the list drains.
  task automatic lists_full(int direction);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.set_reserve_period(0);
    for (int l = 0; l < LANES; l++)
      r2m_tb.u_score.traffic[l].strip_reserved = 1;
    r2m_tb.u_seq.ring_cycles(RING_SLOTS + 8);
    for (int l = 0; l < LANES; l++) begin
      r2m_tb.u_score.traffic[l].strip_reserved = 0;
      r2m_tb.u_score.traffic[l].fill_local = 1;
    end
    r2m_tb.u_seq.ring_cycles(RING_SLOTS + 8);
    r2m_tb.u_seq.router_send(0, 4'hf, 1000, 1000, -1, direction, 16, 2);
    r2m_tb.u_seq.router_send(1, 4'hf, 1000, 1000, -1, direction, 16, 2);
    r2m_tb.u_seq.ring_cycles(200 * ratio());
    // quiet() would also unblock the rings, so the routers alone are stopped here
    r2m_tb.u_router0.send_left = 0;
    r2m_tb.u_router1.send_left = 0;
    r2m_tb.u_seq.ring_cycles(20 * ratio());
    for (int vc = 0; vc < CLASSES; vc++)
      if (r2m_tb.u_router0.link.credits[vc] + r2m_tb.u_router1.link.credits[vc] != 0)
        r2m_tb.u_score.fail($sformatf("full transit lists: the routers still hold %0d credits on VC %0d",
                                      r2m_tb.u_router0.link.credits[vc] + r2m_tb.u_router1.link.credits[vc], vc));
    expect_transit_empty(direction == 0 ? 32'haa : 32'h55, "TRANSIT_EMPTY with one lane of every class full");
    for (int l = 0; l < LANES; l++)
      r2m_tb.u_score.traffic[l].fill_local = 0;
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(6000, "full transit lists");
    expect_transit_empty(32'hff, "TRANSIT_EMPTY after the full lists drained");
  endtask

  // Cases from the transit list model

  task automatic send_one(int port, int dest);
    r2m_tb.u_seq.router_send(port, 4'b1000, 1000, 1000, 1, dest, 1, 1);
    for (int i = 0; i < 200 && send_left(port) != 0; i++)
      r2m_tb.u_seq.ring_cycles(1);
  endtask

  // Words of port 1 on VC 3 still in the class 3 queue, from the credits that its router lacks
  function automatic int port1_held();
    return TRANSIT_CREDITS - router_credits(1, 3);
  endfunction

  // Word A for core 5 waits in the counter-clockwise head register while its lane is blocked, and core 5
  // then moves clockwise. Later words for core 5 leave clockwise at once, and the counter-clockwise bit of
  // TRANSIT_EMPTY stays 0 until A has left for its lane. A is the first word whose credit does not come
  // back, which we find by sending one word at a time, and the bit must read 0 from then on.
  task automatic transit_route_overtake();
    logic [31:0] empty_bits;
    int clockwise_flits;
    int counter_flits;
    int sent;
    int polls;
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.program_route(5, ROUTE_CCW);
    block_class3(1'b0, 1'b1);
    for (sent = 1; sent <= RATIO_DEPTH + 4; sent++) begin
      send_one(1, 5);
      r2m_tb.u_seq.ring_cycles(40 * ratio());
      r2m_tb.u_apb.read_core(ADDR_TRANSIT_EMPTY, empty_bits);
      if (empty_bits[7] != (port1_held() == 0))
        r2m_tb.u_score.fail($sformatf("route overtake: TRANSIT_EMPTY bit 7 read %b with %0d words of port 1 held",
                                      empty_bits[7], port1_held()));
      if (port1_held() != 0)
        break;
    end
    if (port1_held() != 1)
      r2m_tb.u_score.fail($sformatf("route overtake: %0d words of port 1 held after %0d sent, expected 1",
                                    port1_held(), sent));

    r2m_tb.u_seq.program_route(5, ROUTE_CW);
    clockwise_flits = r2m_tb.u_score.stop[6].injections;
    counter_flits = r2m_tb.u_score.stop[7].injections;
    r2m_tb.u_seq.router_send(1, 4'b1000, 1000, 1000, 4, 5, 1, 1);
    r2m_tb.u_seq.ring_cycles(60 * ratio());
    clockwise_flits = r2m_tb.u_score.stop[6].injections - clockwise_flits;
    counter_flits = r2m_tb.u_score.stop[7].injections - counter_flits;
    $display("route overtake at %0d:1: word %0d waits in the counter-clockwise head, %0d flits left clockwise, %0d counter-clockwise",
             ratio(), sent, clockwise_flits, counter_flits);
    if (clockwise_flits != 8 || counter_flits != 0)
      r2m_tb.u_score.fail($sformatf("route overtake: %0d flits left clockwise and %0d counter-clockwise, expected 8 and 0",
                                    clockwise_flits, counter_flits));
    expect_transit_empty(32'h7f, "TRANSIT_EMPTY with a word in the counter-clockwise head after its route moved");

    if (port1_held() != 1)
      r2m_tb.u_score.fail($sformatf("route overtake: %0d words of port 1 held after the route change, expected 1",
                                    port1_held()));

    // A's credit comes back a few mesh cycles after the lane takes it, well within an APB read, so once the
    // bit reads 1 the router must hold every credit.
    r2m_tb.u_score.traffic[7].fill_local = 0;
    polls = 0;
    do begin
      r2m_tb.u_apb.read_core(ADDR_TRANSIT_EMPTY, empty_bits);
      polls++;
    end while (!empty_bits[7] && polls < 50);
    $display("TRANSIT_EMPTY bit 7 read 1 after %0d polls, %0d words of port 1 held", polls, port1_held());
    if (!empty_bits[7] || port1_held() != 0)
      r2m_tb.u_score.fail($sformatf("route overtake: TRANSIT_EMPTY read %h with %0d words of port 1 held", empty_bits,
                                    port1_held()));
    r2m_tb.u_seq.wait_drained(4000, "route overtake");
    r2m_tb.u_seq.program_route(5, r2m_tb.u_seq.standard_route(5));
  endtask

  // Port 1's words drain from both lists at 4:1, so two of its entries are freed in one mesh cycle
  task automatic transit_double_free();
    lists_drain_together(1);
  endtask

  // Two words for one core from port 1, the second one to four mesh cycles after the first, and a third
  // after a gap, with the lane ready. The gaps cover the second word's append in the cycle in which the
  // first word, alone on its list, enters the head.
  task automatic transit_append_on_last();
    int dest;
    for (int gap = 0; gap < 4; gap++) begin
      dest = gap % 2 == 0 ? 6 : 7;
      r2m_tb.u_seq.quiet();
      send_one(1, dest);
      r2m_tb.u_seq.ring_cycles(gap * ratio());
      send_one(1, dest);
      r2m_tb.u_seq.ring_cycles(12 * ratio());
      send_one(1, dest);
      r2m_tb.u_seq.wait_drained(2000, $sformatf("append on the last word, gap %0d at %0d:1", gap, ratio()));
    end
    expect_full_credits("append on the last word");
    expect_transit_empty(32'hff, "TRANSIT_EMPTY after the appends on the last word");
  endtask

  // Both class 3 lanes stall while both routers spend every credit on VC 3, so the queue holds the two
  // shares, 64 words, in its SRAM and heads. Every word must then leave once, in order for its lane.
  task automatic transit_full_share();
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.set_inject_limit(0);
    block_class3(1'b1, 1'b1);
    r2m_tb.u_seq.router_send(0, 4'b1000, 1000, 1000, -1, 0, 32, 1);
    r2m_tb.u_seq.router_send(1, 4'b1000, 1000, 1000, -1, 0, 32, 1);
    for (int i = 0; i < 4000 && (router_credits(0, 3) != 0 || router_credits(1, 3) != 0); i++)
      r2m_tb.u_seq.ring_cycles(1);
    r2m_tb.u_seq.ring_cycles(100 * ratio());
    $display("full share at %0d:1: routers hold %0d and %0d credits on VC 3 with both lanes blocked", ratio(),
             router_credits(0, 3), router_credits(1, 3));
    if (router_credits(0, 3) != 0 || router_credits(1, 3) != 0)
      r2m_tb.u_score.fail("full share: the routers kept credits on VC 3 with both class 3 lanes blocked");
    expect_transit_empty(32'h3f, "TRANSIT_EMPTY with both shares in the class 3 queue");
    r2m_tb.u_seq.quiet();
    r2m_tb.u_score.traffic[6].fill_local = 0;
    r2m_tb.u_score.traffic[7].fill_local = 0;
    r2m_tb.u_seq.wait_drained(6000, "full share");
    expect_full_credits("full share");
    expect_transit_empty(32'hff, "TRANSIT_EMPTY after both shares drained");
  endtask

  task automatic transit_lists();
    go_to_ratio(4);
    lists_drain_together(0);
    lists_full(0);
    lists_full(1);
    route_change_queued();
    transit_double_free();
    transit_full_share();
    transit_route_overtake();
    transit_append_on_last();
    go_to_ratio(2);
    transit_route_overtake();
    transit_append_on_last();
    transit_full_share();
    r2m_tb.u_seq.set_reserve_period(RESERVE_PERIOD_RESET);
    r2m_tb.u_seq.set_inject_limit(INJECT_LIMIT_RESET);
    r2m_tb.u_seq.check_registers("end of transit lists");
  endtask

  // Three interleaved destinations travel one to a word, at a rate the ratio buffer keeps up with so
  // that no refused flit comes back out of turn. PACK_WAIT then decides pairing at every gap.
  task automatic packing();
    int pairs_before;
    int words_before;
    int refusals_before;
    int waits[] = '{0, 1, 3, 7, 40, 255};
    r2m_tb.u_seq.quiet();
    r2m_tb.u_score.traffic[2].set(400, 0, 36, 3, 1);
    pairs_before = r2m_tb.u_score.eject[2].pairs;
    words_before = r2m_tb.u_score.eject[2].words_closed;
    refusals_before = r2m_tb.u_score.stop[2].refusals;
    r2m_tb.u_seq.ring_cycles(400);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(3000, "three destinations");
    $display("three interleaved destinations: %0d words, %0d with two flits, %0d refusals",
             r2m_tb.u_score.eject[2].words_closed - words_before, r2m_tb.u_score.eject[2].pairs - pairs_before,
             r2m_tb.u_score.stop[2].refusals - refusals_before);
    if (r2m_tb.u_score.eject[2].pairs != pairs_before && r2m_tb.u_score.stop[2].refusals == refusals_before)
      r2m_tb.u_score.fail("flits to three interleaved destinations were paired");

    foreach (waits[i]) begin
      int wait_cycles;
      wait_cycles = waits[i];
      r2m_tb.u_seq.set_pack_wait(wait_cycles);
      for (int l = 0; l < LANES; l++)
        r2m_tb.u_score.traffic[l].set(l < 4 ? 150 : 450, 100, (l % 2 == 0 ? 32 : 48) + 2 * l, l < 4 ? 2 : 3, 0);
      r2m_tb.u_seq.ring_cycles(500);
      r2m_tb.u_seq.quiet();
      r2m_tb.u_seq.wait_drained(3000, $sformatf("PACK_WAIT %0d", wait_cycles));
    end
    r2m_tb.u_seq.set_pack_wait(PACK_WAIT_RESET);
    r2m_tb.u_seq.check_registers("end of packing");
  endtask

  // Refusals for want of a credit and of a ratio-buffer entry, the starved mark and its timeout, and the
  // reserved slot's marking
  task automatic refusals();
    int reserves;
    int lane_marks[LANES];
    int lane_drops[LANES];

    // Port 0 holds VC 1, so lanes 2 and 3 run out of queue credits
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.router_drain(0, 4'b1101);
    r2m_tb.u_score.traffic[2].set(700, 100, 36, 3, 0);
    r2m_tb.u_score.traffic[3].set(500, 100, 40, 2, 0);
    r2m_tb.u_seq.ring_cycles(1200);
    r2m_tb.u_seq.router_drain(0, 4'hf);
    r2m_tb.u_seq.ring_cycles(300);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(4000, "refusals for credits");
    $display("lanes 2 and 3 without credits: %0d and %0d refusals, %0d and %0d marks, %0d and %0d starved flits ejected",
             r2m_tb.u_score.stop[2].refusals, r2m_tb.u_score.stop[3].refusals, r2m_tb.u_score.stop[2].marks,
             r2m_tb.u_score.stop[3].marks, r2m_tb.u_score.stop[2].starved_ejections,
             r2m_tb.u_score.stop[3].starved_ejections);
    if (r2m_tb.u_score.stop[2].marks == 0 || r2m_tb.u_score.stop[2].starved_ejections == 0)
      r2m_tb.u_score.fail("lane 2 never marked and then ejected a refused flit");

    // Single-flit words at one flit per ring cycle fill lane 4's ratio buffer
    r2m_tb.u_score.traffic[4].set(1000, 0, 32, 3, 1);
    r2m_tb.u_seq.ring_cycles(400);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(4000, "refusals for ratio-buffer entries");
    $display("lane 4 with a full ratio buffer: %0d refusals, %0d marks", r2m_tb.u_score.stop[4].refusals,
             r2m_tb.u_score.stop[4].marks);
    if (r2m_tb.u_score.stop[4].refusals == 0)
      r2m_tb.u_score.fail("lane 4 never refused a flit for want of a ratio-buffer entry");

    // Every lane runs out of credits and its marked flit then leaves the ring, so each mark must lapse
    // MARK_TIMEOUT cycles after the flit's last pass and no earlier
    r2m_tb.u_seq.router_drain(0, 4'h0);
    r2m_tb.u_seq.router_drain(1, 4'h0);
    for (int l = 0; l < LANES; l++)
      r2m_tb.u_score.traffic[l].set(500, 0, 32 + 3 * l, 3, 0);
    r2m_tb.u_seq.ring_cycles(500);
    for (int l = 0; l < LANES; l++) begin
      lane_marks[l] = r2m_tb.u_score.stop[l].marks;
      lane_drops[l] = r2m_tb.u_score.traffic[l].starved_dropped;
      r2m_tb.u_score.traffic[l].watch_marks(r2m_tb.cycle);
      r2m_tb.u_score.traffic[l].drop_starved = 1;
    end
    r2m_tb.u_seq.ring_cycles(30);
    for (int l = 0; l < LANES; l++)
      r2m_tb.u_score.traffic[l].drop_starved = 0;
    r2m_tb.u_seq.ring_cycles(400);
    for (int l = 0; l < LANES; l++) begin
      if (r2m_tb.u_score.stop[l].marks == lane_marks[l])
        r2m_tb.u_score.fail($sformatf("lane %0d marked no flit after its marked flit left the ring", l));
      mark_lapse_timed(l, lane_drops[l]);
    end
    r2m_tb.u_seq.router_drain(0, 4'hf);
    r2m_tb.u_seq.router_drain(1, 4'hf);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(4000, "mark timeout");
    r2m_tb.u_corners.mark_lapse();

    // With no reserved slot on the ring, one is marked after RESERVE_PERIOD, and none with the period at 0
    r2m_tb.u_score.traffic[5].set(0, 300, 0, 0, 0);
    r2m_tb.u_seq.set_reserve_period(40);
    strip_ring(5);
    reserves = r2m_tb.u_score.stop[5].reserves;
    r2m_tb.u_seq.ring_cycles(200);
    if (r2m_tb.u_score.stop[5].reserves == reserves)
      r2m_tb.u_score.fail("no slot reserved with RESERVE_PERIOD 40 and none on the ring");
    r2m_tb.u_seq.set_reserve_period(0);
    strip_ring(5);
    reserves = r2m_tb.u_score.stop[5].reserves;
    r2m_tb.u_seq.ring_cycles(300);
    if (r2m_tb.u_score.stop[5].reserves != reserves)
      r2m_tb.u_score.fail("slot reserved with RESERVE_PERIOD 0");
    r2m_tb.u_seq.set_reserve_period(RESERVE_PERIOD_RESET);
    r2m_tb.u_seq.ring_cycles(200);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(2000, "reserved slot");
    long_full_rings();
    mark_rates();
    r2m_tb.u_seq.check_registers("end of refusals");
  endtask

  // Lapse of a lane's mark after its flit was dropped, timed on the ring from the flit's last refused
  // pass. With no credit the stop cannot clear the mark, so the first flit refused from MARK_TIMEOUT + 1
  // cycles on must take a new mark, and none may take one sooner. A slot that arrives empty or reserved
  // just then only moves the mark to the next flit, so no cycle slack is needed.
  task automatic mark_lapse_timed(int lane, int drops);
    r2m_ring_traffic traffic;
    traffic = r2m_tb.u_score.traffic[lane];
    if (traffic.starved_dropped == drops)
      r2m_tb.u_score.fail($sformatf("lane %0d had no marked flit on its ring to drop", lane));
    if (traffic.first_mark >= 0) begin
      $display("lane %0d: marked flit's last refused pass in cycle %0d, next mark %0d cycles later", lane,
               traffic.pass_before_mark, traffic.first_mark - traffic.pass_before_mark);
      if (traffic.first_mark - traffic.pass_before_mark <= MARK_TIMEOUT)
        r2m_tb.u_score.fail($sformatf("lane %0d marked a flit %0d cycles after its marked flit's last refused pass, before the %0d-cycle timeout",
                                      lane, traffic.first_mark - traffic.pass_before_mark, MARK_TIMEOUT));
    end
    if (traffic.late_refusal >= 0)
      r2m_tb.u_score.fail($sformatf("lane %0d refused a flit without marking it %0d cycles after its marked flit's last refused pass",
                                    lane, traffic.late_refusal - traffic.pass_before_late));
    traffic.watch_from = -1;
  endtask

  // Lanes on closed rings whose cores fill every free unreserved slot with a flit for the next of their
  // destinations in turn, against routers that take a word and return its credit in every mesh cycle. The
  // ratio buffer fills, so a mark is outstanding most of the time, and the lanes must still hand their
  // queues a word per mesh cycle. Each slot keeps its destination, because the round trip is a multiple of
  // the destination count. The window may cut a word at each end, so a lane may fall two flits short.
  task automatic closed_ring_rates(int lanes[$], int slots[$], int first_dests[$], int dest_count,
                                   output real rates[$]);
    int ejected[$];
    r2m_tb.u_seq.quiet();
    foreach (lanes[i]) begin
      r2m_tb.u_score.traffic[lanes[i]].ring_slots = slots[i];
      r2m_tb.u_score.traffic[lanes[i]].set(0, 0, first_dests[i], dest_count, 1);
      r2m_tb.u_score.traffic[lanes[i]].slot_dests = 1;
      r2m_tb.u_score.traffic[lanes[i]].fill_mesh = 1;
    end
    r2m_tb.u_seq.ring_cycles(RATE_WARMUP);
    foreach (lanes[i])
      ejected.push_back(r2m_tb.u_score.traffic[lanes[i]].ejected);
    r2m_tb.u_seq.ring_cycles(RATE_WINDOW);
    rates.delete();
    foreach (lanes[i]) begin
      int flits;
      flits = r2m_tb.u_score.traffic[lanes[i]].ejected - ejected[i];
      rates.push_back(real'(flits) / RATE_WINDOW);
      $display("closed ring of %0d cycles at %0d:1, %0d destinations: lane %0d ejected %0d flits in %0d ring cycles (%.3f per cycle), %0d marks",
               r2m_tb.u_score.traffic[lanes[i]].round_trip(), ratio(), dest_count, lanes[i], flits, RATE_WINDOW,
               rates[i], r2m_tb.u_score.stop[lanes[i]].marks);
      if (2 * (flits + 2) < RATE_WINDOW)
        r2m_tb.u_score.fail($sformatf("closed ring of %0d cycles at %0d:1: lane %0d ejected %.3f flits per ring cycle to %0d destinations, expected 0.5",
                                      r2m_tb.u_score.traffic[lanes[i]].round_trip(), ratio(), lanes[i], rates[i],
                                      dest_count));
    end
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(4000, "closed rings");
    foreach (lanes[i]) begin
      r2m_tb.u_score.traffic[lanes[i]].ring_slots = RING_SLOTS;
      r2m_tb.u_score.traffic[lanes[i]].slot_dests = 0;
    end
  endtask

  // At 2:1, flits to three destinations travel one to a word, so the lane must eject one flit per mesh
  // cycle. PACK_WAIT 0 keeps them from pairing. With a longer wait a single refusal leaves the pack in a
  // pattern where every flit finds open the word of the flit three slots ahead, and the lane then pairs
  // every flit and never refuses one. At 4:1 two destinations pair, so the lanes must eject two flits per
  // mesh cycle, on rings of 42 and 62 cycles.
  task automatic mark_rates();
    real rates[$];
    r2m_tb.u_seq.set_pack_wait(0);
    closed_ring_rates('{0}, '{40}, '{32}, 3, rates);
    r2m_tb.u_seq.set_pack_wait(PACK_WAIT_RESET);
    $display("FIGURE marked_ring_r2_flits_per_cycle %.3f", rates[0]);
    go_to_ratio(4);
    closed_ring_rates('{0, 2}, '{40, 60}, '{32, 48}, 2, rates);
    $display("FIGURE marked_ring_r4_flits_per_cycle %.3f", rates[0] < rates[1] ? rates[0] : rates[1]);
  endtask

  // Rings full of local flits for longer than 255 cycles with no reserved slot. The first free slot after
  // that must be reserved at once, however long the wait was.
  task automatic long_full_rings();
    int lane_reserves[LANES];
    for (int l = 0; l < LANES; l++) begin
      r2m_tb.u_score.traffic[l].fill_local = 1;
      r2m_tb.u_score.traffic[l].strip_reserved = 1;
    end
    r2m_tb.u_seq.ring_cycles(RING_SLOTS + 8);
    for (int l = 0; l < LANES; l++) begin
      r2m_tb.u_score.traffic[l].strip_reserved = 0;
      lane_reserves[l] = r2m_tb.u_score.stop[l].reserves;
    end
    r2m_tb.u_seq.ring_cycles(270);
    for (int l = 0; l < LANES; l++)
      r2m_tb.u_score.traffic[l].fill_local = 0;
    r2m_tb.u_seq.ring_cycles(2 * RING_SLOTS);
    for (int l = 0; l < LANES; l++)
      if (r2m_tb.u_score.stop[l].reserves == lane_reserves[l])
        r2m_tb.u_score.fail($sformatf("lane %0d reserved no slot after its ring was full for 270 cycles", l));
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(2000, "long full rings");
  endtask

  task automatic strip_ring(int lane);
    r2m_tb.u_score.traffic[lane].strip_reserved = 1;
    r2m_tb.u_seq.ring_cycles(30);
    r2m_tb.u_score.traffic[lane].strip_reserved = 0;
  endtask

endmodule
