Kept credit and power-on at the first mesh edge, thirteenth top run
===================================================================

This run rebuilt the top from synthesis through the clock tree on the RTL
that keeps a credit and an entry for the marked flit and holds power-on until
the first mesh edge of the core reset (commits 309540a and 6aebb47; the later
assertion changes of commit a4f8f34 leave the netlist as it was, because
synthesis ignores assertions). The flow, floorplan and placement are those of
the twelfth run (commit 82a655c). The lanes are the abstract of the lane's
first ECO attempt on the same RTL (run record *Lane rebuilt for the kept
credit*), whose LEF is that of the final lane and whose Liberty views differ
from it only by the rerouting. Slack is in ps, setup at SS and hold at FF,
and every stage ran at 6 threads, beside the lane's ECO at 8.

The run stopped after the clock tree on purpose. Its global route would
repeat the twelfth run's (about 1,530 nets across each middle SRAM against
about 1,900 tracks), because the change adds two flops to each lane and four
flops and an AND gate to the divider, and none of them crosses an SRAM.

============================  ===========  ===========
Figure                        Twelfth run  This run
============================  ===========  ===========
Top's own cells, synthesis    54,042       53,725
Placement, ``clk_ring``       -85.3        -46.9
Placement, ``clk_mesh``       met          -1.3
Clock tree, setup             +18.6        -5.0
Clock tree, hold (FF)         -2.6         -2.6
============================  ===========  ===========

The placed misses are the ``div_sync`` port paths, which follow the tree, and
the crossbar's last tap into the ports' transmit words (-1.3). After the tree
the worst setup path runs from ``u_tq2``'s list head to its read address
through a hold buffer (``HB4xp67``, 149 ps) that the clock-tree stage's hold
repair put in front of a register whose clock arrives late::

    Startpoint: u_tq2.list_head_q[11]$_DFF_P_
    Endpoint: u_tq2.read_address_q[3]$_DFF_P_
     149.26  794.13 ^ hold29007/Y (HB4xp67_ASAP7_75t_R)

Not run on this RTL: global and detailed routing, the ECO stages, the top's
whole sign-off run, the hierarchy checks and ``hierarchy-dev``, and the
top's scan shift check.
