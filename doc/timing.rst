Timing budgets and exceptions
=============================

Selkirk-R2M runs on three clocks. ``clk_ring`` comes in on a pin at 1 GHz,
``clk_mesh`` is that same clock passed by the divider's gate once every two or
four ring cycles, and ``pclk`` is the APB clock, asynchronous to both. Because
every mesh edge is also a ring edge, the paths between ``clk_ring`` and
``clk_mesh`` are ordinary synchronous paths, and the constraints time each of
them at the first edge that really captures it. The only place where the two
clocks are treated as unrelated is the APB crossing.

There is one constraint set per mode and level in ``constraints/``, and the
sign-off configuration of each level names its three. Each file stands
alone, since the flow copies the SDC it is given, so the two functional files
of a level differ only in the ratio. Times are in ps and capacitances in fF.

Constraint sets
---------------

Every set is laid out in the same order: clocks, test controls, derates,
drivers and loads, then the port budgets by interface, and at the top the
asynchronous inputs and the exceptions last.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Part
     - ``func_r2``
     - ``func_r4``
     - ``scan_shift``
   * - clocks, top
     - ``clk_ring`` 1000, ``clk_mesh`` 2000 on the gate, ``pclk`` 10000
     - ``clk_ring`` 1000, ``clk_mesh`` 4000 on the gate, ``pclk`` 10000
     - ``clk_ring`` 10000 alone
   * - clocks, lane
     - ``clk_ring`` 1000, ``clk_mesh`` 2000 on its pin
     - ``clk_ring`` 1000, ``clk_mesh`` 4000 on its pin
     - both 10000 on their pins
   * - test controls
     - ``test_mode`` 0 (top), ``scan_en`` 0 at sign-off
     - as ``func_r2``
     - ``test_mode`` and ``scan_en`` 1
   * - north (top), ring ports (lane)
     - ``ring{i}_*`` and ``div_sync`` 450 at the top, 520 in and 540 out at the lane
     - as ``func_r2``
     - every port 5000
   * - south (top), mesh ports
     - ``mesh{p}_*`` 800
     - ``mesh{p}_*`` 1600
     - every port 5000
   * - lane ports facing the top
     - 700, transit inputs 1200
     - 700, transit inputs 3200
     - every port 5000
   * - west (top), APB
     - ``apb_*`` 5000 on ``pclk``
     - as ``func_r2``
     - every port 5000
   * - scan ports
     - half a period of each chain's clock
     - as ``func_r2``
     - every port 5000
   * - asynchronous (top)
     - ``rst_n``, ``presetn`` and the APB crossing bounded to 1000
     - as ``func_r2``
     - none
   * - exceptions (top)
     - two multicycle groups
     - as ``func_r2``
     - none

Clocks
------

======================  ===============================================  ===========  ===========  ============
Clock                   Declared at                                      func_r2      func_r4      scan_shift
======================  ===============================================  ===========  ===========  ============
``clk_ring``            port ``clk_ring``                                1000         1000         10000
``clk_mesh`` (top)      ``u_clock_div.u_mesh_gate.u_icg/GCLK``           2000         4000         not declared
``clk_mesh`` (lane)     port ``clk_mesh``                                2000         4000         10000
``pclk`` (top)          port ``pclk``                                    10000        10000        not declared
======================  ===============================================  ===========  ===========  ============

Setup uncertainty is 3% of each period (30, 60, 120 and 300 ps) and hold
uncertainty 10 ps. Cells and nets carry 5% derates early and late. The SRAM
``fakeram7_64x256`` has a typical view only, so its cell delays carry 10%.

At the top, ``clk_mesh`` is a generated clock of ``clk_ring`` on the output of
the divider's ICG. The gate passes one high phase of the ring clock, so the
mesh clock is high for 500 ps and low for the rest of its period. We give it
exactly those edges with ``-edges {1 2 5}`` at 2:1 and ``-edges {1 2 9}`` at
4:1 (rise at ring edge 1, fall at ring edge 2, next rise at ring edge 5 or 9).
A ``-divide_by`` clock would have the same rising edges but a falling edge
half a mesh period late. No functional logic uses that edge, but the
pulse-width checks and any lockup latch on the mesh tree do. The gate has no arc from its enable to its output, so the mesh clock's
latency runs through ``CLK`` to ``GCLK`` only, and the generated clock needs
no ``-combinational`` helper.

The lane cannot declare ``clk_mesh`` as a generated clock of its ``clk_ring``
pin. Between two input ports OpenSTA finds no path from the master (warning
1062) and then leaves the ring registers unclocked. The lane therefore
declares ``clk_mesh`` as a clock of its own with the gate's edges (period
2000 or 4000, high from 0 to 500). Sign-off must be told that the two clocks
have a fixed phase (``related_clocks``), or it would take every path between
them for an asynchronous crossing. A flat run across the hierarchy reads the
top's set only. There, both lane pins are inner nets that carry the top's
``clk_ring`` and its generated ``clk_mesh``.

The functional modes hold ``test_mode`` at 0, so the divider's gate follows
its enable and the APB logic runs on ``pclk``. They hold ``scan_en`` at 0 only
when ``SIGNOFF_MODE`` is set, which sign-off does. The flow reads the same
``func_r2`` file with ``scan_en`` free, so that placement and the clock tree
step repair hold on the shift paths too. ``scan_shift`` holds both at 1. The
divider's gate is then open and the test clock mux selects ``clk_ring``, so
``clk_ring`` is the only clock of the top in that mode, at 10 ns.

Ring and mesh paths
-------------------

A path from ``clk_ring`` to ``clk_mesh`` launches at any ring edge and is
captured at the next mesh edge. The worst case is a launch one ring cycle
before a mesh edge, so every such path gets one ring period for setup. A path
from ``clk_mesh`` to ``clk_ring`` launches at a mesh edge and is captured at
the very next ring edge, again one ring period later. In both directions the
hold check is at the shared edge. The timer finds these edges from the clock
waveforms alone. For example, at 2:1 with mesh edges at 0 and 2000:

==========================================  ======================  ======================
Path                                        Setup, launch to        Hold, launch to
                                            capture                 capture
==========================================  ======================  ======================
eject buffer entry to ``eject_word``        1000 to 2000            2000 to 2000
``eject_word`` to an ejection SRAM          0 to 1000               0 to -1000 (*)
SRAM read word to a head register           1000 to 2000            2000 to 2000
staging register to a clockwise head        1000 to 2000            3000 to 2000 (*)
``eject_credit`` toggle to the lane         0 to 1000               0 to 0
grant register to a staging register        0 to 1000               0 to 0
``phase_first`` to a port register          1000 to 2000            2000 to 2000
staging register to a port register         1000 to 2000            2000 to 2000
==========================================  ======================  ======================

(*) Two of the three timing exceptions between the clocks, described below.

The last three rows are the half-width crossbar's. A tap's select is the
registered grant ANDed with ``phase_first`` or its inverse, so the low half
has the first ring cycle of the mesh cycle to reach the staging register and
the high half the last ring cycle to reach the port register.

Ejection SRAM writes
~~~~~~~~~~~~~~~~~~~~

An ejection queue writes its SRAM only at the ring edge one ring cycle after a
mesh edge. The word that the lane launches at a mesh edge is written one ring
cycle later, and the SRAM never writes at a ring edge that is also a mesh
edge, so the hold check that the timer places at the launching edge guards a
capture that never happens. The real hold requirement is against the previous
write, which was one ring cycle before the launching edge at 2:1 and three at
4:1. We move the hold check back by one ring cycle for both ratios::

    set_multicycle_path -hold 1 -end -from [get_clocks clk_mesh] \
      -to [get_pins {u_eq*.u_sram.u_macro/wd_in*}]

This covers the write data of the eight ejection SRAMs only. Their address,
``we_in`` and ``ce_in`` are sampled at every ring edge, including the reads at
mesh edges, so they keep the full hold check and get delay cells like the
transit SRAMs' write data. The property behind the exception is asserted in
``r2m_queue`` as ``write_between_mesh_edges``: sampled at every mesh edge, an
ejection queue's SRAM has ``ce_in`` and ``we_in`` not both high.

Allocator decisions
~~~~~~~~~~~~~~~~~~~

The allocators decide one mesh cycle ahead from the heads that the queues
will hold next, which come from the SRAMs' read words and the route table's
lookups of them, and both are on ``clk_ring``. The timer launches them at any
ring edge, which leaves one ring period to the next mesh edge, too little for
a lookup, the allocator and the wire to a far tap's grant register. But every
queue reads its SRAM only at a ring edge that is also a mesh edge, and
``rd_out`` holds between reads. The core side of the APB crossing performs an
access only at such an edge too, and each copy of the route table takes its
write only there, gated by a copy of ``phase_last`` in a flop of its own.
Every ``clk_ring`` path into the allocators' registers and the transmit
credit counters therefore has a whole mesh cycle. We move the setup launch
back to the mesh edge and keep the hold check at the shared edge::

    set_multicycle_path -setup 2 -start -from [get_clocks clk_ring] \
      -to [get_pins {u_alloc*/D u_port*.tx_count_q*/D}]
    set_multicycle_path -hold 1 -start -from [get_clocks clk_ring] \
      -to [get_pins {u_alloc*/D u_port*.tx_count_q*/D}]

The route table's flops and the SRAMs' read words are the only ``clk_ring``
start points of these paths. The multiplier of 2 is right at 2:1 and leaves
two ring cycles unused at 4:1. The table's power-on reset can fall on any ring
edge, but the allocators are held in reset by then. The properties are
asserted as ``read_at_mesh_edge`` in ``r2m_queue`` (at every ring edge at
which an ejection SRAM reads, ``phase_last`` is high), ``access_at_mesh_edge`` in
``r2m_apb`` and ``phase_copy_equal`` in ``r2m_route_table``, which checks
every copy of the phase against the divider's. The read word's other paths,
into the head registers, keep the nearer ring edge.

A first form of the constraint covered every path through the SRAMs'
``rd_out`` pins as well. Sign-off's exceptions check found that it matched no
path in any mode, so it was dropped, and its paths to the allocators fall
under the one above.

The transit SRAMs' words go to the lanes and never reach the allocators. At
4:1 a transit SRAM also reads at ring edge 3 for its counter-clockwise head,
and that word is timed from ring edge 3 to the mesh edge like every other
read word into a head. At 2:1 the counter-clockwise head takes its word from
``rd_out`` one mesh cycle after the read, which the timer also sees as one
ring period.

Transit staging register
~~~~~~~~~~~~~~~~~~~~~~~~

Each transit queue has a 256-bit staging register on ``clk_ring`` that takes
a clockwise word read at a mesh edge one ring cycle later, and the clockwise
head takes it from there at the next mesh edge. The staging register's clock
gate opens only in the ring cycle after such a read, so the register loads
only at ring edge 1 and never at an edge at which the head captures. The timer still checks hold at the shared mesh edge, which would
put delay cells on 256 pins of each queue for a launch that never happens.
The real hold requirement is against the load one ring cycle after the mesh
edge, so we move the launch of the hold check one ring cycle later in both
functional modes::

    set_multicycle_path -hold 1 -start -from [get_cells {u_tq*.staging_word_q*}] \
      -to [get_pins {u_tq*.clockwise_word_q*/D}]

Setup keeps the nearer ring edge, one ring period, although the word has a
whole mesh cycle less one ring cycle. The property is asserted as
``staging_between_mesh_edges`` in ``r2m_transit_queue``: sampled at every
mesh edge, the staging register's clock enable is low. In ``scan_shift`` the
gate is open and the register shifts with the head, so that mode keeps the
full check.

Transit lane lookup
~~~~~~~~~~~~~~~~~~~

A transit queue takes the lane of each word that it writes from its class's
route copy, which looks up the receive word's destination, and keeps the
result in ``clk_mesh`` flops (``pending_lane_q``) for one mesh cycle, beside
the flop behind ``ERROR.TRANSIT_ROUTE``. These are the only paths from a
route copy into a transit queue. They are timed at one ring
period like every other ring-to-mesh path and carry no exception, although
the copies change only at mesh edges. The list logic (next pointers, tails,
counts, heads and free map) starts from ``clk_mesh`` flops alone, with a whole
mesh cycle, and the mesh-edge read address on ``clk_ring`` leaves out the
append (``read_keeps_list``), so it starts from the lists' state and the
lanes' ``inject_ready``. The queue also keeps its own copy of the divider's
ratio on ``clk_mesh`` (``ratio_copy_equal``), because the ratio from the
clock root reached the far queue's counts through about 670 ps of wire.

Placed with the change (SS, ideal clocks), the worst path from a route copy
into a queue has +81.1 ps in ``func_r2`` and +21.1 ps in ``func_r4``, both
into ``u_tq3.pending_lane_q``. The margin is smaller at 4:1 because the mesh
clock's 120 ps of uncertainty falls on a ring-period path. An earlier
placement of the same logic left -6.4 ps there. If the path misses after the
clock tree, a setup multicycle from the route copies to ``pending_lane_q``
and ``route_error_q`` can be backed by the allocators' assertions
(``access_at_mesh_edge`` and ``phase_copy_equal``).

APB domain
----------

``pclk`` is asynchronous to the ring clock. The APB logic reaches the core
registers through a four-phase request and acknowledge, and everything that
crosses is either a synchronizer input or held steady while one is in flight:

=========================================  ==============  =====================================
Launched by                                Direction       Captured through
=========================================  ==============  =====================================
``u_apb.request_q``                        pclk to ring    ``u_apb.u_request_sync``
``u_apb.address_q``, ``write_q``,          pclk to ring    core registers and route table,
``wdata_q``                                                enabled by the synchronized request
``u_apb.ratio_select`` (``CTRL.RATIO``)    pclk to ring    ``u_clock_div.u_ratio_sync``
``u_apb.acknowledge_q``                    ring to pclk    ``u_apb.u_acknowledge_sync``
``u_apb.core_rdata_q``                     ring to pclk    ``prdata``, enabled by the
                                                           synchronized acknowledge
``u_clock_div.core_reset``                 ring to pclk    ``u_apb.u_core_reset_sync``
``u_clock_div.ratio_loaded``               ring to pclk    ``u_apb.u_ratio_loaded_sync``
=========================================  ==============  =====================================

Each direction is bounded by ``set_max_delay 1000 -ignore_clock_latency`` and
its hold check is cut with ``set_false_path -hold``. One ring period is tight
enough that held data settles at least one ring cycle before the synchronized
request can use it (two ring edges later), and the read word has two ``pclk``
cycles before ``prdata`` takes it. The resets ``rst_n`` and ``presetn`` may fall at any time and meet
only two-flop synchronizers (``rst_n`` on ``clk_ring``, ``presetn`` on both
``clk_ring`` and ``pclk``). They have no input delay and get the same bound
from their ports. There are no clock groups and no full false paths.

Exceptions by mode
------------------

Every timing exception of the six sets is listed below, with a clock declared
on an inner pin and the case analysis counted among them. Each has its reason
written beside it in the SDC. The multicycles are backed by labelled
assertions in the RTL, and a sign-off bench run fails on a failed assertion.
The asynchronous bounds are backed by the crossing schemes that sign-off
checks in the netlist (``[[crossing]]`` in the top's configuration).

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 24 18

   * - Exception
     - Sets
     - Covers
     - Reason
     - Backed by
   * - ``create_generated_clock clk_mesh`` on
       ``u_clock_div.u_mesh_gate.u_icg/GCLK``, ``-edges {1 2 5}`` and
       ``{1 2 9}``
     - top ``func_r2``, ``func_r4``
     - every register and SRAM pin behind the divider's gate
     - the gate passes one ring pulse in every ``R`` ring cycles, so the
       mesh clock has exactly those edges
     - the divider's RTL; the flat clock-tree check measures the latency
       through the gate
   * - ``set_case_analysis 0 test_mode``
     - top ``func_r2``, ``func_r4``
     - the divider's gate enable and the APB test clock mux
     - ``test_mode`` is held low in operation
     - the integration notes (*Test*)
   * - ``set_case_analysis 0 scan_en``, only when ``SIGNOFF_MODE`` is set
     - both levels, ``func_r2``, ``func_r4``
     - scan muxes and the entry clock gates' test enables
     - ``scan_en`` is low in operation; the flow leaves it free so that
       placement and the clock tree step repair hold on the shift paths
     - the integration notes (*Test*)
   * - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en`` (the lane on
       ``scan_en``)
     - both levels, ``scan_shift``
     - every chain, the gate held open, the APB logic on ``clk_ring``
     - both are high for the whole shift
     - ``make check-scan-shift``, ``make check-scan-shift-top``
   * - ``set_max_delay 1000 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - top ``func_r2``, ``func_r4``
     - the first flops of the reset synchronizers
     - both resets may be asserted at any time and meet two-flop
       synchronizers only
     - sign-off's crossing scheme ``reset``
   * - ``set_max_delay 1000 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``pclk`` to ``clk_ring`` and back
     - top ``func_r2``, ``func_r4``
     - the APB crossing (table above)
     - ``pclk`` is asynchronous to ``clk_ring``; the request, acknowledge,
       ratio, core reset and loaded ratio are synchronized and the rest is
       held stable
     - sign-off's crossing schemes ``synchroniser`` and ``qualified``
   * - ``set_multicycle_path -hold 1 -end`` from ``clk_mesh`` to
       ``u_eq*.u_sram.u_macro/wd_in*``
     - top ``func_r2``, ``func_r4``
     - the write data of the eight ejection SRAMs
     - an ejection SRAM writes only one ring cycle after a mesh edge
       ("Ejection SRAM writes")
     - ``write_between_mesh_edges`` in ``r2m_queue``
   * - ``set_multicycle_path -setup 2 -start`` and ``-hold 1 -start`` from
       ``clk_ring`` to ``u_alloc*/D`` and ``u_port*.tx_count_q*/D``
     - top ``func_r2``, ``func_r4``
     - the SRAMs' read words and the route-table copies into the
       allocators and the transmit credit counters
     - queues read and the route table changes only at ring edges that are
       also mesh edges ("Allocator decisions")
     - ``read_at_mesh_edge`` in ``r2m_queue``, ``access_at_mesh_edge`` in
       ``r2m_apb``, ``phase_copy_equal`` in ``r2m_route_table``
   * - ``set_multicycle_path -hold 1 -start`` from ``u_tq*.staging_word_q*``
       to ``u_tq*.clockwise_word_q*/D``
     - top ``func_r2``, ``func_r4``
     - the transit staging registers into the clockwise heads
     - a staging register loads only one ring cycle after a mesh edge, never
       at the edge at which the head captures ("Transit staging register")
     - ``staging_between_mesh_edges`` in ``r2m_transit_queue``
   * - ``set_false_path -to`` the write data of every SRAM
       (``u_eq*`` and ``u_tq*``, ``u_sram.u_macro/wd_in*``)
     - top ``scan_shift``
     - the SRAMs' write data while the chains shift
     - every SRAM is held disabled while ``scan_en`` is high, so no write
       data is sampled in the shift
     - ``off_in_scan_shift`` in ``r2m_sram_64x256``

No path between ``clk_ring`` and ``clk_mesh`` is false-pathed, in either
direction, at either level and in any mode, and no set declares clock groups.
The other false paths are the hold checks of the asynchronous inputs and of
the APB crossing, and the SRAMs' write data in ``scan_shift``, where every
SRAM is disabled. Every ring-to-mesh and mesh-to-ring path is therefore
timed, at its real capture edge or, in the three multicycle groups, at the
edge that the assertions prove. The lane's sets carry no exception beyond the case
analysis on ``scan_en``. The 50 ps of uncertainty that they add between the
two clocks tightens those paths and cuts none.

``make handoff`` writes this list again from the SDC files that the sign-off
configurations name, into ``build/handoff/constraints/exceptions.csv``, with
the comment above each command as its reason and the assertion labels that
the comment cites and the RTL holds. It fails when a multicycle or a false
path inside one clock cites no such assertion, and when a false path or clock
group names both ``clk_ring`` and ``clk_mesh``. A new exception therefore
shows up in the hand-off without an edit here, but this table must follow it.

Port budgets of the top
-----------------------

The top's budgets are the specification's and are written as they stand. Each
counts from the mean clock arrival at the registers (``at_mean_arrival``).

=================================================  ===========  =============================  ====
Ports                                              Clock        Input and output, max          Min
=================================================  ===========  =============================  ====
``ring{i}_*``, ``div_sync``                        clk_ring     450                            0
``mesh{p}_*``                                      clk_mesh     40%: 800 (2:1), 1600 (4:1)     0
``apb_*``                                          pclk         5000                           0
``scan_en``, chains 16 and even lane chains        clk_ring     50%: 500                       0
chains 17, 18 and odd lane chains                  clk_mesh     50%: 1000 (2:1), 2000 (4:1)    0
chain 19                                           pclk         50%: 5000                      0
every port in ``scan_shift``                       clk_ring     50%: 5000                      0
=================================================  ===========  =============================  ====

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
10 fF. In the functional modes each chain's ports count from the clock of its
flops. Counted from ``clk_ring``, chain 19's input delay alone used up the
1000 ps bound on the crossing into ``pclk``.

Port budgets of the lane
------------------------

The lane's budgets are ours to set, and they must add up with the top's wiring
to the top's budgets. Each is the time that the lane leaves outside itself,
counted from the mean clock arrival at the lane's registers.

Ring ports
~~~~~~~~~~

A lane's ring pins lie a few um below the top's ``ring{i}_*`` pins, and the
only cell between them is the top's port buffer. At SS that buffer takes
45 ps on an input (driving the lane's pin and the short wire) and 56 ps on an
output (into the 10 fF load). We add 25 ps for the difference between the mean
clock arrival at the lane's registers and at the top's, which the top's tree
must hold, and round up:

===============  ==========  =============  ============  ==============
Direction        Top's       Port buffer    Clock offset  Lane's budget
===============  ==========  =============  ============  ==============
in               450         45             25            520
out              450         56             25            540
===============  ==========  =============  ============  ==============

This leaves the lane 450 ps from ``ring_in`` to its slot-in register and 430
ps from its slot-out register to ``ring_out``, after the 30 ps uncertainty.

Ports that face the top
~~~~~~~~~~~~~~~~~~~~~~~

Every lane output comes from a flip-flop and every input goes into a
flip-flop or very shallow logic, so the lane needs little of each path. On an
input at SS we count 45 ps for the pin buffer, about 40 ps for up to 80 um of
wire with one repeater, 20 ps for a fanout buffer (``inject_word`` feeds six
entries) and 20 ps of setup. On an output we count 50 ps of clock to output
and 85 ps for the wire and the pin buffer. With the 30 ps uncertainty either
side comes to less than 170 ps. The lane keeps 300 ps, which leaves room for the
clock offset between the levels and for hold buffers on the pin paths, and the
top gets the rest of the path's window. The window runs from the launching
edge to the capturing edge, and it is one ring period wherever one end is on
``clk_ring``.

=======================================  ===========  ============  =========  ================
Ports                                    Launched     Captured      Window     Lane's budget
=======================================  ===========  ============  =========  ================
``cfg_*``, ``rst_ring_n``                top, ring    lane, ring    1000       700
``eject_credit``                         top, mesh    lane, ring    1000       700
``inject_valid``, ``inject_word``,       top, mesh    lane, mesh    2000       1200 (2:1)
``rst_mesh_n``                                                      4000       3200 (4:1)
``eject_valid``, ``eject_word``          lane, mesh   top, ring     1000       700 (out)
``inject_ready``                         lane, mesh   top, ring     1000       700 (out)
``scan_en``, ``scan_in``, ``scan_out``   clk_ring                   1000       500 (50%)
=======================================  ===========  ============  =========  ================

``eject_valid`` and ``eject_word`` leave on ``clk_mesh`` but are captured at
the top by the next ring edge (the ejection SRAM's pins), and ``inject_ready``
feeds the transit queue's read enable on ``clk_ring``. Their output delays are
therefore given against ``clk_ring``, the clock that captures them. Input
delays are given against the launching clock.

The transit inputs are the exception to shallow logic: ``inject_valid``
decides the inject buffer's write pointer and ``inject_ready`` in the same
mesh cycle, about eight levels. With 1700 ps at the pin the first placed lane
missed by 20 ps there, so the lane keeps 800 ps of the mesh period and the
top, whose path is one flop and about 100 um of wire from the transit queue,
keeps 1200.

The top's 700 ps is ample for the short paths (about 100 um from the lane's
south edge to its ejection SRAM, plus 55 ps of SRAM setup), and it covers the
longest one, ``cfg_eject_mask`` from the route table at the west end to
``u_lane7`` about 650 um away.

Every minimum is 0. The lane meets hold for data that changes from its mean
clock arrival on, and hold at the lane's pins is the top's to meet with its
own delay cells. We keep it that way so as not to put hold buffers on some
800 pins of every lane.

In ``scan_shift`` both lane pins carry ``clk_ring`` at 10 ns with the same
edges, and every port gets half of that (5000), as at the top.

Crossings inside the lane
~~~~~~~~~~~~~~~~~~~~~~~~~

Timed alone, the lane sees both clocks arrive at its pins at the same time.
At the top they come over separate spines, which share nothing below the
root. The derates on the top's 350 ps of unshared spine cost 2 × 5% × 350 =
35 ps between the two pins, and we allow another 15 ps for the spines'
mismatch. The lane's own sets therefore add 50 ps of inter-clock uncertainty
on every path between ``clk_ring`` and ``clk_mesh``:

==================  ===============  ===============  =========
Check               ring to mesh     mesh to ring     Hold
==================  ===============  ===============  =========
func_r2             110              80               60
func_r4             170              80               60
scan_shift          350              350              60
==================  ===============  ===============  =========

The flat run across the hierarchy replaces this allowance with the real
spines.

Sign-off entries
~~~~~~~~~~~~~~~~

The lane's configuration states the budgets above so that sign-off holds the
set to them:

==========================================================  =================  =========================
``name``                                                    ``modes``          Budget
==========================================================  =================  =========================
``ring_*``                                                  func_r2, func_r4   in 0 to 0.52, out 0 to 0.54
``cfg_*``, ``rst_ring_n``                                   func_r2, func_r4   in 0 to 0.7
``eject_credit``                                            func_r2, func_r4   in 0.015 to 0.7
``eject_valid``, ``eject_word``, ``inject_ready``           func_r2, func_r4   out 0 to 0.7
``inject_valid``, ``inject_word``, ``rst_mesh_n``           func_r2            in 0 to 1.2
``inject_valid``, ``inject_word``, ``rst_mesh_n``           func_r4            in 0 to 3.2
``scan_*``                                                  func_r2, func_r4   50% in and out
``eject_credit``                                            scan_shift         in 0.015 to 5.0
every other port                                            scan_shift         50% in and out
==========================================================  =================  =========================

``eject_credit`` is the one input whose ``-min`` is not zero. The top drives
it straight from its credit flop, whose clock-to-output at FF is about 30 ps,
and the lane counts on half of that. With a zero ``-min``, the 60 ps hold
allowance between the spines asked the lane for more delay on this path than
its 1000 ps window left after the 700 ps input budget.

Crossing lists
--------------

``scripts/crossings.tcl`` lists every register pair between ``clk_ring`` and
``clk_mesh`` for one level, mode and corner, with the worst setup and hold
slack of each pair. It reads sign-off's layout and parasitics by default::

    LEVEL=lane MODE=func_r2 CORNER=SS openroad -no_splash -exit scripts/crossings.tcl

``DB``, ``SPEF``, ``SDC``, ``LANE_LIB`` and ``OUT`` point it elsewhere. Without
parasitics the clocks stay ideal. The list goes to
``build/crossings/r2m_LEVEL_MODE_CORNER.tsv`` as tab-separated columns:

================  ==========================================================
Column            Meaning
================  ==========================================================
``direction``     ``ring_to_mesh`` or ``mesh_to_ring``
``launch``        the launching register or SRAM
``capture``       the capturing pin (register ``D`` or SRAM pin)
``setup_ps``      worst setup slack of the pair
``hold_ps``       worst hold slack of the pair, or ``-`` where there is none
================  ==========================================================

For example::

    ring_to_mesh  u_eject_buffer.g_entry[0].word_q[3]$_DFF_P_  u_eject_buffer.eject_word[3]$_DFF_P_/D  745.2  40.7

Ports are left out, because the port budgets cover them. At the top a lane is
one instance, so its inner pairs appear in the lane's own list. Paths are
enumerated up to 256 for each capturing pin, and where a pin reaches that
count its other launching registers are found in its fan-in and timed one by
one. The script fails when a mode has no ``clk_ring`` or ``clk_mesh``, when
a register has no clock, when a direction has no pairs, or when a pair lacks
its setup or hold check. ``tests/cases/crossings_no_mesh_clock.sdc`` is a lane
set without ``clk_mesh`` that it must refuse.

Two steps make the shift mode listable. OpenSTA passes no rising edge through
an ICG whose ``SE`` or ``ENA`` is held at 1, which in ``scan_shift`` would
leave every register behind a gate unclocked. The script marks such pins as
rising only, which keeps the gate open without a constant. At the top,
``scan_shift`` has no ``clk_mesh``, so the script names the divider gate's
output ``clk_mesh`` as a combinational copy of ``clk_ring``. That only sorts
the registers into the two trees and changes no edge or latency.

Lists across the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~

A list of one level leaves out every path between a lane and the top. The
lists that chip integration receives are made across both levels instead.
``make handoff`` runs the flat sessions of *Checks across the hierarchy*
(``scripts/hierarchy_flat.sh`` with ``scripts/crossings_flat.tcl``) on the
final netlists and SPEFs of both levels, at SS and FF, and
``scripts/handoff_crossings.py`` then writes two files for each mode into
``build/handoff/crossings``. ``crossings_MODE.csv`` has one row for each
capturing pin and direction:

==========================================  ==============================================================
Column                                      Meaning
==========================================  ==============================================================
``direction``                               ``ring_to_mesh`` or ``mesh_to_ring``
``group``                                   the crossing group of the capturing register (below)
``capture_register``, ``capture_pin``       the capturing register or SRAM and its pin
``setup_launch_ss``, ``setup_ss_ps``        the register that launches the worst setup path at SS, and
                                            its slack
``hold_launch_ss``, ``hold_ss_ps``          the same for hold at SS
``setup_launch_ff`` to ``hold_ff_ps``       the same four at FF
==========================================  ==============================================================

``summary_MODE.csv`` gives, for each direction and group, the number of
capturing pins, how many have a negative slack, the worst setup and hold
slack at each corner and the pins where the worst setup and hold are found.
Both files name their generator, the commit and the netlists they were made
from. A line of the sessions' list that does not parse, or a pin that one
corner lists and the other does not, stops the hand-off. Negative slack does
not, because the hierarchy checks judge it.

=========================  ==================================================================
Group                      Capturing registers
=========================  ==================================================================
ejection SRAMs             pins of ``u_eq*.u_sram.u_macro``
transit SRAMs              pins of ``u_tq*.u_sram.u_macro``
queue heads                ``head_*`` registers of every queue
queue phase copies         ``u_eq*.u_phase``, ``u_tq*.u_phase``
ejection queues, other     the rest of ``u_eq*``
transit queues, other      the rest of ``u_tq*``
crossbar taps              ``u_xbar.tap[*]``
crossbar staging           the rest of ``u_xbar``
mesh port registers        ``u_port*``
allocators                 ``u_alloc*``
route table copies         ``route_copy[*]``
divider, APB               ``u_clock_div``, ``u_apb``
lane ring stop and so on   each unit of a lane (ring stop, packer, eject buffer, inject buffer,
                           unpacker, credit counter), ``u_lane*/u_ring_stop`` and so on
=========================  ==================================================================

A register that none of these names, such as one of a unit added later, is
put in a group named after its level and its first instance name, with
digits written as ``N``, so nothing is left out of the summary.

First figures
~~~~~~~~~~~~~

These come from early databases with ideal clocks and no parasitics, so they
are estimates. The lane is the placed database with scan (pairs: 1,554 ring to
mesh and 1,568 mesh to ring). The top is the synthesized netlist with the
lane's first timing view, which was written before the lane had a clock tree
(6,953 and 5,880 pairs).

=======================  ==============  ==============  ==============  ==============
Level, mode, corner      Ring to mesh,   Ring to mesh,   Mesh to ring,   Mesh to ring,
                         setup           hold            setup           hold
=======================  ==============  ==============  ==============  ==============
lane, func_r2, SS        479.2           31.0            462.1           27.7
lane, func_r2, FF        678.9           -12.4           688.3           -13.3
lane, func_r4, SS        419.2           31.0            462.1           27.7
lane, scan_shift, SS     9239.2          31.0            9192.1          27.7
top, func_r2, SS         289.8           69.9            430.3           35.0
top, scan_shift, SS      9349.8          79.9            9160.3          35.0
=======================  ==============  ==============  ==============  ==============

The lane's hold at FF misses by 13 ps before any hold repair, against the
60 ps that its sets ask for at a crossing.

What OpenSTA reports
--------------------

``check_setup`` in openroad is clean on the lane's functional sets. On the
top's functional sets it reports two things that are expected:

* ``rst_n`` and ``presetn`` have no input delay, and the first stages of
  their synchronizers count as unconstrained. Both are bounded by
  ``set_max_delay`` instead, which is how sign-off recognizes an asynchronous
  input.
* The 40 APB registers show two clocks, because OpenSTA's clock network
  ignores case analysis at the test clock mux. Their timing sees ``pclk``
  only.

In ``scan_shift`` plain OpenSTA leaves the registers behind every clock gate
unclocked (3,060 unconstrained endpoints in the lane, 5,817 at the top).
Sign-off times through the open gates, and so does the crossing script.
