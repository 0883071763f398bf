Top routing, first run: clock tree built, global route not converged
====================================================================

This run took the top from synthesis through the clock tree, with the
crossbar of chained taps (kept instances, one per lane) and the lane abstract
that the lane's routed run wrote at 02:12 UTC (LEF unchanged, Liberty at SS,
TT and FF). The outline is 772.956 x 129.600 um (5.96:1), because the lane
abstract is now 86.94 x 67.5 um. We ran::

    make -f mk/top.mk top-final

The stages after placement are new: the clock tree (``cts``), global route
with repair and fill (``groute``), detailed route (``route``), the ECO on
extracted parasitics (``eco``) and the final database with its GDS
(``final``), built like the lane's. ``TOP_THREADS`` is 6. Global route did not
converge, so the run stopped there, and there is no routed database, GDS or
picture of the routed top yet. The stages took 566 s (place) and 1,300 s
(cts).

Placement
---------

The first placement missed setup by 160 ps on ``clk_ring`` and 203 ps on
``clk_mesh`` with ideal clocks (run record *Top placement, first run with the
lane abstracts*). Three changes to the flow, and none to the RTL, bring the
placed timing to 0.0 ps on both clocks.

* **Head logic.** The queue registers were already held in the column beside
  their SRAM, but the gates between the read port and the head flags were
  not, and the placer pulled them toward the route table and buffered the
  read word six times. ``place.tcl`` now finds every gate in the fan-out of
  each SRAM's ``rd_out`` up to the next register (2,688 gates for the twelve
  queues) and holds it in the queue's column with the registers.
* **Chain ends.** The top's own chains were stitched as a serpentine from the
  west edge to the east end, so the last flop drove ``scan_out`` across the
  die. ``place.tcl`` stitches chains 16, 17 and 18 again on its first
  placement as loops, east through the lower half of the flops and back west
  through the upper half. Chain 16 now ends at ``u_eq0.read_enable_q`` and
  chains 17 and 18 in ``u_tq0``, all at the west end.
* **Lane scan ports.** A lane's two chains run from ``scan_in`` to
  ``scan_out`` through the lane alone, and from the west edge the far lanes'
  scan pins lay up to 780 um away (-289 ps on ``scan_in[15]``). The
  floorplan now puts each lane's four scan ports on the south edge below its
  scan pins, outside the span of the mesh ports. Only the top's chains 16 to
  19, ``scan_en`` and ``test_mode`` stay on the west edge.

The new outline also broke the power grid (PDN-0179 in the north strip). The
M5 straps are now a ninth of the lane pitch apart (10.752 um), with a pair in
the middle of every channel, and the M8 pairs end below the lanes' top edge.

The picture ``runs/top_placed_second.png`` is this placement, with the lanes
as abstracts along the north edge and the twelve SRAMs below them.

Clock tree
----------

``cts.tcl`` builds the tree in four parts:

1. The divider's gate takes ``clk_ring`` from the port. Behind the port and
   the gate, one buffer drives the top's own registers, and for ``clk_mesh``
   a second buffer drives the 14 clock gates of the queue heads and receive
   ports, which sat about 200 ps behind the other flops when they hung at the
   leaves of the register tree.
2. The SRAM and lane clock pins come off the clock, and the tree builder runs
   with ``-no_insertion_delay``. Its own balancing against the lanes' views
   had put 14 delay buffers at the root. Afterwards the two buffers that the
   builder puts between the port and the gate, and between the gate and the
   branches, are taken out: with both corners loaded, OpenSTA gives the
   divided clock the slow corner's latency up to the gate at FF as well,
   which showed 50 ps of false hold misses from ``clk_ring`` to ``clk_mesh``.
3. Each SRAM's clock pin joins the nearest leaf of the ``clk_ring`` register
   tree, and each clock gets a spine of its own to the lanes: a binary tree
   along the strip between the SRAM row and the lanes, whose halves mirror
   each other, cut into equal pieces of at most 50 um (24 buffers a clock).
   The tree builder's own tree for the lanes climbed a channel to the north
   strip and back, and reached lanes 6 and 7 up to 150 ps after lane 2.
4. The lanes' pins of both clocks are brought to one arrival, and every
   register branch to that arrival plus the mean of the lane view's own two
   latencies (190 ps), with delay buffers in front of each branch. Leaf
   buffers whose earliest register is more than 35 ps ahead of its clock's
   mean get delay buffers of their own (87 buffers).

Hold repair then put in 3,793 buffers, against 6,352 before the root buffers
came out. Clock arrival at SS after the tree, in ps, the lane rows being the
arrival at the lane's pin plus the lane view's own latency:

================================  ============  ============
Sink                              ``clk_ring``  ``clk_mesh``
================================  ============  ============
lane pins, all eight              378 to 379    372
lane view's own latency           177.5         203.0
lanes' registers                  556.6         574.9
top's registers, mean             580.2         574.2
top's registers, earliest         561.4         538.3
top's registers, latest           670.4         648.5
SRAM clock pins                   532 to 673
================================  ============  ============

The insertion delay through the hierarchy is 556.6 ps on ``clk_ring`` and
574.9 ps on ``clk_mesh``, within the 595 and 714 ps of the specification,
and the lanes differ by less than 2 ps. The spread over all registers and
SRAM pins of one clock is 117 ps for ``clk_ring`` and 110 ps for
``clk_mesh`` at SS (100 and 79 ps at FF), over the 100 ps of the plan. The
latest sinks are single leaves of the register tree and the SRAM of
``u_eq7`` at the east end, which the leaf balancing does not slow down. The
two clocks' means differ by 6 ps at the top's registers and 18 ps at the
lanes' registers.

Timing after the tree
---------------------

Slack in ps for ``func_r2``, setup at SS and hold at FF, with ``scan_en``
left free as in the lane's flow. The clock tree stage repairs setup with a
20 ps margin and hold to zero:

=========================  ======== ========= ========= =========
Run                        Setup    Setup     Hold      Hold
                           ring     mesh      ring      mesh
=========================  ======== ========= ========= =========
first placement (ideal)    -160.0   -203.1    -3.4      -2.5
this placement (ideal)        0.0      0.0    -50.0     -2.4
this clock tree               +32.5    +12.9    -3.7      -1.6
=========================  ======== ========= ========= =========

The placed hold miss of 50 ps is the SRAMs' own hold, which the clock tree
stage repairs with delay cells, as the specification expects. After the tree
stage the legalizer placed 42,764 cells, taps included (71% utilization
with the macros).

After the tree, the path from ``scan_in[19]`` into the APB flops failed the
1000 ps bound on the crossing from ``clk_ring`` to ``pclk`` by 156 ps,
because its input delay counted from the ring clock's mean arrival (580 ps)
before the 500 ps budget. Chain 19 holds the APB flops, which run on
``pclk`` in the functional modes, so its two ports now count their budget
(half of the ``pclk`` period) from ``pclk``. That change came after this run,
so the stamps from synthesis onward predate it and the next run starts again
at placement.

Global route
------------

With 10 rounds of rip-up allowed, the router kept working for over an hour.
After the tenth round it took the non-default rule off one clock net and
started ten more rounds, and then again for a second clock net, each round
taking 3 to 6 minutes. The run was stopped at 04:04 UTC in the third set of
rounds. A global route of the same database without rip-up rounds gives the
starting overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              968019        450745           46.56%            38 /  3 / 91950
    M4              961123        564380           58.72%            69 /  3 / 145700
    M6             1422248        779572           54.81%            103 /  1 / 79861
    M7             1838459         55474            3.02%             6 / 11 / 2083
    Total          7570758       2276357           30.07%            234 / 51 / 325166

The overflow is still on the horizontal layers (M2, M4 and M6), and M7 is
almost empty. The 10,742 congested tiles spread over the whole length, most
of them below y = 70 um: over the SRAM row, the strip above it and the lanes'
lower edge, where the lanes' 610 south pins each come up through M6. The
first run's figure (198,876) was taken after five rounds and cannot be set
against this one.

Development flat run
--------------------

To try the hierarchy checks before the top is routed, we ran the flat
sessions on the clock-tree database with the top's parasitics estimated from
placement and the routed lane's SPEF in every lane copy::

    make -f mk/hierarchy.mk hierarchy-dev HIERARCHY_DEV_TOP_DB=<clock-tree database>

This is not a sign-off result, because the top had no global-route repair and
no extracted wires. It shows where the flat checks will look first:

========  ======  =========  =======  ========  =======
Mode      Corner  Setup ps   Failing  Hold ps   Failing
========  ======  =========  =======  ========  =======
func_r2   SS        -81.2         23     -20.2       24
func_r2   FF        185.8          0     -66.7    2,124
func_r4   SS        -81.2         53     -20.2       24
func_r4   FF        125.8          0     -66.7    2,124
========  ======  =========  =======  ========  =======

Through the hierarchy the flat sessions read ``clk_ring`` at 582.9 to 746.8 ps
at SS (the latest at ``u_eq7``'s SRAM) and ``clk_mesh`` at 570.3 to 751.7 ps,
with 164 and 181 ps of skew, more than the tree stage's own report, because
they include every top register and the receive ports' registers. The
``scan_shift`` sessions had not finished when this record was written.

What failed or went unchecked
-----------------------------

* Global route did not converge, so the top has no detailed route, ECO,
  final database, GDS, SPEF or routed picture, and the sign-off checks on
  the final files could not run.
* The clock spread within each clock is 117 ps (``clk_ring``) and 110 ps
  (``clk_mesh``) at SS, over the 100 ps of the plan.
* Hold at FF after the tree is -3.7 ps, to be repaired to the 15 ps margin
  at global route.
* With both corners in one session the timer still gives ``clk_mesh`` the
  slow corner's latency from the port to the gate at FF. The root buffers
  are gone from that stretch, but the wire of the ``clk_ring`` channel
  remains in it.
* Early sign-off on the clock-tree database (``signoff run signoff/r2m_top.toml
  --early``) passes lock, placement, exceptions, constrained and sdc.
