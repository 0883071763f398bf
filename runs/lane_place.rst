Lane placement, first run on the RTL
====================================

The first placed lane came from the RTL with ``RATIO_DEPTH`` at 6 and from
``constraints/r2m_lane_func_r2.sdc`` as it then stood. We ran::

    make -f mk/lane.mk lane-abstract lane-check

Synthesis took 50 s and placement 97 s, and the two abstract sessions 33 s. The
floorplan was redone in 1 s, and the power grid and scan stages were up to date
because the floorplan database came out unchanged. Synthesis gave 11,507 cells
with 4,265 flops (1,848.5 um2), and scan insertion brought that to 11,694 cells
and 2,178.5 um2 in two chains of 2,469 (``clk_ring``) and 1,796 (``clk_mesh``)
flops. Placement then reported::

    [INFO RSZ-0027] Inserted 481 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 395 BUFx2_ASAP7_75t_L output buffers.
    [INFO GPL-1002] Placed Cell Area             2258.8736
    Design area 2234 um^2 52% utilization.

The floorplan check passed on every item (utilization 51.9%, 883 pins on their
edges, 4,265 flops on the chains). The picture is ``runs/lane_placed.png``.

Placed timing
-------------

Clocks were ideal, parasitics were placement estimates, and placement repairs
slew and capacitance only, not timing. Slack in ps:

====== ========== ========= ========= ======== ========
Corner Clock      Setup WNS Setup TNS Hold WNS Hold TNS
====== ========== ========= ========= ======== ========
SS     clk_ring       +29.2       0.0    -24.2    -24.2
SS     clk_mesh       -19.7     -33.3    -25.7    -25.7
FF     clk_ring      +128.4       0.0    -43.4   -279.6
FF     clk_mesh      +106.7       0.0    -43.7  -1590.4
====== ========== ========= ========= ======== ========

The clk_mesh setup miss
-----------------------

All five worst setup paths started at ``inject_valid``. The SDC gave that input
1,700 ps of the 2,000 ps mesh period, so after the 60 ps of setup uncertainty
only 240 ps were left for the port, its input buffer, the write logic of the
inject buffer and the flop's setup. The logic alone took 191 ps::

    1700.00 1700.00 ^ input external delay
      28.27 1745.07 ^ input86/Y (BUFx2_ASAP7_75t_L)
      ...
      37.48 1935.46 v _17271_/Y (OA211x2_ASAP7_75t_SL)
       0.24 1935.69 v u_inject_buffer.inject_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
     -23.98 1916.02   library setup time
             -19.68   slack (VIOLATED)

With the tree built the same input also reaches the clock gates of the inject
buffer entries, whose clock pins sit near the root. In a trial clock tree on
this database the gating check on ``u_inject_buffer.g_entry[3].u_gate.u_icg/ENA``
missed by 176 ps, and repair could only bring it to -99 ps. No layout change can
close that. The constraints have since lowered the transit budget of
``inject_valid``, ``inject_word`` and ``rst_mesh_n`` to 1,200 ps (3,200 ps in
func_r4).

The hold misses
---------------

Every path between ``clk_ring`` and ``clk_mesh`` carries 60 ps of hold
uncertainty, and with ideal clocks only cell and wire delay stands against it.
The worst were ``scan_in[1]`` (timed against ``clk_ring``) into the first flop
of chain 1 at -43.7 ps, ``eject_credit`` into ``u_credit.toggle_q`` at -43.4 ps,
the eject buffer entries into the ``eject_word`` flops at about -11 ps and the
``eject_word`` outputs at about -5 ps, all at FF. Hold is repaired only once the
tree is built, so these were expected.

Placement on the final RTL
--------------------------

Since that run the lane RTL has moved to eight ratio buffer entries, the credit
counter starts full, and the transit budget has dropped to 1,200 ps. The outline
was derived again from the new netlist (``flow/lane/floorplan.tcl``), from
74.8 x 57.5 um to 84.8 x 65.3 um of core. Placement on it gave:

==================================== ================= ==================
                                     First run         Depth 8, new outline
==================================== ================= ==================
Synthesized cells                    11,507            13,679
Flops                                4,265             5,286
Placed cells, taps aside             12,169            14,288
Placed cell area, taps aside (um2)   2,215.7           2,708.5
Utilization                          52%               49%
SS setup WNS / TNS, clk_ring (ps)    +29.2 / 0.0       -96.0 / -704.5
SS setup WNS / TNS, clk_mesh (ps)    -19.7 / -33.3     +87.4 / 0.0
FF hold WNS / TNS, clk_ring (ps)     -43.4 / -279.6    -27.1 / -136.6
FF hold WNS / TNS, clk_mesh (ps)     -43.7 / -1590.4   -44.4 / -1422.3
==================================== ================= ==================

The clk_mesh miss is gone. The new clk_ring miss is in the credit counter, where
``eject_credit`` now feeds ``u_credit.count_q`` through six gates instead of
entering a flop first. That input has 700 ps of the mesh clock and is taken at
the next ring edge, so 190 ps remain after uncertainty and setup::

    700.00  700.00 ^ input external delay
     45.93  764.51 ^ input85/Y (BUFx2_ASAP7_75t_L)
     81.30  845.80 v _20464_/Y (XNOR2x2_ASAP7_75t_R)
     ...
      0.02 1009.20 ^ u_credit.count_q[3]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
           -118.22   slack (VIOLATED)

What follows
------------

The clock tree stage builds both trees, pads them to the same insertion delay
and repairs setup and hold, and routing follows (run records *Lane clock tree
and global route* and *Lane routing, first run to GDS*). The credit path
cannot be closed in layout, because its setup and its 60 ps hold need opposite
changes on the same pins. It has to go back to the RTL, with
``eject_credit`` sampled into a flop before the counter uses it.
