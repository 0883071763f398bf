Protocol models
===============

The credit and ordering rules of the gateway are checked in four small
Murphi models, written from Interface of r2m_top before the RTL. Each model
keeps the rules as that specification states them, at the smallest sizes at
which requests still collide, and checks every reachable state.

* ``mesh_credit.m`` follows the messages between a lane, its ejection queue,
  the transit queue of its class and the two mesh routers, one step per mesh
  cycle, through link resets and core resets.
* ``gateway_pair.m`` joins two gateways whose clusters send only to each other
  in one class, to show what the reserved slot is for.
* ``ring_stop.m`` is the ring stop of one lane, one step per ring cycle, with
  the eject decode, credit counter, open words, ratio buffer, injection limit,
  reserved slot and starved mark.
* ``transit_lists.m`` is a transit queue that keeps one linked list per lane
  in its SRAM, written while that organisation is being designed.

A message or event that a state does not expect stops the run with an error,
and so does any counter that would leave its range. Ownership, data and order
are invariants checked in every state. Progress is checked with rumur's
``liveness`` properties, which require that from every reachable state some
path leads to a state where the property holds. Each model also has ``cover``
points for the corner cases it must reach, and a point that is never reached
fails the run, so a model cannot pass by missing the case it was written for.

Running the models
------------------

``make model`` runs seventeen configurations of the four models. It needs the
Debian package ``rumur`` and a C compiler, installs nothing, and stops with a
message if rumur is missing. Each run is the model with some constants
changed, written to ``build/model/NAME.m``. Rumur turns it into C, which is
compiled with ``cc -O2 -mcx16`` and run on two threads with a limit of five
minutes (40 minutes for ``stop_starvation_no_spare``, whose search needs about
77 million states). A run passes when it finds no error. The eight runs with an expected
message must stop with that error instead, which shows that the check they
carry can fail.

The table gives the figures of one ``make -j3 model`` at commit 6aebb47, which
took 26 min 34 s. Times are wall-clock seconds with three runs sharing the
machine. A run that stops counts the states explored until then, which varies
from one run to the next because two threads share the search.

==========================  ================  =========  =====================================================
Run                         States            Seconds    Result
==========================  ================  =========  =====================================================
mesh_outbound               3,413             <1         no error
mesh_inbound                1,895             1          no error
mesh_late_router            24                <1         stops: credit reaches a router port before it counts
pair_reserved               10,793            4          no error
pair_unreserved             453,142           126        stops: deadlock
stop_r2                     450,395           23         no error
stop_r4                     2,148,079         99         no error
stop_route_change           366,928           20         no error
stop_starvation             4,872,208         140        no error
stop_starvation_unmarked    438,148           8          stops: tracked flit refused too often
stop_starvation_no_spare    77,844,550        1457       stops: tracked flit refused too often
transit_r2                  301,296           65         no error
transit_r4                  282,456           68         no error
transit_route_unguarded     52,819            2          stops: word left ahead of an older word of its stream
transit_single_return       966               <1         stops: invariant "credits" failed
transit_stale_head          34                <1         stops: invariant "lists well formed" failed
transit_short_sram          135               <1         stops: word written without a free entry
==========================  ================  =========  =====================================================

The counts rise quickly with any size. A run that would pass five minutes is
cut down in the model's constants, not in its rules, and the sizes below are
the ones that fit.

Mesh credit model
-----------------

One step is one mesh cycle. Every decision reads the state at the start of
the cycle, and every word or credit sent in the cycle is taken by its
receiver at the end of it, as the ports sample them. The model holds one
class (one VC) and one lane. The lane hands the ejection queue at most one
word per mesh cycle whenever it has a queue credit. The queue sends its head
on the port that the word's destination routes to whenever that port has a
VC credit, so a head for a port without credits holds back words for the
other port. Each router takes our words into its buffer, forwards them when
it chooses and returns a credit for each. It also sends words to us with the
credits of its share of the transit queue. The transit head moves into the
lane's inject buffer, and the lane injects it when it chooses.

The core reset can be asserted in any cycle and released once both routers
have seen the link reset. The ring logic enters reset one mesh cycle before
the mesh logic. Both leave it in the same step, because the lane has no credit
to use until the mesh side starts. While ``mesh{p}_link_rst`` is high the
block ignores words and credits from the routers. A router still acts in the
first cycle of the link reset and clears its port at the end of it. After the
link reset falls, a router starts counting credits in a cycle of its choosing
up to ``ROUTER_LATE``, and returns its buffer depth one credit per cycle.

The model checks:

* credit ownership of all three loops in every running state. Lane credits,
  words in the ejection queue and initial credits still to come add up to the
  queue depth. The block's credits for a router, the router's buffered words
  and the credits it still owes add up to its buffer depth. A router's
  credits, its words in the transit queue and the credits the block still
  owes it add up to its share.
* data and order. One word of a stream is watched and every later word of
  the same stream is marked. The watched word must be held exactly once until
  it is delivered or dropped by a reset, and no marked word may be delivered
  before it. Outbound streams are per destination port, inbound streams per
  source port.
* unexpected messages. A word reaching a full queue or buffer, a word beyond
  a port's share, a credit reaching a router that is not counting, and any
  counter above its bound are errors.
* progress. From every state the traffic can drain with every credit back at
  its owner.

The two directions share nothing but the reset, so ``make model`` runs them
separately (``mesh_outbound`` and ``mesh_inbound``). Together they took 575,094
states and 113 s with a transit share of 2, and that share is too small to
reach a read during the initial credit return.

================================  =======================  =====
Quantity                          Design                   Model
================================  =======================  =====
Ejection queue depth              64 words                 3
Router buffer per VC              up to 63 words           2
Transit share per port            32 credits               3
Inject buffer                     ``RATIO_DEPTH`` words    1
Wait after link reset falls       8 mesh cycles            2
Latest router start               8 mesh cycles            2
Classes, lanes                    4, 8                     1, 1
================================  =======================  =====

What had to be decided:

* The lane counter can take two credits in one mesh cycle, an initial one and
  one for a word read in the same cycle. Reads start long before the 64
  initial credits are all returned, and a counter that takes one per cycle
  loses credits for good.
* The transit side keeps one count per port and VC of the credits it still
  owes, starting at 32 when the link reset falls. A word that leaves the
  transit queue adds to that count, and one credit leaves per mesh cycle once
  the wait is over. ``rx_credit`` has one bit per VC, so a credit for a read
  during the initial return cannot be sent at once and must not be dropped.
* The block ignores a credit on ``mesh{p}_tx_credit`` while the link reset is
  high. A router can still return one in the first cycle of the reset, and a
  block that counted it would hold one credit too many after the reset.
* The router's port empties its buffer of our words during the link reset. A
  router that kept them and still returned its full depth would overrun its
  buffer. This is a requirement on the router, like the 8-cycle start.

Left out: several classes and the allocator's choice among them, the second
lane of the class, packing (a word is one unit here), route-table changes, and
timing inside a mesh cycle. The ratio of the clocks does not enter, because
every rule here is counted in mesh cycles.

Gateway pair model
------------------

Two gateways each have both lanes of one class. Every ring has two slots, and
the cluster's own stops take every flit from the mesh and may fill any empty
unreserved slot with a flit for the other cluster. A gateway stop ejects such
a flit when its lane has a queue credit and injects a held flit into the slot
it frees or into an empty one. Each gateway sends at most one word per cycle
from either lane, and the receiver's route table picks the lane of each word
it takes. The transit queue is one FIFO for the class, so its head waits when
its lane still holds a flit. A word carries one flit here.

With one slot of every ring reserved from the start (``pair_reserved``) no
state is stuck and words keep crossing both ways. Without it
(``pair_unreserved``) rumur finds the deadlock in ten cycles, listed under
counterexamples. The cover point ``transit head waits on a full ring`` shows
that the reserved run does reach a transit head waiting on a ring full of
flits for the other cluster, and the progress check shows that it gets out.

The jam needs both lanes. An earlier version of this model with one lane per
gateway found no deadlock with queue and transit depths up to two, and the
reason is general. Every word a gateway sends returns a queue credit to the
lane that sent it, and that lane's next ejection frees a slot for its own
injection. The deadlock closes only when the transit head waits on one lane
while the credits go to the other.

================================  =======================  =====
Quantity                          Design                   Model
================================  =======================  =====
Ring slots per lane               cluster ring             2
Ejection queue depth              64 words                 1
Transit share of the sender       32 words                 2
Flits per word                    2                        1
================================  =======================  =====

Left out: the marking of the reserved slot (the ring stop model checks it),
the injection limit, packing, resets and the mesh routers between the two
gateways.

Ring stop model
---------------

One step is one ring cycle. Position 0 of the ring is the stop's input
register and position 1 its output register, so a slot takes two cycles
through the stop. The cluster's stops act on each slot just before it
reaches position 0 again. They take flits from the mesh, may fill an empty
unreserved slot with a flit for one of the mesh destinations, and in one run
may take a flit off the ring as a route-table change would.

At a mesh edge (every ``RATIO`` ring cycles) the ejection queue may send a
word, which returns a credit that the decode can use in the same ring cycle.
The queue returns one initial credit per mesh cycle after reset, the ratio
buffer hands its head to the queue, and a word of one or two flits may
arrive for injection. The decode then follows Ring stop and Packing and the
eject path of the specification:

#. A flit whose destination has an open word joins it, and the word closes
   with two flits.
#. Otherwise it needs a new word, which takes a credit and a ratio-buffer
   entry. A starved flit takes them whenever both are free. While a mark is
   outstanding, any other flit takes them only when two credits and two
   entries are free, so that one of each stays for the marked flit. A flit
   refused for want of a credit or an entry, with no mark outstanding, gets
   ``starved`` and sets the mark.
#. Opening a third word closes the older open word with one flit.
#. An open word times out after ``PACK_WAIT`` cycles and closes unless another
   word closes in the same cycle, in which case it waits a cycle and can still
   take a partner.
#. A free slot (arrived empty or emptied by this ejection) takes the held
   flit, subject to the injection limit unless the slot is reserved.

The model checks:

* credit ownership. The lane's credits, initial credits still to come, open
  words, ratio-buffer words and queue words add up to the queue depth, and
  open words plus ratio-buffer words stay within ``RATIO_DEPTH``.
* data and order. One flit made by the cluster is tracked. It must be held in
  exactly one place, on the ring or in the lane, until it reaches the queue, is
  lost in a core reset or is taken off by a route change. Flits to its
  destination accepted after it must not reach the queue before it.
* the injection limit. No more than ``INJECT_LIMIT`` free unreserved slots in a
  row leave the stop filled, so the cores downstream always get a slot.
* at most one reserved slot on the ring, and ``starved`` only on flits for the
  mesh.
* progress. From every state the tracked flit can leave the ring, and the
  mark can clear.
* starvation. In the starvation runs the queue sends a word at every mesh
  edge, and the tracked flit may be refused at most ``REFUSAL_LIMIT`` times.

=========================  =======================  ================  ================
Quantity                   Design                   General runs      Starvation
=========================  =======================  ================  ================
Ring slots                 cluster ring             3                 12
Mesh destinations          64                       3                 2
Ratio                      2 or 4                   2 and 4           4
Ejection queue depth       64                       4                 4
``RATIO_DEPTH``            8                        3                 3
``PACK_WAIT``              16                       1                 4
``INJECT_LIMIT``           8                        1                 1, no inbound
``RESERVE_PERIOD``         64                       4                 0
Mark timeout               255                      6                 255
=========================  =======================  ================  ================

``stop_r2`` and ``stop_r4`` carry everything, core resets included. The ring
keeps its slots through a reset while the lane is cleared, and a starved flit
left on the ring marks again afterwards. Displacement needs three entries and
a burst that finds them free, so it is reached only at 2:1. Refusal for want
of an entry with a credit to spare is reached only at 4:1. ``stop_route_change``
lets the cluster take flits off the ring and checks that the mark still
clears. The starvation runs are the case from Refused flits with a full
12-slot ring at 4:1. With the mark the tracked flit is refused at most six
times, so it leaves on its seventh pass at the latest (a limit of five fails).
Without the mark (``stop_starvation_unmarked``), or with the mark but without
the credit and entry kept for it (``stop_starvation_no_spare``), it is refused
without end. Under this steady drain a flit never finds a credit without an
entry, so the starvation runs do not need that cover point, which the general
runs reach.

What had to be decided:

* The reserved bit goes on the next free slot, which can be one just emptied
  by an ejection, and the stop may fill that slot at once as the reserved
  slot. Under full load the only free slots at the stop are those it empties
  itself. If the bit went only on a slot that leaves empty, a stop injecting
  into every free slot (``INJECT_LIMIT`` = 0) would never place it.
* Only words open at the start of a cycle age or time out, so ``PACK_WAIT`` = 0
  closes a word in the cycle after it opens. A timed-out word that waits a
  cycle stays open, and a partner arriving then joins it.
* Opening a word while two are open needs a free entry, although the
  displaced word already holds one. With the design's 6 entries this costs
  nothing, but a ratio buffer of 2 could not displace.
* A flit refused because a mark is outstanding does not set a mark. A starved
  flit that joins an open word clears the mark, as one that opens a word does.
* The ratio buffer hands its head to the queue at the mesh edge before the
  decode, so the entry it frees is usable in the same ring cycle.

Left out: the mesh side beyond the queue's word count, the order of flits
injected from the mesh, the two-cycle slot timing (fixed by construction),
``div_sync`` and ratio changes, and route changes other than taking a flit off
the ring. The starvation runs use two destinations and no inbound traffic,
because three destinations on a 12-slot ring did not finish in ten minutes.

Transit list model
------------------

This model is written for the transit queue that keeps one linked list per
lane in its SRAM, ahead of its RTL. A word from a mesh port is looked up in
the route table when it is written and is appended to the list of the lane
that its entry names, clockwise (lane 0 here) or counter-clockwise (lane 1).
Free entries are shared by the two lists. Each lane has a head register,
which an SRAM read loads from the front of its list, and a word leaves the
queue when its lane takes it from there. One step is one mesh cycle, and as in
the mesh credit model every decision reads the state at the start of the
cycle.

In each mesh cycle:

#. Each router that holds a credit may send one word to any destination. The
   words are written port 0's first, each to the lowest entry that was free at
   the start of the cycle.
#. A lane wants a read when its list holds a word and its head register is
   empty or taken in this cycle. At ÷4 every such lane reads. At ÷2 one of them
   reads, either one, and neither reads when both ports write.
#. Each lane takes its head or stalls, as it chooses.
#. A read frees its entry at the end of the cycle and adds one credit owed to
   the word's source port. Each port returns one owed credit per cycle.

Between cycles the route entry of a destination can change, and in the
passing runs only while no word to that destination is held in a list or a
head register. The core reset can be asserted at any time. It holds
``mesh{p}_link_rst``, so both routers clear their ports, and on its release
the block owes each router its full share. The wait after the link reset
falls is left to the mesh credit model.

The model checks:

* credits. A router's credits, the entries holding its words and the credits
  owed to it add up to its share whenever the core runs.
* the lists. Walking each list from its head reaches its tail after as many
  entries as its count, and every used entry lies on exactly one list. Every
  write finds a free entry.
* data and order. One word of a stream (source port and destination) is
  watched, and later words of that stream are marked. The watched word must
  be held exactly once, in a list or a head register, until it leaves or a
  reset drops it, and no marked word may leave before it.
* reset. While the core is in reset, the lists and head registers are empty
  and every entry is free.
* progress. From every state the watched word can leave, and the queue can
  drain with every credit back at its router. Lanes stall as they choose, so
  this shows that no state traps a word, not that the read arbiter is fair.

================================  =======================  =====
Quantity                          Design                   Model
================================  =======================  =====
SRAM entries per transit queue    64                       4
Credits per port                  32                       2
Destinations                      64                       2
Lanes of the class                2                        2
Ratio                             2 or 4                   2 and 4
================================  =======================  =====

These are the smallest sizes at which the lists collide. Two entries of one
port can be freed in one cycle only with a share of at least 2, and the SRAM
must then hold 4 entries, because with 3 the first write that finds them all
used fails the free-entry check (``transit_short_sram``). With the route-change
rule one destination never has words in both lists at once, so two
destinations are needed. Both passing runs reach every cover point that
applies at their ratio. At ÷4 these include both reads freeing two entries of
one port, both lists holding words and the two lists interleaved in the SRAM,
and at ÷2 a read waiting for the second write. A share of 1 with 2 entries
reached neither the double free nor an owed count above one. A share of 3 with
6 entries and, separately, three destinations had each explored about 3
million states when the five-minute limit stopped them, so neither is a
``make model`` run.

What had to be decided:

* At ÷4 both lanes can read words of one port in the same mesh cycle, and the
  port returns one credit per cycle. The owed count must take both. A count
  that takes one freed entry per cycle, as a port that returned each credit
  as its entry is freed would, loses a credit (``transit_single_return``). At
  ÷2 at most one entry is freed per cycle, so the count never rises above what
  is left of the initial return.
* When a list holds one word and that word is read in the cycle in which a
  word is appended to the same list, the new head is the pointer written in
  that cycle. Taken from the link flops as they were at the start of the
  cycle, the head points at the freed entry and the list is broken
  (``transit_stale_head``).
* An entry freed by a read is written again at the earliest in the next mesh
  cycle. Credits make this free of cost, because a credit for the entry
  leaves in the cycle after the read at the earliest. RTL that reuses an
  entry in the cycle that frees it must order the read before the write in
  the SRAM.
* Order per destination and source port now holds only within a lane. A
  route change sends later words of the destination to the other list, and
  they can leave ahead of words still queued in the first
  (``transit_route_unguarded``). The queued words that matter include the
  head registers, which the trace below uses, not only the SRAM. Software
  can only keep order if no word to the destination reaches the block
  between its check for an empty queue and the route-table write taking
  effect, so the traffic to that destination must be stopped at its sources
  first. Interface of r2m_top has no empty status for a transit queue yet.

Left out: the other classes and the crossbar, the lanes beyond their head
registers, flits within a word, ratio changes, the wait and late router start
after the link reset (both in the mesh credit model), and the order in which
words of the two lanes reach a core on the ring. Entries are allocated lowest
first. Another order changes which entries the lists take but not how many,
and no run tried one. Words from the two ports
in one cycle are kept in port order only when they go to the same lane.

Counterexamples
---------------

Each of these is a testbench case. The figures in a model trace are the
model's sizes, and each case is also given at the design's sizes.

Router that starts counting late (``mesh_late_router``). Link reset falls, the
block waits two cycles and returns its first transit credit in the third. A
router that has not started counting by the end of that cycle misses it and is
one credit short for good. One that starts in the third cycle still counts it.
At the design's sizes the first credit leaves in the ninth mesh cycle after
``mesh{p}_link_rst`` falls, so the specification's 8 cycles hold with one
cycle to spare. Testbench: a router model that starts counting in the eighth
cycle must end with 32 credits on every VC. No change to the specification is
needed.

Two gateways without the reserved slot (``pair_unreserved``). Both gateways
send from both lanes, and every word either one receives is routed to its
lane 0. After ten cycles each gateway's lane 0 ring is full of flits for the
other cluster and holds one flit from the mesh that it cannot place. Its
transit queue holds two more words for lane 0, both of its ejection queues are
full, and it has no mesh credit, because the other transit queue is full.
Testbench: route every class-3 destination of inbound words to the clockwise
lane, keep that ring full with flits for a mesh port, and withhold the tx
credits of class 3 on both ports, which is how the other gateway behaves once
it is jammed. With ``RESERVE_PERIOD`` = 64 the transit queue must still
drain through the reserved slot. With ``RESERVE_PERIOD`` = 0 it stops, which
is the expected outcome of that setting.

A refused flit without the mark (``stop_starvation_unmarked``). The 12-slot
ring is full at 4:1 with flits to two destinations, and the queue sends a word
at every mesh edge. Every credit is taken by the flit decoded in the cycle of
the mesh edge or the one after it. The tracked flit comes round every 12
cycles, always two cycles after an edge, when the count is back at zero and no
open word for its destination is left, and is refused on every pass.
Testbench: the same full ring at 4:1 with the ejection queue drained one word
per mesh cycle. Every refused flit must be ejected, no flit without
``starved`` may take the last free credit or entry while a mark is
outstanding, and the testbench prints the largest number of passes that a
flit needed (seven in the model).

A mark whose flit leaves the ring (found with the mark timeout removed from
``stop_route_change``). A flit to destination 0 is refused and marked. The
cluster then takes it off the ring, as a route-table change makes it a ring
destination. With no timeout the mark stays outstanding and every later flit
that needs a new word is refused from then on. The specification's 255-cycle
timeout handles this. Testbench: mark a flit, change its destination's route
to a ring direction, and check that ejection resumes at most 256 ring cycles
after the marked flit's last refused pass.

Four alternatives to the decisions above were tried as one-off edits of
``mesh_credit.m`` and each failed a check: a lane counter that takes one credit
per cycle (``queue credits``), a transit side that drops the credit of a word
read during the initial return (``transit credits``), a block that counts
credits during the link reset and a router that keeps its buffer over the link
reset (both ``router buffer credits``). They are not part of ``make model``.

Route change under a queued word (``transit_route_unguarded``, testbench case
``transit_route_overtake``). Destination 0 routes to the counter-clockwise
lane. Port 1 sends word A to destination 0, which the next cycle's read moves
into that lane's head register, where it waits because the lane stalls. In
the same cycle the route entry of destination 0 changes to clockwise and
port 1 sends word B to it. B goes to the clockwise list, is read a cycle
later, and the clockwise lane takes it while A still waits. Testbench: set
``ROUTE[d]`` = 3 for one destination of class 3, hold the counter-clockwise
lane's inject buffer full, send A to ``d`` on port 1, write ``ROUTE[d]`` = 2
once A is written, send B to ``d`` on port 1 and let the clockwise lane run.
The order checker must report B ahead of A. The same sequence with the traffic
stopped and the queue empty before the route write must pass.

Two entries of one port freed in one cycle (``transit_single_return``,
testbench case ``transit_double_free``). Both ports send a word to destination
0 (clockwise) in one cycle, so the clockwise list holds port 0's word and then
port 1's. Port 0's word is read into the clockwise head register, and port 1
sends a word to destination 1 (counter-clockwise) in the same cycle. In the
next cycle the clockwise lane takes its head, and both lanes read, each an
entry of port 1. A count that takes one of them leaves port 1 one credit short
for good. Testbench at ÷4: fill both lanes' head registers and stall both
lanes, send one word from port 1 to a clockwise and one to a
counter-clockwise destination of class 3, then release both lanes in the same
mesh cycle. Once the traffic stops, each router must hold 32 credits on VC 3.

Last word of a list read while a word is appended (``transit_stale_head``,
testbench case ``transit_append_on_last``). Port 1 sends two words to
destination 0 in consecutive mesh cycles while the clockwise lane is ready.
The first is read in the cycle in which the second is appended, and a head
taken from the old link points at the freed entry. Testbench, at both ratios:
send two words to one destination in back-to-back mesh cycles with its lane
ready, then a third after a gap. All three must leave in order, and the
queue must then be empty with 32 credits at each router.

SRAM smaller than both ports' shares (``transit_short_sram``, testbench case
``transit_full_share``). With 3 entries and 2 credits per port, both ports
send in two consecutive cycles and the fourth word finds no free entry. At the
design's sizes 64 entries hold exactly the two shares. Testbench: stall both
lanes of class 3 and let both routers spend all 32 credits on VC 3. All 64
words must be written, and after the lanes are released every word must leave
once, in order per destination and port.
