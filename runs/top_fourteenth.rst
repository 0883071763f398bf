Route lookups at the table copies, fourteenth top run
=====================================================

The twelfth run's global route lost 341 ps of setup on its detours around
the middle SRAMs, and 130 to 200 of the nets across each SRAM were the route
table's 128-bit vectors, running from a class pair's copy to its three
queues. Each copy now makes the six lookups of its pair and sends each queue
two bits for a lookup (commit 6c8f87f), and the placement holds its flops
with the transit queue's list registers (design review Q1 to Q4). This run
rebuilt the top from synthesis on that RTL, with the flow and floorplan of
the twelfth run and the lanes' views of the signed-off lane (commit
20160d4). Slack is in ps, setup at SS and hold at FF, and every stage ran at
6 threads.

Placement
---------

Nets whose pins lie on both sides of an SRAM's middle, counted by pin
position on the placed database (a probe, every signal net):

==========  ============================  ===========
SRAM        Thirteenth run (clock tree)   This run
==========  ============================  ===========
``u_tq0``   1,212                         1,048
``u_eq2``   1,150                         941
``u_tq1``   1,531                         1,401
``u_eq3``   1,180                         1,161
``u_eq4``   1,580                         1,381
``u_tq2``   1,213                         1,011
``u_eq6``   1,167                         942
``u_tq3``   832                           676
==========  ============================  ===========

The table's vectors are gone from every count. What is left across
``u_eq4`` is both ports' receive words on their way to ``u_tq2`` and
``u_tq3`` (533), the crossbar's two 128-bit chains (256), ``u_tq2``'s head
word for lane 4 (151) and lane 4's eject pins (103); across ``u_tq1`` the
transit words of ``u_tq0`` and ``u_tq1`` from their multiplexers at the
ports (about 470 traced to gates), the chains (256) and ``u_tq1``'s head word
for lane 3 (224).

The four list bands hold 76% to 92% of their area in cells (39 to 68 um2 of
it the copies'). The worst path into an ejection queue's head flags, which
now runs from the SRAM to the copy and back, has +204.9 ps (``u_eq7``) to
+316.9 ps (``u_eq1``) with ideal clocks, so the multicycle that design review
Q1 held in reserve was not added. The placement's holding of each read
port's fan-out gates in its queue's column held none on this RTL, since the
only gates behind a read port are now the copies' lookups, and it was
removed from ``flow/top/place.tcl`` after this run.

========================  ============  ===============  ========
Figure                    Twelfth run   Thirteenth run   This run
========================  ============  ===============  ========
Top's own cells           54,042        53,725           54,306
Placement, ``clk_ring``   -85.3         -46.9            -81.8
Placement, ``clk_mesh``   met           -1.3             -16.3
Clock tree, setup         +18.6         -5.0             -27.4
Clock tree, hold (FF)     -2.6          -2.6             -0.3
========================  ============  ===============  ========

The placed ``clk_ring`` misses are the ``div_sync`` port paths, which follow
the tree. After the tree, every ``clk_ring`` path meets (+10.7) and the worst
``clk_mesh`` path is an allocator path that the change lengthened: from
``u_eq7``'s SRAM to copy 3 in ``u_tq3``'s band and back, then to
``u_alloc0`` at the ports, under the allocators' multicycle of two ring
cycles::

    Startpoint: u_eq7.u_sram.u_macro
    Endpoint: u_alloc0.grant[6]$_SDFF_PN0_
     239.80 1771.04 ^ u_eq7.u_sram.u_macro/rd_out[250] (fakeram7_64x256)
     120.41 1891.46 ^ route_copy[3].u_route_table/place20011/Y (BUFx5_ASAP7_75t_L)
     112.82 2004.28 ^ route_copy[3].u_route_table/place20010/Y (BUFx3_ASAP7_75t_L)
     ...
            3351.55   data arrival time
            3324.11   data required time
             -27.44   slack (VIOLATED)

The trip to the copy and back crosses ``u_tq3``'s SRAM twice and costs
about 230 ps of the two ring cycles.

``hierarchy-dev`` on the clock-tree database (estimated wires):

==========================================  ===============  ===============  =====
Figure                                      Twelfth run      This run         Limit
==========================================  ===============  ===============  =====
``clk_ring`` insertion, SS                  610.4 to 685.5   612.1 to 693.6   595
``clk_mesh`` insertion, SS                  606.1 to 684.4   610.9 to 670.1   714
skew within ``clk_ring`` / ``clk_mesh``     75.1 / 78.3      81.4 / 59.2      100
skew between the clocks, worst pair         162.2            172.6            100
flat setup ``func_r2`` / ``func_r4``, SS    -10.4 / -28.6    -91.1 / -91.1    0
flat hold, SS / FF                          -43.0 (FF)       -42.7 / -71.7    0
==========================================  ===============  ===============  =====

The flat setup miss is the path from lane 7's scan head flop at the west
edge (``lane_scan_in[14]``) to lane 7's first flop at the east end, 800 um
in one ring period in the functional modes.

Global route
------------

The stage's route ended without overflow after 37 of 40 rip-up rounds
(2 hours 19 minutes at 6 threads, against 30 rounds in the twelfth run), but
its detours are longer than the twelfth run's. Timing on the first route,
before repair (``timing_before.txt``)::

    corner clock setup_wns setup_tns hold_wns hold_tns
    ss clk_ring -511.3 -24861.2 -11.2 -38.8
    ss clk_mesh -381.6 -33208.6 -378.6 -1833.3
    ff clk_ring -188.3 -469.2 -26.4 -480.9
    ff clk_mesh -40.1 -40.1 -337.4 -3068.6

By start and end owner on the route's parasitics (a probe on the scan-hold
database with the stage's SPEF, ``func_r2``, SS)::

    10   -508.2 u_apb.reserve_period[*] -> lane_feed[*].u_retime/lane_reserve_period[*]
     1   -364.2 u_clock_div.link_down_q -> u_clock_div.ratio_loaded
     2   -361.7 u_eq0.head_word[*] -> u_alloc0.grant[*]
    72   -359.0 u_xbar.tap[*].chain.u_tap/high_half_q -> u_port1.tx_word[*]
    47   -268.5 u_alloc1.grant[*] -> u_xbar.send_word[*]
     4   -268.0 u_eq6.u_sram.u_macro/rd_out[*] -> u_alloc1.grant[*]

A probe with the same settings stopped after 10 rounds had 1,078 overflowed
edges, 704 of them on M2 and 171 on M4, almost all in the lower halves of
the transit queues' columns: 384 at x = 500 to 520 um (``u_tq2``), 363 at
300 to 320 um (``u_tq1``) and 81 at 700 to 720 um (``u_tq3``). The nets
there are the queues' staging words, list heads, clock leaves and the
crossbar taps of the neighbouring ejection queues. The twelfth run's probe
after 12 rounds had 430, in the same columns.

Conclusions
-----------

* The lookups at the copies take the table's vectors off every SRAM (the
  nets across ``u_tq1`` and ``u_eq4`` fall by 130 and 199), but holding the
  copies in the list bands fills those bands to 76% to 92%, and the global
  route's overflow, which is local (M2 and M4) and in the transit columns'
  lower halves, took more rounds and longer detours to clear. Setup on the
  first route is -511.3 ps where the twelfth run had -341.0 ps. The change
  does not bring the route to timing, and the holding of the copies in the
  bands is the first thing to undo.
* The allocators' multicycle paths now carry the trip from an ejection SRAM
  to its copy and back (-27.4 ps after the tree, from ``u_eq7`` through
  copy 3), as design review Q1 warned for the head flags.
* Next: hold each copy outside the transit columns (in the strip above its
  SRAMs, or beside ``eq(2c)``), keep the crossbar's taps out of the transit
  columns' lower halves, and judge again at global route. The configuration
  paths from ``u_apb`` to the lane copies change only after a core-register
  write at a mesh edge and can take a multicycle backed by
  ``access_at_mesh_edge`` once that is shown for them.

What was not run or not checked
-------------------------------

* The stage's three repair rounds: the run was stopped in the first one,
  so no global-route database of this run exists.
* Detailed routing, the ECO stages, the top's sign-off run, the hierarchy
  checks on final databases and the scan shift check on this RTL.
* The crossing counts count pins' positions, not routes.
