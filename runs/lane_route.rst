Lane routing, first run to GDS
==============================

This run took the lane with ``RATIO_DEPTH`` at 8 from placement to a routed,
filled database and GDS on the outline of 84.78 x 65.34 um of core. The netlist
had 13,870 cells and 5,287 flops at synthesis. We ran::

    make -f mk/lane.mk lane-final lane-abstract

Global route ran three times for this result. The first run stopped at the
slack floor on the credit pins below, which brought in a hold repair at single
pins, and the second run's version of that repair broke setup on one of them.
The stages took 148 s (place), 186 s (cts), 663 s (groute) and 5,294 s (route).
The ECO stopped in detailed routing twice (see below), so the final database,
the GDS and the abstract were made from the routed database by their recipes::

    make -f mk/lane.mk lane-final-run LANE_FINAL_INPUT=build/lane/route/r2m_lane.odb
    make -f mk/lane.mk lane-abstract-run

Those took under 3 min together. Because they ran outside the stamps, and because
the fixes below changed the scripts of earlier stages, the next
``make -f mk/lane.mk lane-final`` reruns from the scan stage.

Results by stage
----------------

Slack in ps, for ``func_r2``. Setup is at SS and hold at FF, the clock tree
onwards with propagated clocks, and route and later on extracted parasitics.

=========== ====== ===== ====== ========== ========== ========= =========
Stage       Cells  Area   Util  Setup ring Setup mesh Hold ring Hold mesh
=========== ====== ===== ====== ========== ========== ========= =========
place       14,446 2,713  49%        -12.3      +82.4     -32.7     -44.2
cts         19,078 3,168  58%        +11.3     +117.0     -48.6      -2.5
groute      20,471 3,270  59%         +5.6     +109.0     -14.6      -0.9
route       20,471 3,270  59%         -0.4     +127.7      -9.8      -3.5
final       20,471 3,270  59%         -0.4     +127.7      -9.8      -3.5
=========== ====== ===== ====== ========== ========== ========= =========

Cells and area (um2) leave out taps and fill. Utilization is the tool's, taps
included. Placement had ideal clocks, so its hold figures are for orientation
only.

Global routing finished with no overflow (``global_route`` stops on any), and
detailed routing converged in seven iterations::

    [INFO DRT-0199]   Number of violations = 5893.
    [INFO DRT-0199]   Number of violations = 685.
    [INFO DRT-0199]   Number of violations = 452.
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 93091 um.
    Total number of vias = 189463.

M3 carries 50,066 um of the wire, M2 23,418, M4 15,353 and M5 4,252.

Clocks
------

The tree gave ``clk_ring`` 212 ps and ``clk_mesh`` 196 ps of mean insertion
delay at SS, and one ``BUFx4`` at the ``clk_mesh`` pin brought that clock to
217 ps. On the routed wires the two came out further apart:

====== ========= ============ ============= =================
Corner Clock     Mean arrival Earliest      Latest
====== ========= ============ ============= =================
SS     clk_ring         198.4         174.7             222.8
SS     clk_mesh         212.9         183.5             237.6
FF     clk_ring         114.2         102.2             127.5
FF     clk_mesh         122.9         109.1             136.0
====== ========= ============ ============= =================

The earliest and latest registers include the 5% derates, so the spread
within each clock is 48 to 54 ps at SS and 25 to 27 ps at FF. The difference
of 14.5 ps between the two means at SS is more than the padding left (5 ps).
The padding is judged on placement estimates, and the routed tree of
``clk_ring`` came out 23 ps faster than estimated against 15 ps for
``clk_mesh``.

What is left
------------

The only setup miss after routing is ``u_credit.available`` (-0.4 ps), and the
worst hold misses are on ``u_credit.toggle_q`` (-9.8 ps), ``u_credit.available``
and ``u_credit.returned_q`` (-7.7 ps). All start at ``eject_credit``, which the credit counter XORs with
``toggle_q`` and feeds straight into ``available_q``. That input has the full
60 ps of hold uncertainty between the clocks and 190 ps of setup window at the
next ring edge, so delay that fixes hold breaks setup on the same pins. It
needs ``eject_credit`` registered before it is used, or a nonzero ``-min``
budget at the port.

Apart from those three pins, every hold miss after routing is within 3.5 ps,
on the eject buffer's read path into ``eject_word_q`` and on scan shift paths.
The final database carries them, because it comes from the routed database
without an ECO round.

The ECO
-------

The ECO read the routed SPEF, found 543 hold endpoints under the 2 ps margin
and put in 557 buffers, which touched 1,103 nets::

    [INFO RSZ-0046] Found 543 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 557 hold buffers.
    eco: 557 new or resized cells
    eco: 1103 nets to reroute

Detailed routing of those nets then stopped twice in its third iteration, after
about 30 minutes, on a pin whose net had been rerouted::

    [ERROR DRT-1231] Pin u_inject_buffer.g_entry\[1\].word_q\[68\]$_DFF_P_/SI does not have access point

The second attempt kept a site clear beside every new cell and left decaps out
of the new fill, and stopped on the same pin, so both measures came out again.
We believe the wires that the ECO
keeps cover the pin's access points, since the same pin routed in the full
route stage. ``eco.tcl`` now falls back to removing every signal wire, keeping
the guides and routing the whole block again when the router stops. That path
has not been run yet, and it will take about as long as the route stage.

Before those two attempts, the single-pin hold repair stopped the incremental
global router in the ECO when it took out a buffer that had broken setup
(GRT-0013). It now checks the setup slack before each buffer instead, which
changes the inputs of global route as well.

Other findings
--------------

Reading the extracted SPEF gave over a thousand STA-1652 warnings, all on the
scan enable tree, whose nets had the names of the buffers that drive them, and
the sign-off run stopped in Yosys on the same names (``Cannot add cell
`\scan_enable_0_0'``). We stopped that run after half a minute. The scan stage
now names those nets ``scan_enable_L_N_net``, and the final stage renames any
net that shares its name with an instance (231 here), so the final database
was made again from the routed one before sign-off started afresh. The stream-out warned that the
DEF's 1,000 units per um differ from the layout's 4,000, and then reported
every cell matched and no orphan cell.

Sign-off
--------

``signoff run signoff/r2m_lane.toml -j 4 --out build/lane/signoff_full`` on
this final database took about 30 minutes and ended ``SIGNOFF FAIL`` with 21 checks
passed, ``coverage``, ``gatesim``, ``slack`` and ``record`` failed, and
``bench`` and ``mutants`` open. Routing, DRC, LVS, equivalence, clocks,
electrical, IR and the SDC checks passed. The slack items were:

========================== ========= ==========================================
Item                       Worst     Endpoints
========================== ========= ==========================================
setup, func_r2 and r4, SS  -1.9 ps   1 (``u_credit.available`` from ``eject_credit``)
hold, func_r2 and r4, FF   -8.3 ps   83, 91.8 ps in all (``u_credit.toggle_q`` worst)
hold, func_r2 and r4, TT   -2.4 ps   1 (a scan shift path into the inject buffer)
hold, scan_shift, SS       -54.9 ps  1,775
hold, scan_shift, TT       -53.0 ps  2,046
hold, scan_shift, FF       -58.9 ps  2,125
========================== ========= ==========================================

The scan_shift misses run from ``inject_word`` into the inject buffer entries.
That mode times every input against ``clk_ring`` and keeps the 60 ps of hold
uncertainty from ``clk_ring`` to ``clk_mesh``, while the functional modes time
``inject_word`` against ``clk_mesh``, which is what the flow repairs. Fixing
60 ps on some 2,000 pins in layout would take about 10,000 buffers, so the
constraints of that mode have to change instead. ``coverage`` and ``gatesim``
fail on the top bench's 4:1 shared-class run, and ``record`` has no row for
the lane yet.

Not checked by the flow
-----------------------

The flow times ``func_r2`` only. ``func_r4`` has 60 ps more setup uncertainty
from ``clk_ring`` to ``clk_mesh``, and ``scan_shift`` holds ``scan_en`` high,
so both are left to sign-off. The routed picture is ``runs/lane_routed.png``.

The scripts that made this run are not all in the repository. After the
build, ``repair.tcl`` stopped removing buffers, ``scan.tcl`` gave the
scan-enable nets their own names, ``final.tcl`` renamed nets that share a name
with an instance, and ``eco.tcl`` gained a fallback that reroutes the whole
block. Those changes were not tested in CI before the stop and are not
committed, so the committed flow reproduces this run only up to placement.
