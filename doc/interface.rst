Majorca-RS interface
====================

The quadrant (``quadrant``) meets the rest of the chip at five kinds of port:
the two ring edges, four tile ports, the bridge link to the mirror quadrant,
the register port, and clock, reset, straps and test. Every port is on the
ring clock ``clk``, and every output is driven from registers. This document
gives each port's signals, its handshake, the order that traffic keeps, the
outcome wherever two requests meet on one resource, and what the ports show
around a reset. The protocol behind it is in the Majorca-RS specification.
The ring-stop partition (``ring_stop``) uses the same port names, as listed
in `Partition ports`_.

Each rule names the testbench run that shows it. The runs are the tests of
the self-checking testbench ``quadrant_tb``, as the quadrant's sign-off runs
them:

.. table:: Testbench runs

   ================== ============ =============================================
   Run                Straps       Traffic
   ================== ============ =============================================
   ``workload``       ring 0, 6    every stop, tile requester and the mirror
                                   send two hops east and west at full rate.
                                   A source whose stop two hops away is a
                                   bridge sends to its own stop number on the
                                   other ring instead, across that bridge
   ``tile_stall``     ring 0, 12   random traffic, then tile2 stops draining
                                   while tile1 withdraws and changes its
                                   waiting write offers, then tile1's data
                                   arbiter behind a write head that waits
                                   for withheld tokens
   ``far_address``    ring 0, 6    12-hop address and data streams, then two
                                   stalled tiles under 11-hop data streams
                                   (far fill), then outside stops 5 to 16 hops
                                   away starving in turn (starvation reach)
   ``near_streams``   ring 0, 6    4- and 5-hop streams, then every tile taking
                                   30% with both directions' buffers full
                                   (eject turns)
   ``starvation``     ring 1, 0    full lanes with a starving tile, three
                                   senders to a slow tile at the threshold
                                   floor, starvation bits from outside, seven
                                   senders to a slow outside stop, and the pass
                                   budget of every lane of ``u_stop0``
   ``illegal_dest``   ring 0, 6    every illegal destination on every
                                   requester, then clearing writes to ERROR
                                   with an illegal flit 0 to 15 cycles later
   ``cross_stall``    ring 0, 0    random traffic, then the mirror stops
                                   draining, then the bridge's egress queues
                                   of both directions behind a stalled mirror
                                   and with the eastbound credits withheld
   ``quadrant_reset`` ring 0, 6    a 6-cycle quadrant reset in mid-traffic with
                                   the tiles stalled, a register read held
                                   across it and the mirror sending on the
                                   link, then a stalled mirror against the
                                   credits granted afresh
   ``bridge_reset``   ring 0, 6    mirror resets of 30 and 2 cycles, and two of 2
                                   cycles 9 cycles apart, then one of 30 cycles
                                   with the mirror sending on the link
   ``registers``      ring 1, 18   every register and unmapped address, requests
                                   held high after their acknowledge, then an
                                   8-cycle reset with a register read held
                                   across it and flits that arrive in its last
                                   cycle and the first after it
   ``random``         ring 1, 18   random traffic, stalls and thresholds with 2%
                      and ring 0,  illegal destinations, and tiles that withdraw
                      12           or change waiting offers (seeds 1 and 2)
   ================== ============ =============================================

All twelve pass on the RTL at commit c42c9f7. An earlier version of them,
without the handshake checks, the reset edge checks and the added sequences,
passed on the netlists (qt-11 sign-off). Every run starts with an 8-cycle
reset, and the testbench's per-cycle model makes some checks in all of them,
marked *every run* below. These are the scoreboard (each flit delivered
once, at its destination, with its payload, destination and source intact),
the edge checks on the vectors, the checks of the modelled outside stops and
mirror, the handshake checks on the tile and register ports, the reset
checks and the design's own assertions, which are on from the first reset.
In the middle of every cycle the testbench flips every tile valid for a
moment, and then every eject ready, to show that nothing on the other side
of a handshake follows them.

Ring ports
----------

A ring edge carries four lanes. For a lane ``LANE`` (``eb_data``,
``eb_addr``, ``wb_data``, ``wb_addr``) and an edge ``EDGE`` (``west`` or
``east``) the signals are:

============================ ====== ==============================================
Port                         Width  Meaning
============================ ====== ==============================================
``EDGE_LANE_valid``          1      the slot holds a flit
``EDGE_LANE_flit``           320/80 payload, data or address layer
``EDGE_LANE_dest``           6      destination node, ring number in bit 5
``EDGE_LANE_src``            5      stop that injected the flit on this ring
``EDGE_LANE_eject``          1      the receiving stop ejects the flit
``EDGE_LANE_token``          24     token vector, one bit per stop
``EDGE_LANE_starve``         24     slot-starvation vector, one bit per stop
``EDGE_LANE_reserve``        24     reservation vector, one bit per target stop
============================ ====== ==============================================

Flits and reservations travel with the lane, and tokens and starvation bits
against it. The quadrant's ``west_*`` ports are those of ``u_stop0`` and its
``east_*`` ports those of ``u_stop3``:

========================= ============ ============
Group                     West edge    East edge
========================= ============ ============
eb flit group, reserve    input        output
eb token, starve          output       input
wb flit group, reserve    output       input
wb token, starve          input        output
========================= ============ ============

The ring has no ready. A flit moves one hop a cycle and is never stalled, so
the receiving stop must take every flit in the cycle it arrives. Admission
control is by tokens. A stop sends a flit only against a token of its
target, which promises an entry in the target's ejection buffer. The
payload, ``dest``, ``src`` and ``eject`` mean something only while
``valid`` is high, and ``eject`` can be high in an empty slot. What the
neighbouring stops must do in return is in the Majorca-RS integration notes
(Memory and I/O stops).

.. list-table:: Ring port rules
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - Run
   * - A flit that enters the quadrant leaves it or is ejected with its
       payload, ``dest`` and ``src`` unchanged. A flit that crosses all five
       stops leaves 5 cycles after it enters.
     - every run (unchanged, and the 5 cycles for every flit that passes
       through)
   * - ``eject`` is high on an outgoing flit exactly when the next stop is
       the flit's target, which is ``dest[4:0]`` on this ring and otherwise
       the bridge of ``src``.
     - every run (the outside stops check both ways)
   * - A quadrant stop injects only against its target's token, and clears
       that token bit in the vector it forwards.
     - every run (no arrival outside without an open promise, no outside
       buffer overflow)
   * - A token bit leaves the quadrant only while it is within its reach of
       its stop (12 hops, 3 for a bridge).
     - every run
   * - Starvation bits that enter the quadrant leave it 5 cycles later while
       they are within their 12-hop reach, and never beyond it.
     - every run (from 16 cycles after each reset), ``far_address`` (bits
       from up to 11 hops cross)
   * - A reservation bit leaves the quadrant only toward a target that it has
       not passed, and only when it came in or a quadrant head has waited
       past the threshold floor for that target.
     - every run (from 10 cycles after each reset)
   * - Address trackers pace their tokens to one in three cycles when more
       than two promises are open and one lapsed in the last 25 cycles.
     - every run (seen at the edge, so checked only where pacing must be on)
   * - An address stream between stops ``k`` hops apart runs at
       ``min(1, 8/(2k+1))`` flits a cycle while the tile drains every cycle.
     - ``far_address`` (12 hops, 0.30 to 0.34 both ways), ``near_streams``
       (4 hops, 0.86 to 0.92)
   * - A data stream runs at one flit a cycle from any distance.
     - ``far_address`` (12 hops), ``near_streams`` (5 hops), ``workload``
       (every data link, at least 0.95)
   * - No ejection buffer of the quadrant overflows.
     - every run (design assertions), ``far_address`` (far fill)

Tile port
---------

``ring_stop`` uses the prefix ``tile_``. The quadrant has ``tile0_`` to
``tile3_`` for ``u_stop0`` to ``u_stop3``.

================================ ===== ====== ====================================
Port                             Width Dir    Meaning
================================ ===== ====== ====================================
``tile_read_req_valid``          1     in     core read request (address layer)
``tile_read_req_ready``          1     out
``tile_read_req_dest``           6     in     destination node
``tile_read_req_flit``           80    in
``tile_write_req_valid``         1     in     core write request (data layer)
``tile_write_req_ready``         1     out
``tile_write_req_dest``          6     in
``tile_write_req_flit``          320   in
``tile_read_rsp_valid``          1     in     cache read response (data layer)
``tile_read_rsp_ready``          1     out
``tile_read_rsp_dest``           6     in
``tile_read_rsp_flit``           320   in
``tile_addr_eject_valid``        1     out    ejected address flit
``tile_addr_eject_ready``        1     in
``tile_addr_eject_flit``         80    out
``tile_data_eject_valid``        1     out    ejected data flit
``tile_data_eject_ready``        1     in
``tile_data_eject_flit``         320   out
================================ ===== ====== ====================================

The three requester channels and the two eject channels are valid/ready. A
flit moves in a cycle where valid and ready are both high. Each requester
has an input register in front of two injection queues of 2 flits, one per
direction, and the flit goes to the queue of the direction it will take.

A destination is illegal when its stop number is 24 to 31, when it is the
stop itself, or when it is a bridge stop (2, 8, 14 or 20) on either ring.
The same stop number on the other ring is legal. An illegal flit is accepted
like any other, then dropped, and it sets the requester's bit in ``ERROR``.

.. list-table:: Tile port rules
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - Run
   * - A requester's ready is high while its input register is empty or
       its flit moves on in that cycle. Ready does not depend on valid in the
       same cycle, and it falls only after a transfer or in reset.
     - every run (no fall without a transfer before edge 4 of a reset, and
       no ready moves when the valids flip)
   * - The stop samples ``dest`` and ``flit`` only in the accepting cycle, so
       nothing has to stay stable while a flit waits. A tile may withdraw
       an offer or change it before it is taken.
     - ``tile_stall`` (tile1's write channel while its target is stalled),
       ``random`` (every channel). A waiting offer is withdrawn or changed
       with a chance of one in five each cycle, and its wires are inverted
       while it is withdrawn.
   * - A channel stalls only when the queue that its held flit needs is
       full. A tile's read requests keep their rate while its write requests
       wait for a stalled target.
     - ``tile_stall`` (read requests at least 85% of their rate before the
       stall)
   * - A flit with an illegal destination is accepted, never delivered, and
       sets its requester's ``ERROR`` bit. A read of ``ERROR`` that starts in
       or after the cycle in which the illegal flit is accepted returns its
       bit.
     - ``illegal_dest``, ``random`` (the cycle read from the RTL)
   * - Eject valid comes from a register and does not depend on ready. Once
       high, valid and the flit hold until the tile takes the flit.
     - every run (valid and the flit held until taken, and no eject valid
       or flit moves when the readies flip)
   * - The tile may hold eject ready low for as long as it needs. Traffic
       to other destinations keeps its rate meanwhile, except crossing
       flits queued behind the stalled tile's flits in a bridge queue,
       which wait until it drains. The stalled tile takes nothing.
     - ``tile_stall`` (at least 85% of the rate before the stall);
       ``ingress_stall`` (``make bench-stall``) for traffic across the
       bridge (nothing lost, and the waiting flits go once the tile takes
       again)
   * - A data buffer counts 64 entries for its tokens. A tile that stops
       taking data has admitted at least 64 and at most 67 flits from a far
       stream when the tokens stop, three of them in the read stage and the
       skid. Each direction's buffer has its own read stage and the two share
       the skid, so a tile that stops taking data while both directions fill
       has taken in 132 flits, 65 to 67 from each.
     - ``far_address`` (far fill, one direction a tile)

Every endpoint must take each ejected flit without waiting for another flit
from the ring, because writes and read responses share the data layer and
its buffers. A tile must therefore never hold an eject ready low while it
waits for a later ejected flit.

Bridge port
-----------

The bridge port exists on the quadrant only. Each ``bridge_*_out`` port
connects to the matching ``bridge_*_in`` port of the mirror quadrant.

================================ ===== ====== ========================================
Port                             Width Dir    Meaning
================================ ===== ====== ========================================
``bridge_data_out_valid``        1     out    data flit to the mirror
``bridge_data_out_flit``         320   out
``bridge_data_out_dest``         6     out    final destination, on the mirror's ring
``bridge_addr_out_valid``        1     out    address flit to the mirror
``bridge_addr_out_flit``         80    out
``bridge_addr_out_dest``         6     out
``bridge_credit_out``            4     out    one pulse per ingress entry granted
``bridge_link_up_out``           1     out    this side is up
``bridge_data_in_valid``         1     in     data flit from the mirror
``bridge_data_in_flit``          320   in
``bridge_data_in_dest``          6     in     final destination, on this ring
``bridge_addr_in_valid``         1     in     address flit from the mirror
``bridge_addr_in_flit``          80    in
``bridge_addr_in_dest``          6     in
``bridge_credit_in``             4     in     credit pulses from the mirror
``bridge_link_up_in``            1     in     the mirror is up
================================ ===== ====== ========================================

The link is valid with credits and has no ready. Each side has four ingress
queues of 8 flits, by layer and by the direction in which that bridge will
inject the flit. Credit bit 0 is data eastbound, 1 data westbound, 2 address
eastbound and 3 address westbound. The sender picks the bit from the
direction between the bridge and the flit's destination, which it can
compute because the mirror bridge has the same stop number. Every link
signal is registered at both ends.

.. list-table:: Bridge port rules
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - Run
   * - A flit leaves only against a credit for the mirror's ingress queue
       that it enters, at most one data and one address flit a cycle.
     - every run (the mirror fails a flit without a credit)
   * - ``dest`` on the link is the flit's final node, unchanged. Only flits
       whose destination is on the other ring leave.
     - every run
   * - The receiver grants at most one credit a cycle per queue, never more
       than its 8 free entries, and only while both link-up bits are high.
       When the link is idle every queue's 8 credits are back with the
       sender.
     - every run (the mirror never holds more than 8, no grant while a side
       is down, 8 held when idle)
   * - A side grants its first credit in the cycle after its own link-up
       rises at the earliest. A credit that arrives in the same cycle as the
       far side's rising link-up counts.
     - every run (no grant before the cycle after ``bridge_link_up_out``
       rises), the second read from the RTL
   * - Once ``bridge_link_up_in`` falls, a flit or a credit can still leave
       in the first two cycles in which it is low, and none after. The
       sender drops every credit it holds.
     - every run (the testbench fails a flit from the fourth cycle on)
   * - Flits and credits that arrive while this side is settling, or while
       either side is down, are discarded. A stalled mirror then takes at
       most the 8 flits a queue that it granted when the link came up, and
       fewer where an egress head waits for the other queue's credit.
     - ``quadrant_reset`` (this side in reset and settling), ``bridge_reset``
       (the mirror in reset and settling). The mirror sends a flit on each
       layer and a credit on every bit in each cycle, and none of the flits
       is delivered. Each egress queue then holds flits for one of the
       stalled mirror's ingress queues, which takes exactly its 8.
   * - With empty queues a flit leaves the bridge port at most 8 cycles after
       it reaches the bridge stop (4 in the RTL for data, 2 for address).
     - ``workload`` (4 measured)
   * - A stalled mirror holds back only the traffic that crosses, and the
       tile channels that share a data arbiter with it.
     - ``cross_stall`` (no flit crosses while the mirror's ingress is full,
       others at least 85% of their rate)

Register port
-------------

======================= ===== ====== ============================================
Port                    Width Dir    Meaning
======================= ===== ====== ============================================
``reg_req``             1     in     request, held until ``reg_ack``
``reg_write``           1     in     write when high, read when low
``reg_addr``            10    in     word address, slice in bits 9 to 7
``reg_wdata``           32    in
``reg_ack``             1     out    high for one cycle per request
``reg_rdata``           32    out    read data, valid with ``reg_ack``
======================= ===== ====== ============================================

``reg_ack`` and ``reg_rdata`` are plain registers.

.. list-table:: Register port rules
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - Run
   * - The requester holds ``reg_req``, ``reg_write``, ``reg_addr`` and
       ``reg_wdata`` until ``reg_ack`` is high, then keeps ``reg_req`` low for
       at least one cycle. A request is taken again if ``reg_req`` stays
       high after its acknowledge.
     - ``registers`` (reads of QUAD_ID and STOP_ID held through 4
       acknowledges, a threshold write through 3)
   * - ``reg_ack`` is high for one cycle per request and never without a
       request. It is high 2 cycles after the first cycle of ``reg_req`` for
       slice 0 and slices 5 to 7, and 4 cycles after for slices 1 to 4. A
       request held high through its acknowledge is taken again in the next
       cycle and acknowledged with the same latency. The requester still
       waits for ``reg_ack`` and does not count cycles.
     - every run (the latencies read from the RTL)
   * - ``reg_rdata`` holds the read value in the acknowledge cycle. It is zero
       for a write and in every other cycle.
     - ``registers`` (read values), every run (zero otherwise)

Clock, reset, straps and test
-----------------------------

=================== ======== ====== =========================================
Port                Width    Dir    Meaning
=================== ======== ====== =========================================
``clk``             1        in     ring clock
``rst_n``           1        in     reset, active low, asynchronous at the
                                    quadrant's port
``strap_ring``      1        in     ring number, tied off at chip level
``strap_base``      5        in     base stop number (0, 6, 12 or 18)
``scan_en``         1        in     scan shift, low in functional operation
``scan_in``         16       in     scan chain inputs
``scan_out``        16       out    scan chain outputs
=================== ======== ====== =========================================

The straps are registered every cycle without a reset, so the stop numbers
are right from the first cycle after any reset. ``scan_en`` also holds every
clock gate open.

Registers
---------

``reg_addr[9:7]`` selects a slice and ``reg_addr[6:0]`` is the offset. Slice
0 is the quadrant, and slices 1 to 4 are ``u_stop0`` to ``u_stop3``.

.. table:: Quadrant slice (``reg_addr[9:7]`` = 0)

   ====== ======================= ==== ========== ===================================
   Offset Name                    Type Reset      Fields
   ====== ======================= ==== ========== ===================================
   0x00   QUAD_ID                 RO   straps     [5] ring, [4:0] base stop
   0x01   BRIDGE_STATUS           RO   0          [0] this side up, [1] far side up
   0x02   BRIDGE_DATA_THRESHOLD   RW   64         [7:0] starvation threshold
   0x03   BRIDGE_ADDR_THRESHOLD   RW   64         [7:0] starvation threshold
   ====== ======================= ==== ========== ===================================

.. table:: Stop slice (``reg_addr[9:7]`` = 1 to 4)

   ====== ======================= ==== ========== ===================================
   Offset Name                    Type Reset      Fields
   ====== ======================= ==== ========== ===================================
   0x00   STOP_ID                 RO   straps     [5] ring, [4:0] stop number
   0x01   ERROR                   W1C  0          illegal destination seen: [0] read
                                                  request, [1] write request, [2]
                                                  read response
   0x02   DATA_THRESHOLD          RW   64         [7:0] starvation threshold
   0x03   ADDR_THRESHOLD          RW   64         [7:0] starvation threshold
   ====== ======================= ==== ========== ===================================

Bits 31 to 8 of every register read as zero and ignore writes. A threshold
has a floor of 40 cycles, and a write takes ``reg_wdata[7:0]`` and stores 40
when that is below 40. BRIDGE_STATUS bit 0 is ``bridge_link_up_out`` and bit
1 the registered ``bridge_link_up_in``.

.. list-table:: Register rules
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - Run
   * - QUAD_ID, STOP_ID, ERROR and the thresholds read their reset values
       and the straps (ring 1, base 18).
     - ``registers``
   * - A threshold written below 40 reads 40, and one written 40 to 255
       reads as written. Bits above 7 are ignored (``0xffffff2a`` reads 42,
       ``0x100`` reads 40).
     - ``registers`` (both thresholds of all five slices), ``starvation``
   * - A write to QUAD_ID, BRIDGE_STATUS or STOP_ID changes nothing.
     - ``registers``
   * - Writing ERROR clears the bits written as one and keeps the others.
     - ``illegal_dest``
   * - Offsets 4 to 127 of every slice and all of slices 5 to 7 read zero
       and ignore writes, and are acknowledged.
     - ``registers`` (offsets 4, 5, 7, 8, 15, 16, 63, 64, 100, 127 in every
       slice, 0 to 3 in slices 5 to 7)
   * - BRIDGE_STATUS reads 3 with the link up, 1 while the mirror is in
       reset, and 3 once it is back.
     - ``bridge_reset``

Order
-----

The ring keeps order where one queue and one lane carry the traffic, and
nowhere else. Each tile requester, outside stop and mirror queue feeds one
injection queue per direction, and a destination always lies in the same
direction from its source, so the flits of one stream share a queue, a lane
and an ejection buffer. Across the bridge they share one egress queue and
one ingress queue as well.

.. list-table:: Order
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - Run
   * - Flits from one requester channel to one destination node arrive in
       the order they were accepted, at a tile, at an outside stop and across
       the bridge in both directions. Flits lost in a reset leave the order
       of the others intact.
     - every run (scoreboard, per injecting stop, channel, destination and
       layer)
   * - Nothing orders the address and data layers. A read request and a
       write request from one tile can pass each other, even to one address,
       so a tile that needs read-after-write order must keep it itself.
     - ``tile_stall`` (reads pass writes waiting for another destination, and
       a read request passes a waiting write to its own destination)
   * - Nothing orders a tile's write requests and read responses, although
       both use the data layer. They sit in separate queues, and the arbiter
       may inject a later response ahead of an earlier write to the same
       node.
     - ``tile_stall`` (a response goes ahead of two earlier writes to its
       node)
   * - Nothing orders cross-ring traffic against local traffic from the
       same tile. A flit for the other ring waits in the bridge's egress queue
       and the mirror's ingress queue, while local flits go on.
     - ``cross_stall``
   * - Flits from different sources to one tile interleave freely, and the
       tile port takes the two directions' buffers in turn.
     - ``near_streams`` (eject turns)

Where requests meet
-------------------

.. list-table:: Outcomes on a shared resource
   :header-rows: 1
   :widths: 25 50 25

   * - Resource
     - Outcome
     - Run
   * - A ring slot wanted by a passing flit and a queue head
     - The passing flit keeps the slot and the head waits. A slot whose flit
       is ejected at this stop is free for a head in the same cycle.
     - every run (no flit lost), ``workload`` (data links full)
   * - A token wanted by two stops
     - The first stop that the token reaches on its way upstream takes it,
       unless that stop yields to a reservation of the target (at most
       ``12 - k`` tokens for a head ``k`` hops away) or holds back for another
       stop's starvation bit. A head over its threshold ignores the other
       stops' starvation bits.
     - ``starvation`` (every sender to a slow target gets a flit through in
       every 400-cycle window, pass budget on all four lanes)
   * - The write-request and read-response queues of one direction
     - Round robin, from a register. After an injection the other queue
       goes next if it holds a flit, an empty selected queue yields to a full
       one, and a selected head that waits keeps the selection until it
       injects. A write waiting for a full target therefore holds back the
       tile's read responses in that direction.
     - ``tile_stall`` (no response passes a write head that waits for a
       token, then the queues alternate)
   * - The two ejection buffers of a layer toward the tile
     - They take turns when both hold flits.
     - ``near_streams`` (each direction at least 40% of the takes)
   * - The bridge's two egress queues of a layer toward the link
     - A head can go only with a credit for its ingress queue at the mirror.
       When both can go they take turns, and a head without a credit never
       holds back the other.
     - ``cross_stall`` (departures alternate on both layers while both
       queues hold flits, and westbound flits leave while the eastbound heads
       have no credit)
   * - Two flits ejected into the bridge in one cycle, one from each
       direction
     - Each goes into the egress queue of its direction, both in that cycle.
     - every run (no flit lost)
   * - A clearing write to ERROR and a new illegal flit in the same cycle
     - The new error stays set, so no event is lost between a read and its
       clear.
     - ``illegal_dest`` (illegal flits swept over the cycles around a
       clearing write, taking the offset at which a read of ERROR first
       misses the error as the cycle of the write)
   * - A threshold write below the floor
     - The floor (40) is stored.
     - ``registers``
   * - A read or write of an unmapped offset or slice
     - Acknowledged, reads zero, the write is ignored.
     - ``registers``
   * - A register request and a reset
     - No acknowledge while the register block is in reset. A request held
       across the reset is served after it, from the reset values.
     - ``registers``, ``quadrant_reset``

Reset
-----

``rst_n`` passes a two-flop synchronizer and a register in the top, and each
partition and bridge unit registers it once more. Counting the first rising
edge of ``clk`` after ``rst_n`` changes as edge 1, the logic behind the ports
takes the reset as follows (read from the RTL):

.. table:: Reset timing

   ==== ========================================= =========================================
   Edge After ``rst_n`` falls                      After ``rst_n`` rises
   ==== ========================================= =========================================
   3    ``reg_ack`` low and ``reg_rdata`` zero,   register block runs
        register block in reset
   4    tile readies low                          tile readies high
   5    partitions and bridge in reset            partitions and bridge run
   20                                             ``bridge_link_up_out`` high
   30                                             the quadrant's first own tokens leave
   ==== ========================================= =========================================

The first cycle after the reset ends is therefore the cycle after edge 3 for
the register port and the cycle after edge 4 for the tiles and the ring. A
request, a flit offered or a flit arriving in that cycle is taken at the
next edge. ``rst_n`` must be held low for at least 5 cycles with the clock
running, and before edge 5 at power-up the outputs are unknown.

Every run checks these edges at each of its resets, as seen at the ports.
No ready falls without a transfer before edge 4 after ``rst_n`` falls, and
every ready is low from then until edge 4 after it rises, when all of them
are high. The other outputs read zero from edge 5 after ``rst_n`` falls to
edge 5 after it rises. ``bridge_link_up_out`` falls at edge 5 and rises at
edge 20, and no own token bit leaves before edge 30, when the data tokens of
``u_stop0`` (eastbound lane) and ``u_stop3`` (westbound lane) must leave.
``reg_ack`` stays low from edge 3 after ``rst_n`` falls to edge 3 after it
rises, and in the ``registers`` and ``quadrant_reset`` runs a read held
across the reset is acknowledged as a request whose first cycle is the cycle
after edge 3. A flit on the ring inputs at any edge from edge 5 after
``rst_n`` falls to edge 4 after it rises is never delivered, and every flit
that arrives or is taken from a tile later must be. At the start-up reset
the checks begin in the sixth cycle that ``rst_n`` is low, because the
outputs of a netlist are unknown before that.

.. list-table:: Ports in reset and in the first cycle after it
   :header-rows: 1
   :widths: 22 30 28 20

   * - Port
     - In reset
     - First cycle after
     - Run
   * - Tile readies
     - low
     - high, and a flit offered is taken
     - every run, ``registers`` (a flit offered on every requester through
       the reset is taken in the first cycle after it)
   * - Tile eject valid
     - low
     - low until a flit has been ejected
     - every run
   * - Ring outputs
     - ``valid``, ``eject``, ``dest``, ``src`` and the three vectors zero,
       payload not reset
     - still zero, and from the next cycle they carry what arrived, with the
       own token bits zero for 25 more cycles
     - every run (and a flit that passes through leaves 5 cycles after it
       arrives)
   * - Ring inputs
     - ignored, so arriving flits and vectors are lost
     - taken as usual
     - every run, ``registers`` (flits that arrive in the last cycle of the
       reset and in the first cycle after it, through to the next quadrant
       and to tile3)
   * - Bridge outputs
     - ``valid``, ``credit_out`` and ``link_up_out`` low, ``dest`` zero
     - as in reset, with ``link_up_out`` low for 16 cycles
     - every run
   * - Bridge inputs
     - ignored
     - discarded until both sides are up
     - ``quadrant_reset`` (flits and credits from the mirror in every cycle
       from edge 5 of the reset to 4 cycles before this side is up)
   * - ``reg_ack``, ``reg_rdata``
     - low, zero
     - a held request is served
     - every run, ``registers`` and ``quadrant_reset`` (a read held across
       the reset)
   * - Every control output
     - known by the end of a 5-cycle reset
     - known
     - ``make reset-xprop`` on qt-11's netlists (45 control outputs known in
       every cycle after a 5-cycle reset)

A reset of this quadrant alone, while the ring and the mirror run, has these
effects:

.. list-table:: Reset of one quadrant
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - Run
   * - Every flit in the quadrant's ring registers, queues and buffers is
       lost, including flits passing through to other stops, and so is every
       flit that reaches its edges while it is in reset. Every other flit is
       delivered.
     - ``quadrant_reset``
   * - Token, starvation and reservation bits that cross the quadrant are
       lost for the length of the reset. Promises made with lost tokens
       lapse after 25 cycles, so no credit is lost for good.
     - ``quadrant_reset`` (outside stops' trackers checked throughout)
   * - After the reset each credit tracker issues no token for 25 cycles and
       counts arrivals into occupancy, so flits admitted by tokens issued
       before the reset still fit.
     - ``quadrant_reset`` (tiles stalled, design assertions on the buffers)
   * - Thresholds return to 64. ``QUAD_ID`` and ``STOP_ID`` are right in the
       first cycle after the reset.
     - ``quadrant_reset``, ``registers``
   * - The mirror sees ``bridge_link_up_in`` low, drops the credits it holds
       and its grants, and keeps its own queued flits. Flits and credits in
       flight across the reset are lost, never doubled, and the mirror needs
       no reset.
     - ``quadrant_reset`` (the testbench's mirror checks credits and
       delivery)
   * - A reset of the mirror alone does the same from the other side. This
       quadrant forgets its credits, sends nothing, and grants its free
       entries afresh when both sides are up again.
     - ``bridge_reset``

Partition ports
---------------

``ring_stop`` has the ring and tile ports above with the prefixes
``west_``, ``east_`` and ``tile_``, and these others:

=================== ======== ====== =========================================
Port                Width    Dir    Meaning
=================== ======== ====== =========================================
``rst_n``           1        in     registered reset from the top, used
                                    synchronously
``stop_id``         6        in     node number, registered in the top from
                                    the straps
``reg_req``         1        in     slice select from the register block
``reg_addr``        7        in     offset
``reg_write``,      1, 32    in     as at the quadrant
``reg_wdata``
``reg_ack``,        1, 32    out    as at the quadrant
``reg_rdata``
``scan_en``         1        in
``scan_in``         8        in
``scan_out``        8        out
=================== ======== ====== =========================================

The partition registers ``rst_n`` once before its fanout. Its readies fall
at the first edge that samples ``rst_n`` low, and its other outputs one edge
later. They return in the same order.
