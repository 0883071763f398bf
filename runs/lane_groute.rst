Lane clock tree and global route
================================

The lane at ``RATIO_DEPTH`` 8 went on from placement through the clock tree
(``flow/lane/cts.tcl``) and global route with repair on its parasitics
(``flow/lane/groute.tcl``), with ``constraints/r2m_lane_func_r2.sdc``. Both
stages ran with 4 threads::

    make -f mk/lane.mk lane-groute

The tree builder found the two roots and the gated branches of the eject
buffer::

    [INFO CTS-0011]  Clock net "clk_ring_regs" for registers has 940 sinks.
    [INFO CTS-0010]  Clock net "u_eject_buffer.g_entry\[7\].entry_clock" has 255 sinks.

After the tree, ``cts.tcl`` brings the earlier clock up to the later one at
the lane's pins, so the top can feed both over matched spines.

Results
-------

Slack in ps, clocks propagated, parasitics from global route at the second
row:

========== ======= ========== ========= ========= ========
Stage      Corner  Clock      Setup WNS Hold WNS  Hold TNS
========== ======= ========== ========= ========= ========
cts        SS      clk_ring       +11.3     -40.6    -40.6
cts        FF      clk_ring      +104.2     -48.6   -248.0
cts        FF      clk_mesh      +259.1      -2.5    -47.4
groute     SS      clk_ring        +5.6      +7.6      0.0
groute     SS      clk_mesh      +109.0      +8.3      0.0
groute     FF      clk_ring      +103.6     -14.6    -40.4
groute     FF      clk_mesh      +254.2      -0.9     -1.2
========== ======= ========== ========= ========= ========

Mean clock arrival at the registers after global route was 221.5 ps
(``clk_ring``) and 227.7 ps (``clk_mesh``) at SS, and 125.6 and 130.4 ps at
FF. The two clocks therefore reach the lane's registers within 6 ps of each
other, against the plan's budget of about 200 ps inside a lane.

Setup is met at SS after global route. The worst ``clk_ring`` path runs from
the ``eject_credit`` pin to ``u_credit.available``, inside the 700 ps input
budget. Hold repair at global route stopped short::

    [INFO RSZ-0046] Found 1769 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 11 hold buffers.

and 14.6 ps of hold remain on ``clk_ring`` at FF, for the ECO stage after
detailed route.

Not checked
-----------

The global-route log of this run does not hold the congestion report, so
overflow is not recorded here. Detailed route, DRC, extraction and the lane's
whole sign-off run had not finished when this record was written. The two
``scan_out`` flops of the RTL are left with no load after stitching
(``RSZ-0104``), which is harmless but shows in the structure check.
