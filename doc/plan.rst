Majorca-RS specification
========================

Majorca-RS is one quadrant of the ring interconnect of a 32-core server
processor, built in ASAP7 for a 1.2 GHz ring clock. The quadrant holds four
ring stops and one bridge stop on one ring, and a registered link from the
bridge to the mirror quadrant on the other ring. The chip places eight copies,
four on each ring. This document is the specification: protocol, units,
registers, floorplan, clocking and the budgets derived from them. Port and
register tables that verification works from are in the interface document
(Majorca-RS interface).

Ring and stop numbering
-----------------------

Each ring has 24 stops (``RING_STOPS``), numbered 0 to 23 in the eastbound
direction. Quadrant ``q`` owns stops ``6q`` to ``6q+4`` in the order stop 0,
stop 1, bridge, stop 2, stop 3. Stop ``6q+5`` is a memory-controller or I/O
stop outside the quadrant. The bridge stops of a ring are therefore 2, 8, 14
and 20.

A node is named by six bits: the ring number in bit 5 and the stop number in
bits 4 to 0. The quadrant reads its ring and base stop from ``strap_ring``
and ``strap_base``. The top registers the straps every cycle, with no reset,
and sends each ring stop its node number on ``stop_id``:

=========== ========== ==============
Instance    Position   Stop number
=========== ========== ==============
u_stop0     0          base
u_stop1     1          base + 1
bridge      2          base + 2
u_stop2     3          base + 3
u_stop3     4          base + 4
=========== ========== ==============

Lanes and hop timing
--------------------

A ring has four lanes: the data layer and the address layer, each eastbound
(``eb``, toward higher stop numbers) and westbound (``wb``). Every stop has
one outgoing flit register per lane. A flit moves exactly one hop per cycle:
the flit in a stop's outgoing register in cycle ``c`` is seen at the next
stop's input in cycle ``c`` and, if passed on, sits in that stop's outgoing
register in cycle ``c+1``. A flit on the ring is never stalled.

Each lane carries these fields between stops:

========= ===== =====================================================
Field     Bits  Meaning
========= ===== =====================================================
valid     1     the slot holds a flit
flit      320   data layer payload (256 data, 32 byte enables, 32 header)
flit      80    address layer payload
dest      6     final destination node (ring bit and stop)
src       5     the stop that injected the flit on this ring
eject     1     the receiving stop ejects this flit
========= ===== =====================================================

The payload is carried unchanged. The ejecting stop on this ring, the
*target*, is ``dest[4:0]`` when ``dest[5]`` is this ring, and otherwise the
bridge nearest to ``src``: ``bridge(s) = 6*floor(((s+1) mod 24)/6) + 2``.
Each stop computes ``eject`` for the next stop when it registers a flit, so the
receiving stop decides on a single bit. A stop ejects every flit whose
``eject`` bit is set and passes every other flit unchanged.

The direction of a flit is chosen at injection from the eastbound distance
``d = (target - self) mod 24``: eastbound when ``d`` is 1 to 12, westbound
(distance ``24 - d``) otherwise. A flit therefore travels at most 12 hops
eastbound and 11 westbound. Flits from one source to one target on one layer
take one lane and arrive in order. Nothing orders the two layers or the two
directions.

Tokens
------

Each lane has a token vector of 24 bits, one per stop, which travels against
the flits one hop per cycle and is registered at every stop. Bit ``t`` set
means that stop ``t`` promises one entry of its ejection buffer for that lane.

Each cycle a stop forms its outgoing vector from the incoming one:

* its own bit is the issue decision of its credit tracker for that lane;
* bit ``t`` is cleared when the stop injects a flit with target ``t`` in that
  cycle (the token is consumed, so each token admits at most one flit);
* bit ``t`` is dropped when the stop lies at the token's reach from ``t``
  (12 hops, or 3 hops when ``t`` is a bridge stop). The stop at the reach can
  still use the token.

With this timing a token that the credit tracker decides in cycle ``c``
admits a flit from the stop ``k`` hops upstream that is ejected at the
destination in cycle ``c + 2k`` exactly.

Credit tracker
~~~~~~~~~~~~~~

Every ejection buffer (address, data, bridge egress) has a credit tracker
with these state elements: occupancy, a 25-cycle history of issued tokens
(``HISTORY``), the count of open promises, and a hold-off counter.

* A token issued in cycle ``c`` has age ``a`` in cycle ``c + a``. Ages 1 to 25
  are kept.
* A flit ejected from distance ``k`` (from ``src`` and the lane direction)
  reaches the tracker one cycle later, through the registered eject, and then
  releases the promise of age ``2k+1`` and adds one to occupancy. An arrival
  whose history bit is clear still adds one to occupancy. This happens only in
  the hold-off after reset.
* A promise still open at age 25 lapses at the end of that cycle. An arrival
  and a lapse in one cycle are both counted, the arrival first.
* Occupancy drops by one for each flit that the tile, or the bridge's egress,
  takes from the buffer.
* A token is issued when the hold-off is over and occupancy plus open
  promises is below the buffer depth (8 for address, 64 for data, 128 for the
  bridge's data egress and 8 for its address egress).
* Address trackers pace their tokens. When more than two promises are open
  and a promise has lapsed unused within the last 25 cycles, at most one token
  is issued in any three cycles. Open promises are counted at the start of
  the cycle, before its release and lapse, and a lapse counts for pacing from
  the next cycle, for 25 cycles. Tokens that are being used are not paced.
  Data trackers are never paced.
* After reset each tracker issues no token for 25 cycles and counts arrivals
  into occupancy, because tokens issued before the reset may still be in use.

A buffer entry comes round again every ``2k+1`` cycles: ``2k`` from the
token's decision to the flit's ejection, and one in the buffer before the tile
takes it. An address buffer of 8 therefore holds a stream between stops ``k``
hops apart to ``min(1, 8/(2k+1))`` flits a cycle when the tile drains every
cycle. This is the credit loop's limit at that depth. A 12-hop stream gets
``8/25`` (0.32), a 4-hop stream ``8/9`` (0.89) and a stream of 3 hops or
fewer one flit a cycle. The data buffers are never
limited by the history, because at most 25 tokens can be open against 64
entries.

Injection
---------

A stop injects on a lane in a cycle when all of these hold:

* the lane's selected queue head is valid;
* the slot is free: no flit arrives, or the arriving flit is ejected here;
* the incoming token vector has the head's target bit set;
* no slot-starvation bit of another stop is set in the incoming starvation
  vector, or this stop's head is over its own threshold;
* the head does not yield to a reservation (below).

The head carries its target as a one-hot vector, registered when the flit
enters the queue, so the token test is an AND-OR of the incoming vector and no
compare sits on the hop path.

On the data layer an arbiter selects between the core write-request queue
and the cache read-response queue of the direction, round robin: after an
injection the other queue has priority, and a non-empty queue is selected over
an empty one. The selection is made from registered state.

Starvation and reservations
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane of each stop has a wait counter, one bit wider than its threshold,
that counts the cycles since the selected head became valid or last injected,
and a flag that tells whether the head has seen its target's token within the
last 25 cycles (``HISTORY``), counting cycles where it yields. The flag is kept
as a counter that is loaded with 25 when the head sees the token and counts
down otherwise. Both clear on injection, and the wait counter saturates. The
data
arbiter keeps its selection until that head injects, so the counted head never
changes under the counter.

* When the counter exceeds the threshold, the stop raises its head's target
  bit in the lane's reservation vector, which travels with the flits and is
  dropped by the target. A flit that an empty requester accepts in cycle
  ``c`` (valid and ready both high) raises that bit in the stop's outgoing
  reservation vector in cycle ``c + threshold + 4`` unless it has injected by
  then. On the data layer this holds when the other queue of its direction is
  empty. A stop that sees bit ``t`` set in its incoming reservation vector
  passes tokens of ``t`` on, and so does not inject toward ``t``, subject to
  its pass budget.
* When, in addition, the flag is set, the stop is also *slot-starving*. It
  raises its own bit in the lane's slot-starvation vector, which travels
  against the flits, is registered at every stop, and is dropped 12 hops
  upstream. Upstream stops that see any bit set, and whose own head is not
  over its threshold, do not inject on that lane.
* A head whose target has stopped issuing tokens (a full buffer, or a bridge
  whose link is stalled) sees no token for 25 cycles, so its flag drops and it
  only reserves. It stays exempt from other stops' starvation bits while it
  is over its threshold, because a head whose flag has lapsed could
  otherwise be overtaken without bound (Majorca-RS protocol models). Slot
  starvation, which holds back the whole lane upstream, therefore stands
  only while tokens come and slots do not. A flag that stayed set for the
  whole wait would let one head waiting for a stalled bridge hold back every
  stop 12 hops upstream, which the testbench's ``cross_stall`` run checks.
* A head that has seen one token and then lost every later one to a nearer
  sender would, if it only slot-starved, hold back the stops upstream of it
  and never the sender that takes its tokens. It therefore always reserves
  once over its threshold. The protocol model of the stop pipeline found this
  case (Majorca-RS protocol models).
* Pass budget: a waiting head ``k`` hops from its target passes at most
  ``12 - k`` tokens of that target while reservations stand, then takes the
  next one. Every token of the target that arrives while a reservation for it
  stands counts as passed, whether or not the slot was free. The count is kept
  until the head injects. Without the budget two
  reserving senders can take every token between them and starve a third
  sender nearer the target.

A stop acts on the starvation and reservation vectors one cycle after they
arrive, from a register, to keep their 24-bit reductions off the hop path.
Both vectors stand for many cycles at a time, so the extra cycle changes
which flit waits only at the edges of a starvation episode.

On the ring a full destination therefore holds back only the traffic bound
for it. Crossing flits queued behind its flits at a bridge wait with them. The
threshold is programmable per stop and layer (8 bits). Its floor is 40
cycles, above the longest idle token gap (25 cycles) plus the 12-hop reach, and
a write below the floor stores the floor. The reset value is 64.

Tile port
---------

The tile has three requesters, each a valid/ready channel with a destination
node and a payload: core read requests (address layer), core write requests
and cache read responses (data layer). A flit is accepted in a cycle where
valid and ready are both high.

Each channel has an input register. A flit in it moves to the injection queue
of its requester and direction when that queue has room. Ready is high while
the input register is empty or its flit moves in that cycle, so a channel
stalls only when the queue its next flit needs is full. Each requester has one
queue per direction (``INJECT_DEPTH`` entries, set to 2), six queues in all,
and the two directions' heads inject independently.

A destination is illegal, and the flit is dropped at the input register with
a sticky error bit for that requester, when its stop number is 24 to 31, when
it is the stop itself, or when it is a bridge stop (2, 8, 14 or 20) on either
ring. Memory and I/O stops must apply the same check.

Ejection
--------

Each tile stop ejects address flits into two 8-entry flop buffers, one per
direction, and data flits into two 64-entry buffers, each made of five
64x64 macros side by side. An ejected data flit is registered once before it
is written. The tile's address and data outputs are valid/ready channels that
take from the two directions' buffers in turn (round robin among non-empty
buffers), through a two-entry skid register. Every endpoint must accept each
ejected flit without waiting for another flit from the ring; freedom from
protocol deadlock rests on that.

The credit tracker counts the 64 buffer entries only. Flits that have left a
buffer but not the stop sit in the macros' read stage (one) and the skid
register (two), so a tile that stops taking data while a far stream fills its
buffer has taken in 67 flits when the tokens stop. Each direction's buffer
has its own read stage and the two share the skid, so a tile that stops
taking data while both directions fill has taken in 132 flits, 65 to 67 from
each. The testbench checks the bound for one direction in the
``far_address`` run.

An address buffer has no read stage, so a tile that stops taking address
flits has taken in 10 from one direction, and 18 when both fill.

Bridge
------

The bridge stop takes part in all four lanes like a ring stop. It ejects
every flit whose target is the bridge (all of them for the other ring) into an
egress queue per layer and direction: 128 entries in five 128x64 macros for
data, 8 flop entries for address. Its tokens have a reach of 3 hops, so it
serves the senders at most 3 hops away.

The egress arbiter sends at most one data flit and one address flit a cycle
on the link, choosing round robin between the two directions' queues, when it
holds a credit for the ingress queue that the flit will enter at the mirror.
That queue is chosen by the direction from the bridge to the flit's target,
which the sender computes, since the mirror bridge has the same stop number.
Link outputs and inputs are registered. With empty queues a flit leaves the
bridge port at most 8 cycles after it reaches the bridge stop.

Ingress flits from the link wait in four flop queues of 8 entries (layer and
direction), then are injected like a tile's flits toward their target.

Credits and link-up
~~~~~~~~~~~~~~~~~~~

The receiver grants credits, one pulse for each free ingress entry, on
``bridge_credit_out`` (bit 0 data eastbound, 1 data westbound, 2 address
eastbound, 3 address westbound). Each side drives ``bridge_link_up_out``.

* After reset, a side keeps its link-up low for 16 cycles (the settle time)
  and discards every flit and credit that arrives in that time. The settle
  time exceeds the link's round trip including the far side's response, so
  nothing that was sent before the far side saw the reset is kept.
* A sender holds no credits while the far side's link-up is low, and sends
  nothing.
* A receiver grants credits only while both sides are up. When the far side
  goes down it forgets its outstanding grants; when both are up again it grants
  its free entries afresh. Flits and credits in flight across a reset are
  lost, never doubled.
* A side grants its first credit in the cycle after its own link-up rises at
  the earliest. A credit that arrives in the same cycle as the far side's
  rising link-up counts.

Registers
---------

The register port is request/acknowledge on the ring clock. The requester
holds ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` until
``reg_ack`` is high for one cycle, with ``reg_rdata`` valid in that cycle for a
read, and keeps ``reg_req`` low for at least one cycle after the ack. Address
bits 9 to 7 select a slice: 0 for the quadrant, 1 to 4 for ``u_stop0`` to
``u_stop3``. Other slices, and unused offsets, read as zero and ignore writes.

Reset
-----

``rst_n`` is asynchronous at the quadrant port. The top synchronizes it and
sends a registered reset to each partition and to the bridge, where it is used
synchronously, and each partition registers it once more before its fanout.
``rst_n`` must be held low for at least 5 clock cycles. The reset reaches the
partitions' and the bridge's flops on the fifth rising edge after ``rst_n``
falls (two synchronizer stages, the top's reset register and the partition's
own), and leaves them with the same delay after it rises. Before that edge at
power-up the outputs are unknown. A reset clears every queue and buffer and
the ring registers' valid bits, routing fields and vectors (the flit payload
has no reset), so flits in the quadrant's ring registers during a reset are
lost. No port
accepts a transfer while the logic behind it is in reset: every ready and
valid output and ``reg_ack`` are low.

Clock and test
--------------

There is one clock, ``clk``, the ring clock, timed as SDC clock ``ring_clk``
in two modes: ``func`` at 833 ps and ``shift`` (scan shift) at 10 ns. Every
flop is a scan flop, and clock gates are ICG cells behind ``clock_gate`` with
their test enable on ``scan_en``. Each partition has 8 scan chains and the
quadrant 16.

Sizes
-----

The figures in this section are estimates from the widths above. The die
outline is derived from the synthesized areas instead (Die outline at RTL
freeze).

A ring stop's flops are counted in the table below. A data lane carries 333
bits between stops and an address lane 93 (the field table in Lanes and hop
timing). An injection queue entry keeps the payload, the destination and the
24-bit one-hot target, so it is 110 bits on the address layer and 350 bits on
the data layer.

.. table:: Flops in one ring stop (estimate)

   =============================== ==================================== ==========
   Group                           Count                                Flops
   =============================== ==================================== ==========
   Outgoing flit registers         2 x 333 + 2 x 93                     852
   Token, starve, reserve vectors  4 lanes x 3 x 24                     288
   Tile input registers            87 + 327 + 327                       741
   Injection queues                2 x INJECT_DEPTH x (110 + 350 + 350) 3,240
   Address ejection buffers        2 x 8 x 80                           1,280
   Data write registers            2 x 321                              642
   Skid registers                  2 x 81 + 2 x 321                     804
   Trackers, counters, registers                                        about 400
   Total                                                                about 8,300
   =============================== ==================================== ==========

The table is for ``INJECT_DEPTH`` of 2. Each step of the depth moves the
count by 1,620 flops. The depth is 2 because synthesis at a depth of 3 gives
31,248 cells and 10,006 flops against the 26,000 cells planned. At 2,
generic synthesis gives 8,483 flops.

The bridge region holds the bridge stop and the register block. The five
macros of an egress queue hold the 320-bit flit and nothing else, so each
entry's destination and the mirror's direction (7 bits) are kept in flops
beside them.

.. table:: Flops in the bridge region (estimate)

   =============================== ==================================== ==========
   Group                           Count                                Flops
   =============================== ==================================== ==========
   Ring registers and vectors      as a ring stop                       1,140
   Data write registers            2 x 327                              654
   Egress destinations             2 x 128 x 7                          1,792
   Address egress queues           2 x 8 x 87                           1,392
   Link registers                  2 x 419                              838
   Ingress queues                  2 x 8 x 326 + 2 x 8 x 86 + 4 x 24    6,688
   Credits, control, registers                                          about 400
   Total                                                                about 12,900
   =============================== ==================================== ==========

The project's size estimate is 26,000 cells for each ring stop and 17,000 at
the top, 121,000 in all. The top's flops alone come to three quarters of its
figure, so we expect the top nearer 24,000 cells and the quadrant nearer
128,000. Areas below take a scan flop as SDFHx1 (0.3645 um2) and every other
cell as 0.087 um2 (an AOI22xp33).

.. table:: Area at the utilization targets (estimate)

   =============================== =================== =====================
   Item                            Ring stop           Bridge region
   =============================== =================== =====================
   Cells                           26,000              about 24,000
   Flops                           3,600 um2           4,700 um2
   Macros                          10 x 8.36 x 28 um   10 x 8.36 x 33.6 um
   Macro area                      2,340 um2           2,810 um2
   Other cells                     1,400 um2           960 um2
   Utilization target              54%                 52%
   Area needed                     13,600 um2          16,300 um2
   =============================== =================== =====================

A strip 110 um tall, with ring stops of about 124 um and a bridge region of
about 150 um, holds these counts at the targets. That gives a die near
680 x 130 um, still about 5:1, and it leaves room for the bridge's macro row
(Floorplan).

Pin counts
----------

Each ring edge of a stop carries the four lanes, each with its flit group and
three 24-bit vectors:

.. table:: Signals on one ring edge

   ========= =========== ========================= =======
   Lane      Flit group  Token, starve, reserve    Signals
   ========= =========== ========================= =======
   eb_data   333         72                        405
   wb_data   333         72                        405
   eb_addr   93          72                        165
   wb_addr   93          72                        165
   Edge                                            1,140
   ========= =========== ========================= =======

The tile port has 88 signals for read requests, 328 each for write requests
and read responses, 82 for address ejection and 322 for data ejection, 1,148
in all. The south edge of a stop carries the register slice (74), ``stop_id``
(6), ``rst_n`` and the scan ports (17), 98 signals. The clock pin is at the
stop's centre (Clocking).

Each edge puts its pins on two layers that cross it, M4 and M6 on the west
and east edges and M3 and M5 on the north edge. The ring pins take every
second track, so that they fit in the edge above the 28 um macro row. Each
east-edge pin sits at the same height as the matching west-edge pin, so the
next stop's pins face it across the channel.

.. table:: Ring stop pins

   ============== ====== ====== =========== ===========
   Edge           Layer  Pins   Pitch       Edge used
   ============== ====== ====== =========== ===========
   West and east  M4     650    96 nm       62.4 um
   West and east  M6     490    128 nm      62.7 um
   North          M3     574    144 nm      82.7 um
   North          M5     574    144 nm      82.7 um
   South          M5     98     not tight   small
   ============== ====== ====== =========== ===========

The quadrant's west and east edges carry the same 1,140 signals at the heights
of ``u_stop0`` and ``u_stop3``. Its north edge carries the four tile ports
over their partitions and the bridge port (838 signals) at the centre, on M5
and M7. The south centre carries the register port (77), the straps (6), the
scan ports (33), ``rst_n`` and ``clk``, 118 signals.

Floorplan
---------

The quadrant is a strip of about 5:1. From west to east it holds ``u_stop0``,
``u_stop1``, the bridge region, ``u_stop2`` and ``u_stop3``. The four
partitions have the same orientation, so the ring runs straight through and
each channel between neighbours is crossed by straight wires. Channels hold
only repeaters, port buffers and clock buffers, and none is wider than 12 um.
Utilization counts standard cells with taps, plus macros, over a partition's
core or over the bridge region.

Inside a ring stop the ring datapath runs west to east through the middle,
with the eastbound output registers at the east edge and the westbound ones at
the west edge. The injection queues and the tile's output registers lie along
the north edge under the tile port. The ten data macros stand in a row along
the south edge, the eastbound buffer under the west half. They are placed in
facing pairs, so each channel between a pair takes the pins of two macros
(420 pins) and their hold buffers, and such a channel is at least 7 um wide.
The row needs 10 x 8.36 + 5 x 7 = 118.6 um. Macros are only mirrored about
the vertical axis, so their pins stay on a vertical edge, on M4.

The bridge region holds the bridge logic, its ten 128x64 macros and the
register block. Its macros follow the same facing-pair rule along the south
edge, which needs the same 118.6 um. The south channel carries the clock trunk
and the register bus to the four partitions.

.. table:: Quadrant pins by interface

   ======================== ====================================
   Ports                    Place
   ======================== ====================================
   ``west_*``, ``east_*``   west and east edges, at the stops' pin heights
   ``tile0_`` to ``tile3_`` north edge, above each partition
   ``bridge_*``             north edge, centre
   ``reg_*``, ``strap_*``   south edge, centre
   ``clk``, ``rst_n``       south edge, centre
   ``scan_*``               south edge, centre
   ======================== ====================================

Die outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at the commit that adds this section. Any later RTL change
needs a reason from a report, a review or a failing test, and is recorded in
the run records.

The outline follows from the synthesized areas and the utilization targets.
For ``ring_stop``, flow/ring_stop/size.tcl takes the standard-cell area of the
synthesized netlist with every flop at the size of its scan twin, adds the
eight lockup latches and the tap cells of the rows, multiplies that by the
growth that the flow adds after synthesis (1.19 for repair, clock tree and
hold buffers, from 4,750 um2 synthesized and 5,668 um2 routed in rs-12),
adds the ten macros and divides by 54%, so that the routed partition lands
at the target. Without the growth factor the partition routes at 60.6%
(rs-12). The core is 1.22 times as wide as it is tall, but never
narrower than the macro row (118.6 um), and is rounded to whole sites and
pairs of rows. For the quadrant, flow/quadrant/size.tcl sizes the bridge
region as tall as a partition at 52% of the top's own cells, macros and taps.
The strip is then the four partitions, the bridge region, two channels
between partitions, two at the edges and the south and north channels. Each
partition's origin is rounded to the nearest point of the 1.728 um grid of
the M3 to M7 tracks, and the die ends one edge channel east of the last
partition, so that the two edge channels are equally wide and every
channel is at most 12 um. Without that last step the east edge channel
would be only 4.968 um wide (qt-6). The table gives the outline that
results (floorplan of qt-10, with the top's register block on the stops'
field bits).

.. table:: Die outline (ring_stop runs rs-14 to rs-18, quadrant floorplans qt-10 and qt-11)

   ============================== ============================================= ==============
   Item                           Derivation                                    Size
   ============================== ============================================= ==============
   ``ring_stop`` die              core 134.568 x 110.700 um plus 1.08 um margin 136.728 x 112.860 um
   ``ring_stop`` area             53.7% routed in rs-18, 54% at global route    15,431 um2
   Bridge region                  7,361 um2 cells, 2,809 um2 macros, taps, 52%  177.984 um wide
   Edge channels, west and east   repeaters and port buffers                    6.912 um each
   Channels between partitions    repeaters and clock buffers                   6.696 um each
   South channel                  clock trunk and register bus                  10.368 um
   North channel                  tile and bridge port buffers                  8.640 um
   Quadrant width                 partitions' rounded origins                   751.896 um
   Quadrant height                10.368 + 112.860 + 8.640                      131.868 um
   Quadrant area                                                                99,151 um2
   Aspect ratio                                                                 5.70 to 1
   ============================== ============================================= ==============

The partitions route on M1 to M6 and the top on M1 to M7. The top's power
mesh is on M8 and M9, and M7 over a partition is free for the H-tree's
vertical legs.

Clocking
--------

``clk`` is distributed as one tree for both modes. The top's clock is a
scripted H-tree from the port at the south centre to five taps, one for each
partition and one for the bridge region. Its horizontal legs run on M6 in the
south channel and its vertical legs on M7 over the partitions. Each vertical
leg ends on a partition's clock pin at the partition's centre, on M6. The
tree is symmetric about the middle of the strip and has matched buffers at
every branch, and each partition builds its own tree from its pin. The bridge
region's tree is built to the partitions' mean insertion delay. The
partition's delay from its pin to its registers (minimum, mean and maximum)
is measured on the routed partition in the same session that writes its
Liberty view, with the extracted wires read back as SPEF, and is handed to
the top beside the view. The horizontal legs are kept on M6 by route guides
that the flow lays after global routing, as it does for the vertical legs.

The neighbour quadrants and the memory stops are balanced to 595 ps, and the
port budgets assume that their registers and ours are clocked together.
Without padding our registers would land near 450 ps at SS (an estimate), so
the root is padded to bring them near 570 ps. The 25 ps left below 595 ps
covers the spread between corners and registers; where a partition's latest
register or the bridge's would pass 590 ps, the aim is lowered.

.. table:: Clock targets

   ======================================= ==================
   Target                                  Value
   ======================================= ==================
   Insertion delay at SS, aim              near 570 ps
   Insertion delay, any corner             at most 595 ps
   Skew, flat across both levels           under 100 ps
   Tap spread at SS and FF, extracted      within 15 ps
   ======================================= ==================

The H-tree is built by ``flow/quadrant/htree.tcl`` after the tree builder
has made the bridge region's tree on ``clk`` with the partitions and macros
taken off. Every H-tree buffer is a BUFx12 in LVT, and the legs run on M6
along the south channel and climb to each partition's pin on M7. From the
port, each half has a trunk driver at the middle of the strip, repeaters
every 80 um (two a half on this strip), a branch buffer midway between its
two partitions' pins, and a tap buffer under each pin. The bridge branch has
the same stages, all at the middle, and its tap sits at the centre of the
bridge tree's root buffers and takes over their loads, so that it is the
root of the bridge tree. Padding is made of BUFx4 cells, in this order:

#. each clock gate of the bridge whose registers arrive more than 20 ps
   before the median of the bridge's registers at SS gets buffers ahead of
   its clock pin, about one per 25 ps of the gap;
#. the bridge branch waits ahead of its tap as far as the partitions' taps
   are later and the partitions' registers allow, then behind the tap until
   the bridge's mean register arrival meets the partitions' (tap plus the
   partition's mean latency);
#. the macros' trunk waits until the macros lead the registers by 60 ps;
#. the root waits until the registers land near the aim, less whatever the
   latest register would pass the limit by.

At the tree stage this comes to 11 buffers ahead of 8 of the 74 clock
gates, three ahead of the bridge tap, none behind it, three at the macro
trunk and three at the root (qt-16).

.. table:: Tap and register arrivals of qt-16 at the tree stage (estimated from the placement)

   ============================ ================ ================
   Arrival                      SS               FF
   ============================ ================ ================
   Partition taps               322.1 to 323.7   199.6 to 200.8
   Bridge tap                   313.1            182.4
   Tap spread with the bridge   10.6             18.4
   Partition registers          527.9 to 582.0,  321.8 to 363.4,
                                mean 554.8       mean 338.4
   Bridge registers             544.3 to 590.5,  317.8 to 352.1,
                                mean 565.4       mean 330.9
   Macro clock pins, mean       509.5            296.4
   ============================ ================ ================

The bridge's tree below its tap is deeper than a partition's tree below its
pin (about 250 ps at SS against 232 ps), so level registers leave the bridge
tap early, and its three BUFx4 match buffers lose more delay at FF than the
legs' wires do. The FF tap spread therefore misses 15 ps. Levelling the taps
instead (a trial on qt-15's placement) leaves the bridge's registers 32 ps
after the partitions', which every tile input would pay, so the registers
stay level. The extracted arrivals come from the project's clock check on
the routed database (``make checks``).

For hops through the bridge the two taps split at the root, so each side has
about 157 ps of H-tree (at SS, an estimate) that the other does not share.
No partition run sees that part of the tree, and the port budgets carry it.

Port budgets
------------

The ring stop has one set of port budgets, and it must hold in all four
placements. Budgets count from the mean clock arrival at the registers. A
partition run gives each port path the period less the setup uncertainty,
less its budget. A hop from one stop to the next joins two such halves into
one path, timed flat, which also crosses the channel and sees the tap spread
and the derate on the unshared H-tree. The two halves and these terms must fit
in one period less the uncertainty, so the sum of the upstream output delay
and the downstream input delay must be at least:

.. table:: Hop budget at SS

   ================================================== ==========
   Term                                               ps
   ================================================== ==========
   Period                                             833
   Setup uncertainty                                  -25
   Tap spread                                         +15
   5% derate on the unshared H-tree (2 x 0.05 x 157)  +16
   Sum without the channel                            about 840
   Channel between partitions (estimate)              +30
   Required output plus input delay                   870
   ================================================== ==========

Through the bridge the unshared tree is longest, so these terms cover every
hop. The bridge stop's own ring paths are held to the same budgets as a stop's.
At the quadrant edge each stop delay must also be at least the specification's
335 ps plus the channel to the die edge, 365 ps. We give the input side the
larger share of the stop's own time, because the token select, the eject
decision and the pass-or-inject select sit behind the inputs, while an output
is a register and its buffers.

.. table:: Ring stop port budgets

   ================================================ ========= ========== =========
   Ports                                            Input max Output max Input min
   ================================================ ========= ========== =========
   ``west_*``, ``east_*``                           400       470        0
   ``tile_*``                                       400       400        0
   ``reg_*``, ``stop_id``, ``rst_n``, ``scan_*``    450       450        0
   ================================================ ========= ========== =========

The ring budgets sum to 870 ps, and each is above 365 ps. The tile budgets are
the specification's 375 ps at the quadrant edge plus about 25 ps for the north
channel. The register slice, ``stop_id``, reset and scan ports are registered
at both ends. Their sum of 900 ps leaves about 60 ps beyond a hop for the run
of about 260 um along the south channel from the register block to the far
stop.

The input minimum delays cover hold between partitions at FF. The earliest
that a launched bit can arrive, measured from the capturing register's clock,
is the upstream clock-to-output less the clock terms that the partition run
does not see:

.. table:: Hold between partitions at FF

   ============================================== ==========
   Term                                           ps
   ============================================== ==========
   Upstream clock-to-output, minimum (SDFHx1)     about 30
   Tap spread                                     -15
   5% derate on the unshared H-tree               about -10
   Earliest arrival                               about 5
   ============================================== ==========

This stays above zero, so every input minimum delay is 0, and each partition
run fixes its own hold against that. Output minimum delays are 0 as well.

IR drop budget
--------------

The static drop limit of 2.5% per rail is shared between the levels, since
their drops add:

.. table:: IR drop split

   ============ ======= ==============================================
   Level        Share   Covers
   ============ ======= ==============================================
   Ring stop    1.0%    rails and straps from the partition's M6 pins
   Top          1.5%    M8 and M9 mesh from the bumps, M7 risers to those pins
   ============ ======= ==============================================

Each macro is taken to draw 2 mW, so a stop's macro row carries 20 mW through
M4 pins and gets extra M5 straps. The power and IR runs read each macro's
Liberty from a run-time copy without its internal power and add the 2 mW,
because the macro's own Liberty overstates it. Bumps feed M9 at a pitch of
50 um for each rail to start, and the drop sets the final pitch.

The M8 straps lie over the partitions' M6 supply rows, and both layers run
horizontally. They are joined by narrow vertical M7 risers (0.288 um wide,
alternating VDD and VSS every 5.376 um) rather than by vias along the whole
overlap, since the M7 landing of such a via would be a horizontal bar that
no vertical M7 route can cross. The risers keep 0.8 um clear of each
partition's clock pin, where the H-tree's vertical leg drops onto it.
