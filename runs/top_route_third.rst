Top routing, third run: route-table copies and a taller outline
================================================================

The second top run could not be routed, because about 2,000 horizontal wires
crossed the middle of the die against 2,077 derated tracks (record *Top
routing, second run*). This run took two steps against that, one in the
design and one in the outline, and judged each and the steps that were not
taken by a global route of the placed top without rip-up rounds
(``-congestion_iterations 0``, the platform's derating of 0.25), the same
measure as in the second run. The top's RTL is at commit f3a9eb8 and its
outline at 91cc152.

Route-table copies
------------------

The route table's 128-bit vector and its buffer trees were the largest user of
the middle's tracks, since they ran to all twelve queue heads and the eject
masks of all eight lanes. Each class pair now keeps its own copy of the table
(design review C1 to C6). The first synthesis of the copies gave one table
again, because synthesis merges flops with the same inputs: the netlist held
128 table flops in all, 2 named for copy 2 and 126 for copy 3. The table module is now
kept as an instance of its own, so the four copies stay apart (816 cells
each). The top has 30,060 cells at synthesis, against 27,133 before and the
ceiling of 34,000. With ideal clocks the placed top now meets setup on every
clock, where the path from the route table to ``u_eq7`` had missed by 64.2 ps
in the second run.

Steps judged and not taken
--------------------------

* A shared receive bus (one 256-bit bus at the ring rate for both ports'
  receive words) gave 226,146 overflowed edges on its own, with the route
  table still merged into one. Between the two ports it needs as many wires
  as before (review finding C3), and it halves the transit rate for
  alternating classes (C1), so it was withdrawn.
* The lanes' word pins gathered toward the top's queue columns (the eject word
  over the west middle, the inject word over the east end, odd lanes
  mirrored) were tried with an edited copy of the lane's LEF. The overflow
  fell only from 168,762 to 156,759 edges, which does not pay for a lane run.

Outline
-------

With the copies, the overflow still lay over the SRAM row of the middle half,
from y = 0 to 50 um, and none over the lanes. Summed over 50 by 10 um bins
from the congestion report, the worst bins held 2,000 to 2,671 overflowed
tracks, at x = 350 to 450 um beside ``u_eq4`` and the ports. Traced back
through buffers, most nets in the hottest bin belong to ``u_eq4`` and the
crossbar taps, and the rest to lane 4's eject word and port 1's pins.

The SRAMs block M1 to M4 and the lanes M1 to M5, so every M2 and M4 track that
runs the length of the top lies in the two strips below the lanes, 8.64 and
4.5 um high. Both strips now have 5 um more (13.5 and 9.9 um), and the width
follows the 6:1 outline with wider ends: 838.62 by 139.86 um (117,289 um²)
instead of 772.956 by 129.6 um (100,175 um²).

===========================================  ==========  ==============
Placed top, global route without rip-up      Overflow    Wire length
===========================================  ==========  ==============
second run (one route table)                    256,189       1,418 mm
receive bus, table merged by synthesis          226,146       1,412 mm
route-table copies                              168,762       1,275 mm
copies and lane word pins gathered              156,759       1,238 mm
copies and taller outline                        85,815       1,303 mm
===========================================  ==========  ==============

The placement with the taller outline was made with ``TOP_THREADS=4`` in a
build folder of its own, and it meets setup with ideal clocks on every clock.
The picture ``runs/top_placed_fourth.png`` is this placement.

Clock tree
----------

The clock-tree stage as it stood (commit f3a9eb8) ran first on the taller
placement. It left the same faults as in the second run: one register tree
over the whole die, the SRAMs on the nearest leaf and the APB test clock on a
leaf. On the second run's placement the cause was traced leaf by leaf. One
leaf fed registers of ``u_eq6``, ``u_tq3`` and ``u_eq7`` 120 um apart and two
SRAMs, and came in at 631 to 660 ps against 572 ps for the west column. The
``u_eq7`` SRAM was 74.9 um of wire from its leaf (681.8 ps). The APB test
clock's gate hung on a leaf through two repeaters and clocked the APB
registers at 766 ps in scan_shift, against a ``clk_ring`` mean of 606 ps.

The stage now builds one tree per lane column for each clock's registers and
one per clock gate, each rooted on the spine at its lane's pins and padded to
the lanes' registers of the same clock. Each SRAM has a buffer of its own,
padded to its queue's registers, and the APB test clock comes off the
``clk_ring`` spine at lane 0, padded to the ``clk_ring`` register mean
(commit 09f4acf). Arrival at SS on placement estimates, in ps:

=================================  ================  ================  ================
Sink                               second run,       taller outline,   taller outline,
                                   old stage         old stage         new stage
=================================  ================  ================  ================
``clk_ring``, lanes' registers     555.1 to 557.1    556.7 to 558.6    531.6 to 532.7
``clk_ring``, top's registers      554.1 to 660.1    546.8 to 644.2    516.5 to 539.8
``clk_ring``, SRAM clock pins      525.6 to 681.8    571.8 to 649.3    535.1 to 554.5
``clk_ring``, spread               156.2             102.4             38.0
``clk_mesh``, lanes' registers     573.2 to 573.9    572.6 to 572.8    558.0 to 558.2
``clk_mesh``, top's registers      536.2 to 637.3    529.9 to 616.4    539.9 to 579.7
``clk_mesh``, spread               101.1             86.5              39.8
setup after the stage, SS          +24.4 / +6.0      +24.4 / +19.0     +23.7 / +58.7
hold after the stage, FF           -3.3 / -5.0       -2.9 / -1.4       -0.9 / -0.7
=================================  ================  ================  ================

Setup and hold are given for ``clk_ring`` / ``clk_mesh``. Hold is repaired to
its margin at global route. The new stage took 24 minutes on four threads.
On the second run's placement, where the new stage was developed, scan_shift
hold on the APB inputs improved from -203.4 to -36.1 ps at SS and from -127.3
to -24.0 ps at FF, and ``presetn`` still misses by 60.0 ps at SS. Those
figures come from the top alone on placement estimates. The stage repairs
hold in func_r2 only, so the remaining scan_shift misses need a repair under
the scan_shift constraints as well.

Global route with rip-up
------------------------

On the clock-tree database of the new stage, a global route with twelve
rip-up rounds (``-congestion_report_iter_step 1``, four threads) wrote a
congestion report after each round. The overflow summed
over the congested tiles:

=====  ===============  ============
Round  Congested tiles  Overflow sum
=====  ===============  ============
2      10,044           25,862
3      10,094           22,864
4      10,130           20,396
5      10,163           17,530
6      10,163           16,205
7      10,176           15,338
8      10,180           15,481
9      10,077           17,482
10     10,070           15,864
11     10,093           14,654
=====  ===============  ============

The second run's route stood at 39,469 after round 2 and 21,036 after
round 15. This one levels off after round 7 at about 15,000. After round 11
the router took the non-default rule off a clock net and started its rounds
again, which gave 11,640, 26,453 and 19,500 in the next three, and the run
was stopped there. The route does not converge.

After seven rounds the overflow no longer lies below the lanes alone. It
fills two columns over the full height (overflow summed in 50 by 10 um bins,
round 7), at x = 300 to 350 um (over
``u_tq1`` and the channel between lanes 2 and 3) and at x = 450 to 500 um
(over ``u_eq4`` and lane 4), and the rest of the die is clear::

    y\x     250   300   350   400   450   500
     60       4   633    79     2  1253    26
     30      35   341    90     0  1025    33
      0       7   509    59    15  1277    15

Those two sections are where the demand across the die is highest. Traced
back through buffers, the nets in the column at x = 450 to 500 um are the
crossbar taps and their ends at the port registers (779), both ports' receive
words to the transit selects (459), ``u_eq4``'s head word to its tap (318),
``u_tq2``'s head word to lane 4 (199), the ``mesh1_rx_word`` pins to their
registers (189) and lane 4's eject word to ``u_eq4`` (181). At x = 300 to
350 um they are the crossbar taps (500), the ``mesh0_rx_word`` pins to their
registers (460), port 0's receive word (324) and ``u_tq1``'s head word to
lanes 2 and 3 (492).

Placing the mesh port registers under their own pins was tried by script on
the same database, which the traced nets suggested. It made the route worse
(30,516, 26,454, 23,138 and 21,466 after rounds 2 to 5, against 25,862,
22,864, 20,396 and 17,530), most likely because the registers' outputs then
fan out from the whole span of the pins, and it was not kept.

What a half-width crossbar would gain was measured the way the second run
did: bits 128 to 255 of both crossbar chains were taken out of the same
clock-tree database, each net followed on through buffers (2,660 nets), and
the same global route was run with a report after each round. The route
then converges:

=====  =========================  =========================
Round  Overflow sum, as built     Overflow sum, crossbar's
                                  upper half taken out
=====  =========================  =========================
2      25,862                     21,754
3      22,864                     11,029
4      20,396                     9,313
5      17,530                     6,038
6      16,205                     4,941
7      15,338                     4,096
=====  =========================  =========================

After round 7 the router took the non-default rule off a clock net and began
again at 3,657. Carrying the crossbar at the ring rate on half its wires is
therefore the change that the plan needs next.

The global-route stage itself (five rounds, then repair and a second route)
was run on the same database and stopped unfinished, because the trend above
had already given its answer. So the top has no global-route database in this
run, and no detailed route, GDS or sign-off run.

The early sign-off run on the clock-tree database of the taller outline
(``signoff run signoff/r2m_top.toml --early``) passes lock, placement,
exceptions, constrained and sdc.

What failed or went unchecked
-----------------------------

* The top is still over capacity at two sections, and its route does not
  converge. A crossbar of half the width converges in the measurement above,
  but carrying it at the ring rate needs the allocator's grant a ring cycle
  earlier (its path from a queue's head flag to the far tap took about 1.7 ns
  at SS on the second run's clock-tree database). That is a change of the
  plan, with its own design review, and it has not been designed.
* The shared receive bus and the gathered lane pins were judged on placement
  alone and were not built.
* The taller outline was placed with ``TOP_THREADS=4`` and the clock trees
  built in build folders of their own, so ``make`` will place the top again
  at its own thread count.
* Scan_shift hold was not measured on the taller outline.
