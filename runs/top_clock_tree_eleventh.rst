Top clock tree on faster spines, eleventh run (clock-tree stage)
================================================================

This run rebuilt the tenth run's top placement on a freshly built lane and
tried a new clock distribution at the clock-tree stage, to bring the
hierarchy checks' clock targets within the specification (*Selkirk-R2M
specification*, "Clock tree and timing budget"). Nothing was routed. Latency
and skew are in ps at SS unless a row says FF.

What was run
------------

* The lane was built on the main line and its build folder copied as it
  stood (abstract and final database); nothing in the lane changed.
* ``make -f mk/top.mk top-place`` on the flow of commit d48c166 with the
  clock settings of commit 659c023, which no stage before the tree reads.
  Synthesis took 40 s, placement 298 s.
* The clock-tree stage three times on that placement, each from the placed
  database through ``make -f mk/top.mk top-run STAGE=cts``: the stage of
  commit d48c166 (the base, 11 min 7 s), a first try (not committed) and
  the stage of commit 659c023 (12 min 20 s).
* ``make -f mk/hierarchy.mk hierarchy-dev`` on each, with ``MODES`` and
  ``CORNERS`` narrowed to ``func_r2`` and ``func_r4`` at SS and FF for the
  base and the first try, and to ``func_r2`` at SS and FF for the second.
  ``func_r4`` gave the same clock figures as ``func_r2`` on both runs where
  both were measured.
* ``scripts/hierarchy_flat.sh`` on the same netlist with the SPEF that the
  new stage writes on its own wire model (``r2m_top_estimate_ss.spef``),
  ``func_r2`` at SS and FF, for both tries.

The two estimates differ in the top's wires. The development target's
``scripts/flat_estimate_top.tcl`` reads no constraints, so every top wire,
clock nets included, is taken at the platform's signal figure of
32.3 ohm/um. The stage takes horizontal clock wire as M6 at the spine rule
(5.9 ohm/um) and vertical clock wire as M5 (19.3 ohm/um). Neither has been
checked against a routed database.

The base
--------

The development run on the base stage's database gives::

    clock-tree: clk_ring func_r2 SS: 24810 sinks, insertion 573.0 to 627.5 ps (limit 595), skew 54.5 ps (limit 100)
    FAIL clock-tree: clk_ring insertion 627.5 ps at u_tq2.u_sram.u_macro/clk, over 595 ps
    clock-tree: clk_mesh func_r2 SS: 23216 sinks, insertion 618.5 to 693.8 ps (limit 714), skew 75.3 ps (limit 100)
    FAIL clock-tree: clk_ring to clk_mesh skew -195.8 ps from route_copy[2].u_route_table/route[34]$_SDFFE_PP0P_ to u_tq2.head_valid[0]$_SDFFE_PN0P_/D, over 100 ps
    FAIL clock-tree: clk_mesh to clk_ring skew 194.6 ps from u_tq2.route_error$_SDFF_PN0_ to u_apb.error_q[2]$_SDFF_PP0_/D, over 100 ps

Sinks by group, from ``clock_latency_func_r2_SS.csv``:

==========  ======================  ======  =====  =====  =====
Clock       Group                   Sinks   Min    Mean   Max
==========  ======================  ======  =====  =====  =====
clk_ring    lanes                   23,840  585.5  595.1  605.6
clk_ring    route-table copies      516     586.0  596.0  608.8
clk_ring    crossbar taps           272     579.4  614.9  623.1
clk_ring    APB registers           34      584.2  585.9  587.0
clk_ring    ejection SRAMs          8       586.0  603.8  608.7
clk_ring    transit SRAMs           4       595.4  616.4  627.5
clk_mesh    lanes                   18,456  624.2  639.7  649.1
clk_mesh    mesh ports              1,157   618.5  646.1  669.1
clk_mesh    ejection queues         2,208   622.5  641.5  660.9
clk_mesh    transit queues          1,360   629.1  648.8  693.8
clk_mesh    allocators              34      620.7  633.2  664.9
==========  ======================  ======  =====  =====  =====

The sinks over their limits are ``u_tq2``'s SRAM clock (627.5) and
``u_tq0``'s (621.6), both transit SRAMs, and no ``clk_mesh`` sink. Each
crossing pair below is split into the nominal mismatch (midway latency of
the launching register less the capturing one's) and the derate share (the
rest). The pairs are the worst launch of each capturing pin in the crossing
lists, grouped. The check's own worst pairs are those quoted above.

=============  ===================  ====================  ======  =======  ======
Direction      Launch               Capture               Skew    Nominal  Derate
=============  ===================  ====================  ======  =======  ======
ring to mesh   route-table copy 2   ``u_tq2`` head        -190.9  -101.7   -89.2
ring to mesh   divider              ``u_tq2`` head        -189.1  -102.3   -86.8
ring to mesh   crossbar tap 4       ``u_port1`` transmit  -171.3  -85.2    -86.1
ring to mesh   route-table copy 3   ``u_eq6`` head        -157.5  -73.4    -84.1
ring to mesh   lane eject entries   lane eject word       -128.5  -43.2    -85.3
mesh to ring   ``u_tq2`` pointers   ``u_tq2`` address     186.5   99.7     86.8
mesh to ring   ``u_eq6`` credit     lane 6 credit         155.1   70.5     84.6
mesh to ring   ``u_tq2`` pointer    ``u_tq2`` SRAM        150.8   62.9     87.9
mesh to ring   lane inject entries  lane ring stop        147.7   61.3     86.4
=============  ===================  ====================  ======  =======  ======

The route-table copies lie in the strip below the lanes (x = 159 to
729 um, y = 56 to 69 um), the APB registers at the west end (x = 54 to
121 um), ``u_tq2`` under lane 5 (its SRAM at x = 530.9 um, its head
registers up to y = 60 um) and the allocators in the mesh port strip.

Three things make up these figures:

* ``clk_mesh`` is later than ``clk_ring`` everywhere, by 45 ps between the
  lanes' own registers (595.1 against 639.7). The lane view gives
  ``clk_mesh`` 25.7 ps more latency inside the lane than ``clk_ring`` at SS
  (203.8 against 178.1) and 14.1 ps at FF, so lane pins that see both clocks
  together leave the lane's registers apart. The rest is at the root (see
  the timer's source latency below).
* The derates take 84 to 89 ps of every pair. Early and late arrival are
  13.6% apart at the sinks (546.0 and 626.1 at a route-table copy of 586.0
  midway), more than the 10% of the 5% derates because slew spreads too,
  so a pair of sinks at about 600 ps has about 15 ps left for nominal
  mismatch.
* ``u_tq2``'s head and pointer registers are the latest ``clk_mesh`` sinks
  (693.8) in the development run and not in the stage's own estimate, where
  every head came within 12 ps of its target. Its gate's tree has the
  longest vertical wires of the columns, which the development run takes at
  32.3 ohm/um where the stage took 19.3.

Seven BUFx12 stages every 55 um of M5 took the clock from the root to the
lane pins in 366 ps (the stage's own figure), and the lanes and the top's
registers sit 178 to 204 ps later.

The redesign
------------

**Spines.** The spines run on M6 at twice the width and spacing (the rule
``clock_spine`` on M4 to M7, assigned to the 34 spine nets), which halves
M6's 11.9 ohm/um. A buffer on the spine drives two pieces, so the piece
length follows from the far end's slew with two pieces as load. With the
platform's Liberty at TT, a BUFx16f driving two pieces of 170 um
(64.7 fF with the next inputs) has 42.7 ps of slew at its output and about
35 ps across the wire (2.2 times its Elmore delay of 17.6 ps), 55 ps
together, against the clock slew limit of 60 ps. BUFx12 reaches the limit at
160 um and BUFx24 at 180 um, but BUFx16f is the faster of the two large
cells up to about 80 fF. With pieces of at most 170 um, the half-spine of
355 um takes four buffers after the root (two to the middle of its four
lanes, one to each pair, one at each lane pin) where it took seven. At SS in
the stage's estimate each takes 25 to 39 ps, and each wire 2 to 10 ps:

====================================  ===========  =======  =====
Stage                                 load (fF)    delay    slew
====================================  ===========  =======  =====
``clk_ring`` port and its net         16.8         42.2     85
BUFx2 match beside the divider gate   2.4          53.9     26
root BUFx16f, two pieces of 101.5 um  40.6         36.3     44
spine BUFx16f, one piece              20.0         35.4     26
spine BUFx16f at the four lanes' mid  40.3         39.0     42
spine BUFx16f at the pair's middle    22.3         36.7     27
spine BUFx16f at the lane pin         9.5          27.5     15
====================================  ===========  =======  =====

(first try's path to ``u_lane0/clk_ring``, rising, one corner loaded, with
the late derate. The wires add 27 ps in all.)

**Root.** ``clk_ring`` now passes a buffer beside the divider's gate, so
that both spines start from the same kind of stage. The first try used a
BUFx2 in RVT, which matches the ICGx1 at the slew of a short net but not at
the port net's 85 ps, where it took 53.9 ps against the gate's 36.1. The
second uses a BUFx4f in RVT, which the Liberty tables put within 1 ps of
the gate at SS, TT and FF at that slew and load. The root's padding then
brings the lanes' registers of both clocks level (pin plus the lane view's
latency) rather than their pins.

**The timer's source latency.** With the SS and FF views loaded in one
session, as in the stage, the timer gives ``clk_mesh`` at the gate's output
about the fast corner's arrival at the gate's input plus the slow delay
(57.7 ps at both corners), where a session with SS alone gives 74.8. Every
``clk_mesh`` arrival that the stage compared with ``clk_ring`` was 17 ps
early, so the first try's lane pins, 3 ps apart in the stage, were 11 ps
apart with SS alone. The stage now adds the difference to the gate's own input arrival
and delay (from ``report_dcalc``) wherever it compares the clocks: 21.8 ps
on this placement.

Results
-------

In the table, "dev" is the development target's estimate of the top's wires
and "own model" the stage's.

============================  ============  =============  ============  ============  ============
Figure                        base (dev)    first try      first try     second try    second try
                                            (dev)          (own model)   (dev)         (own model)
============================  ============  =============  ============  ============  ============
insertion ``clk_ring``        573.0-627.5   570.2-624.8    422.2-481.2   600.8-661.6   463.3-515.4
insertion ``clk_mesh``        618.5-693.8   612.3-705.1    479.3-519.9   602.5-695.3   468.4-509.0
skew in ``clk_ring``          54.5          54.6           59.1          60.7          52.0
skew in ``clk_mesh``          75.3          92.9           40.6          92.9          40.6
lanes, ring / mesh (mean)     595.1/639.7   591.6/628.1    459.8/499.7   633.5/617.8   501.0/488.8
ring to mesh, worst pair      -195.8        -215.4         -140.2        -166.7        103.1
mesh to ring, worst pair      194.6         215.5          156.2         166.7         107.1
ring to mesh, FF              -141.3        -159.0         -89.2         -128.4        -65.5
mesh to ring, FF              142.3         161.2          96.7          130.5         65.6
flat setup, func_r2 SS        -28.1         -47.0          -18.6         -47.1         -18.7
flat hold, func_r2 FF         -25.3         -46.0          -0.5          -44.1         -3.7
============================  ============  =============  ============  ============  ============

On its own wire model the second try meets both insertion limits with 80
and 205 ps to spare and the skew within each clock with 48 and 59, and it
misses the crossing pairs by 3.1 and 7.1 ps at SS::

    clock-tree: clk_ring to clk_mesh func_r2 SS: 70984 pairs, worst skew 103.1 ps (limit 100) from u_clock_div.core_reset$_SDFFE_PN1P_ to u_port1.tx_word[233]$_SDFF_PP0_/D
    clock-tree: clk_mesh to clk_ring func_r2 SS: 28736 pairs, worst skew 107.1 ps (limit 100) from u_alloc0.grant[7]$_SDFF_PN0_ to u_xbar.send_word[37]$_DFF_P_/D

The derates now take 63 to 70 ps of a pair, against 84 to 89, and the
nominal part is at most 34 ps:

=============  ====================  ====================  ======  =======  ======
Direction      Launch                Capture               Skew    Nominal  Derate
=============  ====================  ====================  ======  =======  ======
ring to mesh   lane eject entries    lane eject word       102.2   33.2     69.0
ring to mesh   divider core reset    ``u_port0`` transmit  100.4   33.9     66.5
ring to mesh   ``u_tq1`` SRAM        ``u_tq1`` head        87.5    23.8     63.7
mesh to ring   ``u_eq4`` head        crossbar send word    -99.3   -32.7    -66.6
mesh to ring   ``u_tq0`` pointers    ``u_tq0`` address     -95.1   -30.6    -64.5
mesh to ring   ``u_port1`` receive   ``u_tq2`` SRAM        -89.6   -25.8    -63.8
ring to mesh   route-table copy 2    ``u_tq2`` head        -89.0   -21.7    -67.3
=============  ====================  ====================  ======  =======  ======

The lanes' ``clk_ring`` registers are now 12.2 ps after their ``clk_mesh``
registers (501.0 against 488.8): the root's padding is in BUFx4 steps of
about 24 ps, and it stopped 10.5 ps over its target in the stage's own
figures. That offset is most of the nominal part of the worst ring-to-mesh
pairs.

In the development run the second try misses the ``clk_ring`` insertion
limit at 661.6 ps (the crossbar's send word) and the pairs at
166.7 ps. There every spine piece of 101.5 um is taken at 32.3 ohm/um, an
Elmore delay of about 36 ps against 7 ps on the spine rule, and the root's
padding added 47 ps to ``clk_ring`` to meet the lanes' ``clk_mesh``
registers.

The stage's own figures after the second try: setup +8.5 ps (``clk_ring``)
and +4.6 ps (``clk_mesh``) at SS against +21.7 and +9.6 for the base, hold
-0.1 ps at SS and -1.6 ps at FF against +3.3 and -1.8, and 77,172 um² of
design area against 77,182.

What the later stages need
--------------------------

The spines are estimated as M6 under their rule, and nothing yet makes the
router put them there:

* ``flow/top/groute.tcl`` takes every clock net's non-default rule off
  before routing. It must leave ``clock_spine`` on the spine nets
  (``clk_ring_lanes_net``, ``clk_mesh_lanes_net`` and every
  ``clk_*_spine_*_net``, 34 nets) and take off only the other rules. The
  rip-up rounds then count two tracks for each of these 34 nets on M4 to
  M7, about 2.5 mm of wire.
* This OpenROAD has no routing-layer range for single nets, only
  ``set_routing_layers -clock`` for every clock net. Narrowing that to M6
  and M7 would put every leaf net on them too. Which layers the spines get
  must therefore be read from the global route (the layer lengths of the
  34 nets), and the stage's estimate compared with
  ``estimate_parasitics -global_routing`` on them, before the detailed
  route is run.
* The rule's width on M6 and M7 is 0.064 um. The technology LEF's width
  table for those layers lists 0.032, 0.16, 0.288, 0.416 and 0.544 um, so
  whether the detailed router and the sign-off deck accept it has to be
  seen on the first route. If they do not, the rule needs 0.16 um there.
* The capacitance of the spine rule is taken as M6's own 0.176 fF/um. It
  has not been compared with extraction.

What failed or was not checked
------------------------------

* The crossing pairs miss at SS on the stage's own model by 3.1 and
  7.1 ps, and the 20 ps margin is not reached. Padding the root in finer
  steps would take off most of the 12.2 ps between the lanes' clocks and
  should leave about 90 ps, still without the margin. This was not tried.
* In the development run the second try is worse than the base in
  ``clk_ring`` insertion (661.6 against 627.5) and better in the pairs
  (166.7 against 195.8). The development run's wire figure is not what the
  router is to give the spines, so neither estimate counts as a result
  until the top is routed.
* Flat timing in the development runs fails on setup at SS (-47.1 ps) and
  on hold at FF; on the stage's own model setup is -18.7 ps at SS and hold
  -3.7 ps at FF on 13 endpoints. Hold was repaired to zero in the stage, as
  always, and to the margin only at global route.
* The first try was measured and not committed. Its stage differs from
  commit 659c023 in the match buffer (BUFx2) and in balancing the lanes'
  pins rather than their registers.
* ``func_r4`` was not run on the second try, and ``scan_shift`` was not run
  on any.
* No picture was made: ``select`` with ``-highlight`` is not available in
  the stage's session without a display, and the placed database has no
  wires to draw.
* The stage's electrical report has the divider gate's ``SE`` pin at
  1,347 ps of slew, on the ``test_mode`` port net, in the base and in both
  tries alike.
* The lane's own trees differ by 25.7 ps at SS (``clk_mesh`` later), which
  the specification rules out ("Inside a lane both trees are built to the
  same insertion delay"). The top now makes up for it at the root.

Next step
---------

Matched spines leave every crossing pair with the derates of two unshared
trees of about 480 ps each, 63 to 70 ps, and the nominal mismatch of two
separately balanced trees on top. The next step is an architecture change
for its own design review: one ``clk_ring`` spine for both clocks, with a
copy of the divider's gate at each lane column driven from the divider's
phase at the root. The two clocks would then share the path to each
column, which the timer credits, and stay apart only below the column
gate.
