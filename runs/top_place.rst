Top placement, first run with the lane abstracts
================================================

The top was placed from its synthesized netlist with the eight lanes as
abstracts. The abstract in ``build/lane/abstract`` is a LEF and a Liberty view
at SS and at FF, written from the placed depth-8 lane. The lanes sit along the
north edge and the twelve SRAMs in a row below them, in a core of 693.5 x 121.2
um. We ran::

    make -f mk/top.mk top-all

Placement took 504 s and global route 8 min 24 s. The placed database holds
36,945 standard cells (4,657.3 um2) besides the taps, the lanes and the SRAMs,
and is the one the early sign-off read (SHA-256 ``6a7be08a...``). Its netlist
predates the last change to ``r2m_route_table``. The picture is
``runs/top_placed.png``.

Placed timing
-------------

Clocks were ideal and parasitics were placement estimates. ``scan_en`` was held
low, and its own paths were reported apart. Slack in ps, where 0.0 means no
violation:

====== ========== ========= ========= ======== ========
Corner Clock      Setup WNS Setup TNS Hold WNS Hold TNS
====== ========== ========= ========= ======== ========
SS     clk_ring      -160.0    -413.0      0.0      0.0
SS     clk_mesh      -203.1   -1480.1      0.0      0.0
SS     pclk             0.0       0.0      0.0      0.0
FF     clk_ring         0.0       0.0     -3.4    -11.7
FF     clk_mesh         0.0       0.0     -2.5   -399.7
FF     pclk             0.0       0.0      0.0      0.0
====== ========== ========= ========= ======== ========

The top's target after placement is setup within 5% of each period, which is
-50 ps for ``clk_ring`` and -100 ps for ``clk_mesh``. Both clocks miss it.

SRAM reads into the queue heads
-------------------------------

The three worst ``clk_mesh`` paths start at the read port of ``u_eq7``'s SRAM,
which is clocked by ``clk_ring``, and end at the head flags of the same queue
(``head_valid[1]`` at -203.1 ps, ``head_wrong_q`` at -200.4 ps, ``head_valid[0]``
at -190.7 ps). ``u_tq3`` follows with the same path at -114.1 ps. The capture is
at the next mesh edge, one ring period after the launch, so the read, about ten
gates of head logic and the flop's setup share 1,000 ps less 60 ps of
uncertainty::

    1000.00 1000.00 ^ u_eq7.u_sram.u_macro/clk (fakeram7_64x256)
     239.80 1239.80 v u_eq7.u_sram.u_macro/rd_out[251] (fakeram7_64x256)
     110.44 1350.24 v place23517/Y (BUFx6f_ASAP7_75t_L)
      72.64 1422.88 v place23516/Y (BUFx6f_ASAP7_75t_L)
     122.27 1545.14 v place23515/Y (BUFx2_ASAP7_75t_L)
      ...
      32.53 1890.09 ^ place17261/Y (BUFx6f_ASAP7_75t_L)
      72.89 1962.98 ^ place17260/Y (BUFx6f_ASAP7_75t_L)
      78.35 2041.33 ^ place17259/Y (BUFx6f_ASAP7_75t_L)
      ...
       0.04 2115.03 ^ u_eq7.head_valid[1]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
            -203.13   slack (VIOLATED)

The macro's access takes 240 ps and the gates about 390 ps. The other 490 ps
are six buffers that placement inserted, three right after the read pin and
three inside the head logic, so the path would meet without them. Either the
queue's cells must be kept next to their macro or the read data must be
registered before the head logic.

Scan ports
----------

The worst ``clk_ring`` paths end at ``scan_out[16]`` (-160.0 ps, from
``u_eq7.read_enable_q``) and ``scan_out[18]`` (-130.8 ps, from
``u_tq3.head_word[0]``). Both are the last flop of a chain driving its port on
the west edge through eight buffers of about 560 ps, against 470 ps left after
the 500 ps output budget. ``u_eq7.read_enable_q`` is placed 636 um from the
west edge, near its SRAM at the east end. On the inputs, ``scan_in[15]`` and
``scan_in[14]`` reach ``u_lane7`` at -115.1 ps and -108.5 ps, ``scan_in[12]``
reaches ``u_lane6`` at -13.7 ps and ``scan_in[10]`` reaches ``u_lane5`` with
15.8 ps to spare, so the slack falls with the distance from the west edge
(``u_lane5`` is placed at x = 438 um, ``u_lane7`` at 612 um). ``scan_en``
itself, reported apart, reaches ``u_lane7`` at -600.1 ps against ``clk_mesh``,
where the abstract asks for 242.5 ps of setup.

In ``scan_shift`` these ports have a 10,000 ps period. In ``func_r2`` the
constraints give them half a ring period, so either the chain ends and the far
lanes' scan pins must come near the west edge, or the functional constraint on
the scan ports needs another look.

Hold and slew
-------------

The hold misses at FF are small: ``mesh0_rx_word`` into
``u_port0.receive_word`` at about -2.5 ps and the queue read addresses into the
SRAMs at -3.4 ps and less. Hold is repaired after the clock tree, which the
top has not had yet. One slew violation remains at ``place23599/A`` (322.6 ps
against a 320 ps limit).

Global route
------------

Global route found no clock nets, as expected before a tree, and finished with
congestion. Almost all of the overflow is on the horizontal layers::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              810583        375586           46.34%            10 /  1 / 37047
    M4              807540        484120           59.95%            11 /  1 / 64395
    M6             1226295        875200           71.37%             8 /  1 / 86675
    Total          6419206       2816525           43.88%            35 / 25 / 198876

===== ========== ========= ========
Layer Direction  Usage     Overflow
===== ========== ========= ========
M2    horizontal 46.3%       37,047
M3    vertical   34.8%        1,362
M4    horizontal 60.0%       64,395
M5    vertical   43.5%        3,527
M6    horizontal 71.4%       86,675
M7    vertical   18.8%        5,870
===== ========== ========= ========

Of the 198,876 overflowed edges, 188,117 are horizontal. The wirelength was
1,771,192 um over 44,847 nets.

The congestion map of that run (``runs/top_congestion.png``) shows usage at or
above capacity over the whole lane row and the SRAMs, not at a few hot spots.
Over the lanes only M6 and M7 are free to the top, so every horizontal wire
that crosses a lane, the long-axis buses among them, competes for M6. The
channels between the lanes are the only vertical passages to the south row.
The crossbar is the main cause. Synthesis turned each port's chain of AND-OR
stages into one balanced tree, which the placer puts at the south centre, so
every queue's 256-bit head word runs to the centre rather than along one bus.
Holding the queue registers in their columns beside the SRAMs, as the plan
wants, raised the overflow from 154,447 to 201,699 on a later netlist for that
reason. The crossbar has to be kept as one tap per queue, chained toward the
centre (kept hierarchy or an instantiated structure), before the top's clock
tree is worth building.

The outline came out at 693.5 x 121.8 um, 5.7:1 against the 6:1 of the
plan, because of the port-buffer strip along the north edge and the mesh strip
along the south edge.

Early sign-off
--------------

The early sign-off gave FAIL. The lock check and the tap check passed (no cell
more than 30 um from a tap), but the SDC, constraint and exception checks could
not run::

    corner TT: there is no file build/lane/abstract/r2m_lane_tt.lib

The abstract stage writes the lane at SS and FF only, and sign-off also reads
it at TT.

What follows
------------

* The lane abstract needs a TT view before the constraint checks can run.
* The SRAM-to-head paths need the queue logic near its macro or a register
  after the read.
* The scan ports need shorter wires to the far chain ends and lanes, or a
  reviewed functional budget.
* The horizontal overflow must come down before detailed route.

The top has had no clock tree, hold repair, detailed route, DRC, IR or flat
timing yet, and this placement was not repeated on the current netlist.
