Interface of r2m_top
====================

Selkirk-R2M joins one cluster ring to the mesh. Each of the eight ring stops
sits on one ring (four classes, two directions) and ejects flits bound for
the mesh, packs them two to a 256-bit word and hands the words to the top,
which queues them and sends them on two mesh ports. Words that arrive from the
mesh are queued per class, routed to the clockwise or counter-clockwise lane of
that class, unpacked and injected into free ring slots. This document gives
everything that can be seen at the ports and registers. The floorplan, clocking
and budgets are in the Selkirk-R2M specification.

Clocks and cycle numbering
--------------------------

``clk_ring`` runs at 1.0 GHz. ``clk_mesh`` is made inside the block by
gating ``clk_ring``, so every mesh edge is also a ring edge. The ratio
``R`` is 2 (``func_r2``) or 4 (``func_r4``). Ring ports are sampled and
driven on ``clk_ring``, mesh ports on ``clk_mesh`` and APB ports on
``pclk``, which is asynchronous to both.

In this document a *ring cycle* is the time between two ``clk_ring`` rising
edges, and a *mesh cycle* the time between two ``clk_mesh`` rising edges.
An input is *sampled in cycle n* when the rising edge that ends cycle ``n``
captures it. An output *appears in cycle n* when it is driven from the
rising edge that starts cycle ``n``.

Ports
-----

Ring interface, one per lane ``i`` = 0 to 7, on ``clk_ring``:

=========================  =====  =====  =====================================================
Port                       Dir    Width  Meaning
=========================  =====  =====  =====================================================
``ring{i}_in_flit``        in     124    flit of the slot arriving from the upstream stop
``ring{i}_in_tag``         in     12     tag of that slot (format below)
``ring{i}_out_flit``       out    124    flit of the slot leaving to the downstream stop
``ring{i}_out_tag``        out    12     tag of that slot
=========================  =====  =====  =====================================================

Lane ``i`` carries class ``i/2`` (0 request, 1 snoop, 2 response, 3 data) in
direction ``i%2`` (0 clockwise, 1 counter-clockwise).

Clock, reset and test:

==================  =====  =====  ==========================================================
Port                Dir    Width  Meaning
==================  =====  =====  ==========================================================
``clk_ring``        in     1      ring clock, 1.0 GHz; 100 MHz in scan shift
``div_sync``        in     1      divider phase pulse, one ring cycle wide, on ``clk_ring``
``rst_n``           in     1      core reset, active low, asynchronous assertion allowed
``scan_en``         in     1      scan shift enable
``test_mode``       in     1      opens the divider's gate and clocks the APB logic from ``clk_ring``
``scan_in``         in     20     scan chain inputs, west edge
``scan_out``        out    20     scan chain outputs, west edge
==================  =====  =====  ==========================================================

Mesh port ``p`` = 0, 1, on ``clk_mesh``:

=========================  =====  =====  =====================================================
Port                       Dir    Width  Meaning
=========================  =====  =====  =====================================================
``mesh{p}_tx_valid``       out    1      a word is sent to the router in this mesh cycle
``mesh{p}_tx_vc``          out    2      its virtual channel, equal to its class
``mesh{p}_tx_word``        out    256    the word
``mesh{p}_tx_credit``      in     4      one credit returned by the router per set bit, by VC
``mesh{p}_rx_valid``       in     1      the router sends a word in this mesh cycle
``mesh{p}_rx_vc``          in     2      its virtual channel (class)
``mesh{p}_rx_word``        in     256    the word
``mesh{p}_rx_credit``      out    4      one credit returned to the router per set bit, by VC
``mesh{p}_link_rst``       out    1      holds the router's port facing this block in reset
=========================  =====  =====  =====================================================

APB3 slave, on ``pclk``:

=================  =====  =====  ==========================================
Port               Dir    Width  Meaning
=================  =====  =====  ==========================================
``pclk``           in     1      APB clock, 100 MHz
``presetn``        in     1      APB reset, active low
``apb_psel``       in     1      select
``apb_penable``    in     1      access phase
``apb_pwrite``     in     1      write
``apb_paddr``      in     12     byte address; bits 1:0 are ignored
``apb_pwdata``     in     32     write data
``apb_prdata``     out    32     read data, zero when ``apb_pready`` is low or on an error
``apb_pready``     out    1      transfer done
``apb_pslverr``    out    1      transfer refused, valid with ``apb_pready``
=================  =====  =====  ==========================================

Every output is driven from a register or a constant. Outputs have defined
values in every cycle, including idle ones, as stated in each section below.

Formats
-------

Slot tag (12 bits):

=========  ===========  ===================================================================
Bits       Name         Meaning
=========  ===========  ===================================================================
0          valid        the slot holds a flit
6:1        dest         destination core, 0 to 63
7          reserved     the slot is reserved for flits from the mesh (see Reserved slot)
8          starved      the flit was refused once and a credit and an entry are held for it
11:9       user         passed unchanged on slots that the gateway does not fill
=========  ===========  ===================================================================

Mesh word (256 bits):

===========  =====================================================
Bits         Meaning
===========  =====================================================
123:0        flit 0
247:124      flit 1, zero when bit 249 is low
248          flit 0 valid (always 1 in a word that is sent)
249          flit 1 valid
255:250      destination core of both flits
===========  =====================================================

Route table entry (2 bits) for each destination core:

=====  =====================================================
Code   Target
=====  =====================================================
0      mesh port 0
1      mesh port 1
2      ring, clockwise lane of the word's class (``2c``)
3      ring, counter-clockwise lane of the word's class (``2c+1``)
=====  =====================================================

Every entry resets to 2 at power-on, so that no flit is ejected until
software marks a destination as served by a mesh port. A core reset alone
keeps the table.

Ring stop
---------

Normal operation
~~~~~~~~~~~~~~~~

A slot driven on ``ring{i}_in`` in cycle ``n`` appears on ``ring{i}_out`` in
cycle ``n+2``. The stop does exactly one of three things with it.

*Pass.* The slot leaves unchanged, with two exceptions: the stop may set the
``reserved`` bit on an empty slot (see Reserved slot), and may set the
``starved`` bit on a refused flit (see Refused flits).

*Eject.* A valid flit whose destination's route entry is 0 or 1 is ejected
when one of these holds:

* an open word to its destination has room for it, or
* a queue credit and a ratio-buffer entry are free, or two of each while a
  mark is outstanding and the flit does not carry it (see Refused flits).

An ejected slot leaves with ``valid`` and ``starved`` cleared. Its flit field,
``dest``, ``reserved`` and ``user`` bits leave unchanged.

*Inject.* When the stop holds a flit from the mesh, it writes it into a free
slot. A slot is free when it arrives empty or when its flit is ejected in the
same cycle. The injected slot leaves with the new flit, ``valid`` set, the
flit's ``dest``, ``starved`` and ``user`` cleared, and ``reserved`` as it
arrived or as just marked.

A flit that is not ejected stays on the ring and passes. The gateway keeps
the order of the flits that it accepts for each destination. A refused flit
loses its place behind later flits to the same destination.

Injection limit
~~~~~~~~~~~~~~~

After ``INJECT_LIMIT`` consecutive injections into unreserved slots, the stop
lets the next free unreserved slot pass empty and the count starts again. A
slot that passes for any other reason does not reset the count. A value of 0
means no limit. Injections into the reserved slot neither count nor are
limited. The count keeps running while the limit is 0 and is kept across a
write. After a write of a value other than 0 to ``INJECT_LIMIT``, the next
free unreserved slot therefore passes empty after at most that many further
injections.

Reserved slot
~~~~~~~~~~~~~

Each lane keeps one slot of its ring reserved for flits from the mesh, so
that two clusters whose rings are full of flits for each other still drain
each other's transit queues. Core stops must never fill an empty slot whose
``reserved`` bit is set, and must keep the bit when they consume a flit from
such a slot. The stop injects into the reserved slot whenever it holds a flit.

When no slot with ``reserved`` set has passed the stop for
``RESERVE_PERIOD`` ring cycles, the stop sets ``reserved`` on the next free
slot (one that arrives empty or whose flit it ejects), and may fill it at once
as the reserved slot. On a ring whose slots all arrive free and unreserved,
the marks therefore fall ``RESERVE_PERIOD`` + 1 ring cycles apart. Marking
free slots rather than empty ones matters under full load, where no slot may
arrive empty. ``RESERVE_PERIOD`` must exceed the ring's round trip. A shorter
value reserves a further slot on every period, and these marks stay until the
ring itself is reset, because the stop never clears ``reserved``. A value of
0 stops the marking.

Refused flits
~~~~~~~~~~~~~

Without care, a flit can meet a zero credit count on every round trip while
later flits take every returned credit. The stop therefore marks one refused
flit at a time.

When a flit is refused for want of a credit or a ratio-buffer entry, and no
mark is outstanding, the stop sets its ``starved`` bit and the mark becomes
outstanding. While a mark is outstanding, a flit without ``starved`` that
needs a new word is ejected only when at least two queue credits and two
ratio-buffer entries are free, so that one of each stays for the marked
flit. Otherwise it is refused and sets no mark. A flit with ``starved`` set
joins an open word for its destination, or else opens a word as soon as one
credit and one entry are free. Either way the mark is then no longer
outstanding. Only the last credit and entry are held back, because
a lane that refused every other flit would stand idle for most of each round
trip on a ring that takes longer to go round than its ratio buffer takes to
drain.

The mark also lapses when no flit with ``starved`` and a mesh-port route
entry has passed the stop refused for 255 ring cycles, because the marked flit
may have left the ring, so a flit decided 256 ring cycles after the last such
pass can be marked again. The stop judges the route by its own copy of the
eject mask. Each such flit that passes refused starts the 255 cycles
again, so a mark never lapses while its flit still circulates. A flit with
``starved`` whose route entry names a ring direction leaves with ``starved``
cleared. A flit with ``starved`` seen while no mark is outstanding makes the
mark outstanding again.

Core reset at the stop
~~~~~~~~~~~~~~~~~~~~~~

The slot registers have no core reset. While the core is in reset the stop
passes every slot unchanged, with no ejection, injection or marking, so that
traffic that only passes through is never lost. The stops see the core reset
two ring cycles after the rest of the ring logic. A slot sampled in the second
cycle after the core reset ends is handled normally. Counting the cycle in
which ``rst_n`` falls as cycle 0, every slot sampled from cycle 4 on is passed
unchanged.

Packing and the eject path
--------------------------

Each lane keeps up to two open words, each for one destination. An ejected
flit joins the open word of its destination as flit 1, which closes the word.
Otherwise it opens a word as flit 0, which takes one queue credit and one
ratio-buffer entry. If both open words are taken, the older one closes with
one flit to make room.

An open word with one flit also closes when it has waited ``PACK_WAIT`` ring
cycles without a partner, counted from the cycle after it opens (0 closes it
in the next cycle). Opening a word while both open words are taken needs a
free ratio-buffer entry for the new word. Closed words enter
the ratio buffer in the order they close, at most one per ring cycle. When
two would close in one cycle, the one closed by a timeout waits a cycle and
stays open meanwhile, so it can still take a partner.

Flits to two interleaved destinations therefore pair fully. Flits to three or
more interleaved destinations can travel one to a word, at half the flit rate.
A refusal can shift such a stream so that each flit meets the open word of the
flit three slots ahead and most flits pair again, so half the flit rate is the
lower bound.

The ratio buffer holds ``RATIO_DEPTH`` words (8), and the open words and a
closed word waiting to enter it count against that. The lane hands one word per
mesh cycle to its ejection queue. At 2:1 a lane can take one flit per ring
cycle indefinitely while its queue drains. At 4:1 a burst at one flit per ring
cycle to two destinations lasts until the ratio buffer fills, about four
flits for each entry beyond the two open words (25 flits from an idle lane at
a depth of 8), and flits are then refused as above.

Both ends of the link between a lane and its ejection queue are in the core
reset together, so each lane leaves reset with all 64 queue credits. The queue
returns one credit for each word that it sends on a mesh port. A credit
reaches the lane's counter at the second ring edge after the mesh edge at
which its word leaves the queue, so within one mesh cycle.

Mesh ports
----------

Transmit
~~~~~~~~

The block sends a word on ``mesh{p}_tx`` only with a credit for its VC. It
starts with no credits, so the router must return its buffer depth (at most
63 per VC) after ``mesh{p}_link_rst`` falls. Credits are counted from the
first mesh cycle after ``mesh{p}_link_rst`` falls. When ``mesh{p}_tx_valid``
is low, ``mesh{p}_tx_vc`` and ``mesh{p}_tx_word`` are zero.

A credit sampled at a mesh edge can be used for a word that leaves two mesh
edges later. A router that drives a credit ``d`` mesh cycles after the edge at
which it takes the word therefore sees each credit come back for reuse after
``d`` + 4 mesh cycles, and needs at least ``d`` + 4 buffers per VC to keep one
word per mesh cycle on one VC.

The VC of a word is its class. Each port's allocator takes the head words of
the ejection queues whose route entry names that port. It chooses round-robin
among the VCs that have a credit and a word, and round-robin between the two
lanes of the chosen VC. An ejection head whose entry names a ring direction is
sent on port 0 and sets ``ERROR.EJECT_ROUTE``.

Receive
~~~~~~~

A word on ``mesh{p}_rx`` is written to the transit queue of its VC. Each
transit queue holds 64 words, 32 credits for each port. When
``mesh{p}_link_rst`` falls, the block owes the router 32 credits on every VC
and returns none for 8 mesh cycles. From then on it returns one credit on a
VC in every mesh cycle in which it owes one there, so the first 32 go out as
``mesh{p}_rx_credit`` = ``4'b1111`` for 32 cycles. Each word that leaves a
transit queue adds one credit owed to its source port on its VC. The router
port must be out of reset and counting credits within 8 mesh cycles after
``mesh{p}_link_rst`` falls.

The route entry of the word's destination is read as the word is written,
and puts it on the list of lane ``2c`` (code 2) or ``2c+1`` (code 3) of its
class ``c``. The word joins that list one mesh cycle after it is written.
An entry that names a mesh port puts the word on the clockwise list and sets
``ERROR.TRANSIT_ROUTE``. Each lane takes the first word of its
own list as one or two flits in order (flit 0 first), and waits only while
its own inject buffer is full. Words from both ports on one VC in the same
mesh cycle are both written, port 0's first, so port 0's word leaves first
when both go to one lane.

Words for one destination leave in the order in which they were written. This
holds for the words of each source port and across both ports, as long as the
destination's route entry does not change while any of them is queued. Words
for different lanes keep no order between them.

A route-table write moves no word that is already queued. It applies to the
words sampled on ``mesh{p}_rx`` from the mesh edge at which it takes effect.
Words written before it stay on the old lane's list, so a later word for the
same destination can leave on the new lane first. Order for that destination
holds again once none of its words written before the change is queued. A
bit of ``TRANSIT_EMPTY`` reads 1 when its lane has no word in the transit
queue, counting a word that is written and waits for its list, so software
that needs the order can wait for the old lane's bit to read 1 once after the
write has completed.

A transit queue sustains one write and one read per mesh cycle at 2:1. Two
ports that send one class at full rate share one word per mesh cycle at 2:1
(a limit of one single-port SRAM per class). At 4:1 each lane's list gives one
word per mesh cycle, so the two ports reach full rate together when their
words are spread over both lanes. Credits bound every backlog, so no word is
dropped.

Both lanes of a class can take a word in the same mesh cycle. When both words
came from the same port, the block owes that port two credits on the VC and
returns them in two mesh cycles, one per cycle, like any other credit owed.

Link reset
~~~~~~~~~~

``mesh{p}_link_rst`` is high while the block's mesh logic is in reset.
Counting the cycle in which ``rst_n`` falls as cycle 0, it rises at the first
mesh edge that starts cycle 4 or a later cycle. It falls two mesh edges after
the one at which the core reset ends. The router must hold its port facing
this block in reset while it is high, and discard the words it holds from
this block, so that both ends clear their credits together. While it is
high the block sends nothing, returns no credits and ignores
``mesh{p}_rx_valid`` and ``mesh{p}_tx_credit``.

Clocking and the divider
------------------------

The divider counts ring cycles and opens the gate for one ring cycle in every
``R``, so each mesh rising edge is a ring rising edge. The ring edge that
samples ``div_sync`` high resets the count, so that the mesh edges fall at
that edge plus ``R``, ``2R`` and so on. A ``div_sync`` that agrees with the
running phase changes nothing. While the core runs, a ``div_sync`` that
disagrees sets ``ERROR.SYNC`` and is ignored, because a phase jump would
stretch a mesh cycle that is already under way on both sides of the link.

The divider's phase is valid once a ``div_sync`` pulse has set it with the
ratio in use. Power-on and a change of the loaded ratio make it invalid at
the first mesh edge of the core reset. A pulse seen while the core is in
reset sets the phase, unless it is sampled at or before the first mesh edge
of the core reset (up to ``R`` ring cycles into it, while the mesh links are
still up), during power-on or in the first three ring cycles after
``presetn`` rises.

The ratio comes from ``CTRL.RATIO`` through a two-flop synchronizer and is
loaded only while the core is in reset. ``STATUS.RATIO_LOADED`` reads back the
ratio in use. A ratio change is therefore written first and takes effect at
the next core reset.

``test_mode`` forces the divider's gate open, so ``clk_mesh`` equals
``clk_ring``, and switches the APB logic to ``clk_ring``. It is held low in
functional modes.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` passes through a two-flop synchronizer on ``clk_ring``. Counting
the cycle in which ``rst_n`` falls as cycle 0, the core reset starts at the
ring edge that starts cycle 3. When the synchronized reset ends and the
divider's phase is valid, the ring logic leaves reset at the next mesh edge,
the ring stops two ring cycles later (see Ring stop), and the mesh logic one
mesh cycle after the ring logic. Counting the cycle in which ``rst_n`` rises
as cycle 0, the core reset ends at the first mesh edge that starts cycle 3 or
a later cycle, once the phase is valid. If the phase is not valid (after
power-on, or when the core reset loaded a new ratio), the core stays in reset
until a ``div_sync`` pulse sets it. So ``div_sync`` must pulse at least once
after power-on and after each ratio change, and may pulse at any time,
before, during or after the reset.

During core reset:

* ring stops pass every slot unchanged (see Ring stop);
* mesh ports send nothing, return no credits and hold ``mesh{p}_link_rst``
  high;
* APB accesses to core registers complete with ``apb_pslverr`` and no effect;
* the APB registers (``CTRL``) keep their values.

Core reset clears the queues (the transit lists included), credits, open
words, ratio buffers and ``ERROR``. The configuration (``ROUTE``, ``INJECT_LIMIT``, ``PACK_WAIT``,
``RESERVE_PERIOD``) is kept, so traffic resumes after a core reset alone with
no software action.

APB reset
~~~~~~~~~

``presetn`` passes through a two-flop synchronizer on ``pclk``. An APB reset
alone leaves the core running with its configuration and traffic.
``CTRL.RATIO`` and the configuration registers are reset only at power-on
(below), so they survive either reset alone. An access in progress when
``presetn`` falls is abandoned, and the first access after ``presetn`` rises
completes normally.

Power-on
~~~~~~~~

Power-on is an overlap of ``presetn`` and the core reset that lasts at least
two ``pclk`` cycles and eight ring cycles, whichever of the two was asserted
first. ``CTRL.RATIO`` then resets to 0 (2:1), and the configuration registers
take their reset values. As at any core reset, the divider keeps its ratio and
phase until the first mesh edge of the core reset, when the mesh links go
down, and only then does power-on return the loaded ratio to 2:1 and make the
phase invalid. A ``presetn`` that falls later in a core reset is a power-on
from that point.

A shorter overlap is not allowed, and an APB reset alone must end at least
two ``pclk`` cycles before a core reset starts. The ring domain sees
``presetn`` through a synchronizer on ``clk_ring`` and the APB domain sees the
core reset through one on ``pclk``, so after a shorter overlap the two clock
domains can disagree, and ``CTRL.RATIO`` be reset without the configuration or
the reverse.

Registers
---------

Addresses are byte addresses of 32-bit registers. Bits not listed read 0 and
ignore writes.

========  ===================  ====  ========  ==========  ================================================================
Address   Name                 Bits  Access    Reset       Meaning
========  ===================  ====  ========  ==========  ================================================================
0x000     CTRL.RATIO           0     RW        0 (power)   0: ÷2, 1: ÷4; loaded at the next core reset
0x004     STATUS.RATIO_LOADED  0     RO                    ratio that the divider runs at
0x004     STATUS.CORE_RESET    1     RO                    1 while the core is in reset
0x010     INJECT_LIMIT         3:0   RW core   8 (power)   consecutive injections before a free slot passes; 0: no limit
0x014     PACK_WAIT            7:0   RW core   16 (power)  ring cycles an open word waits for a partner
0x018     RESERVE_PERIOD       7:0   RW core   64 (power)  ring cycles without a reserved slot before one is marked; 0: off
0x01C     ERROR.SYNC           0     W1C core  0           a ``div_sync`` disagreed with the running phase
0x01C     ERROR.EJECT_ROUTE    1     W1C core  0           an ejection head's entry named a ring direction
0x01C     ERROR.TRANSIT_ROUTE  2     W1C core  0           a word from the mesh was written while its entry named a mesh port
0x020     TRANSIT_EMPTY        7:0   RO core   0xFF        bit ``i``: no word for lane ``i`` in its transit queue (waiting
                                                           for its list, list, staging copy or head)
0x400+4d  ROUTE[d]             1:0   RW core   2 (power)   route entry for destination core ``d`` = 0 to 63
========  ===================  ====  ========  ==========  ================================================================

``CTRL`` and ``STATUS`` are in the APB clock domain and complete with no wait
state, except an access that starts in the first two ``pclk`` cycles after
``presetn`` rises, which waits until the APB logic leaves reset. The other
registers (*core* registers) are in the ``clk_ring`` domain and are reached
through a four-phase request and acknowledge crossing, so their accesses take
several ``pclk`` cycles (``apb_pready`` low meanwhile). An access to any other
address completes as ``CTRL`` and ``STATUS`` do, with ``apb_pslverr`` and no
effect. Writes to
``STATUS`` and ``TRANSIT_EMPTY`` complete normally and have no effect.

A core-register write is performed at a mesh edge, from one to three ring
cycles after the request has passed its synchronizer. The lanes use the new
value from these cycles, counted from that mesh edge:

========================  ======================================================
Register                  First use in the lanes
========================  ======================================================
``ROUTE[d]``              eject decision for the slot sampled in the second
                          ring cycle after the write (the queues' lookups use
                          the new entry from the write on)
``INJECT_LIMIT``          injection limit for the slot sampled in the third
                          ring cycle after the write
``RESERVE_PERIOD``        reserved-slot count compared with the new period for
                          the slot sampled in the third ring cycle after the
                          write
``PACK_WAIT``             open words' waits compared with the new value from the
                          third ring cycle after the write
========================  ======================================================

For example, with ``ROUTE[37]`` changed from 2 to 1 by a write performed at
the mesh edge that ends cycle ``n``, a flit for core 37 on ring 4 that is
sampled in cycle ``n+1`` passes and one sampled in cycle ``n+2`` is ejected.
The cycle of the mesh edge is not visible at the ports. Software sees the
write complete with ``apb_pready`` several ``pclk`` cycles later, by which
time every lane uses the new value.

A core-register access that starts while ``STATUS.CORE_RESET`` reads 1
completes with ``apb_pslverr`` and no effect. ``STATUS.CORE_RESET`` follows the
core reset through a two-flop synchronizer, so an access in the first few
``pclk`` cycles after the core reset ends may still be refused this way. A
core reset that starts during an access ends the access with
``apb_pslverr``; a write then may or may not have taken effect.

Where requests meet
-------------------

============================================  ===============================================================
Case                                          Outcome
============================================  ===============================================================
Both mesh ports send one class in one cycle   Both words are kept, port 0's first
Eject and credit return in one ring cycle     The flit may use a credit that arrives at that edge; none is lost
Route-table write against a lookup            Each lookup sees the whole old or the whole new entry; a write
                                              reaches the eject decode within 4 ring cycles of completing
Two open words of one lane                    Words leave in the order they close; order per destination holds
Timeout and partner in the same cycle         The partner joins and the word closes with two flits
Reserved slot and injection limit             The reserved slot is always used and never counted
``div_sync`` while the core waits for phase   That pulse sets the phase; the core leaves reset at the next mesh
                                              edge
Credit owed and a transit read in one cycle   Both are counted; the owed count rises and falls, none is lost
Both lanes of a class take words of one port  Two credits are owed on that VC and go out in two mesh cycles
Route-table write with words queued           Queued words keep their lane; words written after it take the
                                              new entry
============================================  ===============================================================
