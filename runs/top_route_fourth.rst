Top routing, fourth run: half-width crossbar
=============================================

The third run's global route levelled off at about 15,000 overflow in two
sections near the centre, and converged once half of the crossbar's bits were
taken out of the same database (record *Top routing, third run*). This run
builds the crossbar at half width: each port's bus carries a word in two
128-bit halves per mesh cycle, and the allocators decide a cycle ahead and
register the grant (specification, "Floorplan", and design review X1 to X9).
The flow is the committed one, with the top's 6 threads and 12 for detailed
routing.

Placement
---------

Three placements were needed before the placed timing was clean enough for a
clock tree. Each was judged with ideal clocks on placement estimates
(``build/top/place/timing_summary.txt``, worst setup at SS).

================================================================  ==========  ==========
Placement                                                         clk_ring    clk_mesh
================================================================  ==========  ==========
third run, full-width crossbar                                    0.0         0.0
half width, grant a cycle ahead (commit 44d09f7)                  -127.5      -328.2
phase copies in the taps, core accesses at mesh edges (15d2b5c)   -63.4       0.0
a phase copy in each route-table copy (4c63542)                   0.0         0.0
================================================================  ==========  ==========

The first placement showed two faults of the change. On ``clk_ring`` the
divider's single ``phase_first`` net ran from the centre to the far taps and
back along the chain to the staging register, 1,075 ps against 948::

    u_clock_div.phase_first$_DFF_P_/QN ... 405.6
    u_xbar.tap[7].chain.u_tap/port_bus[0].u_select_low/Y (AND2x2)  494.2
    u_xbar.tap[4].chain.u_tap/port_bus[0].word_bit[98].u_and_or/Y  981.0
    u_xbar.send_word[98]$_DFF_P_/D  1075.4   slack -127.5

Each tap now keeps its own two phase flops, loaded from ``phase_last`` one
ring cycle ahead. The grant registers needed nothing: the placer put them near
their taps, and the worst grant to staging path had 171 ps to spare.

On ``clk_mesh`` the path ran from a route-table flop on ``clk_ring``, through
the head's lookup, the allocator and back out to the grant register, 1,219 ps
against the one ring period that the timer allows any ``clk_ring`` launch. The
table can change at any ring edge, so this was a real path. Core accesses now
take effect only at a ring edge that is also a mesh edge, and a setup
multicycle of two ring cycles covers every ``clk_ring`` path into the
allocators and the credit counters (*Timing budgets and exceptions*,
"Allocator decisions"). Enumerating the 200 worst paths into each of those
registers on the second placement found route-table flops as the only
``clk_ring`` start points.

In the second placement the only misses were the route-table writes, since the
access's new ``phase_last`` term came from the divider at the centre and the
write then crossed the die to copy 3 (1,009 ps against 946). Each copy now
takes its own copy of the phase.

Assertions
----------

Each new assertion was seen to fire on a mutant of the RTL, in a bench run of
its own:

=========================  ==========================================  ==================
Assertion                  Mutant                                      Run
=========================  ==========================================  ==================
``grant_finds_head``       allocators request from the current heads   ``workload``
``read_at_mesh_edge``      a queue reads at the first ring edge        ``workload``
``access_at_mesh_edge``    core accesses at any ring edge              ``registers``
``phase_copy_equal``       a table copies ``phase_last``, not its      ``registers``
                           next value
=========================  ==========================================  ==================

``access_at_mesh_edge`` did not fire at first, because the testbench's
``pclk`` kept one phase to ``clk_ring`` and every request reached the core at
the same mesh phase. The testbench's ``pclk`` now walks 3 ns against
``clk_ring`` and back while its mean period stays 10 ns. A mutant that swapped
the two halves at the port failed every bench run.

The third placement has hold misses of 42.7 ps at FF on ``clk_ring`` before
the tree, as in earlier runs, which the later stages repair. A global route of
it without rip-up rounds, the measure of the third run, gave 59,550
overflowed edges (85,815 with the full-width crossbar), now mostly on M4
(38,432) and M2 (16,475) in the strips below the lanes, with 4,478 on M6.

Clock tree
----------

The clock-tree stage is unchanged from the third run (one tree per lane column
and clock gate on the spines, SRAMs padded to their queues). It took 45
minutes of the 63 of ``make top-scan-hold``, which ran synthesis through the
scan_shift hold stage. From ``build/top/cts/clock_hierarchy.txt`` and
``timing_summary.txt``, at SS on placement estimates:

===========================================  ===============  ===============
Figure                                       clk_ring         clk_mesh
===========================================  ===============  ===============
lanes' registers (pin arrival + lane view)   530.8 to 534.2   558.3 to 562.6
top's registers                              516.3 to 553.4   538.4 to 589.6
SRAM clock pins                              526.9 to 568.0   (none)
spread over all sinks (limit 100)            51.7             51.2
latest sink (limit 595 and 714)              568.0 (u_eq6)    589.6
setup after the tree                         +7.6             -19.2
===========================================  ===============  ===============

Hold after the tree is -1.7 ps (clk_ring) and -1.0 ps (clk_mesh) at FF,
which global route repairs to its margin. The clk_mesh setup miss is the
core reset into the port registers' clear (``u_clock_div.core_reset`` to
``u_port1.tx_word[98]``, one ring period), behind three hold buffers that the
stage had put there.

Scan_shift hold
---------------

The new stage (``flow/top/scan_hold.tcl``) reads the scan_shift constraints
alone and repairs hold with the clock gates timed as open. It added 2,033
buffers (``BUFx2_ASAP7_75t_R``):

==========  ==============  ==============
Corner      Hold before     Hold after
==========  ==============  ==============
SS          -35.2           +2.5
FF          -25.9           0.0
==========  ==============  ==============

The top's scan shift check (``make check-scan-shift-top``) passes on the
third placement: chains 16 to 19 with 923, 2,380, 2,380 and 40 flops, and the
lanes' 32 ports through one buffer each.

Global route
------------

Global route runs on the scan_shift hold stage's database with the
platform's derating of 0.25. A copy of the same route with a congestion report
after every rip-up round gave the overflow summed over congested tiles:

=====  ===============  ==========
Round  Congested tiles  Overflow
=====  ===============  ==========
2      10,023           20,984
4      6,863            10,454
6      4,041            5,197
8      3,063            3,878
9      3,645            5,187
11     2,487            3,139
12     1,233            1,570
13     1,120            1,404
14     1,547            1,892
=====  ===============  ==========

In the third run the same measure levelled off at about 15,000 after seven to
eleven rounds. Round 8 placed 3,842 of its 3,878 tracks on horizontal edges,
2,668 of them at x = 450 to 500 um and 977 at x = 300 to 350 um, over the
full height below the lanes, the same two sections as before. The nets there
are the route-table copies' vectors to the queue heads, the eject masks, the
lanes' inputs and the eject words into ``u_eq4``'s SRAM.

The rounds grew slower as they went, from about one minute to four. A stage
run allowed 50 rounds was stopped after 13 of them (37 minutes), since 50
would not have ended within the session. A second one, allowed 15, reached
its last round with overflow left after 50 minutes. The router then took the
non-default rule off one congested clock net (GRT-0273) and started all
fifteen rounds again, and that run was stopped too. The stage now takes the
rule off all 92 clock nets that carry one before it routes, stops after eight
rounds and lets detailed routing start on what is left. The repair at global
route is then left to the ECO stage.

With the rules off and eight rounds, the stage's route ended with 5,053
overflowed edges (M6 2,451, M4 1,770, M2 746) in 3,526 tiles, 3,278 of the
summed overflow at x = 450 to 500 um and 1,314 at x = 300 to 350 um. Global
routing took 17 minutes of the stage's 49. On the global-route wires, setup
read -212.5 ps (clk_ring) and -218.5 ps (clk_mesh) at SS and hold -96.2 ps,
much of it on scan paths into ``u_port0``'s receive registers, whose gated
clock the router's wires put about 200 ps late (``u_port0.u_receive_gate``).
These figures rest on the router's wire estimates for the clock nets, which
put the latest ``clk_ring`` sink at 761 ps, against 568 ps on placement
estimates. They are judged again on extracted wires after detailed routing.

An early sign-off run on the global-route database passed lock, placement,
constrained and sdc, and failed exceptions: a multicycle through the SRAMs'
``rd_out`` pins, which the stages had used, matched no path in any mode. It
was dropped (commit bfd6f18, *Timing budgets and exceptions*, "Allocator
decisions"), and the early run on the synthesized netlist, which CI makes,
then passed all four checks.

Detailed route
--------------

Detailed routing ran on 12 threads. Its first pass took 30 minutes and left
23,694 violations (the third run's first pass: 983,738 in 79 minutes):

==============  ======  ======  ======  ======  ======  ======
Violation       M2      M3      M4      M5      M6      vias
==============  ======  ======  ======  ======  ======  ======
short           2,082   727     780     293     148     155
eolKeepOut      5,769   1,287   1,377   562     115     0
EOL             1,056   390     283     100     18      0
metal spacing   560     655     427     168     165     0
cut spacing     0       0       0       0       0       845
==============  ======  ======  ======  ======  ======  ======

The table leaves out 5,703 markers that the router only rechecks. The wire
length was 1,291 mm, with 622,995 vias.

The second pass took 32 minutes and brought the violations to 6,492 (996
shorts, 3,266 eolKeepOut, 718 EOL, 800 metal spacing, 303 cut spacing, 408
rechecks). The third pass had begun when the run was stopped, at 20:27, so
that the session could close with its records. The route stage had not
finished, so there is no routed database, SPEF, ECO, GDS or sign-off run of
the top, and the layout picture is the placed top (``top_placed_fifth.png``).

What stays open
---------------

* Detailed routing must run to its end: at 30 minutes a pass on 12 threads
  and a fall from 23,694 to 6,492 in one pass, the remaining passes should
  take about another hour. The ECO stage then repairs setup (-19.2 ps after
  the tree) and hold on the extracted wires.
* The global route keeps 5,053 overflowed edges in the two sections near the
  centre (route-table vectors, eject masks, lane inputs and eject words).
* The stages up to detailed routing ran with the constraints of commit
  4c63542, whose multicycle through ``rd_out`` was later dropped. The stage
  hashes include the constraints, so the next ``make`` runs the top again
  from synthesis.
* scan_shift hold is repaired on placement estimates only, and the global
  route's clock wires read 761 ps for the latest ``clk_ring`` sink, which only
  extracted wires can confirm or clear.
