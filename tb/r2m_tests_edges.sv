// Lane timing test: the ring cycle in which a route write and the end of a core reset reach the end lanes
module r2m_tests_edges;
  import r2m_model_pkg::*;

  localparam int DEST = 40;
  localparam int LANES_WATCHED[2] = '{0, 7};

  // Ring edges from the mesh edge that performs a route write, or ends a core reset, to the edge that
  // samples the first slot that an end lane handles with the new entry or out of reset. Edges are counted
  // as r2m_tb.cycle reads at them, and a slot is numbered by the edge that samples it.
  localparam int WRITE_LAG = 2;
  localparam int RELEASE_LAG = 2;

  bit watching;
  bit setup_seen;
  longint setup_edge;

  initial begin
    watching = 0;
    setup_seen = 0;
    setup_edge = -1;
  end

  // The slave starts a core access when it samples the setup phase, and its request reaches clk_ring
  // through two flops. We note the first ring edge after that sample.
  always @(posedge r2m_tb.pclk)
    if (watching && r2m_tb.apb_psel && !r2m_tb.apb_penable && r2m_tb.apb_pwrite &&
        r2m_tb.apb_paddr == ADDR_ROUTE + 12'(4 * DEST))
      setup_seen = 1;

  always @(posedge r2m_tb.clk_ring)
    if (setup_seen && setup_edge < 0)
      setup_edge = r2m_tb.cycle;

  // Every slot of the watched lanes carries a flit for DEST, with no reserved slot among them
  task automatic fill_lanes();
    r2m_tb.u_seq.quiet();
    r2m_tb.u_seq.set_reserve_period(0);
    foreach (LANES_WATCHED[i]) begin
      r2m_tb.u_score.traffic[LANES_WATCHED[i]].set(0, 0, DEST, 1, 1);
      r2m_tb.u_score.traffic[LANES_WATCHED[i]].strip_reserved = 1;
      r2m_tb.u_score.traffic[LANES_WATCHED[i]].fill_mesh = 1;
    end
  endtask

  task automatic expect_first_eject(longint edge_cycle, int lag, string what);
    foreach (LANES_WATCHED[i]) begin
      longint first;
      first = r2m_tb.u_score.traffic[LANES_WATCHED[i]].first_eject;
      $display("%s: lane %0d ejects first the slot of cycle %0d, mesh edge at %0d", what, LANES_WATCHED[i],
               first, edge_cycle);
      if (first != edge_cycle + lag)
        r2m_tb.u_score.fail($sformatf("%s: lane %0d ejected first the slot of cycle %0d, expected %0d",
                                      what, LANES_WATCHED[i], first, edge_cycle + lag));
    end
  endtask

  task automatic lane_timing();
    longint write_edge;

    // Route write
    // The request passes two flops on clk_ring, and the access is performed at the next mesh edge. The
    // clock model numbers a mesh edge by the cycle that it starts, one more than the edge's own count.
    r2m_tb.u_seq.program_route(DEST, ROUTE_CW);
    fill_lanes();
    r2m_tb.u_seq.ring_cycles(3 * r2m_bench_pkg::RING_SLOTS);
    foreach (LANES_WATCHED[i])
      r2m_tb.u_score.traffic[LANES_WATCHED[i]].first_eject = -1;
    watching = 1;
    r2m_tb.u_seq.program_route(DEST, ROUTE_PORT0);
    watching = 0;
    if (setup_edge < 0)
      r2m_tb.u_score.fail("route write: setup phase not seen");
    write_edge = r2m_tb.u_score.clock.next_edge(setup_edge + 3, r2m_tb.u_score.clock.ratio) - 1;
    expect_first_eject(write_edge, WRITE_LAG, "route write");

    // Core reset
    // Flits for DEST keep arriving through the reset. run_first is the first cycle out of reset, which
    // the mesh edge that ends the reset starts.
    r2m_tb.u_seq.ring_cycles(200);
    r2m_tb.u_seq.assert_core_reset();
    r2m_tb.u_seq.ring_cycles(20);
    foreach (LANES_WATCHED[i])
      r2m_tb.u_score.traffic[LANES_WATCHED[i]].first_eject = -1;
    r2m_tb.u_seq.release_core();
    r2m_tb.u_seq.wait_running();
    expect_first_eject(r2m_tb.u_score.run_first - 1, RELEASE_LAG, "core reset");

    r2m_tb.u_seq.ring_cycles(200);
    r2m_tb.u_seq.quiet();
    foreach (LANES_WATCHED[i])
      r2m_tb.u_score.traffic[LANES_WATCHED[i]].strip_reserved = 0;
    r2m_tb.u_seq.set_reserve_period(RESERVE_PERIOD_RESET);
    r2m_tb.u_seq.program_standard_routes();
    r2m_tb.u_seq.wait_drained(5000, "lane timing");
  endtask

endmodule
