Selkirk-R2M integration notes
=============================

Each cluster's gateway sits between its cluster ring on the north edge and a
row of mesh tiles on the south edge, with APB and test access on the west
edge. It runs on the ring clock and divides its mesh clock itself. The chip
must therefore phase it to the mesh routers, reset it, give it routers and
core stops that keep the link rules, feed its supply grid and program it
before traffic starts. Ports, formats and registers are specified in
*Interface of r2m_top*, and the floorplan and clock plan in *Selkirk-R2M
specification*. Budgets and exceptions are derived in *Timing budgets and
exceptions*.

Outline and pins
----------------

The block is 861.408 by 143.640 um (6:1), with the cluster ring on the north
edge and the mesh tiles on the south edge. The outline grew from 772.956 by
129.600 um after the top's global routes overflowed below the lanes (run
record *Top routing, third run: route-table copies and a taller outline*),
and again when the lane was made larger for 58% utilization (run record
*Lane outline for 58%, setup ECO by threshold-voltage swaps, tenth run*).
Signals use M1 to M7, and nothing of the block's own routing is above M7
except the supply mesh on M8 and M9.

The pins are placed by the top's floorplan step from the lane's LEF, so
their exact positions are those of the hand-off LEF and database. By edge:

==================  ===============================================  =====  ===============================================
Edge                Ports                                            Layer  Position
==================  ===============================================  =====  ===============================================
north               ``ring{i}_*``                                    M5     each right above the lane pin it feeds, over
                                                                            lane ``i``
north, middle       ``div_sync``, ``clk_ring``, ``rst_n``            M5     within 1.5 um of the die's middle
                                                                            (x = 430.704 um), over the lane 3/4 channel
south               ``mesh0_*``                                      M5     from 112 to 2 um west of the middle
south               ``mesh1_*``                                      M5     from 2 to 112 um east of the middle
west                ``pclk``, ``presetn``, ``apb_*``,                M4     one row beside the SRAM row, from 2.16 um
                    ``test_mode``, ``scan_en``, every ``scan_in``           below its bottom to its top
                    and ``scan_out``
==================  ===============================================  =====  ===============================================

The east edge has no pins. Every test and APB port is on the west edge, so
the south edge carries the mesh ports alone.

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

``clk_mesh`` exists only inside the block. The routers run on the chip's own
divided clock, which must come from the same ``clk_ring`` source at the same
ratio and rise on the ring edges that ``div_sync`` marks. The block's
constraint sets declare ``clk_mesh`` as a generated clock on
``u_clock_div.u_mesh_gate.u_icg/GCLK``, and the chip's constraints time the
mesh ports against its own router clock in the same way.

The port budgets count from the mean clock arrival at the block's port
registers and not from the pin, so the chip's tree must deliver ``clk_ring``
to the neighbouring core stops and mesh routers with the latency that the
block's databases give. The specification allows at most 595 ps from the
``clk_ring`` pin to a register through both levels, and 714 ps for
``clk_mesh``. The tenth run measured 539.8 to 629.2 ps and 582.3 to 712.6 ps
at SS, so ``clk_ring`` misses at ``u_tq2``'s SRAM (run record *ECO stages,
slew stage and sign-off of the tenth top run*).

Both resets may be asserted asynchronously and are synchronized inside the
block. The flip-flops have synchronous resets, so the clocks must run while a
reset is held. The chip resets the two domains in this order:

=====================  ============================================================================
Case                   What the chip does
=====================  ============================================================================
power-on               assert ``presetn`` and ``rst_n`` in either order and hold both together for
                       at least 8 ``pclk`` cycles; release ``presetn``, set ``CTRL.RATIO`` if
                       needed, then release ``rst_n`` and pulse ``div_sync``
core reset alone       assert ``rst_n``; the configuration and ``CTRL`` are kept, traffic resumes
                       after release with no software action
APB reset alone        assert and release ``presetn`` while the core runs, at least 2 ``pclk`` cycles
                       before a core reset starts; the core keeps its configuration and traffic
ratio change           write ``CTRL.RATIO``, assert ``rst_n``, switch the routers, release ``rst_n``
                       and pulse ``div_sync`` at the routers' new phase
=====================  ============================================================================

A power-on resets ``CTRL.RATIO`` and the configuration (``ROUTE``,
``INJECT_LIMIT``, ``PACK_WAIT`` and ``RESERVE_PERIOD``). A shorter overlap
of the two resets than the interface's two ``pclk`` cycles is not allowed,
because the APB and ring domains see the
resets through synchronizers of their own and can then disagree, so that
``CTRL.RATIO`` is reset without the configuration or the reverse
(*Interface of r2m_top*, "Power-on"). The block's mesh clock keeps its ratio
and phase through a power-on until the mesh links go down at the first mesh
edge of the core reset, and only then returns to ÷2. A core reset alone
clears the queues, credits, open words, ratio buffers and ``ERROR``.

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

Note that a pulse sampled at or before the first mesh edge of a core reset,
up to ``R`` ring cycles into it, is ignored, which the specification lists as
a known limit. The divider moves neither ratio nor phase until the mesh ports
have entered reset, which they do at the first mesh edge of the core reset,
because until then a router can still take a word from the block. A
generator that pulses periodically, every
4 ring cycles or a multiple of 4 at the routers' phase, suits both ratios,
and a pulse lost in those first cycles is soon followed by one that counts. A
pulse that agrees with the running phase changes nothing. One that disagrees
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

``mesh{p}_link_rst`` rises at the first mesh edge of a core reset and falls
at a mesh edge after the core reset ends. While it is high the block ignores
``mesh{p}_rx_valid`` and ``mesh{p}_tx_credit``. A router port that is reset
on its own, without ``mesh{p}_link_rst``, leaves the credit counts at the two
ends apart. The chip must therefore reset a router port only through
``mesh{p}_link_rst`` or together with the gateway's ``rst_n``. The routers
change their ratio while their ports are held in link reset, which happens
during the gateway's core reset.

A credit that the block samples at a mesh edge is used for a word that leaves
two mesh edges later. A router that returns a credit ``d`` mesh cycles after
the edge at which it takes a word therefore needs at least ``d`` + 4 buffers
per VC to receive one word per mesh cycle on one VC.

Core stops
----------

The core stops on the cluster ring share the tag's ``reserved``, ``starved``
and ``user`` fields with the gateway (*Interface of r2m_top*, "Formats"). They
must:

* pass these fields unchanged on slots that they do not change
* never fill an empty slot whose ``reserved`` bit is set, and keep the bit
  when they take a flit out of such a slot, because the reserved slot is what
  drains the transit queues when two clusters' rings are full of flits for
  each other
* clear ``starved`` in the slots that they fill, since a flit carrying it is
  taken for the one flit that the gateway holds a credit for
* after a reset of the ring itself, leave a slot empty until a slot with
  ``reserved`` set has passed them, because the gateway marks only a slot
  that arrives empty or whose flit it ejects, and a ring filled with flits
  for the mesh while the lane has no queue credit would never get one

A core stop may take a flit with ``starved`` off the ring like any other. The
gateway's mark then lapses 255 ring cycles after the flit's last refused
pass, so a flit decided 256 ring cycles after that pass can be marked again.

The gateway's stop adds two ring cycles to the ring's round trip.
``RESERVE_PERIOD`` must exceed that round trip in ring cycles, so a ring of
more than 64 cycles needs a larger value than the reset one. A smaller value
is a known limit, because the stop then reserves a further slot on every
period and the marks stay until the ring itself is reset.

Order and rate
--------------

The chip may rely on the following, each measured or checked by the
testbench:

* A slot passes the gateway's stop in two ring cycles.
* The gateway keeps the order of the flits that it accepts for each
  destination, and words of one class from the mesh keep their order. When
  both mesh ports send one class in the same mesh cycle, port 0's word
  leaves first.
* At ÷2 a lane takes one flit per ring cycle for as long as its queue
  drains, and each mesh port sends one word per mesh cycle.
* A queue credit reaches the lane within one mesh cycle of its word leaving.
* No word is dropped, because credits bound every backlog.

The specification states these limits:

* Flits to three or more interleaved destinations travel one to a word in the
  worst case, at half the flit rate.
* At ÷4 a lane's burst at one flit per ring cycle lasts only until its eject
  buffer fills, about four flits for each entry beyond the two open words
  (25 flits at a depth of 8). Later flits are refused and circle the ring,
  and a refused flit loses its place behind later flits to the same
  destination.
* Two mesh ports that send one class share that class's transit queue. At
  ÷2 they reach 1.0 word per mesh cycle together, not 1.0 each. At ÷4 each
  of the class's two lanes drains its own list, and the ports reach about
  two words per mesh cycle together when their words are spread over both
  lanes.
* A route-table write applies to words written after it. Words for one
  destination that are already queued stay on the old lane, so order for
  that destination holds across the change only once they have left
  (``TRANSIT_EMPTY``, see *Programming*).
* A ``div_sync`` pulse sampled at or before the first mesh edge of a core
  reset is ignored, and a ``RESERVE_PERIOD`` below the ring's round trip
  leaves extra reserved slots.

Programming
-----------

At power-on, software brings the block up in this order:

#. Assert ``presetn``, and ``rst_n`` with it or after it, as above.
   ``CTRL.RATIO`` returns to 0 (÷2) and the configuration to its reset
   values.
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

The route table can be rewritten while traffic runs. A word from the mesh
takes its lane from the table as it is written into its transit queue, so a
change applies to the words written after it. To keep the order for a
destination that moves between the two lanes of a class, stop its traffic at
the sources, write the entry, and wait until the old lane's bit of
``TRANSIT_EMPTY`` reads 1 once. An ejection head whose entry now names a ring
direction leaves on port 0 and sets ``ERROR.EJECT_ROUTE``, and a word written
into a transit queue while its entry names a mesh port goes to the clockwise
lane and sets ``ERROR.TRANSIT_ROUTE``. To avoid both, move a destination
between the mesh and the ring only while no traffic for it is queued.

Each lane takes its configuration and ring reset from a copy beside it, one
ring cycle after the rest of the top. The interface (*Interface of r2m_top*)
gives the first cycle in which each register write takes effect in a lane.

Test
----

In operation ``test_mode`` and ``scan_en`` are held low, and the chip drives
both as static test controls. For scan shift both are high and ``clk_ring``
runs at 100 MHz. ``test_mode`` opens the divider's gate and clocks the APB
logic from ``clk_ring``, so ``pclk`` is not needed in test, and ``scan_en``
also opens the ratio buffers' entry gates. Every chain then shifts on the
``clk_ring`` pin. Note that every stage inverts, because the scan flip-flop
has only a ``QN`` output, so a chain of odd length delivers its input
inverted.

================  ===================================  ================  =================
Chains            Flops                                Clock in shift    Clock in operation
================  ===================================  ================  =================
``2k``            lane ``k``, ``clk_ring`` (2,980)     ``clk_ring``      ``clk_ring``
``2k+1``          lane ``k``, ``clk_mesh`` (2,307)     ``clk_ring``      ``clk_mesh``
16                top, ``clk_ring`` (958)              ``clk_ring``      ``clk_ring``
17, 18            top, ``clk_mesh`` (2,380 each)       ``clk_ring``      ``clk_mesh``
19                top, APB (40)                        ``clk_ring``      ``pclk``
================  ===================================  ================  =================

The lengths are those of the tenth run's final databases (run record *ECO
stages, slew stage and sign-off of the tenth top run* for the top); the
hand-off carries each level's chain report with the order of every chain. In
operation each chain's ports count their budgets from the clock of its flops.

Each lane chain has a head flop beside its ``scan_in`` and a tail flop
beside its ``scan_out`` on the west edge, each clocked from the chain's own
clock, so the long wire to a far lane runs flop to flop in a whole cycle of
that clock. Each lane chain is therefore two flops longer than the lane's
own chain in the table, and a lane chain's ports have ordinary port-to-flop
budgets. The hand-off's chain reports give the order of every chain.

A scan shift leaves every register with unrelated values, the route table's
four copies included, and the copies then differ from each other. Before
traffic starts again, reset the block at power-on (see "Clocks and resets")
or write every ``ROUTE`` entry and the limits.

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
block. The constraint sets take their port delays from ``at_mean_arrival``,
which the sign-off tool's ``sdc.tcl`` defines, so a chip flow that reads them
needs that file or its own definition of the procedure.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The top's cells sit on M1
and M2 rails, with M5 straps at a ninth of the lane pitch (a pair in the
middle of every channel) and M5 straps over each SRAM to pick up its M4
supply pins. An M8 and M9 mesh of strap pairs (1.6 um wide, 2.4 um apart)
every 20 um stacks down to all of them, and each lane brings its supply up to
M5 pins that the M8 straps reach through stacked vias. The M9 straps are the
block's supply pins, and M6 and M7 carry no supply.

Static IR drop is limited to 3% per rail from the feed points to the cells,
2% in the top and 1% in a lane. Sign-off feeds each level at its supply pins
on their highest layer, the top at its M9 straps and the lane at its M5
pins. The specification assumes bumps of each rail on the M9 straps, 50 um
apart, so a coarser bump map over the block needs a new drop analysis. The
drop in the package and the bumps is the chip's. Each SRAM is counted at
3 mW (36 mW for the twelve) on top of what its Liberty view states, an
assumption until the real memory's figure replaces it.

The tenth run's top dropped 1.82% on VDD (12.7 mV) and 1.62% on VSS
(11.3 mV), with a workload power of 112.93 mW (run record *ECO stages, slew
stage and sign-off of the tenth top run*). The lane dropped 0.11% on VDD in
its second sign-off run, on its earlier outline (run record *Lane, second run
to GDS and its sign-off*). The drop through both levels together has not
been analysed.

Timing views and what they leave out
------------------------------------

The top is signed off with each lane as a block, timed by the lane's Liberty
view of the corner, and the lane is signed off alone with its own constraint
sets, which stand in for the top with budgets. Chip timing can use the same
split: the lane's LEF and Liberty for the eight copies, the top's netlist and
SPEF for the rest. The lane's views are written from its routed database,
each corner in a session of its own, from the ``func_r2`` set without its
driving cell, so each view carries one corner's delays and its clock
latency. Such a view leaves out every path inside a lane. For timing that
sees them, read both final netlists and link the top, then read the top's
SPEF once and the lane's SPEF once for each copy (``read_spef -path u_lane0``
and so on), as the project's flat sessions do.

These figures are estimates:

* Every path to or from an SRAM, because ``fakeram7_64x256`` has a typical
  Liberty view only (218 ps clock to output, 50 ps setup and hold). It is
  timed at every corner from that view, with 10% derates in place of 5%.
* The SRAMs' power (3 mW each, assumed) and so the IR drop near them.
* The top's own sign-off slack at the lane pins, which rests on the lane's
  timing view, and the lane's slack at its pins, which rests on its budgets.
* Every figure of the lane's abstract: its LEF obstructions are bloated over
  the occupied layers, and its Liberty arcs are one corner each.

Sign-off of one level does not see the paths that run from a lane through the
top, the clock trees from the ``clk_ring`` pin down to a lane's registers, or
the layout figures set for the partitions. The project's hierarchy checks
measure these on the final databases of both levels (*Checks across the
hierarchy*): flat timing in every mode at SS and FF, insertion delay and skew
through both levels, the crossing lists, the lane's utilization, the
channels and the SLVT share. On the tenth run they missed flat setup by
33.4 ps (APB configuration registers into lane 7), flat ``scan_shift`` hold
by 1.2 ps and the insertion and skew limits (run record *ECO stages, slew
stage and sign-off of the tenth top run*). Static IR drop through both
levels is not among them.

Hand-off views
--------------

``make handoff`` copies the views from the final databases into
``build/handoff/`` and checks each on the way. It is the last step of ``make
signoff``. A missing input stops it with the file's name, and the manifest
(``manifest.csv``, with the size and SHA-256 of every file) is written only
once every part is in place.

==================  ===============================================  ====================================================
Folder              Files                                            Notes
==================  ===============================================  ====================================================
``r2m_lane``        ``r2m_lane.gds``, ``.lef``, ``_ss.lib``,         the lane's abstract for the eight copies, its GDS,
                    ``_tt.lib``, ``_ff.lib``, ``.v``, ``.spef``,     final netlist and SPEF, the three constraint sets
                    ``.odb``, ``r2m_lane_MODE.sdc``,                 and the order of its two chains
                    ``r2m_lane_scan_chains.txt``
``r2m_top``         ``r2m_top.gds``, ``.v``, ``.spef``, ``.odb``,    the GDS with the lanes merged and each SRAM an
                    ``r2m_top_MODE.sdc``,                            empty ``fakeram7_64x256`` cell; the netlist holds
                    ``r2m_top_scan_chains.txt``                      eight ``r2m_lane`` instances
``constraints``     the six sets as signed off, ``exceptions.csv``   every exception with its reason and assertions
``crossings``       ``crossings_MODE.csv``, ``summary_MODE.csv``     every ring-to-mesh and mesh-to-ring path across
                                                                     the hierarchy at SS and FF, and the worst by group
==================  ===============================================  ====================================================

The SPEF of each level is the final stage's single extraction, which serves
every corner, because the kit has one set of extraction rules. The top's
GDS is checked to hold the lane's current layout in each of its eight lane
instances. The kit has no layout for ``fakeram7_64x256``, so the chip's GDS
merge must supply the real memory under that cell name, and chip simulations
use the project's model of the SRAM (``model/fakeram7_64x256.sv``) until the
real memory's model replaces it.

The hand-off has no abstract of the top itself (LEF and Liberty). A chip
flow that needs one must have it written from the top's final database.
