Transit lists, lane copies and west-edge scan ports, eleventh top run
=====================================================================

This run rebuilt the top from synthesis on the RTL that carries the transit
lists, the lanes' configuration copies, the scan chains' head and tail flops
on the west edge and the SRAMs held off in scan shift, with the faster clock
spines of the clock-tree record (*Top clock tree on faster spines, eleventh
run*) and the SRAM ring closed in every routing stage. The lane was rebuilt
from the same commits and did not change. Slack is in ps, setup at SS and hold
at FF, and every openroad stage of the top ran at 6 threads.

RTL changes and their reasons
-----------------------------

====================================  ==================================================  ===========================
Change                                Reason                                              Commits
====================================  ==================================================  ===========================
one linked list per lane in each      ``shared_class`` reached 1.0 word per mesh cycle    837815b, 8576ff6, 134a356
transit SRAM, staging register, two   at 4:1 against at least 1.9 (design review R1a,
credits owed per cycle,               L1, L2, L5)
``TRANSIT_EMPTY``
append one mesh cycle after the       first placement: -119.2 ps into ``read_address_q``  2ae4085
write                                 and -104.5 ps into ``next_q`` (design review L6)
ratio copy beside each transit queue  -228.5 ps from ``u_clock_div.ratio_loaded`` into    f04c732, c5c2e66
                                      ``u_tq3.count_q`` once the append was pipelined
``TRANSIT_EMPTY`` registered at the   -200.7 ps from ``u_apb.address_q`` into             450d8f6
APB block                             ``core_rdata_q`` on the first placement
configuration and ring reset from a   flat setup -33.5 and -18.6 ps into lanes 7 and 0    d7738d7
copy beside each lane                 on the tenth run (design review H1)
head and tail flops on every lane     lanes' scan ports back on the west edge (P1, L4)    d7738d7, c1b9556
chain
every SRAM disabled while             flat ``scan_shift`` hold -1.3 ps into the ejection  d7738d7, 713cdc8
``scan_en`` is high                   SRAMs (L3); the transit SRAMs' port was left
                                      unconnected by the merge and is connected since
====================================  ==================================================  ===========================

The bench passes every run at both levels. ``shared_class`` measures 2.000
words per mesh cycle at 4:1 and 1.000 at 2:1. The top's mutant run caught
29 of 30 and 19 of 20 control mutants with the scan check of commit
009c190 (27 of 30 before it), and coverage is 98.5% of lines and 97.6% of
branches (``make check-function-top`` on commit 713cdc8). The two survivors
are listed under *What failed or went unchecked*.

Placement
---------

Worst setup at SS with ideal clocks, by start and end of the path, from a
probe on each placed database (``find_timing_paths`` on placement
estimates):

==========================================================  ==============  ============  ===========
Path group                                                  First lists     Append        Final RTL
                                                            RTL             pipelined
==========================================================  ==============  ============  ===========
``u_port1.receive_word`` to ``u_tq3.read_address_q``        -119.2          gone          gone
route copy to ``u_tq3.next_q`` (383 endpoints)              -104.5          gone          gone
``u_clock_div.ratio_loaded`` to ``u_tq3.count_q``           not listed      -228.5        gone
``u_apb.address_q`` to ``u_apb.core_rdata_q``               -11.1           -200.7        gone
``div_sync`` to the queues' phase copies                    -64.0           -82.1         -85.6
``u_alloc0.grant`` to ``u_xbar.send_word``                  not listed      -33.4         -17.5
==========================================================  ==============  ============  ===========

The middle column is the placement of the merged RTL at commit 1fda2c5;
the ratio paths come from a placement of commit 2ae4085 in a separate build.
The ``div_sync`` paths are port budgets, which follow the clock tree and are
met after it. The final placement (``place.tcl`` of commit b69a0b7, RTL of
commit d1e7fae) holds each lane's configuration copy within 6.0 um in x and
7.9 um in y of the lane pin that it drives and each scan chain end within
4.5 um of its port (``edge_registers.txt``). Placement stopped twice on the
merged RTL before that commit: the step that finds the chain ends counted the
scan stage's own stitching, and the lane copies drive their pins through the
inverter that a QN output needs.

Clock tree
----------

The clock-tree stage of commit 5760c5c (spines of BUFx16f every 170 um of M6
under a rule of 0.16 um width, the first wide width in the layer's width
table) gave, on the final RTL:

=============================================  ==============  ==============
Figure                                         First lists     Final RTL
                                               RTL (r11a)      (r11b)
=============================================  ==============  ==============
setup, ``clk_mesh``, SS                        -15.6           -3.5
hold, ``clk_ring``, FF                         -2.0            -1.0
mean arrival ``clk_ring`` / ``clk_mesh``, SS   508.2 / 489.5   492.1 / 477.8
stage time                                     1,269 s         1,049 s
=============================================  ==============  ==============

The development run of the hierarchy checks (``hierarchy-dev``) on r11a,
with the top's wires estimated at the platform's signal figure, gave
``clk_ring`` insertion 607.3 to 699.5 ps and ``clk_mesh`` 627.7 to 715.4 ps
at SS, skew 92.1 and 87.7 ps within the clocks, and 171.6 and 177.6 ps
between them, flat setup -27.6 ps in ``func_r2`` and -64.2 ps in
``func_r4``. It also failed on four lines of its own::

    FAIL clock-tree: the capturing register of u_tq0.u_counter_gate.u_icg/ENA has no latency on clk_mesh

The counter-clockwise head's gate takes a ring-to-mesh enable, and the
script kept clock gates out of its sinks altogether. It now keeps them out
of the insertion figures only (commit 755e8d3). The clock-tree record
explains why this estimate reads the spines slower than the stage does.

Scan ports
----------

``make check-scan-shift-top`` on the placed database (commit 52f9234) passes:
every lane chain runs from its port on the west edge through one head flop,
the lane and one tail flop on the chain's own clock, for example::

    lane ports: scan_in[14] reaches u_lane7/scan_in[0] through lane_scan_in[14]$_DFF_P_ and 1 inverters
    lane ports: scan_out[15] is driven from u_lane7/scan_out[1] through scan_out[15]$_DFF_P_ and 1 inverters
    PASS scan-shift lane ports
    PASS scan-shift top

The check had never run on such a database, and its first run stopped with
``wrong # args``: the procedure that finds a chain's flop evaluated each
load's instance as a command. ``make check-scan-shift-top-bad`` still
fails on its miswired case, lane 5's ``clk_mesh`` head flop on ``clk_ring``
included (7 faults).

Global route
------------

The global-route stage (``groute.tcl`` of commit 5760c5c, which keeps the
spine rule on the 34 spine nets and takes every other clock net's rule off)
did not end. After 22 of its 40 rip-up rounds, about 55 minutes where the
tenth run needed 14 rounds in under seven, it was stopped as not converging.
The router prints no overflow between rounds, so the stage's own log says no
more than that.

Two probes on the same input (the scan_shift hold stage's database, with
the stage's layer adjustments and the SRAM ring) looked for the cause:

* with the spine rule kept and four rip-up rounds, the router could not
  remove the overflow and then took the rule off one spine net after
  another, each time starting its rounds again::

      [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_mesh_lanes_net
      [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_ring_lanes_net
      [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_ring_spine_10_1_net

  (15 of the 34 spine nets had lost the rule when the probe was stopped);
* with every clock net's rule taken off, as in the tenth run, the router
  still had overflow after 15 of 20 rounds when it was stopped at about
  32 minutes, where the tenth run had none after 14 rounds.

So the spine rule is not the only cause: the transit lists' larger queues
(about 4,500 more cells each) crowd the same sections. Neither probe ended,
so no congestion map exists yet, and the next run must write one at a fixed
number of rounds before anything else is changed. A spine under the rule
takes about five M6 tracks (0.16 um of wire and
0.096 um of space on each side, on a 0.064 um pitch), and the two spines run
side by side through the strip between the SRAM row and the lanes, which
already carries most of the top's horizontal wires. With the stage's 40
rounds before each such restart, the router would take hours to shed the
rule. The next step is to give the spines their tracks in the floorplan
(a reserved M6 band along the strip, with the other wires kept out of it)
or to route them before the global route of the rest, and to judge the
change at global route before any detailed route.


Lane
----

The lane's whole sign-off run (``signoff run signoff/r2m_lane.toml -j 3
--record``, commit 762c8b6) ends SIGNOFF PASS with 27 checks passed::

    PASS  gatesim      24 of 24 items passed, 1034 s
    PASS  mutants      2 of 2 items passed, 1099 s
    SIGNOFF PASS r2m_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup is +12.6 ps at SS, hold +2.8 ps at FF, IR drop 0.10%, coverage 100%
of lines and 98.7% of branches, and every mutant is caught. The run before
it, on commit 8f29dd4, failed gatesim alone: every random-start run stopped
at 1 ns on ``ratio_copy_equal``, whose copy has no reset, and the check now
waits for a mesh edge inside a core reset (commit bd1e570).

What failed or went unchecked
-----------------------------

* The top has not been routed on the changed RTL, so routing, drc, lvs,
  electrical, the top's whole sign-off, gatesim at the top, the hierarchy
  checks on final databases, the crossing lists of the hand-off and the
  ``last_hold`` stage's new slew passes are all unrun.
* The clock targets are missed on every estimate so far (insertion, and the
  skew between the clocks); the shared spine that was to remove the derate
  share was reviewed and not adopted (design review S1 to S9).
* The spine rule's capacitance (0.22 fF/um) is an estimate that no
  extraction has checked.
* Two top mutants survive: an inverted clock on one inject-buffer entry's
  gate, which a zero-delay RTL simulation cannot observe, and an inversion
  of the starved-mark timer's top bit, which is equivalent (its output never
  differs). Both are listed misses.
* The scan check in the bench masks the ring, mesh and APB output checks
  during the shift; the top's chains 16 to 19 are taken as RTL when they stay
  at 0, so on a top netlist all four stuck at 0 would pass. It has not run on
  a top netlist.
* Run after the register checks, the lane timing part of the ``registers``
  run saw lane 0's first slot after a core reset two cycles late (slot of
  cycle 26272, expected 26270); it runs first since, and the cause is not
  known.
* The merge left the transit SRAMs' ``scan_en`` unconnected. The bench,
  which runs two-state, passed; the mutant run's reading of the RTL through
  Yosys found it. No project check looks for unconnected ports.
* The synthesized netlist of commit bd1e570 differs from this run's only in
  the source-line attributes of the transit queue, so the stages after
  synthesis will rerun from their stamps although their inputs are
  logically the same.
