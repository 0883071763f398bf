Wider transit columns, fifteenth top run
========================================

The fourteenth run's global route overflowed on M2 and M4 in the lower
halves of the transit queues' columns and needed 37 rip-up rounds, whose
detours took setup to -511.3 ps. A density map of its placement (cell area
over free area in 10 um bins, a probe) showed why: the bins over the list
bands of ``u_tq0`` and ``u_tq1`` stood 90% to 95% full, and those of the
other two 65% to 80%, while the ejection queues' columns stood 3% to 40%
full and the west end and the gaps between pairs were nearly empty.
This run rebuilt the top from the floorplan on the RTL of commit 6c8f87f and
the signed-off lane's views (commit 20160d4), with four changes (commit
3e4a4d1). Slack is in ps, setup at SS and hold at FF, and every stage ran at
6 threads.

Changes
-------

* **Floorplan.** The west lane's ejection SRAM of each pair stands 12.96 um
  into the pair (18.6 um west of where it stood), which leaves its 20 um
  column and both halos between it and the SRAM before it. Each transit
  queue's column widens from 31 to 49.6 um, its list band from 10 to
  28.5 um.
* **Placement.** The list band's held cells (lists and route copy) are
  spread over its width as well as its height, in rows. With the wider band
  alone, the cells stood where the clamp had put them, at the band's east
  edge: the 10 um bin there was still 90% to 93% full, the rest 20% to 54%.
* **Clock tree.** Every buffer of the top's tree is super-low-Vt, apart from
  the delay buffers that pad its branches. Swapping the fourteenth run's
  1,508 clock buffers on its clock-tree database (a probe, SS alone,
  placement wire estimates) took the lanes' clock pins from 457.5 to
  411.2 ps and the top's registers from about 650 to about 577 ps.
* **Global route.** ``global_route -resistance_aware``. On the fourteenth
  run's route the worst path, ``u_apb.reserve_period[5]`` to lane 7's
  configuration copy, ran through 250 um of wire whose resistance to
  capacitance (254 ohm/fF, summed from the stage's SPEF) is M2's, and a
  BUFx2 took 361 ps to drive 90 um of it. Two probes on that run's
  database, both stopped after 10 rip-up rounds::

      probe                    overflowed edges  setup clk_ring  setup clk_mesh  TNS (both)
      as the flow was          1,078             -119.9          -247.8          -19,477
      -resistance_aware        1,071             -88.5           -139.7          -9,467

Placement
---------

Cell area over area in each transit queue's band and word column (a probe,
every standard cell whose origin lies in the area, over the SRAM's height):

==========  ============================  ========================
Queue       Fourteenth run: band, words   This run: band, words
==========  ============================  ========================
``u_tq0``   76%, 65%                      62%, 41%
``u_tq1``   76%, 64%                      64%, 42%
``u_tq2``   92%, 63%                      63%, 46%
``u_tq3``   82%, 55%                      67%, 28%
==========  ============================  ========================

The wider bands take more of the queues' gates too: the band and word
column of ``u_tq1`` hold 1,243 um2 of cells against 958 um2 before. The
peak 10 um bin in a band falls from 93% to 78%.

========================  ===============  ========
Figure                    Fourteenth run   This run
========================  ===============  ========
Placement, ``clk_ring``   -81.8            -63.7
Placement, ``clk_mesh``   -16.3            met
Clock tree, setup         -27.4            +20.2
Clock tree, hold (FF)     -0.3             -1.6
========================  ===============  ========

The placed ``clk_ring`` misses are, as before, the ``div_sync`` port paths,
which follow the tree.

Clock tree
----------

The tree stage's own estimate (both corners loaded, ``clock_hierarchy.txt``):
the lanes' registers at 465.7 to 466.7 ps for ``clk_ring`` (500.4 ps in the
fourteenth run) and 443.4 to 445.3 ps for ``clk_mesh``, with two delay
buffers still in front of the ``clk_ring`` lane spine, because the lane
view's ``clk_mesh`` latency (204.0 ps) exceeds its ``clk_ring`` latency
(171.4 ps).

``hierarchy-dev`` on the clock-tree database (estimated wires):

==========================================  ===============  ===============  =====
Figure                                      Fourteenth run   This run         Limit
==========================================  ===============  ===============  =====
``clk_ring`` insertion, SS                  612.1 to 693.6   556.5 to 621.1   595
``clk_mesh`` insertion, SS                  610.9 to 670.1   568.1 to 645.6   714
skew within ``clk_ring`` / ``clk_mesh``     81.4 / 59.2      64.5 / 77.5      100
skew between the clocks, worst pair         172.6            138.4            100
flat setup ``func_r2`` / ``func_r4``, SS    -91.1 / -91.1    -25.1 / -25.3    0
flat hold, SS / FF                          -42.7 / -71.7    -30.5 / -45.9    0
==========================================  ===============  ===============  =====

The lanes' ``clk_ring`` registers now lie at 569.5 to 612.1 ps, of which
the lane's own tree is about 212 ps; the top's own registers, padded to the
lanes' mean, at 556.5 to 621.1 ps.

Global route
------------

The stage (4,700 s at 6 threads, 11 minutes of it pin access) routed
without overflow after 8 rip-up rounds, where the fourteenth run needed 37
and the twelfth 30. Layer use after the first route: M2 27.5%, M3 22.4%, M4
27.3%, M5 19.7%, M6 31.7%, M7 4.6%, 1,567 mm of wire. Timing on the first
route, before repair (``timing_before.txt``)::

    corner clock setup_wns setup_tns hold_wns hold_tns
    ss clk_ring 1.5 0.0 2.6 0.0
    ss clk_mesh -58.7 -257.9 11.7 0.0
    ff clk_ring 159.9 0.0 -17.8 -298.8
    ff clk_mesh 280.2 0.0 -6.0 -6.0

against setup -511.3 ps and hold -378.6 ps in the fourteenth run. The
repair rounds then converged, where the twelfth run's had not:

=====  =====================  ==============  =====================
Round  Start (setup, hold)    Rerouted nets   Repaired on estimates
=====  =====================  ==============  =====================
1      -51.6, -18.9           33,875          +20.5, +15.0
2      +3.4, -1.7             1,564           +22.0, +15.0
3      +21.9, +15.0           none            not run (met)
=====  =====================  ==============  =====================

The stage ends (``timing_summary.txt``)::

    corner clock setup_wns setup_tns hold_wns hold_tns
    ss clk_ring 17.8 0.0 26.3 0.0
    ss clk_mesh 15.5 0.0 39.9 0.0
    ff clk_ring 220.7 0.0 15.1 0.0
    ff clk_mesh 335.2 0.0 15.2 0.0

with 5,957 delay cells and 66% of the core in cells (the stage's own
report, SRAMs included). Nine pins are over the slew limit
(``electrical.rpt``): the mesh gate's ``SE`` pin at 1,504.6 ps, on the
scan-enable net that the later slew stage buffers, and eight signal pins at
321 to 378 ps.

Lane with super-low-Vt clock buffers (not adopted)
---------------------------------------------------

Through the hierarchy the lanes' ``clk_ring`` registers were still at up to
612.1 ps on this run's tree, about 212 ps of it the lane's own. A probe that
swapped the signed-off lane's 821 clock buffers to their SLVT twins took the
mean arrivals from 212.7 and 219.7 ps to 186.0 and 190.1 ps, so the lane was
run once more from synthesis (8 threads) with SLVT clock buffers, low-Vt
delay buffers, and the earlier clock padded only to the later one, without
the old floor of 200 ps. Its tree stage gave 184.8 ps (``clk_ring``) and,
after one delay buffer, 192.6 ps (``clk_mesh``), where the signed-off lane
has 211.4 and 216.2 ps.

Its threshold-voltage stage stopped on a hold endpoint that is an output
port (``eject_word[118]``), which the stage looked up as a pin; it now takes
a port too (same commit as this record), and then ran. The sign-off run's
timing checks (``signoff run signoff/r2m_lane.toml --only timing``) give
clock latency 189.4 ps (212.5 ps signed off) and setup +13.0 ps, but fail
``slack`` on one endpoint: hold -1.2 ps at FF in every mode, from the
``eject_credit`` port to ``u_credit.credit_q``, the path that the signed-off
lane's threshold-voltage stage mended by 6.0 ps. Here it went from -4.2 to
-1.7 ps on the flow's own extraction, and every cell left on the path (four
BUFx2) is already regular-Vt, with 11.5 ps of setup at SS. The change is
therefore not in the flow; the lane keeps its signed-off layout and views,
and this run's top used them. Mending that one port path (a hold budget for
``eject_credit`` that the lane can meet, or a delay cell that the setup
budget allows) comes before the lane's tree can be rebuilt.

Detailed route
--------------

The route stage (``make -f mk/top.mk top-route TOP_ROUTE_THREADS=7``, run
at 7 threads beside the lane run) took 10 minutes for pin access and
62 minutes for the router's first pass over the die, which left 47,538
violations (the ninth run's first pass, on a route without overflow, left
21,062 and its route was clean after nine passes). By layer and kind::

    Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl        0      0      0      0    703      0   1025      0   1215      0    672      0
    EOL              0   1053      0    227      0    986      0    531      0    535      0     94
    Metal Spacing   19    407      0    484      0   1069      0    484      0   1311      0    169
    Short            0    962     45    298     11   1661     55    821     69   5383     90    559
    eolKeepOut       0   7107      0    791      0   4750      0   2865      0   2907      0    403

(rows Recheck, Rect Only and Corner Spacing left out). The largest single
group is 5,383 shorts on M6, the layer that carries every bus along the die
and the clock spines under their wide rule. That try was stopped in its
second pass.

The stage ran again from the same global-route database at its own 12
threads (``make -f mk/top.mk top-route``): 6 minutes of pin access, then
passes of 42, 49, 25, 25 and 20 minutes::

    pass              0       1       2       3      4      5
    violations   47,538  20,961  22,193  10,760  8,793  8,251 at 80%, stopped
    M6 shorts     5,383   1,438   1,486   1,236  1,190
    M4 shorts     1,661   1,106   1,228     719    635
    M4 eolKeepOut 4,750   3,639   4,081   1,807  1,474

The count fell by a fifth from the third pass to the fourth and the M6
shorts hardly at all, while the ninth run's router went from 4,442 to 506
between the same passes. At that rate the router's 24 passes would not end
clean within a session, so the stage was stopped after 3 hours 10 minutes.
No routed database, extraction or picture of this route exists.

Where the horizontal wires go
-----------------------------

The route guides of the global-route database (a probe summing each layer's
guide boxes, 0.57 um global-route cells) put the horizontal demand almost
all below the lanes::

    layer   guide length below the lanes (y < 70.2 um)   over the lanes
    M6      684 mm                                        15 mm
    M4      283 mm                                         3 mm
    M2      256 mm                                         4 mm

Below the lanes M6 has about 1,100 tracks over 861 um, some 944 mm of
track, less the supply vias; over the lanes, which block only M1 to M5, it
has as much again and carries 1.6% of the demand. A map of the same guides
per 10 um by 2.16 um shows M6 at or near its track count from x = 40 to
790 um over the SRAMs' whole height and the strips beside them. The global
route keeps all of M6's tracks (an adjustment of 0.0, which the ninth run
chose when a derate of 0.10 left one-track overflows over the SRAMs), so it
reports no overflow where the detailed router, with the stacked supply vias
and the spines' wide rule on the same layer, cannot place every wire. A
derate of M6 below the lanes only would leave the global router the lanes'
M6 for the surplus, reached on M7 through the strip between the SRAMs and
the lanes. A probe tried it on global route alone (below).

Where the violations are
------------------------

A probe ran the route stage's script from the same global-route database
with the router cut to two passes (``ROUTE_ITERATIONS=1``, 12 threads), so
that it wrote its violation report, database and extraction: 20,961
violations, as in the stage's second pass. Counted by the centre of each
marker (a probe script over the router's report):

* 20,156 lie over the SRAM row (y = 13.5 to 60.3 um), 14,873 of them
  between x = 280 and 540 um, which holds ``u_tq1``'s and ``u_tq2``'s
  columns (278 to 328 and 481 to 531 um) and their SRAMs' west edges.
  The 20 um bins at 320 to 340 um and 500 to 520 um hold 3,348 and 3,155.
* Of the 3,740 M6 markers, 2,570 lie in that stretch; 1,359 of the 1,438
  M6 shorts are between two signal nets, 55 against supply and 23 against
  a clock net.
* The same stretch holds most of the M2 to M5 markers, so the two middle
  transit columns, where the buses from all eight lanes meet, are short of
  tracks on every layer, and not M6 alone.

Timing on that probe's extraction, with the violations' detours, was setup
-161.1 ps (``clk_ring``) and -112.3 ps (``clk_mesh``) at SS and hold
-3.4 ps at FF (``clk_mesh``), against +15.5 and +15.1 ps on the global
route's own wires.

M6 derated below the lanes (probe)
----------------------------------

A probe ran the global-route stage's script from the same scan-hold
database with one line added, an M6 adjustment of 0.20 in the region below
the lanes (``set_global_routing_region_adjustment``, y < 70.2 um), and no
repair rounds (``GROUTE_REPAIR_ROUNDS=0``, 3 threads)::

                                  global route stage   M6 derated below lanes
    rip-up rounds to no overflow  8                    17
    M6 demand (router's report)   825,030              704,351
    M2 / M4 demand                390,287 / 394,401    446,681 / 462,933
    guide length M6 below lanes   684 mm               407 mm
    guide length M6 over lanes     15 mm               18.5 mm
    guide length M2 / M3 below    256 / 223 mm         415 / 356 mm
    setup before repair, SS       +1.5 / -58.7 ps      -6.7 / -58.9 ps   (clk_ring / clk_mesh)
    hold before repair, FF        -17.8 ps             -18.1 ps

The wires that left M6 went to M2 to M4 in the same cells, not over the
lanes. The global router routes in two dimensions on the sum of the layers'
capacities and assigns layers afterwards; below the lanes that sum still
holds the demand, so the two-dimensional route has no reason to climb into
the lanes' area, and a derate of one layer only shifts wires between
layers. The change is not adopted. Relief has to come from less demand in
the middle columns or a derate of every horizontal layer there, which the
two-dimensional route does see.

Conclusions
-----------

* The transit queues' columns were too narrow for their lists, not the die
  too small: with 49.6 um columns and the lists spread over their band, the
  global route needs 8 rip-up rounds instead of 37, its first route misses
  setup by 58.7 ps instead of 511.3 ps, and its repair converges to
  +15.5 ps and +15.1 ps. Resistance-aware layer assignment is part of that
  figure; the probes above credit it with about 30 ps on ``clk_ring`` and
  110 ps on ``clk_mesh`` of the fourteenth run's route.
* Super-low-Vt clock buffers at the top take about 42 ps off the lanes'
  registers and 72 ps off the top's latest one, through the hierarchy,
  which is still 26 ps over the limit at its latest ``clk_ring`` sink. The lane's own tree is the next place to cut
  (about 23 ps with SLVT buffers), once its ``eject_credit`` hold path has
  room for it.
* The wider columns are still not wide enough for the detailed router: 71%
  of the violations after its second pass lie in ``u_tq1``'s and ``u_tq2``'s
  stretch of the SRAM row, on every layer from M2 to M7, and the global
  route hides the M6 part because it keeps all of M6's tracks while M6 over
  the lanes stays nearly empty. The next try is judged at global route and
  at the detailed router's first passes, not at global route alone.
* The skew between the clocks (138.4 ps at the worst pair, limit 100) and
  the flat setup miss from lane 7's scan head flop at the west edge
  (-25.1 ps) are open, as in the fourteenth run.

What was not run or not checked
-------------------------------

* Detailed routing to the end: the stage was stopped in its sixth pass at
  8,251 violations, so this run has no routed database and no timing on
  the extraction of a finished route.
* The ECO stages, the top's sign-off run, the hierarchy checks on final
  databases, the top's scan shift check and the hand-off on this run.
* The density figures count cells by their origin in 10 um bins or in the
  bands, not routing demand.
* The lane with super-low-Vt clock buffers was signed off for timing only
  (``--only timing``); its other checks were not run.
