Majorca-RS integration notes
============================

The chip places eight copies of the quadrant, four on each of its two rings.
Copy ``q`` of a ring holds stops ``6q`` to ``6q+4``, with its bridge at
``6q+2``, and the memory-controller or I/O stop ``6q+5`` sits outside it at
its east edge. Each copy's bridge links to the copy at the same place on the
other ring. One netlist and one layout serve all eight copies, and two strap
ports say which copy it is. Port names, handshakes and the behaviour seen at
the ports are in the Majorca-RS interface, and the protocol is in the
Majorca-RS specification.

Placements and straps
---------------------

``strap_ring`` and ``strap_base`` must be tied off at chip level. The top
registers them every cycle without a reset, so the stop numbers are right
from the first cycle after any reset. ``QUAD_ID`` reads them back.

.. table:: The eight copies

   ============== ============== ======== ====== ============ ============ ===============
   ``strap_ring`` ``strap_base`` Stops    Bridge West stop    East stop    Mirror
   ============== ============== ======== ====== ============ ============ ===============
   0              0              0 to 4   2      23           5            ring 1, base 0
   0              6              6 to 10  8      5            11           ring 1, base 6
   0              12             12 to 16 14     11           17           ring 1, base 12
   0              18             18 to 22 20     17           23           ring 1, base 18
   1              0              0 to 4   2      23           5            ring 0, base 0
   1              6              6 to 10  8      5            11           ring 0, base 6
   1              12             12 to 16 14     11           17           ring 0, base 12
   1              18             18 to 22 20     17           23           ring 0, base 18
   ============== ============== ======== ====== ============ ============ ===============

No other ``strap_base`` value is legal. The west and east stops are the
memory or I/O stops on either side of the copy. The testbench runs cover all
four bases and both rings between them (Majorca-RS interface).

Ring connections
----------------

Each ``east_*`` port connects to the matching port of the east stop, and each
``west_*`` port to that of the west stop. The ring is wired port to port with
no register between, because a flit and its token, starvation and
reservation vectors move exactly one hop a cycle. The ring pins of the west
and east edges sit at the same heights, so a stop between two copies in a
row can run its lanes straight across.

Memory and I/O stops
--------------------

The memory-controller and I/O stops take part in the ring protocol as the
quadrant's stops do, and the quadrant relies on them for it. The testbench
models the other 19 stops of the ring with these rules, and its model can
serve as a reference. A memory or I/O stop must keep the following rules.

* It registers each outgoing lane, passes every flit that it does not eject
  unchanged, and never stalls one.
* It takes every flit whose ``eject`` bit is set in the cycle it arrives,
  and ignores ``eject``, ``dest``, ``src`` and the payload while ``valid``
  is low.
* It sets ``eject`` on an outgoing flit exactly when the next stop is the
  flit's target. The target is ``dest[4:0]`` when ``dest[5]`` is this ring,
  and otherwise the bridge ``6*floor(((src+1) mod 24)/6) + 2``.
* It sends a flit for the other ring to that bridge, which for stop
  ``6q+5`` is the next copy's bridge at ``6q+8`` (mod 24), 3 hops east.
* It injects in the shorter direction, eastbound when the eastbound
  distance to the target is 1 to 12.
* It drops a flit from its own port whose destination is illegal (stop
  number 24 to 31, the stop itself, or a bridge stop 2, 8, 14 or 20 on
  either ring), because such a flit would never see a token and would block
  its queue.
* It injects only against a token of the target, clears that bit in the
  vector it forwards, and drops token bit ``t`` at its reach from ``t`` (12
  hops, or 3 when ``t`` is a bridge).
* It issues its own tokens from a credit tracker as the specification's
  Credit tracker section gives it, with a 25-cycle history, a release at age
  ``2k+1`` for an arrival from ``k`` hops, an arrival counted before a lapse
  in the same cycle, pacing on the address layer, and no token for 25 cycles
  after its own reset.
* It keeps the specification's rules for starvation and reservations. Its
  thresholds are at least 40 cycles, its slot-starvation bit is dropped 12
  hops upstream, its reservations travel with the flits and are dropped by
  their target, and its pass budget is ``12 - k`` tokens. It does not inject
  while another stop's starvation bit stands unless its own head is over
  its threshold.
* It accepts each ejected flit without waiting for another flit from the
  ring, since writes and read responses share the data layer and freedom
  from protocol deadlock rests on every endpoint.

With these rules a stop whose tokens come slowly, or not at all, holds back
only the traffic bound for it on the ring. Crossing flits queued behind its
flits at a bridge wait with them.

Mirror link
-----------

Each ``bridge_*_out`` port connects to the matching ``bridge_*_in`` port of
the mirror copy, and the other way round. Both ends are registered inside the
quadrants, and no register may be added on the link. The 16-cycle settle
time, which must exceed the link's round trip, and the 8-entry ingress
queues, which cover the credit loop at full rate, both assume a direct
connection. The budget of 455 ps at each end leaves each quadrant 353 ps of
its own (833 less 25 ps of uncertainty, less 455 ps), so about 100 ps of the
period is left for the wire between the two copies and any difference in
their clock arrivals. The mirror is the farthest neighbour of a copy, which
is why this budget is the largest.

Pin map
-------

The quadrant is 751.896 um by 131.868 um. Coordinates are from its
lower-left corner, and every pin is 0.3 um deep at the die edge. The tables
below are made by ``scripts/pin_map.tcl`` from qt-11's routed database
(``build/qt11/results/asap7/quadrant/base/6_final.odb``)::

   PIN_MAP_DB=<database> PIN_MAP_OUT=<file> \
     openroad -exit -no_init -threads 2 scripts/pin_map.tcl

The script writes each of the 7,828 ports with its edge, layer and centre to
``PIN_MAP_OUT``, then prints a line per bus and per group of buses. The
spans below are taken from those lines. The floorplan places the ring and tile
pins from the partition's own pins, so a build on a partition with other pins
moves them, and the tables must be made again from the database that is
handed off.

The ring pins are on M4 and M6, at the heights of the partitions' ring pins.
Both edges have the same heights:

.. table:: West and east edges (x = 0 and x = 751.896 um), from qt-11

   =========== ====== ==== ==================
   Lane        Layers Pins y (um)
   =========== ====== ==== ==================
   ``eb_addr`` M4, M6 165  105.804 to 118.224
   ``eb_data`` M4, M6 405  74.604 to 105.708
   ``wb_addr`` M4, M6 165  62.124 to 74.576
   ``wb_data`` M4, M6 405  15.440 to 62.032
   =========== ====== ==== ==================

Within each lane, from the bottom, come ``valid``, ``token``, ``starve``,
``src``, ``reserve``, ``flit``, ``eject`` and ``dest``.

The tile ports are on M5 and M7 above their partitions (``u_stop0`` spans x
6.912 to 143.640 um, ``u_stop1`` 150.336 to 287.064, ``u_stop2`` 464.832 to
601.560 and ``u_stop3`` 608.256 to 744.984):

.. table:: North edge (y = 131.868 um), tile ports, x in um, from qt-11

   ================ ==== ================== ================== ================== ==================
   Group            Pins ``tile0_``         ``tile1_``         ``tile2_``         ``tile3_``
   ================ ==== ================== ================== ================== ==================
   ``addr_eject_*`` 82   11.984 to 20.796   155.408 to 164.220 469.904 to 478.716 613.328 to 622.140
   ``data_eject_*`` 322  20.880 to 55.696   164.304 to 199.120 478.800 to 513.616 622.224 to 657.040
   ``read_req_*``   88   55.740 to 65.724   199.164 to 209.148 513.660 to 523.644 657.084 to 667.068
   ``read_rsp_*``   328  65.808 to 101.648  209.232 to 245.072 523.728 to 559.568 667.152 to 702.992
   ``write_req_*``  328  101.776 to 138.640 245.200 to 282.064 559.696 to 596.560 703.120 to 739.984
   ================ ==== ================== ================== ================== ==================

The bridge port is at the north centre and the clock, reset, register, strap
and scan ports at the south centre. Both alternate between M5 and M7, about
0.1 um apart:

.. table:: North and south centre, x in um, from qt-11

   ======================= ===== ==== =================== ======
   Group                   Edge  Pins x (um)              Layers
   ======================= ===== ==== =================== ======
   ``bridge_addr_in_*``    north 87   335.724 to 343.980  M5, M7
   ``bridge_addr_out_*``   north 87   344.080 to 352.336  M5, M7
   ``bridge_credit_in``    north 4    352.428 to 352.720  M5, M7
   ``bridge_credit_out``   north 4    352.812 to 353.104  M5, M7
   ``bridge_data_in_*``    north 327  353.196 to 384.492  M5, M7
   ``bridge_data_out_*``   north 327  384.592 to 415.888  M5, M7
   ``bridge_link_up_in``   north 1    415.980             M5
   ``bridge_link_up_out``  north 1    416.080             M7
   ``reg_*``               south 77   370.284 to 377.680  M5, M7
   ``clk``                 south 1    375.852             M5
   ``strap_*``             south 6    377.772 to 378.256  M5, M7
   ``rst_n``               south 1    378.348             M5
   ``scan_*``              south 33   378.448 to 381.520  M5, M7
   ======================= ===== ==== =================== ======

``clk`` sits among the ``reg_wdata`` pins, at the root of the H-tree.

Clock
-----

``clk`` is the only clock, at 833 ps in ``func`` mode and 10 ns in
``shift``. The neighbour quadrants and the memory and I/O stops are balanced
to a clock arrival of 595 ps, and the port budgets assume that their
registers and the quadrant's are clocked together. The quadrant's root is
padded so that its registers land near 570 ps at SS, with none later than
595 ps at any corner and a flat skew under 100 ps.

.. table:: Clock arrival at the quadrant's registers, qt-16 with rs-23, extracted

   ============================ ======================== ========================
   Figure                       SS                       FF
   ============================ ======================== ========================
   Register arrival             483.8 to 627.6 ps        301.8 to 399.8 ps
   Mean                         531.9 ps                 325.4 ps
   Flat skew                    143.8 ps                 98.0 ps
   ============================ ======================== ========================

The mean at SS is 63 ps below 595 ps. A neighbour clocked at 595 ps
therefore launches and captures about 63 ps later than the budgets assume.
An input from it has about 63 ps less than its budget, and an output to it
about 63 ps more for setup and 63 ps less for hold at the far register. The
chip should time the edge paths with both trees' real arrivals until the
quadrant's arrival is nearer its aim.

Port budgets
------------

Each budget is the chip's share of the period at a port, counted from the
mean clock arrival at the quadrant's registers. An input must reach the
quadrant's pin within its budget after the clock edge, and an output leaves
its budget for the path beyond the pin, setup of the far register included.
The quadrant keeps the rest, 833 ps less 25 ps of setup uncertainty less
the budget. For example, the memory stop east of a copy has 335 ps from its
register through its output buffer and the wire to the west pin of the next
copy.

.. table:: Port budgets in ``func`` mode, from the specification (constraints/quadrant_func.sdc)

   ======================================= ========== ========== ============ =======
   Ports                                   Input max  Output max Quadrant's   Minimum
                                                                 own share
   ======================================= ========== ========== ============ =======
   ``west_*``, ``east_*``                  335 ps     335 ps     473 ps       0
   ``tile0_*`` to ``tile3_*``              375 ps     375 ps     433 ps       0
   ``bridge_*``                            455 ps     455 ps     353 ps       0
   ``reg_*``                               415 ps     415 ps     393 ps       0
   ``strap_*``, ``scan_*``                 415 ps     415 ps     393 ps       0
   ======================================= ========== ========== ============ =======

The minimum delays are 0 on both sides. The quadrant meets hold on its
inputs without help from outside, and its outputs change no earlier than the
clock edge, so the far register's hold rests on the chip's own wire and
logic. ``rst_n`` is asynchronous. Its path to the first synchronizer stage
is bounded at 418 ps inside the quadrant and has no hold check. In ``shift``
mode every port has 30% of the 10 ns period on each side. Inputs are timed
as driven by a BUFx4_ASAP7_75t_L and outputs against a 10 fF load, with 5%
OCV and 25 ps of setup and 10 ps of hold uncertainty.

Power and bumps
---------------

The quadrant draws 570.6 mW at TT on the testbench workload's activity
(qt-16's sign-off with rs-23, ``signoff run --only power,ir,levels``), each
``ring_stop`` copy counted with its own sign-off's 111.2 mW and every
register-file macro at its model's figure. This is an estimate, because the
macros' models are typical-only. At the TT supply of 0.70 V that is about
0.82 A, which enters on VDD and leaves on VSS.

Power comes in from bumps on the M9 mesh. ``flow/quadrant/bumps.tcl`` writes
the bump feed points for sign-off (``make quadrant-bumps``) from two
variables set in ``flow/quadrant.mk``:

* ``QUADRANT_BUMP_PITCH`` (50 um) is the pitch of each rail's bumps.
* ``QUADRANT_BUMP_PAD`` (16 um) is the pad size, and each bump feeds every M9
  strap of its net under its pad.

VDD and VSS bumps alternate on a checkerboard whose squares are half the
pitch, so each rail has a bump every 50 um along rows and columns: 75 VDD
and 75 VSS bumps in 5 rows on this die, as the ``[power]`` table of
``signoff/quadrant.toml`` lists them. At the figure above that is about
11 mA a bump on average, an estimate. With this plan and a VDD and a VSS M7
riser by each partition edge, the static IR drop reads VDD 1.357% (9.5 mV,
at a bridge egress macro) and VSS 1.290% (9.0 mV) against the top's share of
1.5% (qt-16), an estimate for the same reason. The margin is small, so the
chip's bump plan should keep at least this density over the quadrant.

Reset
-----

``rst_n`` can change at any time, and it takes effect through a synchronizer
on ``clk``. The sequence at power-up, and for a reset of one copy, is:

#. Run the clock and hold ``rst_n`` low for at least 5 cycles. The outputs
   are unknown until the fifth rising edge.
#. Release ``rst_n``. The register port is ready after the third rising
   edge, and the tile ports and the ring after the fourth, as the
   interface's Reset section gives in detail.
#. ``bridge_link_up_out`` rises 16 cycles after the bridge leaves reset (20
   edges after ``rst_n`` rises). Once the mirror's link-up is seen, each
   side grants its free ingress entries, one credit a cycle per queue, and
   cross-ring traffic starts.
#. The quadrant's own tokens start 25 cycles after it leaves reset (30
   edges after ``rst_n`` rises), so flits to its tiles are admitted from
   then on.
#. Software writes the threshold registers again, since they return to 64.

Chip logic must wait for the handshakes (ready, valid, ``reg_ack`` and the
link-up bits), which stay low while the logic behind them is in reset, and
must not count cycles. A copy can be reset alone while the ring and its
mirror run. Flits in flight through it are lost, and the chip must not rely
on their delivery. The rest of the ring and the mirror need no reset
(Majorca-RS interface, Reset).

Scan
----

The quadrant has 16 scan chains on ``scan_in`` and ``scan_out``, shifted
while ``scan_en`` is high at the 10 ns shift period. ``scan_en`` also holds
every clock gate open, and it must be low in functional operation. The
longest chain holds 3,010 flops (qt-11), so one load takes about 30 us.

Known limits of this release
----------------------------

The quadrant is not signed off, and no release has been made yet. These
limits stand on the latest layout, qt-16 (the top on rs-23's partition):

* Its sign-off (runs/README.rst, qt-16) reads setup -86.5 ps at SS, first
  on the ``strap_*`` inputs into the ``position_id`` registers, then on the
  tile inputs (-61.3 ps), and hold -0.4 ps at FF on one strap input. Flat
  timing across both levels reads setup -57.7 ps at SS, and hold -3.0 ps at
  SS and -8.8 ps at FF.
* The tile input budget of 375 ps counts from the quadrant's own registers,
  whose clock path shares only the root with a partition's. A chip that
  drives the tile ports should allow for the 5% derate on those unshared
  paths, about 35 ps at SS, until the partitions' budget carries it.
* The extracted clock taps lie within 6.8 ps at FF but spread 34.1 ps at
  SS, and the latest register arrives at 627.6 ps against 595 ps at SS.
* The top's static IR drop leaves little margin to its 1.5% share (Power
  and bumps), so the bump plan is not final.
* The workload's lowest address rate is 0.431 flit a cycle against 1.0,
  because tokens that meet a full slot hold an address-buffer entry until
  they lapse. Its lowest data rate is 38.35 GB/s against 38.4.
* Timing, power and IR drop through the register-file macros are estimates,
  since their models are typical-only.
* The quadrant's mutation score is 24 of 30 against 85%. The six survivors
  need strap values that no placement gives, or a buffer overflow that the
  credits prevent.
