// Cases found by the protocol models: starvation on a full ring, a mark whose flit leaves, a jammed class
module r2m_tests_corners;
  import r2m_model_pkg::*;
  import r2m_lane_model_pkg::*;
  import r2m_bench_pkg::*;

  // A full ring at 4:1 against a queue that drains one word per mesh cycle. A mark lasts at most one round
  // trip, since a credit and an entry come free every mesh cycle and an unmarked flit leaves one of each for
  // the marked flit. A flit refused under another flit's mark finds that mark gone on its next pass, and any
  // new mark held by a flit strictly between the old holder and itself. So it is refused at most once for
  // each slot of the round trip and then leaves on the pass after it takes the mark.
  //
  // On the ring of two destinations, the reserved bit must meanwhile go on a slot freed by an ejection, as no
  // slot arrives empty. On the short ring each slot keeps a destination of its own, so no flit joins an open
  // word, and lane 0's queue is filled first, so every flit waits for a credit. Its ring has no reserved slot,
  // so that every slot carries a flit.
  task automatic starvation(int ring_slots, int dest_count, bit queue_full);
    int reserves;
    int marks;
    int round_trip;
    r2m_tb.u_seq.quiet();
    if (queue_full)
      r2m_tb.u_seq.set_reserve_period(0);
    r2m_tb.u_score.traffic[0].ring_slots = ring_slots;
    r2m_tb.u_score.traffic[0].set(0, 0, 32, dest_count, 1);
    r2m_tb.u_score.traffic[0].slot_dests = queue_full;
    r2m_tb.u_score.traffic[0].fill_mesh = 1;
    r2m_tb.u_score.traffic[0].strip_reserved = 1;
    r2m_tb.u_seq.ring_cycles(RING_SLOTS + 8);
    r2m_tb.u_score.traffic[0].strip_reserved = 0;

    // The router holds VC 0 until the queue and the router's own buffers are full
    if (queue_full) begin
      r2m_tb.u_seq.router_drain(0, 4'b1110);
      for (int i = 0; i < 2000 && r2m_tb.u_score.eject[0].credits_most() > 0; i++)
        r2m_tb.u_seq.ring_cycles(1);
      if (r2m_tb.u_score.eject[0].credits_most() > 0)
        r2m_tb.u_score.fail("lane 0's queue did not fill on a full ring");
      r2m_tb.u_seq.router_drain(0, 4'hf);
    end

    r2m_tb.u_score.traffic[0].refused.delete();
    r2m_tb.u_score.traffic[0].most_refused = 0;
    reserves = r2m_tb.u_score.stop[0].reserves_on_eject;
    marks = r2m_tb.u_score.stop[0].marks;
    r2m_tb.u_seq.ring_cycles(1500);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(4000, "starvation");
    round_trip = r2m_tb.u_score.traffic[0].round_trip();
    $display("full ring of %0d cycles at %0d:1, %0d destinations: a flit for the mesh needed at most %0d passes to leave (%0d refused), %0d marks",
             round_trip, r2m_tb.u_score.clock.ratio, dest_count, r2m_tb.u_score.traffic[0].most_refused + 1,
             r2m_tb.u_score.traffic[0].most_refused, r2m_tb.u_score.stop[0].marks - marks);
    if (r2m_tb.u_score.traffic[0].most_refused > round_trip)
      r2m_tb.u_score.fail($sformatf("a flit was refused %0d times on a full ring of %0d cycles",
                                    r2m_tb.u_score.traffic[0].most_refused, round_trip));
    if (r2m_tb.u_score.stop[0].marks == marks)
      r2m_tb.u_score.fail($sformatf("no flit was marked on a full ring of %0d cycles at 4:1", round_trip));
    if (!queue_full && r2m_tb.u_score.stop[0].reserves_on_eject == reserves)
      r2m_tb.u_score.fail("no reserved bit went on a slot freed by an ejection with every slot full");
    r2m_tb.u_score.traffic[0].ring_slots = RING_SLOTS;
    r2m_tb.u_score.traffic[0].slot_dests = 0;
    if (queue_full)
      r2m_tb.u_seq.set_reserve_period(RESERVE_PERIOD_RESET);
  endtask

  // The marked flit's destination moves to the ring. It must leave the stop with the mark cleared, and new
  // words must start again within MARK_TIMEOUT cycles of the new entry reaching the stop, since the flit's
  // last refused pass for the mesh came before that.
  task automatic mark_lapse();
    int marks;
    int unmarks;
    int opens;
    int dest;
    longint moved;
    r2m_tb.u_seq.router_drain(0, 4'b1110);
    r2m_tb.u_score.traffic[0].set(600, 0, 32, 3, 0);
    r2m_tb.u_score.traffic[0].keep_rerouted = 1;
    marks = r2m_tb.u_score.stop[0].marks;
    for (int i = 0; i < 2000 && r2m_tb.u_score.stop[0].marks == marks; i++)
      r2m_tb.u_seq.ring_cycles(1);
    dest = int'(r2m_tb.u_score.stop[0].marked_dest);
    unmarks = r2m_tb.u_score.stop[0].unmarks;
    r2m_tb.u_seq.program_route(dest, ROUTE_CW);
    moved = r2m_tb.cycle;
    opens = r2m_tb.u_score.stop[0].opens;
    r2m_tb.u_seq.router_drain(0, 4'hf);
    for (int i = 0; i < 2 * MARK_TIMEOUT && r2m_tb.u_score.stop[0].opens == opens; i++)
      r2m_tb.u_seq.ring_cycles(1);
    $display("mark on a flit to %0d: route moved to the ring by cycle %0d, first new word %0d cycles later", dest,
             moved, r2m_tb.u_score.stop[0].last_open - moved);
    if (r2m_tb.u_score.stop[0].marks == marks)
      r2m_tb.u_score.fail("lane 0 never marked a flit with its queue full");
    else if (r2m_tb.u_score.stop[0].opens == opens ||
             r2m_tb.u_score.stop[0].last_open > moved + ROUTE_SETTLE + MARK_TIMEOUT + MARK_SLACK)
      r2m_tb.u_score.fail("no new word within the mark timeout after the marked flit's route moved to the ring");
    r2m_tb.u_seq.ring_cycles(RING_SLOTS + 4);
    if (r2m_tb.u_score.stop[0].unmarks == unmarks)
      r2m_tb.u_score.fail("the marked flit kept its mark after its route moved to the ring");
    r2m_tb.u_seq.quiet();
    r2m_tb.u_score.traffic[0].keep_rerouted = 0;
    r2m_tb.u_seq.program_route(dest, r2m_tb.u_seq.standard_route(dest));
    r2m_tb.u_seq.wait_drained(4000, "mark lapse");
  endtask

  // The deadlock of two gateways on one class. Ring 6 is full of flits for the mesh, the routers hold
  // every VC 3 credit, and every inbound class 3 word goes clockwise, so only the reserved slot can take
  // flits from the transit queue.
  task automatic jammed_class();
    int injected;
    int waited;
    int dests[$];
    longint start;
    r2m_tb.u_seq.router_drain(0, 4'b0111);
    r2m_tb.u_seq.router_drain(1, 4'b0111);
    dests = {44, 60};
    r2m_tb.u_score.traffic[6].set(0, 0, 0, 0, 1);
    r2m_tb.u_score.traffic[6].set_dests(dests);
    r2m_tb.u_score.traffic[6].fill_mesh = 1;
    r2m_tb.u_seq.ring_cycles(600);

    injected = r2m_tb.u_score.stop[6].injections;
    start = r2m_tb.cycle;
    r2m_tb.u_seq.router_send(0, 4'b1000, 1000, 300, 8, 0, 16, 2);
    r2m_tb.u_seq.router_send(1, 4'b1000, 1000, 300, 8, 0, 16, 2);
    waited = 0;
    while ((r2m_tb.u_router0.send_left != 0 || r2m_tb.u_router1.send_left != 0 ||
            r2m_tb.u_score.transit.size() != 0 || r2m_tb.u_score.rx_pending.size() != 0) && waited < 3000) begin
      r2m_tb.u_seq.ring_cycles(8);
      waited += 8;
    end
    injected = r2m_tb.u_score.stop[6].injections - injected;
    $display("ring 6 jammed: %0d flits from the mesh went through the reserved slot in %0d ring cycles", injected,
             r2m_tb.cycle - start);
    if (r2m_tb.u_score.transit.size() != 0 || injected == 0)
      r2m_tb.u_score.fail($sformatf("class 3 transit queue did not drain through the reserved slot: %0d flits left",
                                    r2m_tb.u_score.transit.size()));

    // Without a reserved slot the same jam holds
    r2m_tb.u_seq.set_reserve_period(0);
    r2m_tb.u_score.traffic[6].strip_reserved = 1;
    r2m_tb.u_seq.ring_cycles(RING_SLOTS + 8);
    r2m_tb.u_score.traffic[6].strip_reserved = 0;
    injected = r2m_tb.u_score.stop[6].injections;
    r2m_tb.u_seq.router_send(0, 4'b1000, 1000, 300, 4, 0, 16, 2);
    r2m_tb.u_seq.ring_cycles(400);
    if (r2m_tb.u_score.stop[6].injections != injected)
      r2m_tb.u_score.fail("ring 6 took flits from the mesh with no free slot and no reserved slot");

    r2m_tb.u_seq.set_reserve_period(RESERVE_PERIOD_RESET);
    r2m_tb.u_score.traffic[6].fill_mesh = 0;
    r2m_tb.u_seq.router_drain(0, 4'hf);
    r2m_tb.u_seq.router_drain(1, 4'hf);
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.wait_drained(5000, "jammed class");
  endtask

endmodule
