Top global route with upper-layer derating, seventh run
=======================================================

This run rebuilt both levels on a new machine from committed files, the
lane from synthesis to its abstract and the top from its floorplan to global
route. It tried three changes: the top's clock gates below the spines moved
to the middle of their registers (commit 69e9e25), M6 and M7 derated by 0.10
in the top's global route where every layer had 0.25, with repair on the
first route's estimates and a second route when the first overflows
(commit 757cd14), and a lane hold margin of 12 ps (commit 5e6d281, in a
scratch build only).

What ran
--------

The lane ran at 8 threads on the flow of commit 757cd14 (hold margin 6 ps).
Its stages took 50 s (synthesis), 95 s (place), 113 s (cts), 664 s (groute),
2,466 s (route), 2,644 s (eco), 70 s (final) and 64 s (abstract). After the
ECO its timing summary (``build/lane/eco/timing_summary.txt``) gave setup
+15.6 ps and hold +1.2 ps at FF, on the ``eject_credit`` input.

The top ran at 6 threads on that lane's abstract: 2 s (floorplan), 130 s
(pdn), 85 s (scan), 475 s (place), 973 s (cts) and 115 s (scan_hold), then
global route. The top's figures below are from ``build/top/cts`` and
``build/top/groute``.

Lane hold margin
----------------

A flat run on the top had missed hold by 4.9 ps inside every lane where the
lane alone had +1.3 ps (pending row ``lane_flat_hold``). The lane ran again
with a 12 ps hold margin, from synthesis to its abstract, in a scratch
build on the same flow. The timing summaries after the ECO, FF:

===========================================  ================  ================
Figure                                       Margin 6 ps       Margin 12 ps
===========================================  ================  ================
worst hold, ``clk_ring``                     1.2 ps            1.8 ps
worst hold, ``clk_mesh``                     3.7 ps            9.5 ps
worst register-to-register hold              3.67 ps           9.51 ps
hold buffers (global route + ECO)            3,122 + 257       4,321 + 407
core utilization after the ECO               62%               64%
setup, SS, ``clk_ring``                      +15.6 ps          +14.9 ps
===========================================  ================  ================

The worst register-to-register path with 6 ps starts at ``mesh_reset_n_q``;
with 12 ps it is an eject buffer entry. The worst hold on both stays on the
``eject_credit`` input, whose input delay
the margin does not reach. The scratch build's whole ``signoff run`` (``-j
8``) ended ``SIGNOFF FAIL`` on the ``record`` check alone (cell area
3,525.9 um2 against the recorded 3,427.6, beyond the 68.6 allowed), with bench,
coverage, mutants and gatesim open on the shared-class run as before; slack,
electrical, drc, lvs, routing and every other check passed, with setup
+17.9 ps and hold +0.8 ps (the path of the worst hold was not read). The lock
check did not apply in that folder. Commit 5e6d281 takes the 12 ps margin.
The top in this run still used the 6 ps lane's abstract: both abstracts have
the same LEF, and only the Liberty views differ. No flat run was made, so
whether the margin clears the flat miss is open.

Clock gates at their registers
------------------------------

The clock tree stage sized the 15 gates to ``ICGx3`` and moved each to the
middle of its registers (``build/top/cts/cts.log``)::

    u_xbar.u_staging_gate.u_icg: 256 registers, moved from (490.2, 48.1) to (440.7, 4.6) um
    u_port0.u_receive_gate.u_icg: 256 registers, moved from (310.0, 29.7) to (336.5, 9.7) um
    u_tq2.u_head_gate.u_icg: 257 registers, moved from (508.3, 58.0) to (511.0, 40.7) um

After the tree, on placement estimates at SS (``build/top/cts/clock.rpt``)::

    Clock clk_mesh   rise -> rise
      35.50   80.57 source latency
     484.90         network latency u_port0.rx_owed_q[14]$_SDFF_PP0_/CLK
             638.19 network latency u_tq2.transit_source.source_q[2]$_DFF_P_/CLK
     520.41  718.75 latency
             198.34 skew
    Clock clk_ring   rise -> rise
     486.25         network latency u_tq1.read_address_q[1]$_DFF_P_/CLK
             591.46 network latency u_tq3.u_sram.u_macro/clk
     486.25  591.46 latency
             105.21 skew

====================================  ================  ================
Figure, SS, placement estimates       ``ICGx3`` in      ``ICGx3`` moved
                                      place (sixth)     (this run)
====================================  ================  ================
latest ``clk_ring`` sink              606.4 ps          591.5 ps
``clk_ring`` skew                     120.3 ps          105.2 ps
latest ``clk_mesh`` register          630.9 ps          718.8 ps
setup after the tree                  +21.7 ps          +19.3 ps (``clk_ring``),
                                                        +27.6 ps (``clk_mesh``)
worst hold after the tree, FF         +17.1 ps          -1.2 ps (``clk_ring``)
====================================  ================  ================

``clk_ring`` now reaches its latest sink, an SRAM, under the 595 ps limit.
The ``clk_mesh`` row of this run includes the 80.6 ps late source latency of
the divided clock; the sixth run's figure was read from the stage log and may
not, so the two are not shown to be alike. Without the source latency the
latest ``clk_mesh`` register is at 638.2 ps and the spread of network latency
is 153.3 ps, over the 100 ps limit. Its latest register,
``u_tq2.transit_source.source_q[2]``, sits below ``u_tq2``'s head gate,
which moved 17 um south; why that branch is the latest was not traced in
this run.

Global route
------------

With M6 and M7 derated by 0.10, the 13 rounds of the first route took 14.7
minutes and left (``build/top/groute/groute.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1432197        376296           26.27%             3 /  0 / 59
    M4             1420075        394399           27.77%             2 /  0 / 88
    M6             2151782        642878           29.88%             2 /  0 / 242
    Total         11279000       2157759           19.13%             7 /  3 / 399
    global route: 333 congested tiles

=======  =================  =================
Layer    Sixth run          This run
=======  =================  =================
M2       365                59
M3       25                 3
M4       515                88
M5       30                 3
M6       1,584              242
M7       14                 4
total    2,533              399
=======  =================  =================

That is 333 congested tiles against 2,060. M6 took 6% more of its resource
than the 0.25 derating gave it, and the overflow fell on every layer, since
the buses that no longer detour from M6 free M2 and M4 too. On the first
route's wires, setup was -274.1 ps on ``clk_ring`` and -334.2 ps on
``clk_mesh`` at SS (sixth run -604.0 and -447.7 ps), and hold -107.4 ps at FF
(sixth run -254.3 ps), with 4,679 endpoints under the hold margin.

Because the route overflows, the stage then repairs on these estimates and
routes the die again from the start. Hold repair on the first route's
estimates was still in its first iteration (worst -107.4 ps, u_clock_div's
preset synchronizer) about an hour after it began, and the run was stopped
there: no repaired database and no second route exist from this run. The
hold repair on an overflowing route's estimates has to be made cheaper, or
the overflow cleared first, before the stage can end.

Open after this run
-------------------

* The global route still overflows (399 edges after the first route), and
  the stage did not end: its hold repair on the first route's estimates ran
  for about an hour without finishing a round. Detailed routing has not
  started.
* ``clk_mesh`` spreads 153.3 ps in network latency after the tree (limit
  100 ps), with its latest register below ``u_tq2``'s head gate.
* The lane's 12 ps hold margin has a scratch run only; the next build takes
  it from the committed settings, and the top then rebuilds from placement.
