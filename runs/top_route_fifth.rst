Top routing, fifth run: first routed top
========================================

The fourth run stopped in its third pass of detailed routing. This run takes
the same RTL and constraints (commit 4c63542, with the ``rd_out`` multicycle
dropped in bfd6f18) through every stage of the top's flow. The flow changed
in four places, each before the stage that reads it ran (commits 432691a
to 1aafbd4):

* global route makes 13 rip-up rounds, where the fourth run's summed overflow
  was lowest, instead of eight;
* detailed routing stops after 24 passes, clean or not, and the ECO stage's
  route after ten;
* the ECO stage runs ``repair_design`` before ``repair_timing``, and its hold
  repair stops at 5% of the cells and keeps what it added;
* a new stage, ``eco_scan`` (``flow/top/eco_scan.tcl``), repairs scan_shift
  hold on the routed wires in a session of its own, and leaves the database
  as it is where scan_shift has no hold miss.

The stages ran with ``make -f mk/top.mk top-final`` from 20:52 on 6 threads,
12 for detailed routing and the ECO stages. Synthesis, floorplan, power grid
and scan were up to date or reran unchanged.

Placement, clock tree and scan_shift hold
-----------------------------------------

Placement took 11 minutes and met setup with ideal clocks (0.0 ps on every
clock at SS; hold -42.7 ps at FF before the tree, as before). The clock tree
took 23 minutes. From ``build/top/cts/clock_hierarchy.txt`` and
``timing_summary.txt``, at SS on placement estimates:

===========================================  ===============  ===============
Figure                                       clk_ring         clk_mesh
===========================================  ===============  ===============
lanes' registers (pin arrival + lane view)   530.8 to 534.2   558.3 to 562.6
top's registers                              515.4 to 555.6   538.4 to 589.2
SRAM clock pins                              527.0 to 558.5   (none)
spread over all sinks (limit 100)            43.1             50.8
latest sink (limits 595 and 714)             558.5 (u_tq2)    589.2
setup after the tree                         +5.7             -20.3
===========================================  ===============  ===============

The scan_shift hold stage added 1,801 buffers and took hold from -35.7 to
+0.2 ps at SS and from -23.1 to +0.1 ps at FF.

Global route
------------

With 13 rip-up rounds the global route took 36.5 minutes of the stage's 48
and ended with 1,960 overflowed edges (the fourth run: 5,053 after eight
rounds), from the router's final congestion report:

=======  ==========  ========  ==========
Layer    Resource    Usage     Overflow
=======  ==========  ========  ==========
M2       1,430,766   34.98%    310
M3       1,853,645   26.98%    5
M4       1,420,012   33.64%    434
M5       1,586,469   24.13%    10
M6       1,737,601   26.82%    1,191
M7       2,153,692   3.19%     10
=======  ==========  ========  ==========

Of the 1,580 congested tiles, 1,128 lie at x = 450 to 500 um and 331 at
x = 300 to 350 um, the two sections of the earlier runs.

On the global-route wires (``build/top/groute/timing_summary.txt``) setup was
-527.2 ps on ``clk_ring`` and -1,392.8 ps on ``clk_mesh`` at SS, and hold
-84.8 ps at FF. The worst path ran from ``route_copy[3].u_route_table`` to
``u_alloc0.grant[6]``, with single stages of 801.8 ps (an ``INVx2``) and
487.4 ps (a ``BUFx2``) driving long wires that the router had put on M2 and
M4 or led round the congested sections::

    route_copy[3].u_route_table/_0672_/Y (INVx1_ASAP7_75t_R)   211.26  1920.10
    _27578_/Y (INVx2_ASAP7_75t_R)                              801.76  2721.86
    place15062/Y (BUFx2_ASAP7_75t_L)                           487.38  3209.24
    ...
    u_alloc0.grant[6]$_SDFF_PN0_/D                                     4879.91
    slack (VIOLATED)                                                  -1392.85

The stage repairs nothing when the route overflows, so this is left to the
ECO stage. A probe on a copy of the global-route database, with the
router's wire estimates and without incremental routing, measured what the
ECO's repair could do: ``repair_design`` added 966 buffers and resized 271
cells in six minutes (setup -361.7 ps), and ``repair_timing`` then added 206
buffers and resized 1,682 cells in twelve (setup -72.5 ps, 88 endpoints
left, the worst a scan input of ``u_clock_div.u_ratio_sync``). The ECO stage
had no ``repair_design`` before; it now runs it first.

The clock estimates moved too: the mean register arrival at SS was 670.7 ps
on ``clk_ring`` and 669.4 ps on ``clk_mesh``, against 531.2 and 558.5 ps on
placement estimates. The root net of the ``clk_ring`` spines
(``clk_ring_lanes_net``) has route guides over 328 um for a 96 um span, where
its ``clk_mesh`` twin has under 1.8 times its span. The clock nets carry no
non-default rule in global route (the fourth run's record), so the router
leads them round the congested sections like any other net.

Detailed route
--------------

Detailed routing ran all 24 of its passes on 12 threads in 2 hours 44
minutes and left 44 violations (17 metal spacing, 14 end-of-line keep-out,
13 end-of-line spacing), where the fourth run had 6,492 after its second
pass:

=========  ======  ======  ======  ======  ======  ======  ======  ======
Pass       1       2       3       4       6       12      20      24
=========  ======  ======  ======  ======  ======  ======  ======  ======
Left       25,043  6,320   5,542   1,178   527     350     192     44
=========  ======  ======  ======  ======  ======  ======  ======  ======

The first pass took 32 minutes, the second 36, the third 15, and the rest
two to four minutes each. The wire length is 1,367 mm, with 710,301 vias.

On the extracted wires (``build/top/route/timing_summary.txt``, before any
repair):

======  ==========  =====================  =====================
Corner  Check       clk_ring               clk_mesh
======  ==========  =====================  =====================
SS      setup       -447.8 (TNS -192,765)  -1,134.5 (TNS -92,926)
SS      hold        -94.3                  -53.8
FF      setup       -47.3                  -140.7
FF      hold        -111.4                 -49.9
======  ==========  =====================  =====================

The worst setup paths are the APB address into route-table copy 3 (-716.8 ps
against its 1 ns ``max_delay``) and the route-table copies into the
allocators; the worst hold paths end on ``u_port0``'s receive registers. The
mean register arrival at SS is 639.2 ps on ``clk_ring`` and 642.2 ps on
``clk_mesh``, about 108 and 84 ps later than on placement estimates.

.. figure:: top_routed_fifth.png

   The routed top before the ECO stage (``build/top/route/r2m_top_routed.png``,
   reduced to 16 colours). The lanes are abstracts; the densest wiring lies
   below lanes 3 and 4.

ECO stage, stopped
------------------

The ECO stage read the routed database with its extracted wires and
repaired in this order (``build/top/eco/eco.log``):

==========================  ======================================  ==========================
Step                        Changes                                 Worst slack after
==========================  ======================================  ==========================
``repair_design``           428 buffers in 692 nets, 292 resized    -440.6 ps setup
``repair_timing -setup``    41 buffers, 2,074 resized (1,336 Vt)    -286.4 ps, 264 endpoints
``repair_timing -hold``     3,078 buffers, then its 5% ceiling      -83.9 ps, from -112.9
``repair_hold_at_pins``     2,189 buffers                           not reported
==========================  ======================================  ==========================

Hold missed at 5,159 endpoints at the start, most of them scan inputs and
the port registers behind the late receive gates. The setup repair left the
APB writes into route-table copy 3 and the copies' paths into the
allocators: the resizer could not buffer the APB request synchronizer's
output or the copy's decode nets (1,001 ``RSZ-0075`` warnings), and nets that
it changed lose their extracted parasitics (``EST-0027``), so its own view of
them is an estimate.

The 7,232 new or resized cells lie all over the die. The stage reroutes
every net on a changed cell and on any cell within 2 um of one, which came to
52,749 cells and 52,452 of the 56,171 nets, a full detailed route of about
three hours. The stage was stopped there at 01:26, since it could not end
within the session, and nothing of it was kept.

Final database from the routed database
---------------------------------------

So that the top could go through its first sign-off run in this session, the
final stage was run on the route stage's database, with the ECO stages left
out: ``make -f mk/top.mk top-final-run TOP_FINAL_INPUT=build/top/route/r2m_top.odb``
(a variable of the flow). That writes the final database, DEF, netlist,
SPEF and GDS in ``build/top/final`` without the stage's stamp, so the next
``make -f mk/top.mk top-final`` runs the ECO stages and the final stage
again. Its timing equals the route stage's.

Sign-off of the top, every check but drc
----------------------------------------

``signoff run signoff/r2m_top.toml -j 8 --only`` with every check except
``drc`` (so no sign-off), on the final database above, took 32 minutes and
ended SIGNOFF FAIL. drc was left out: at the lane's 36 windows for 5,868 um2
the top's GDS with its eight lanes would take hours, and it runs once the
rest passes.

==============  =======  ==============================================================
Check           Result   What failed
==============  =======  ==============================================================
lock, size,     pass
design,
placement,
grid, equiv,
rtl, macros,
parasitics,
corners,
power,
exceptions,
constrained,
sdc, goals
structure       fail     24 constant outputs and 26 unread inputs: APB bits 31:8 and
                         address bits 1:0, which the register map does not use. Listed
                         under ``[[allow]]`` after this run.
crossings       fail     the APB request's core-side synchronizer clears on the core
                         reset; the crossing now names it under ``gated_by``.
lvs             fail     ``r2m_lane is not drawn as in its library``: the lane cell in
                         the top's GDS does not match, so no connection was traced.
electrical      fail     slew over 0.32 ns at 1,389 pins at SS, the worst the mesh
                         clock gate's SE pin (1.654 ns); 3 pins over capacitance
slack           fail     setup -1.109 ns (func_r2, SS; 1,428 endpoints), hold -94.3 ps
                         (SS) and -111.4 ps (FF)
ir              fail     VSS drop 43% (301 mV) at one output buffer at the north edge
                         (412.0, 139.6 um); VDD passes
gatesim         fail     ``inject_limit`` fails on both netlists with the random initial
                         state of seed 2 (lane 4 let a free slot pass after 12 of its
                         15 injections); shared_class as listed
routing         fail     the router's 44 violations (below)
clocks          fail     two of the 13 port registers on ``clk_ring`` 83.2 ps from the
                         mean (limit 50); clock slew 212.7 ps at TT at the reset
                         synchronizer (limit 60), 119 clock pins over
levels          fail     the lane's whole run predates the RTL changes since 4c63542
record          error    ``runs/signoff.csv`` has no row for the top, which only a whole
                         run can write
bench,          open     the listed shared-class run
coverage,
mutants
==============  =======  ==============================================================

Routing check
-------------

Sign-off's routing check found the router's 44 violations again. 43 of them
lie on M5 at the south edge (y = 0.237 um), between the ``mesh0_rx_word``
pins and VSS metal; one is an M3 spacing beside ``u_eq4``'s SRAM. The pins
and the supply metal need to stand further apart in the floorplan.

The configuration's two failures were mended and judged again in a run of
their own (``--only structure,crossings``): structure passes with the 24
constant outputs and 26 unread inputs listed, and crossings passes with the
core reset named as the clear of the core-side synchronizers.

The project's own checks
------------------------

``make check-scan-shift-top`` on the final database passes: chains 16 to 19
(923, 2,380, 2,380 and 40 flops) shift without a mismatch, and the lanes' 32
ports pass through buffers alone.

``make -f mk/hierarchy.mk hierarchy-checks`` on both final databases
(``build/hierarchy``):

=========================================  ==========================  =======================
Check                                      Limit                       Routed top, no ECO
=========================================  ==========================  =======================
flat setup, func_r2 SS                     0 ps or better              -1,108.5 ps
flat hold, FF (func_r2, func_r4)           0 ps or better              -111.5 ps
flat hold, scan_shift SS and FF            0 ps or better              -94.8 and -111.5 ps
insertion delay, clk_ring                  at most 595 ps              721.8 ps (a reset
                                                                       synchronizer)
insertion delay, clk_mesh                  at most 714 ps              739.2 ps
skew within clk_ring and clk_mesh, SS      at most 100 ps              163.7 and 150.0 ps
skew between the clocks at a crossing      at most 100 ps              261.7 ps
crossing lists                             no negative slack           fail in every mode
lane utilization                           58%                         61.9% (lane, unchanged)
channels                                   at most 10 um               9.828 and 9.864 um
SLVT share                                 at most 28%                 6.6% lane, 11.5% top,
                                                                       7.6% over the hierarchy
=========================================  ==========================  =======================

The lane's whole run on the current RTL
---------------------------------------

The top's levels check failed because the lane's last whole run predates
the RTL changes since 4c63542, so the lane's run was repeated on the same
final database (``signoff run signoff/r2m_lane.toml -j 8``, 16 minutes). It
ends SIGNOFF FAIL: every layout, timing and equivalence check passes again,
drc included, but gatesim fails in all 22 items at the top's assertion
``grant_finds_head`` (``r2m_top.sv`` line 697) with the lane's netlist in the
top's RTL bench, and record finds the credit return at 1 mesh cycle where
``runs/signoff.csv`` holds 3 from before the half-width crossbar. The lane's
netlist and RTL are equivalent and the RTL bench passes the assertion; the
cause has not been traced.

What stays open
---------------

* The ECO stage must reroute only what it changed. With a reach of 2 um and
  changes all over the die it reroutes everything; the next run tries the
  changed cells' own nets and rerouting of whole nets only where the router
  reports a pin without access.
* Clock nets and long nets run round the two congested sections. The clock
  roots need their own tracks (route guides, or the rule kept on the spine
  nets alone), and the flat checks put insertion delay and skew over their
  limits until then.
* The VSS metal and the south-edge mesh pins on M5 (43 router violations),
  the 43% VSS drop at one north-edge output buffer, and the lane cell that
  LVS finds different from its library are new and not yet traced.
* ``inject_limit`` fails on the top's netlists with the random initial state
  of seed 2 and passes with the others. A register that no reset sets is the
  first suspect; the cause has not been traced, and it is a listed miss.
* drc has not run on the top, and the scan_shift ECO stage has not run.
