Checks across the hierarchy
===========================

Selkirk-R2M is built in two levels. The lane ``r2m_lane`` is hardened once
and placed eight times (``u_lane0`` to ``u_lane7``), and the top ``r2m_top``
places the lanes as blocks beside its own logic and twelve
``fakeram7_64x256`` SRAMs. Sign-off runs each level alone. The lane is timed
with its own constraint sets, which stand in for the top with budgets, and the
top is timed with the lane's Liberty view, which leaves out every path inside
a lane. No sign-off run therefore sees a path that runs from a lane through
the top, the clock trees from the ``clk_ring`` pin down to a lane's registers,
or the layout figures that the specification sets for the partitions. The
project measures these with its own scripts on the final databases of both
levels.

==========================  ======================================  =========================================
Check                       Script                                  Fails when
==========================  ======================================  =========================================
flat timing                 ``scripts/flat_timing.tcl``             any setup or hold slack is negative
clock trees                 ``scripts/clock_tree_hierarchy.tcl``    insertion delay over 595 ps (``clk_ring``)
                                                                    or 714 ps (``clk_mesh``), or skew over
                                                                    100 ps in a clock or at a crossing pair
crossing lists              ``scripts/crossings_flat.tcl``          a crossing has negative slack or lacks a
                                                                    check, or a direction has none
partition utilization       ``scripts/utilization.tcl``             the lane's cells fill more than 58% of
                                                                    its core
channels                    ``scripts/channels.tcl``                a channel between lanes, or between a
                                                                    lane and the SRAM row, is over 10 um
SLVT share                  ``scripts/vt_share.tcl``                SLVT cells are more than 28% of the cells
                                                                    of a level or of the whole hierarchy
==========================  ======================================  =========================================

The limits are the specification's (*Selkirk-R2M specification*, "Clock tree
and timing budget", "Floorplan", "Sizes and margins" and "Vt plan"). Every
check also fails when it cannot run: a missing file, an unread SPEF, a report
that can't be parsed or a crash never counts as a pass.

Running the checks
------------------

``make -f mk/hierarchy.mk hierarchy-checks`` reads the final databases of both
levels from ``build/lane/final`` and ``build/top/final`` and writes into
``build/hierarchy``. It runs the flat part (``hierarchy-flat``) and the layout
part (``hierarchy-layout``), each whatever the other's result, and fails if
either fails. ``HIERARCHY_LANE`` and ``HIERARCHY_TOP`` point it at other
folders.

================================================  ==============================================================
Result                                            Contents
================================================  ==============================================================
``flat/timing.txt``                               worst setup and hold slack and failing endpoints, by mode and
                                                  corner
``flat/paths_MODE_CORNER.rpt``                    the ten worst setup and hold paths of each path group
``flat/clock_tree_MODE_CORNER.txt``               insertion delay by clock and level, skew within each clock and
                                                  at the crossing pairs
``flat/clock_latency_MODE_CORNER.csv``            the latency of every sink
``flat/crossings_MODE.csv``                       every crossing's capturing pin, both corners
``flat/session_MODE_CORNER.log``                  each session's log, with every ``FAIL`` line
``layout/*.txt``                                  utilization, channels and SLVT share, one file each
================================================  ==============================================================

The flat part runs one sta session for each mode (``func_r2``, ``func_r4``,
``scan_shift``) and corner (SS, FF), six in all, one after the other with four
threads. A session over the whole gateway (about 220,000 nets) needs about
3 GB and takes five minutes in a functional mode and about twelve in
``scan_shift``, where the crossing search is slowest, so the six take about
45 minutes. The layout part takes under a minute.

The flat session
----------------

``scripts/flat_session.tcl`` loads the design and then sources the checks
named in ``CHECKS``. It reads the kit's Liberty files of the corner and the
SRAM's view from the platform, then the lane's final netlist and the top's,
in which the lanes are instances of ``r2m_lane``. The top's SPEF is read once,
and the lane's SPEF once for every copy with the copy's instance path
(``read_spef -path u_lane3``). The SDC is the top's set of the mode,
``constraints/r2m_top_MODE.sdc``, read with ``SIGNOFF_MODE`` and
``clock_tree_built`` set as sign-off sets them.

The session stops before any check when a file is missing, when the top does
not hold exactly the eight lane instances, or when a register has no clock.
It also stops when more than 0.1% of the nets lack parasitics. A driver whose
net has no load, such as a clock tree's dummy load or an unused input port,
has no wire to extract and is not counted.

Three things differ from sign-off's run of the top, and all three are
intended:

* The lane's pins are inner nets. Both carry the top's clocks, and the lane's
  own sets, with their budgets and the 50 ps of inter-clock uncertainty that
  stand in for the top's spines, are not read (*Timing budgets and
  exceptions*, "Crossings inside the lane").
* ``at_mean_arrival`` in the top's set takes the mean over the registers of
  both levels, so the port budgets count from the mean of the whole block.
* In ``scan_shift`` the ICGs have ``SE`` held at 1, and OpenSTA passes no
  rising edge through such a gate. The session marks those pins as rising
  only, as ``scripts/crossings.tcl`` does, so that the registers behind the
  gates stay timed.

Flat timing
-----------

``scripts/flat_timing.tcl`` reports the worst setup and hold slack of the
session over every path group, and the number of endpoints with negative
slack. The bad case below, for example, gives::

    mode       corner   setup_ps  failing    hold_ps  failing
    func_r2    SS         -201.9        5     -185.5        2

Setup is signed off at SS, and hold at SS and FF. The check holds every slack
in the table to zero or better, setup at FF included, which costs nothing
because FF setup is never the worst. Blocks that pass alone can still lose a
few ps of hold here, since the lane's hold is seen with the real arrival of
the top's clock at its pins.

Clock trees
-----------

``scripts/clock_tree_hierarchy.tcl`` runs in ``func_r2`` and ``func_r4``,
because ``scan_shift`` declares no ``clk_mesh`` at the top. Its sinks are the
clock pins of every register and of the twelve SRAMs at both levels, without
the ICGs, which pass the clock on. A sink's latency is the arrival of its
active edge, counted from that edge at the ``clk_ring`` pin and taken midway
between the early and the late arrival, so that the 5% derates do not enter
the insertion delay. ``clk_mesh`` latency therefore includes the path through
the divider's gate.

================================  ==========================================================
Figure                            Limit
================================  ==========================================================
insertion delay, ``clk_ring``     every sink at most 595 ps
insertion delay, ``clk_mesh``     every sink at most 714 ps
skew within a clock               latest sink less earliest sink, at most 100 ps
skew at a crossing pair           at most 100 ps either way
================================  ==========================================================

The summary gives the insertion delay of each lane copy and of the top's own
sinks, which can be held against the split in the specification (350 ps in
the top, 200 ps in a lane).

A crossing pair is a capturing pin of a ring-to-mesh or mesh-to-ring path and
any register of the other clock in its fan-in. The skew of a pair is the
launching register's arrival less the capturing one's, with the derates, as
the timer sees it: late against early for setup and early against late for
hold. The two trees share the path from the ``clk_ring`` pin to the last net
that feeds both the divider's gate and the ring spine. The spread of early and
late arrival at that net's driver is credited to every pair, as the timer's
path pessimism removal does. The wire after the driver gets no credit, so the
figure is a few ps pessimistic. The specification's budget for the pairs
includes about 55 ps of derates on the unshared spines, and this figure
includes them in the same way.

Crossing lists
--------------

``scripts/crossings_flat.tcl`` lists every capturing pin of a path from
``clk_ring`` to ``clk_mesh`` or back, across both levels, with the worst
setup and the worst hold path into it and the register that launches each.
``scripts/crossings.tcl`` lists register pairs within one level. Here the
lists are by capturing pin, because enumerating every pair across eight lanes
and the top was still running after 25 minutes of one session. Every
launching register of a capturing pin is still covered by the skew check
above.

=================  ============================================================
Column             Meaning
=================  ============================================================
``mode``           the mode of the session
``corner``         SS or FF
``direction``      ``ring_to_mesh`` or ``mesh_to_ring``
``capture``        the capturing pin (register ``D`` or SRAM pin)
``setup_launch``   the register or SRAM that launches the worst setup path
``setup_ps``       its slack
``hold_launch``    the register or SRAM that launches the worst hold path
``hold_ps``        its slack
=================  ============================================================

Ports are left out, because the port budgets cover them. Where a port
launches the worst path into a pin that also has a register of the launching
clock in its fan-in, the worst path from a register is listed.

In ``scan_shift`` the script names the divider gate's output ``clk_mesh`` as
a combinational copy of ``clk_ring``, as ``scripts/crossings.tcl`` does, so
that the two trees can be told apart. That is why it runs last in the
session.

Partition utilization
---------------------

The lane's outline is sized so that its cells at routing, clock tree, hold
buffers and repair included, fill 58% of the core (*Selkirk-R2M
specification*, "Sizes and margins"). The floorplan targets allow a placed
lane to come in under that and never over it. ``scripts/utilization.tcl``
therefore fails when the final lane's standard-cell area is over 58% of its
core area. Fill and decap cells are left out, and so are the well taps, which
the specification's estimate does not count. The figure with the taps is
reported beside it.

The top's utilization is reported and not held to a limit. It is the area of
its own cells over the core area outside the lanes and the SRAMs.

The lane routed in the run record *Lane routing, first run to GDS* has
3,269.9 um² of cells in 5,539.5 um² of core, 59.0% (59.5% with taps), so it
would fail by one point. A placed top, before its clock tree, has 4,607.2 um²
of its own cells in 28,637.3 um² of core outside the blocks, 16.1%.

Channels
--------

``scripts/channels.tcl`` reads the top's database. It measures the gap
between each lane and its neighbour to the east, and between each lane and
every SRAM that lies under part of it. Both kinds of channel must be 10 um at
most, and a lane with no SRAM below it fails. The floorplan of the current
outline puts 9.504 um between lanes, the smallest channel above 9.5 um on the
0.432 um grid.

SLVT share
----------

``scripts/vt_share.tcl`` counts the standard cells of each level by flavour
from the cell names (``_L``, ``_R``, ``_SL``), without fill, decap and taps,
and counts the hierarchy as the top's own cells plus each lane copy. SLVT
must be at most 28% of the cells in each of the three counts. A cell without
an ASAP7 flavour suffix fails the check. On the routed lane of the run record
above the share is 7.4% of 20,471 cells, on the placed top 6.5% of 36,875,
and 7.3% of 200,643 for the hierarchy.

Bad inputs
----------

``make -f mk/hierarchy.mk hierarchy-checks-bad`` runs every check on a bad
case from ``tests/cases`` and expects it to fail with the right message. It
takes under a minute and needs no build output.

========================================  ==================================================  ==============================
Target                                    Bad case                                            Expected failure
========================================  ==================================================  ==============================
``hierarchy-flat-bad``                    a missing lane SPEF, then the lane's SPEF given     ``FAIL flat-session``
                                          for the top
``hierarchy-timing-bad``                  two small lanes (``flat_bad_lane.v``) whose ring    ``FAIL flat-timing`` on setup
                                          flop hangs behind ten clock buffers, at a 150 ps    and hold
                                          ring period (``flat_bad.sdc``)
``hierarchy-clock-tree-bad``              the same                                            ``FAIL clock-tree`` on skew
``hierarchy-crossings-bad``               the same                                            ``FAIL crossings`` on setup
``hierarchy-utilization-bad``             a lane of ten cells filling 62.5% of its core       ``FAIL utilization lane``
``hierarchy-channels-bad``                a top with a 14.04 um channel between lanes 3 and   ``FAIL channels``, once
                                          4
``hierarchy-vt-share-bad``                the same lane, six of its ten cells SLVT            ``FAIL vt-share lane``
========================================  ==================================================  ==============================

The two databases are built by ``tests/cases/hierarchy_bad_databases.tcl``
from small netlists. The top's lane is a bare block of the lane's size.

Development run
---------------

Before the top is routed there is no top SPEF to read. ``make -f
mk/hierarchy.mk hierarchy-dev`` estimates the parasitics of the top's own nets
from a placed database (``HIERARCHY_DEV_TOP_DB``, by default the one after the
clock tree, ``build/top/cts/r2m_top.odb``) with
``scripts/flat_estimate_top.tcl``, and runs the flat part on that with the
routed lane, into ``build/hierarchy_dev``. It prints no pass. Its figures
serve only to find faults in the scripts, the constraints and the clock plan
early. A top without its clock tree gives meaningless clock figures, because
the session propagates the clocks through the unbuffered clock nets.

Limits of the checks
--------------------

* The crossing lists give the worst path into each capturing pin, not every
  register pair with its own slack.
* Pair skew is computed from the sinks' arrivals, not from the timer's
  paths, and the credit for the shared trunk ends at a driver, so it is a few
  ps pessimistic.
* The clock trees are measured in the functional modes only.
* Static IR drop through both levels is not measured by these scripts.
