ECO stage for the last violations, tenth top run
================================================

This run took the tenth top run (r10b) from its scan_shift ECO database
through the slew stage again and through a new stage for the violations
that the stages before leave, ``last`` (``flow/top/eco_last.tcl`` with
``flow/top/last_fixes.tcl`` and ``flow/top/sram_edge_nets.py``), then
through the two setup swap stages and the final database, and made the
top's whole sign-off run, the hierarchy checks and the top's scan shift
check on it (r10c). Slack is in ps, setup at SS and hold at FF. The slew
and ``last`` stages ran at 12 threads, the swap and final stages at 6.

Why a new stage
---------------

On the tenth run's final database (run record *ECO stages, slew stage and
sign-off of the tenth top run*) the top's sign-off run left three items
that the flow could mend on the routed database:

* routing: 4 M3 spacing violations at y = 60.336 um, the SRAMs' top edge;
* electrical: 12 pins over the 320 ps slew limit at SS, the nets whose
  slews moved when the slew stage routed its changed nets again;
* clocks: a clock slew of 125.4 ps at TT (limit 60) at 41 clock pins.

A session that read the final database with the TT views found 43 clock
pins over 60 ps at TT, on seven nets: 15 of ``u_tq0``'s transit-source flops
(all left of ``u_tq0``'s SRAM, their BUFx12 37 um to its right), 11, 7, 5
and 3 flops on four leaf nets whose flops stand on both sides of an SRAM,
and two clock gates driven from the spine 90 and 101 um away across
``u_tq1``'s SRAM. In each the tree builder had put a buffer at the middle
of its cluster, on the SRAM, and the legalizer had moved it to one side.

The slew stage itself was run again first. Its procedures moved, unchanged,
into ``flow/top/slew_repair.tcl`` so that the new stage can call them; the
run gave the same figures as before (71 pins over the limit as routed, 35
cells resized or swapped, 17 buffers, 12 pins over after routing, 4 router
violations).

What the stage does
-------------------

* Slew: the pins over the limit on the slew stage's extracted wires are
  sized as in the slew stage. Here 6 cells in four rounds brought the 12
  pins to none on the same wires, with no buffer.
* Clock buffers across a macro: a clock buffer that drives a register, a
  clock gate or a macro, whose straight line to the middle of its loads
  crosses a macro, and whose worst load slew is 50 ps or more, moves to the
  middle of its loads, off the macros; where its loads stand on both sides
  of the macro, a copy of the buffer, fed from the same net, takes the loads
  across. Here 5 buffers moved and 7 copies were made.
* Router violations: the nets named in the slew stage's violation report,
  and every net with an M2 or M3 wire or via within one track (36 nm) of an
  SRAM's edges, lose their wires. While the stage routes, M2 and M3 are
  closed in a ring one track wide around each SRAM and the global router
  gets no M2 or M3 capacity in the routing cells over the SRAMs' top edges.
  The ring is taken out before the database is written, so that sign-off
  reads the SRAMs' own obstructions.
* Only what changed is routed again (ten passes). If hold at FF is then
  negative, delay cells go in with a margin of 5 ps and are routed in a
  second round.

Tries
-----

The stage took four tries on the slew stage's database, each from the
start:

=====  ============================================  =====================================
Try    change                                        result after routing
=====  ============================================  =====================================
1      M3 strip 24 nm tall on each SRAM's top edge;  the same 3 nets turned up to M3 on
       11 clock buffers moved or copied, two of      the first M2 track at other places,
       them driving only leaf buffers                now as shorts with the strip; no
                                                     slew miss; hold -2.1 ps at FF,
                                                     ``u_tq2``'s write pointer into its
                                                     SRAM address, after the buffer above
                                                     its leaf buffers had moved, one
                                                     that drives no register
2      no global routing capacity on M2 and M3 over  the same 3 nets at the same places;
       the top edges; only buffers that drive a      hold -2.2 ps; the hold round stopped
       sink move (12 moved or copied)                on a procedure the stage had not
                                                     loaded
3      the first M2 track above each SRAM closed     top edges clean; 2 M2 spacing
       too, and the 6 nets on it rerouted; hold      violations at the SRAMs' left edges
       round loaded                                  (a via on the last M3 track beside
                                                     ``u_tq2`` and ``u_tq0``, its M2 end
                                                     13 nm from the SRAM); hold round: 87
                                                     delay cells, hold +4.7 ps
4      M2 and M3 closed in a ring one track wide     see below
       around each SRAM, the 9 nets in it rerouted
=====  ============================================  =====================================

The fourth try
--------------

``make -f mk/top.mk top-final`` ran the ``last`` stage of commit f4ece52
and the stages after it:

=============  ==============  ==============  =================================
Stage          setup           hold            what it did
=============  ==============  ==============  =================================
``slew``       -86.1 (ring)    +13.9           as in the tenth run: 71 pins
               -83.1 (mesh)                    over the slew limit as routed,
                                               12 after, 4 router violations
``last``       -84.9 (ring)    -2.4            6 cells resized (12 pins to
(first round)  -83.0 (mesh)                    none on the same wires); 5 clock
                                               buffers moved, 7 copied; 9 nets
                                               around the SRAMs and 39 changed
                                               nets routed again, 10 passes
``last``       -84.4 (ring)    +8.2            96 delay cells for hold, 192
(hold round)   -83.1 (mesh)                    nets routed again, 10 passes; 6
                                               pins over the slew limit (worst
                                               323.4 ps)
``setup_r2``   +10.1 (ring)    +8.2            300 threshold-voltage swaps,
               +12.3 (mesh)                    every wire kept
``setup_r4``   +10.8 (ring)    +8.2            448 swaps in func_r4; -5.3 ps
               -5.3 (mesh,                     left on ``core_reset`` into the
               func_r4)                        mesh ports' transmit word, as
                                               in the tenth run
final          +10.8 (ring)    +8.2            func_r2; mean clock arrival
               +54.7 (mesh)                    575.3 / 610.1 ps at SS
=============  ==============  ==============  =================================

After each round the router's report held only markers against the
temporary ring: 22 after the first round and 40 after the hold round, 31 on
M3 and 9 on M2. Each names two obstructions and one net and no SRAM; the
wire stands within 18 nm of the ring's outer edge, so at least 49 nm from
the SRAM, and the ring is gone from the written database. The stage counts
them apart from the others ("40 at the strips, 0 elsewhere"); the router
itself cannot tell them from real ones.

With the TT views on the ``last`` stage's database, the flow's own
extraction gives no clock pin over 60 ps; the worst is 59.8 ps at
``u_xbar.send_word[257]``, which no move touched.

The hold round is what left 6 pins over the slew limit, all by 3.4 ps or
less: its delay cells and the rerouted nets moved slews, and the stage does
not size again after it. The first round had left none.

Whole sign-off run
------------------

``signoff run signoff/r2m_top.toml -j 8 --record --out build/signoff/r2m_top``
on the final database (the pending rows for routing and clocks had been
taken out before it started, and the electrical row rewritten) ends::

    SIGNOFF FAIL r2m_top (not signed off): 20 passed; failed: routing, drc, lvs; open: bench, coverage, mutants, gatesim, electrical, levels

* Met: clocks (27 of 27 items; the clock slew at TT that failed on 41 pins
  in the tenth run is now within 60 ps), slack (54 of 54: setup and hold in
  every mode and corner, setup +10.8 ps at SS, hold +1.5 ps at worst), IR drop, crossings, equivalence
  and the SDC checks.
* electrical: 6 pins over the slew limit at SS in every mode, worst
  ``_40521_/A1`` at 323.4 ps (12 pins and 339.5 ps before), as the stage's
  own report gave.
* routing: 38,666 min-area markers (27,800 on M2), 8,891 corner-spacing
  markers and 19 others, 3 of them M3 spacing, none at an SRAM's top edge.
  The checker notes that no wire has a patch: the stage wrote its database
  after ``extract_parasitics``, which drops the router's patches. The eight
  stages before it write the database first. drc (636 M2 and 3,195 M3
  corner-spacing markers, 2 M2 spacings) and lvs (5 database wires missing
  from the GDS) failed on the same database; the tenth run before this stage
  passed both.
* bench, coverage, mutants and gatesim on the shared-class run alone, and
  levels on the lane's open report, as before.

The recorded figures went to ``runs/signoff.csv``: cell area 6,512.7 um²
(6,500.9 before) and hold 1.5 ps among them.

Commit d1b68ce makes the stage write its database before extracting, and
moves the hold round to a stage of its own (``last_hold``,
``flow/top/eco_last_hold.tcl``), which reads the first stage's extracted
wires. Neither has been run through to sign-off. A first run of them from
the slew stage was stopped for lack of time: the ``last`` stage finished
(22 router markers, all against the ring; 4 pins over the slew limit on its
extracted wires), and ``last_hold`` found hold at -2.4 ps, placed 96 delay
cells and was stopped in its route.

Hierarchy checks and scan shift
-------------------------------

``make -f mk/hierarchy.mk hierarchy-checks`` on the final databases, against
the tenth run's figures:

=========================================  ==============  =====================
Check                                      tenth run       this run (r10c)
=========================================  ==============  =====================
flat setup (func_r2, func_r4, SS)          -33.4 (21)      -33.5 (19)
flat hold (func_r2, func_r4, FF)           +1.0            +1.0
flat hold (scan_shift, FF)                 -1.2 (7)        -1.3 (4)
insertion, ``clk_ring`` (limit 595)        539.8 to 629.2  539.9 to 629.2
insertion, ``clk_mesh`` (limit 714)        582.3 to 712.6  582.5 to 712.6
skew within ``clk_ring`` / ``clk_mesh``    89.5 / 130.3    89.4 / 130.1
skew between the clocks (limit 100)        244.2           244.1
SLVT share over the hierarchy              8.1%            8.1% (top's own 15.3%)
channels, lane utilization                 pass            pass
=========================================  ==============  =====================

The moves touched no path that these checks name: the flat setup misses are
still the APB configuration registers into lane 7 (-33.5 ps at
``u_lane7/u_ring_stop.reserve_period_q[2]``), and the insertion miss is
still at ``u_tq2``'s SRAM. ``make check-scan-shift-top`` passes (chains 16
to 19, 958, 2,380, 2,380 and 40 flops, no mismatch).

What the reports say about the misses that are left
---------------------------------------------------

* Flat setup into lane 7: on the tenth run's worst path (-33.4 ps), 176 ps
  lie inside the lane, in its input buffer and four hold buffers (BUFx2)
  on the configuration input. Whether the lane's minimum input delay on
  those inputs is what drew them has not been checked.
* ``clk_ring`` insertion at ``u_tq2``'s SRAM (592.8 ps in the top's own
  timing at SS, on the tenth run's final database): 7 BUFx12 spine stages take the clock to the region's root
  at about 370 ps, and the SRAM's branch then takes a 54 um wire from
  ``clk_ring_registers_5`` (74 ps, 110.8 ps of slew) and two delay buffers.

Open after this run
-------------------

* Run the split stages (``make -f mk/top.mk top-final``, about 1.2 hours
  from the slew stage) and the whole sign-off run.
* Electrical: the hold round's delay cells and rerouted nets left 6 pins
  over the slew limit; that stage does not size again after it.
* The ring is drawn around every SRAM in the ECO stage only. Closing it
  before the route stage has not been tried.
* Weaknesses of the stage: its router violation reader
  (``router_violation_nets``) has not been fed a bad report; it repeats
  ``eco_legalize`` with a wider test of what moved (``last_legalize``), and
  the opening lines that every stage script shares.
* Flat setup into lane 7, ``core_reset`` into lane 0, ``clk_ring``
  insertion and the skew between the clocks, as above.
