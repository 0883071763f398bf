Lane rebuilt for the kept credit
================================

The stop now keeps one queue credit and one ratio-buffer entry for its marked
flit and lets other flits open words with the rest (commit 309540a). The lane
gains two flops, ``u_credit.available_two_q`` and ``u_pack.space_two_q``, and
one AND-OR term in the eject decision. This run took the lane from synthesis
to GDS on that RTL with the flow of the tenth run, and then ran the whole
sign-off on the result::

    make -f mk/lane.mk lane-final lane-abstract
    signoff run signoff/r2m_lane.toml -j 8 --record --out build/signoff/r2m_lane

Every stage ran at 8 threads beside other work (the top's placement and
clock tree at 6). The stages took 52 s (synthesis), 136 s (place), 142 s
(cts), 991 s (groute), 2,869 s (route), 4,896 s for the first ECO attempt and
3,102 s for the second, then 60 s (final) and 78 s (the views).

The ECO's reroute
-----------------

The ECO repaired hold with 55 buffers, and 363 cells were new, resized or
moved. Every net on one of them or on a cell within 2 um of one loses its
wires, which here was 19,086 of the 24,072 signal nets. The router stopped on
a pin without an access point, and the stage's fallback then removed every
signal wire and routed again on the incremental global route's guides. That
route fell to 628 violations in five iterations and held there for the
remaining 59::

    [ERROR DRT-1231] Pin u_inject_buffer.g_entry\[3\].word_q\[71\]$_DFF_P_/SI does not have access point
    eco: detailed route stopped (DRT-1231), routing every signal net again
    [INFO DRT-0195] Start 64th optimization iteration.
    [INFO DRT-0199]   Number of violations = 628.

The markers were spread over the whole block (Lef58EolKeepOut 229, Recheck
186, Metal 129, end-of-line 39, Short 34, cut spacing 11), mostly M2 and M3
wires against the supply vias and scan-enable nets, and no 5 um tile held
more than 16. The route stage had routed the same cells clean from a full
global route, so the ECO now does the same whenever more than half the nets
would lose their wires: it removes every signal wire, runs ``pin_access``
and a full global route with the route stage's layer adjustment, places the
fill and routes in detail (commit 6dbf781). The second attempt ended with no
violation in seven iterations.

Results by stage
----------------

Slack in ps for ``func_r2`` from each stage's ``timing_summary.txt``, setup
at SS and hold at FF.

=========== ===== ====== ========== ========== ========= =========
Stage       Area  Util   Setup ring Setup mesh Hold ring Hold mesh
=========== ===== ====== ========== ========== ========= =========
place       2,740  44%        +18.1      +88.8     -21.9     -43.0
cts         3,210  52%         +6.1     +107.6      -1.8      -2.1
groute      3,542  57%        +20.1      +72.2      -4.9      +3.8
route       3,542  57%        +15.8      +95.8      -3.3      -9.0
eco         3,568  57%        +16.3      +64.9      -4.0      +9.3
=========== ===== ====== ========== ========== ========= =========

The flow's worst hold after the ECO, -4.0 ps at FF, is the ``eject_credit``
port into ``u_credit.credit_q`` under the flow's own input delay, which the
repair could not meet within its margin (``RSZ-0064``); sign-off judges the
port from its own budget. The routed picture is
``runs/lane_final_kept_credit.png``.

Sign-off
--------

The first whole run failed ``slack`` and ``gatesim``. The gate-level runs
from seed 3 stopped at 3 ns on ``reads_in_read_slots`` in the top's RTL
around the lane: from a random start the divider released the core for a
cycle before the synchronized ``rst_n`` arrived, and the queues' checks took
that cycle for a reset. A reset now counts for them only once it has lasted
three ring cycles (commit e87a18c, assertions only), and all 24 gate-level
runs then passed. The second whole run, on that commit, took 14 minutes at
10 threads::

    PASS  gatesim      24 of 24 items passed, 770 s
    PASS  drc          3 of 3 items passed, 787 s
    FAIL  slack        42 of 45 items passed, 115 s
            fail hold/func_r2/FF: -0.002619 ns (at least 0), eject_credit to u_credit.credit_q$_DFF_P_/D
    SIGNOFF FAIL r2m_lane (not signed off): 26 passed; failed: slack

========================  ======================  =========
Figure                    Lane of commit 762c8b6  This run
========================  ======================  =========
Cells at synthesis        13,783                  13,829
Cell area, um2            3,538.2                 3,541.9
Setup, SS                 +12.6                   +2.6
Hold, FF                  +2.8                    -2.6
Power, mW                 3.92                    3.96
========================  ======================  =========

The worst setup path is ``scan_in[1]`` into the inject buffer in
``func_r4``. The hold miss is the ``eject_credit`` port into
``u_credit.credit_q`` at FF in every mode, behind six hold buffers::

    0.1962   data arrival time
    0.1988   data required time
   -0.0026   slack (VIOLATED)

It is the port whose setup and hold trade against each other through the 60
ps allowance between the clocks (run record *Lane, second run to GDS and its
sign-off*), and the ECO's repair stopped at -4.0 ps in the flow's timing
within its setup margin. No ECO for this endpoint has been run, so the lane
is not signed off on the current RTL. Its views were not handed off.

Threshold-voltage swaps for the last hold miss
----------------------------------------------

The ECO's hold repair could not add a buffer on the ``eject_credit`` path
without breaking its setup margin, so a scripted stage after the ECO
(``flow/lane/hold_vt.tcl``, commit of this record) swaps low- and
super-low-Vt cells on each path under the 12 ps hold margin to their
regular-Vt twins, nearest the endpoint first, and keeps a swap only if the
cell's setup slack stays above the ECO's 5 ps margin. The twins have the same
footprint and pins, so no wire changes and the stage needs no routing. It
found 88 endpoints under the margin, swapped 24 cells (19 ``OR4x1`` and
``OR5x1`` gates into the eject words, 3 port buffers, and ``input85`` and
``hold1280`` on the credit path) and kept three further buffers of the
credit path as they were for setup. The flow's own timing at ``func_r2``:

========================  ======  =====
Figure                    Before  After
========================  ======  =====
Setup, ``clk_ring``, SS   +16.3   +7.8
Hold, ``clk_ring``, FF    -4.0    +2.1
Hold, ``clk_mesh``, FF    +9.3    +10.8
========================  ======  =====

The first try chose and made the swaps in one session, after extracting
parasitics, and wrote the database from that session. Extraction drops the
router's patches, so the whole sign-off run found 9 M2 wires of the database
missing from the GDS (``lvs``) and failed ``routing`` and ``drc`` with them.
The stage now chooses the swaps in one session and makes them on a fresh copy
of the ECO's database in another (``hold_vt_apply.tcl``), checking that every
swap keeps the cell's size.

The whole sign-off run (``signoff run signoff/r2m_lane.toml -j 8
--record``, 27 minutes) passes::

    0.2022   data arrival time       (eject_credit to u_credit.credit_q, FF)
    0.1987   data required time
    0.0034   slack (MET)
    SIGNOFF PASS r2m_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup stays at +2.6 ps (``scan_in[1]`` in ``func_r4``) and hold is +3.4 ps
at FF. The pending row for the lane's hold miss is removed. Flat timing
across the levels reads a block's hold 4 to 6 ps worse than the block alone,
so the lane's +3.4 ps on this port is checked again by the hierarchy checks,
which have not been run on this lane.
