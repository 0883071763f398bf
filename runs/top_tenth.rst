Lane outline for 58%, setup ECO by threshold-voltage swaps, tenth run
=====================================================================

This run made the lane's outline larger for 58% utilization, replaced the
top's setup repair after routing by threshold-voltage swaps, tried the new
ECO stages on the ninth run's routed database, and took the top through a
tenth run on the new lane. Slack is in ps, setup at SS and hold at FF, and
the lane stages ran at 8 threads, the top's at 6 and its routing stages at
12.

Lane on its new outline
-----------------------

The eighth run's lane had 3,525.9 um² of cells in its core of 5,539.5 um² at
sign-off (63.7%). The new core is 1,664 sites by 256 rows, 89.856 by
69.12 um (6,210.8 um²), for a die of 92.016 by 71.28 um (commit 07663d2).
``make -f mk/lane.mk lane-abstract`` rebuilt the lane from scan insertion:

==============  ===========  ===========  ==================
Stage           setup        hold         design area
==============  ===========  ===========  ==================
placement       +21.8        -42.6        2,734 um² (44%)
clock tree      +7.9         -2.6         3,200 um² (52%)
global route    +16.1        -0.5         3,531 um² (57%)
detailed route  +16.9        +2.6         3,531 um²
ECO, final      +17.0        +3.0         3,562 um² (57%)
==============  ===========  ===========  ==================

Detailed routing left 6,173, 753, 445, 11, 4, 4 and then 0 violations in 20
minutes. The lane's whole sign-off run (``signoff run signoff/r2m_lane.toml
-j 4 --record``) ends::

    SIGNOFF OPEN r2m_lane (not signed off): 22 passed; open: bench, coverage, mutants, gatesim

with setup +12.5 ps and hold +2.6 ps, 3,536 um² of cells and 97.4 mm of
wire, and the open items are the shared-class run alone. ``record`` wrote
its figures to ``runs/signoff.csv`` and so was not compared. The project's
``scripts/utilization.tcl`` on the final database::

    PASS utilization lane: 3536.0 um2 of standard cells in 6210.8 um2 of core outside macros
         (0.0 um2 of macros), 56.9% (57.4% with taps), fill 2648.6 um2, at most 58%

The ``lane_utilization`` row is removed from ``signoff/pending``. The
picture ``runs/lane_routed.png`` is of this run's route stage.

The ECO router over the whole die
---------------------------------

The ninth run's ECO stage had begun its detailed route with 5,989 violations
spread over the die, and ended 47 ps worse in setup than the routed
database. Two probes on that routed database:

* With nothing changed, ``detailed_route`` spent 3 minutes 21 seconds on pin
  access for every pin and then worked through every region in its first
  pass, with no violation up to 30% (the probe was stopped there). The first
  pass always covers the die; the violations come from the changed cells,
  spread over the die as the repairs were.
* ``repair_timing -setup -sequence vt_swap`` alone on the extracted
  parasitics took setup from -51.5 ps (TNS -1,691.4 ps) to -0.9 ps, with no
  cell moved. The kit draws every cell alike in each threshold voltage, so a
  swap keeps every wire and needs no routing.

Setup repair after routing is now a pair of stages after the scan_shift ECO,
``setup_r2`` and ``setup_r4`` (commits fe07d9d, 1cfcde8 and c408a5d), one
for each functional mode, since a second ``read_sdc`` adds to the first set.
In each, ``eco_setup.tcl`` chooses swaps with ``repair_timing -sequence
vt_swap -skip_last_gasp`` at a 10 ps margin, and ``eco_setup_apply.tcl``
makes them with ``swapMaster`` on the stage's input database in a session of
its own. The ECO stage before them keeps ``repair_design`` (with
``test_mode``'s case lifted, so that its net is repaired too) and hold
repair, and no longer repairs setup.

Three faults were found on the way, each by the stage's own checks or by the
final stage:

* In func_r4 the repair put a ``BUFx4`` SLVT cell in place of an
  ``HB4xp67`` hold buffer, whose SLVT twin is barred. The footprint check of
  ``eco_setup.tcl`` stopped the stage::

      Error: eco_setup.tcl, 52 eco_setup: hold20644 changed from HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL or moved

  Cells of the barred kinds are now left alone. ``set_dont_touch`` by name
  missed the cells inside hierarchy (``route_copy\[2\].u_route_table/hold26980``
  was swapped the same way), so the stage marks the database instances.
* The session that ran ``repair_timing`` left the 408 nets of its 139
  swapped cells without wires. A plain ``swapMaster`` in a probe kept them.
  The final stage, extracting from the written database, then read setup
  +14.5 ps and hold -5.0 ps, where the read-back parasitics had given -3.1
  and +10.8 ps. The swaps are therefore made in a second session, which stops
  if any net loses its wire.

ECO stages on the ninth run's routed database
---------------------------------------------

In a checkout of commit fe07d9d, with ``eco_setup.tcl`` and
``eco_setup_apply.tcl`` of commit c408a5d, on copies of the ninth run's
routed database and the eighth run's lane abstract, each stage at 6 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Changes
     - Setup
     - Hold
   * - route (ninth run)
     -
     - -51.5
     - +7.3
   * - eco
     - 74 buffers on 98 slew-violating nets, 54 hold buffers; 264 nets
       changed, 136 of them lost their wires
     - -83.5
     - +3.8
   * - eco_scan
     - 968 ``HB4xp67`` and 160 ``BUFx2`` for scan_shift hold
     - not repaired
     - scan_shift: -34.9 before, +1.6 after
   * - setup_r2
     - 139 swaps
     - -3.1
     - +10.8
   * - setup_r4
     - 825 swaps
     - func_r4: ``clk_mesh`` -47.5 before, +9.8 after
     - +10.8
   * - final
     - extraction from the written database
     - -3.1
     - +10.8

Both routing ECOs ended clean after seven router passes (2,286 and 6,107
violations after the first). The eco stage's new cells and rerouting took
setup from -51.5 to -83.5 ps, on the same path as in the ninth run:
``u_port0.receive_word[91]`` into ``u_tq3``'s SRAM write data, through an
``AO21x2`` that takes 248 ps to drive a long wire. The swaps took it back.
The 3.1 ps left are three paths from the ``div_sync`` port into the queues'
phase copies, which swaps cannot reach.

Top on the new lane, first try (r10a)
-------------------------------------

The top was rebuilt from synthesis on the new lane abstract, with three
changes from the ninth run's reports:

* each mesh port's receive word has four clock gates, one for each 64 bits
  (commit 9bb365e), because one gate drove all 256 flops through three tree
  levels and ``u_port1``'s were up to 89 ps after the mean of the top's mesh
  registers, the worst of the 217.1 ps skew between the clocks;
* a transit SRAM's clock target also counts both ports' receive registers,
  which launch its write data (commit 09c31aa);
* the M9 pairs stand 20 um apart instead of 40 (commit ebd84a5), for the
  2.88% VSS drop at ``u_eq5``'s SRAM.

The outline became 861.408 by 143.640 um (123,732.6 um²) with 9.504 um
channels. Figures from ``build/top/<stage>``:

==================  ==============  ==============  ==========================
Stage               setup           hold            notes
==================  ==============  ==============  ==========================
placement (ideal)   -36.5 (mesh)    -44.0           ``div_sync`` port into the
                                                    queues' phase copies
clock tree          +0.6 (mesh)     -3.4            mean arrival 592.5 ps
                                                    (ring), 621.4 ps (mesh)
global route        -55.9 (ring)    +10.1           no overflow; 7 endpoints,
                                                    8,134 delay cells
detailed route      -83.2 (mesh)    -3.0            4 violations after 24
                                                    passes (65 minutes)
==================  ==============  ==============  ==========================

Global route had no overflow after 16 rip-up rounds, and its three repair
rounds each began worse than the last one had ended (-186.0, -205.8 and
-117.0 ps before repair, +20.1, +2.9 and +3.1 ps after). The last route left
seven endpoints within 55.9 ps, the worst two from ``u_port1``'s receive
valid into ``u_tq0``'s read enable, about 330 um apart.

The route stage's worst paths are the crossbar's tap 0, at the west end,
into ``u_port1``'s transmit word (-83.2 ps, ``clk_mesh``) and the allocator
into the crossbar's send word (-34.3 ps). Its four violations are M2 and M3
spacing at SRAM corners. The wire length is 1,229 mm.

The registers' mean clock arrival after routing was 626.8 ps (``clk_ring``)
and 643.2 ps (``clk_mesh``), against 556.4 and 575.4 ps in the ninth run,
which would fail the 595 ps insertion limit everywhere. The clock tree log
shows why: the lane spines had 76 repeaters where the ninth run's tries had
48, and the lanes' clock pins were at 416.0 ps after the tree against
356.7 ps. The spine builder cuts every wire into equal pieces of at most
50 um, and with the wider lane pitch the distances at all three levels of
the spine (203, 101 and 51 um from each branch point to the middle of its
half) had just passed 200, 100 and 50 um, so each level took one repeater
more. The run was stopped at the ECO stage, and the pieces may now be 55 um
long (commit 6a4d962, below).

Whole sign-off run on the ninth run's database with the new ECO stages
-----------------------------------------------------------------------

``signoff run signoff/r2m_top.toml -j 3`` ran in that checkout on the final
database of the table above (without ``--record``; the checkout has no
specification lock beside it, so ``lock`` was not compared). It took 67
minutes and ends::

    SIGNOFF OPEN r2m_top (not signed off): 19 passed; open: bench, coverage, mutants, gatesim, ir,
    slack, clocks, electrical, levels, record

Nothing fails outright. Its lines, shortened:

.. code-block:: text

    OPEN  slack        52 of 54 items passed
            fail setup/func_r2/SS: -0.023126 ns (at least 0), div_sync to u_tq3.u_phase/phase_last_copy$_DFF_P_/D;
                 3 of 18548 endpoints miss, by 0.0579 ns in all
            fail setup/func_r4/SS: -0.023126 ns (at least 0), the same three endpoints
    OPEN  electrical   10 of 19 items passed
            fail slew/func_r2/SS: 87 pins over; worst _38687_/A1 0.6269 ns (at most 0.32)
    OPEN  clocks       24 of 27 items passed
            fail slew/func_r2/TT: 63.162 ps (at most 60), u_xbar.tap[2].chain.u_tap/high_half_q$_DFF_P_/CLK;
                 10 of 5758 pins over
    OPEN  ir           1 of 2 items passed
            fail drop/VSS: 2.8849 % (at most 2), 20.2 mV at u_eq5.u_sram.u_macro (591.185, 36.624)
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed    (236 of 1,176 windows)
    OPEN  levels       0 of 1 items passed    (the lane's report is OPEN, on the shared-class run)
    OPEN  record       17 of 21 items passed  (runs/signoff.csv holds the sixth run's figures)

Against the ninth run's routed database, setup went from -61.0 ps (191
endpoints in func_r4) to -23.1 ps on three endpoints, and hold passes in
every mode at every corner, scan_shift included (worst +1.6 ps, where it was
-35.3 ps). 87 pins are over the slew limit at SS, against 238. The
``div_sync`` paths read 20 ps worse here than in the flow, whose port budget
for that input is not sign-off's: the path from the port crosses about 400 um
through four ``BUFx12f`` SLVT buffers to ``u_tq3``'s copy, already at the
fastest flavour. The slew misses are long wires behind small drivers that
the ECO's ``repair_design`` left, because it judges the nets on its own
estimates rather than on the routed parasitics. The VSS drop is the ninth
run's grid, before the M9 change. The bench, coverage, mutants and gatesim
items are the shared-class run.

``make -f mk/hierarchy.mk hierarchy-checks`` on the same databases (lane of
the eighth run):

=========================================  =========================  =====================
Check                                      Ninth run with the ECOs    Ninth run as routed
=========================================  =========================  =====================
flat setup (func_r2, func_r4, SS)          -35.6 ps (26 endpoints)    -88.7 ps
flat hold (func_r2, func_r4, FF)           met                        -0.9 ps (3)
flat hold (scan_shift, FF)                 -9.0 ps (6)                -38.1 ps (1,011)
insertion, ``clk_ring`` (limit 595)        522.5 to 606.8 ps          520.1 to 607.5 ps
insertion, ``clk_mesh`` (limit 714)        542.9 to 679.4 ps          538.2 to 677.8 ps
skew within ``clk_ring`` / ``clk_mesh``    84.3 / 136.6 ps            87.4 / 139.5 ps
skew between the clocks (limit 100)        217.0 ps                   217.1 ps
crossing lists                             fail in scan_shift at FF   fail in every mode
                                           only (3 pins, -0.9 ps)
SLVT share over the hierarchy              7.9%                       7.5%
=========================================  =========================  =====================

The flat setup misses are the APB configuration registers into the far
lanes' own registers (``u_apb.pack_wait[7]`` into ``u_lane7``, -35.6 ps),
which the lane's timing view does not show to the top, and the ``div_sync``
paths. The flat scan_shift hold misses are ``mesh1_rx_word`` inputs into
``u_port1``'s receive word. The clock figures are the ninth run's tree,
which the ECOs do not touch.

Top on the new lane, second try (r10b)
--------------------------------------

With the spine pieces at up to 55 um (commit 6a4d962) the stages from the
floorplan were run again. The lane spines have 48 repeaters, and the lanes'
clock pins are at 366.1 ps (``clk_ring``) and 369.9 ps (``clk_mesh``) at SS
after the tree.

==================  ==============  ==============  ==========================
Stage               setup           hold            notes
==================  ==============  ==============  ==========================
placement (ideal)   -35.9 (ring)    -42.9           ``div_sync`` port paths
clock tree          +6.6 (mesh)     -3.4            mean arrival 543.2 ps
                                                    (ring), 569.3 ps (mesh)
global route        -9.6 (mesh)     +11.3           no overflow; 2 endpoints,
                                                    7,740 delay cells
detailed route      -87.6 (ring)    +3.7            5 violations after 24
                                                    passes (70 minutes)
==================  ==============  ==============  ==========================

Global route had no overflow after 14 rip-up rounds. Its repair rounds began
at -148.4, -122.3 and -19.2 ps and ended at +20.1, +21.3 and +20.0 ps; the
last incremental route left ``u_tq2``'s head valid (-9.6 ps) and one crossbar
bit into ``u_port1`` (-5.6 ps).

The detailed route's passes left 22,261, 6,391, 6,125, 1,386, 822, 624, 409
and then fewer, down to 5 after the 24th. All five are M2 and M3 spacing at
y = 60.336 um, the top edge of the SRAM row, as in r10a. On extracted
parasitics setup is -87.6 ps at SS (``clk_ring``, TNS -4,545.1 ps; the
allocators' grants into the crossbar's send word) and -46.6 ps
(``clk_mesh``, the crossbar's tap 0 into ``u_port1``'s transmit word), with
``u_port0``'s receive valid into ``u_tq3``'s SRAM at -57.8 ps. Hold is
+3.7 ps at FF. The registers' mean clock arrival is 574.0 ps (``clk_ring``)
and 607.6 ps (``clk_mesh``), 17 and 32 ps later than the ninth run. The wire
length is 1,226 mm. The picture is ``runs/top_routed_tenth.png``.

The ECO stages (slew and hold repair, the scan_shift ECO and the two swap
stages), the final database, the whole sign-off run and the hierarchy checks
have not run on this database. On the ninth run's database the swaps
recovered 80 ps of setup; whether they reach the crossbar paths that are
worst here is not known.

Open after this run
-------------------

* The tenth run's top is routed with 5 router violations and -87.6 ps of
  setup, and has not been through its ECO stages or sign-off.
* On the ninth run's database with the ECO stages, three ``div_sync`` paths
  miss setup by 23.1 ps at sign-off, 87 pins miss the slew limit that the
  ECO's ``repair_design`` does not see, 10 clock pins miss the clock slew
  limit at TT by up to 3.2 ps, and VSS drops 2.88% on the old grid.
* Flat timing misses setup on the APB configuration paths into the far
  lanes (-35.6 ps), which the top's own timing does not see.
* ``clk_ring`` reaches 606.8 ps at ``u_tq0``'s SRAM and the clocks' skew
  between each other reaches 217.0 ps on the ninth run's tree; the tenth
  run's tree has not been measured through the hierarchy.
* Not checked in this run: the ECO router's handling of the tenth run's
  five leftover violations, the new grid's IR drop, and the scan shift of
  the tenth run's top.
