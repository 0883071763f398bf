Selkirk-R2M integration notes
=============================

Each cluster's gateway sits between its cluster ring on the north edge and a
row of mesh tiles on the south edge, with APB and test access on the west
edge. It runs on the ring clock and divides its mesh clock itself. The chip
must therefore phase it to the mesh routers, reset it, give it routers and
core stops that keep the link rules, and program it before traffic starts.
Ports, formats and registers are specified in *Interface of r2m_top*, and the
floorplan and clock plan in *Selkirk-R2M specification*.

Clocks and resets
-----------------

=============  ================  ===========================================================
Pin            Edge              What the chip supplies
=============  ================  ===========================================================
``clk_ring``   north, middle     1.0 GHz in operation, 100 MHz in scan shift
``div_sync``   north, middle     a pulse one ring cycle wide, synchronous to ``clk_ring``
``rst_n``      north, middle     core reset, active low, held for at least 16 ring cycles
``pclk``       west              100 MHz, at any phase to ``clk_ring``
``presetn``    west              APB reset, active low, held for at least 4 ``pclk`` cycles
=============  ================  ===========================================================

Both resets may be asserted asynchronously and are synchronized inside the
block. The flip-flops have synchronous resets, so the clocks must run while a
reset is held. Any overlap of the two resets is a power-on, which resets
``CTRL.RATIO`` and the configuration (``ROUTE``, ``INJECT_LIMIT``,
``PACK_WAIT`` and ``RESERVE_PERIOD``). At power-on the chip holds both resets
together for at least 8 ``pclk`` cycles, so that the overlap is seen through
the synchronizers of both domains. A core reset alone keeps the
configuration and clears the queues, credits, open words, ratio buffers and
``ERROR``.

The chip's clock tree must deliver ``clk_ring`` to the neighbouring core
stops and mesh routers with the latency that the block's Liberty view gives
for its clock pin, because the port budgets count from the clock's arrival at
the block's port registers and not from the pin. Inside the block that
latency is at most 595 ps for ``clk_ring`` and 714 ps for ``clk_mesh``.

``clk_mesh`` exists only inside the block. The routers run on the chip's own
divided clock, which must come from the same ``clk_ring`` source at the same
ratio and rise on the ring edges that ``div_sync`` marks. The chip's
constraints time the mesh ports against such a clock. The block's constraint
set for each mode shows how ``clk_mesh`` is declared there, as a generated
clock on ``u_clock_div/u_mesh_gate/u_icg/GCLK``.

Divider sync
------------

``div_sync`` is timed like the ring ports (450 ps). The ring edge that
samples it high must be a mesh edge of the routers, so the chip's sync
generator is phased to the routers' dividers. For example, at ÷4 with the
routers' mesh edges on ring edges 0, 4, 8 and so on, the pulse is driven
after edge 7 and sampled high at edge 8.

The divider keeps a phase-valid flag. Power-on and a change of the loaded
ratio clear it, and a ``div_sync`` pulse during core reset sets it. While the
flag is set, the core leaves reset at the next mesh edge after the
synchronized ``rst_n`` rises, with no pulse needed. While it is clear, the
core stays in reset, with the mesh links held down, until a pulse arrives.
The chip must therefore pulse ``div_sync`` at least once after power-on and
after each ratio change, and it may pulse at any other time.

Note that a pulse sampled in the first ``R``-1 ring cycles of a core reset is
ignored. This is a known limit. The divider moves neither ratio nor phase
until the mesh ports have entered reset, which they do at the first mesh edge
of the core reset, because until then a router can still take a word from the
block. A generator that pulses periodically, every 4 ring cycles or a multiple
of 4 at the routers' phase, suits both ratios, and a pulse lost in those
first cycles is soon followed by one that counts.
A pulse that agrees with the running phase changes nothing. One that disagrees
while the core runs sets ``ERROR.SYNC`` and is ignored.

Mesh routers
------------

The router port facing each mesh port of the block must:

* hold itself in reset, with its credits cleared and the words it holds from
  the block discarded, while ``mesh{p}_link_rst`` is high
* be out of reset and counting credits within 8 mesh cycles after
  ``mesh{p}_link_rst`` falls, because the block then starts returning the 32
  credits per VC that it owes, one per VC in each mesh cycle
* return its receive depth, at most 63 per VC, on ``mesh{p}_tx_credit`` only
  after ``mesh{p}_link_rst`` has fallen, because credits returned while it is
  high are not counted
* send a word only with a credit for its VC, and use the word's class as its
  VC

``mesh{p}_link_rst`` rises at the first mesh edge of a core reset. While it
is high the block ignores ``mesh{p}_rx_valid`` and ``mesh{p}_tx_credit``. A
router port that is reset on its own, without ``mesh{p}_link_rst``, leaves
the credit counts at the two ends apart. The chip must therefore reset a
router port only through ``mesh{p}_link_rst`` or together with the gateway's
``rst_n``. The routers change their ratio while their ports are held in link
reset, which happens during the gateway's core reset.

Core stops
----------

The core stops on the cluster ring share the tag's ``reserved``, ``starved``
and ``user`` fields with the gateway (*Interface of r2m_top*, "Formats"). They
must:

* pass these fields unchanged on slots that they do not change
* never fill an empty slot whose ``reserved`` bit is set, and keep the bit
  when they take a flit out of such a slot
* clear ``starved`` in the slots that they fill

The gateway's stop adds two ring cycles to the ring's round trip.
``RESERVE_PERIOD`` must exceed that round trip in ring cycles, so a ring of
more than 64 cycles needs a larger value than the reset one. A smaller value
is a known limit, because the stop then reserves a further slot on every
period and never clears the marks.

Programming
-----------

At power-on, software brings the block up in this order:

#. Assert ``rst_n`` and ``presetn`` together, as above. ``CTRL.RATIO``
   returns to 0 (÷2) and the configuration to its reset values.
#. Release ``presetn``. For a mesh at ÷4, write ``CTRL.RATIO`` = 1 while
   ``rst_n`` is still low. ``CTRL`` and ``STATUS`` answer during core reset.
#. Release ``rst_n``. The core leaves reset once ``div_sync`` has pulsed, as
   described under "Divider sync". Poll ``STATUS.CORE_RESET`` until it reads
   0, and check ``STATUS.RATIO_LOADED``.
#. Write ``ROUTE[d]`` = 0 or 1 for each core behind mesh port 0 or 1, as
   dimension-order routing decides. The entries of the cluster's own cores
   stay at 2 (clockwise), or are set to 3 where the counter-clockwise way is
   shorter.
#. Change ``INJECT_LIMIT``, ``PACK_WAIT`` and ``RESERVE_PERIOD`` if their
   reset values do not suit.

Nothing is ejected before step 4, because every entry resets to a ring
direction. Core-register accesses before ``STATUS.CORE_RESET`` reads 0 end
with ``apb_pslverr`` and have no effect.

A ratio change is written to ``CTRL.RATIO`` first and takes effect at the
next core reset. Hold ``rst_n`` low, switch the routers to the new ratio,
then release ``rst_n``. The core stays in reset until ``div_sync`` pulses at
the routers' new phase. The route table and the limits survive the core
reset, so only step 3 is repeated.

The route table can be rewritten while traffic runs. Words already queued for
a destination that moves between the mesh and the ring are still sent, but an
ejection head whose entry now names a ring direction leaves on port 0 and sets
``ERROR.EJECT_ROUTE``, and a transit head whose entry names a mesh port goes
to the clockwise lane and sets ``ERROR.TRANSIT_ROUTE``. To avoid both, move a
destination only while no traffic for it is queued.

Test
----

In operation ``test_mode`` and ``scan_en`` are held low. For scan shift both
are high and ``clk_ring`` runs at 100 MHz. ``test_mode`` opens the divider's
gate and clocks the APB logic from ``clk_ring``, so ``pclk`` is not needed in
test. The 20 chains run from ``scan_in[n]`` to ``scan_out[n]``, numbered as in
*Selkirk-R2M specification*, "Scan". Note that every stage inverts, because
the scan flip-flop has only a ``QN`` output.

The ports of chains 16 to 19, ``scan_en`` and ``test_mode`` are on the west
edge. The lanes' ports ``scan_in[0..15]`` and ``scan_out[0..15]`` are on the
south edge, each lane's four under that lane (lanes 3 and 4 just outside the
mesh ports' span), so the chip must route 32 scan wires to the south edge
beside the mesh ports. In operation chains 16, 17 and 18 and the lanes' chains
count their budgets from the clock of their flops, and chain 19 from ``pclk``.

A scan shift leaves every register with unrelated values, the route table's
four copies included, and the copies then differ from each other. Before
traffic starts again, reset the block at power-on (``rst_n`` and ``presetn``
together) or write every ``ROUTE`` entry and the limits.

Outline
-------

The block is 861.408 by 143.640 um (6:1), with the cluster ring on the north
edge and the mesh tiles on the south edge. The outline grew from 772.956 by
129.600 um after the top's global routes overflowed below the lanes (run
record *Top routing, third run*), and again when the lane was made larger for
58% utilization. The pins by edge are listed in
*Selkirk-R2M specification*, "Floorplan".

Port budgets, drivers and loads
-------------------------------

The budget is the time that the chip may use outside the block, in and out,
counted from the mean arrival of the clock at the block's port registers.

======================================  =====================  ====================================================
Ports                                   Clock                  Budget outside the block
======================================  =====================  ====================================================
``ring{i}_*``, ``div_sync``             ``clk_ring``           450 ps
``mesh{p}_*``                           ``clk_mesh``           40% of the mesh period (800 ps at ÷2, 1.6 ns at ÷4)
``apb_*``                               ``pclk``               5 ns
``scan_en``, ``scan_in``, ``scan_out``  ``clk_ring`` in test   50% of the period (5 ns)
``scan_in``, ``scan_out`` in operation  each chain's clock     50% of that clock's period
======================================  =====================  ====================================================

``rst_n`` and ``presetn`` are asynchronous and ``test_mode`` is static. Each
input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and each output to
drive 10 fF. A longer wire or a weaker driver needs a buffer next to the
block.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its static IR-drop limit
of 3% per rail covers the drop from the bumps to the cells (2% in the top,
1% in a lane), with each SRAM counted at 3 mW. That limit assumes bumps of
each rail on the block's M9 straps, 50 um apart. A coarser bump map over the
block needs a new drop analysis, and the drop in the package and the bumps is
the chip's.

Hand-off views
--------------

``make views`` writes the views into ``build/handoff/``:

=========  ============================  ==============================================
View       Files                         Notes
=========  ============================  ==============================================
GDS        ``r2m_top.gds``               lanes merged in, each SRAM an empty
                                         ``fakeram7_64x256`` cell
LEF        ``r2m_top.lef``               abstract of the top
Liberty    ``r2m_top_SS.lib``            one per corner, serving both functional modes
           ``r2m_top_FF.lib``
netlist    ``r2m_top.v``                 final netlists, the top holds eight
           ``r2m_lane.v``                ``r2m_lane``
SPEF       ``r2m_top_SS.spef``           one per corner and level, the lane's read
           ``r2m_top_FF.spef``           once per copy (``-path u_lane0`` and so on)
           ``r2m_lane_SS.spef``
           ``r2m_lane_FF.spef``
SDC        ``r2m_top_func_r2.sdc``       the block's constraint set of each mode
           ``r2m_top_func_r4.sdc``
           ``r2m_top_scan_shift.sdc``
=========  ============================  ==============================================

The kit has no layout for ``fakeram7_64x256``, so the chip's GDS merge must
supply the real memory under that cell name. Each Liberty view is written in
a session of its own, from the ``func_r2`` constraints without a driving cell,
so that its arcs hold one corner's delays and no input driver. The ratio
changes only the periods, which the chip's constraints set. The same folder
also receives the lane's abstract (``r2m_lane.lef``, ``r2m_lane_SS.lib``,
``r2m_lane_FF.lib``), both databases (``r2m_lane.odb``, ``r2m_top.odb``) and
the crossing list of each mode and corner. Chip simulations use the project's
model of the SRAM (``model/fakeram7_64x256.sv``) until the real memory's
model replaces it.
