Run record
==========

Each row is one flow run on the design as committed at the named commit.
Timing is at the slow corner (SS, 5% derate, 25 ps setup uncertainty) with
ideal clocks, since no clock tree has been built yet. Cell counts are from
synthesis, before scan insertion and buffering. Area is the die area.

.. table:: Runs

   ===== =========== ================== ========= ======= ========= ======== ========= ======== =============== ========
   Run   Level       Stage reached      Commit    Cells   WNS (ps)  TNS (ns) Hold      Overflow Die (um)        Util
   ===== =========== ================== ========= ======= ========= ======== ========= ======== =============== ========
   rs-1  ring_stop   detailed placement 5da4620   31,248  -354      n/a      not run   not run  135.4 x 111.8   56%
   rs-2  ring_stop   detailed placement 5da4620   31,248  -101.9    -7.29    not run   not run  135.4 x 111.8   56%
   rs-3  ring_stop   detailed placement 08a481c   27,275  -34.0     -0.50    not run   not run  128.3 x 105.8   56%
   rs-4  ring_stop   detailed placement a7dee51   26,959  -13.5     -0.48    not run   not run  128.1 x 105.8   56.5%
   rs-5  ring_stop   clock tree         a7dee51   26,959  n/a       n/a      -37.1     not run  128.1 x 105.8   n/a
   rs-6  ring_stop   clock tree         a7dee51   26,959  n/a       n/a      -23.3     not run  128.1 x 105.8   n/a
   rs-7  ring_stop   global route       a7dee51   26,959  -1.3      -0.004   +4.5      523      128.1 x 105.8   63%
   rs-8  ring_stop   global route       a7dee51   26,959  -1.3      -0.004   +4.5      1        128.1 x 105.8   63%
   rs-9  ring_stop   detailed route     a7dee51   26,959  -1.0      -0.001   +5.0      0        128.1 x 105.8   63%
   rs-10 ring_stop   detailed placement 5a5aa96   27,131  -24.7     -0.06    not run   not run  128.3 x 105.8   56%
   rs-11 ring_stop   detailed placement 84e0f2a   27,105  -22.3     -0.02    not run   not run  128.3 x 105.8   56.4%
   qt-1  quadrant    global placement   960103c   38,426  -188.1    -47.78   not run   not run  747.4 x 132.5   51.4%
   qt-2  quadrant    detailed placement b1f309a   37,198  -170.7    -1.18    not run   not run  730.1 x 126.6   51.6%
   qt-3  quadrant    detailed placement 00ce181   37,084  +24.6     0.00     not run   not run  730.1 x 126.6   51.7%
   qt-4  quadrant    detailed placement 2a0df27   37,143  +7.4      0.00     not run   not run  730.9 x 126.6   51.7%
   rs-12 ring_stop   detailed route,    242f417   27,632  -37.9     -0.18    +1.3      0        129.0 x 106.4   56.6%
                     ECO
   qt-6  quadrant    see below          f64838c   37,143  below     below    below     below    731.8 x 125.4   51.5%
   qt-7  quadrant    see below          ea00746   37,143  below     below    below     below    733.8 x 125.4   51.4%
   qt-7b quadrant    global route       ea00746   37,143  below     below    below     0        733.8 x 125.4   51.4%
   qt-8  quadrant    detailed route     b80242a   37,143  -13.9     -0.09    -15.8     0        733.8 x 125.4   54.5%
   rs-13 ring_stop   detailed placement 4b874c5   27,632  -84.1     -2.49    not run   not run  129.0 x 106.4   57%
   ===== =========== ================== ========= ======= ========= ======== ========= ======== =============== ========

Runs rs-1 and rs-2 were made on RTL that was still being written, before
commit 5da4620, which is the nearest commit to it. Their figures cannot be
reproduced exactly from the repository. The same holds for qt-2, which took
the bridge RTL from the working copy while the change that became 00ce181 was
being made. For the quadrant, Util is that of the bridge region.

Runs rs-5 to rs-9 start from the placed database of rs-4 and have a built
clock tree, so their timing is propagated and hold is the worst of SS and FF.
They are described in `Ring-stop clock tree and routing`_, with the DRC count.

Records: `Ring-stop placement`_, `Ring-stop clock tree and routing`_,
`Quadrant placement`_ and `First full pass`_ below. From rs-12 on, timing
after routing is from the routed database's own extraction with both corners
loaded, as the ECO stage reads it; the sign-off figures are in the record.

Ring-stop placement
-------------------

The first placed run (rs-1) missed by 354 ps on a path from ``rst_n`` through
the reset fanout and into ``tile_data_eject_valid``. The lane datapath gated
its valid output with the port's reset, so a port-to-port path had to fit in
both budgets. The RTL now holds valid low from registers only.

Run rs-2 missed by 102 ps on 266 endpoints:

.. code-block:: text

   Startpoint: west_wb_data_starve[20] (input port clocked by ring_clk)
   Endpoint: g_data_lane[1].u_response_queue.read_pointer[0]
   12 cells, 480 ps after the 400 ps input delay

The 24-bit OR of the incoming starvation vector sat in front of the inject
decision. We changed the specification so that a stop acts on the starvation
and reservation vectors one cycle after they arrive, and the RTL reduces them
into registers. The second path (-71 ps) ran from ``tile_write_req_dest``
through the direction arithmetic, which now comes from a 24-entry table built
from the stop number. At the same time ``INJECT_DEPTH`` went from 3 to 2,
since the first synthesis gave 31,248 cells against the 26,000 planned, and
the macros' write masks now follow the write enable, which removed 640 tie
cells.

Run rs-3 missed by 34 ps on a reset path: ``rst_n`` (450 ps budget) fanned out
through two buffer levels to 8,500 synchronous-reset flops. The partition now
registers ``rst_n`` once and resets its logic from that flop.

Run rs-4 is within the trial target of -42 ps. Its worst path is the register
slice's write decode:

.. code-block:: text

   Startpoint: reg_addr[3] (input port clocked by ring_clk)
   Endpoint: addr_threshold[1]$_SDFFE_PN0P_
     450.00  input external delay
     559.51  _39344_/Y (OR5x1_ASAP7_75t_SL)
     694.90  _39382_/Y (OR3x1_ASAP7_75t_R)
     792.34  addr_threshold[1]/D (SDFHx1_ASAP7_75t_L)
     778.87  data required time
     -13.47  slack (VIOLATED)

.. table:: Ring stop before and after

   ==================== ======== ======== ======== ========
   Figure               rs-2     rs-3     rs-4     Target
   ==================== ======== ======== ======== ========
   Cells (synthesis)    31,248   27,275   26,959   26,000
   Scan flops           10,006   8,483    8,483
   WNS at SS (ps)       -101.9   -34.0    -13.5    -42
   TNS at SS (ns)       -7.29    -0.50    -0.48
   Utilization          56%      56%      56.5%    54%
   ==================== ======== ======== ======== ========

The floorplan check (``make ring_stop-check``) passes on rs-4: utilization
56.5% within the 4-point tolerance, 8,483 scan flops in 8 chains of 1,060 or
1,061, and 41 clock gates. Not run: clock tree, routing, hold, IR drop.

Run rs-10 placed the RTL of commit 5a5aa96, which registers the stop slice's
register request and makes the seen-token flag a 25-cycle counter. The
register path is gone; the worst path (-24.7 ps, TNS -0.06 ns) now runs from
the ring input ``west_eb_addr_src[0]`` through the hop-distance subtraction
to ``g_addr_lane[0].arrive_hops[3]``, ten cells after the 400 ps input delay.
That subtraction can come from a table built from the stop number, as the
direction already does.

Run rs-11 placed the current RTL (the over-threshold exemption of 2a0df27)
with the flow settings of 84e0f2a, which add two-corner repair and the clock
wire estimate on M5. It ends at -22.3 ps (TNS -0.02 ns) on the same kind of
ring-input path, from ``west_eb_data_src[0]``, with 8,517 scan flops and
56.4% utilization; the floorplan check passes. Run qt-4 placed the top on the
RTL of 2a0df27 with the partition views of rs-10: WNS +7.4 ps, TNS 0, the
worst path now into a partition input, and 549 logic cells left in the
channels.

.. image:: img/ring_stop_place_r4.png
   :width: 560

Ring-stop clock tree and routing
--------------------------------

These runs start from the rs-4 placement (3_place.odb at a7dee51) and take it
through the clock tree, timing repair, routing, fill and GDS with
``make ring_stop-final``. Timing in the table below is the flow's own, at the
stage named, with both corners loaded (setup at SS, hold at SS and FF).

.. table:: Ring stop from the clock tree on

   ===== =================== ========= ========= ========= ============= ===== ========
   Run   Stage reached       WNS (ps)  TNS (ns)  Hold (ps) Overflow      DRC   Util
   ===== =================== ========= ========= ========= ============= ===== ========
   rs-5  clock tree (failed) n/a       n/a       -37.1     not run       n/a   n/a
   rs-6  clock tree (failed) n/a       n/a       -23.3     not run       n/a   n/a
   rs-7  global route        -1.3      -0.004    +4.5      523 (it. 25)  n/a   63%
   rs-8  global route        -1.3      -0.004    +4.5      1             n/a   63%
   rs-9  detailed route      -1.0      -0.001    +5.0      0             n/a   63%
   ===== =================== ========= ========= ========= ============= ===== ========

The tree is built from ``clk`` at the partition centre with BUFx12 (LVT)
buffers, and clock wires are estimated as M5. In rs-5 the ten macros were
disconnected before the tree and hung on a leaf of the register tree after
it, so they were clocked with the flops. Their 1,400 or so inputs then needed
the macro's 50 ps hold plus the uncertainty and a 10 ps repair margin, about
five buffers each, and hold repair stopped at the resizer's buffer cap:

.. code-block:: text

   [INFO RSZ-0032] Inserted 6896 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   worst hold -37.1 ps at u_data_eject.g_direction[0].g_macro[3].u_sram.u_macro/wdata_in[63]

The macro's read data leaves 218 ps after its clock, so it can take an
earlier edge. In rs-6 each macro was fed from the register tree's root net,
three buffers above the leaves. That cleared the macro inputs, but the ten
loads slowed the root net and moved the ungated flops about 40 ps later. A
port path from ``scan_in[0]`` then had its capture flop at 287 ps and its
reference register, behind a clock gate, at 226 ps (SS). Ports and scan-in
pins missed hold at those flops, and hold repair again hit the cap at 6,894
buffers.

From rs-7 the macros hang on a trunk buffer driven from the net above the
register tree's root, with one buffer beside each macro. They are clocked
about 85 ps (SS) and 60 ps (FF) ahead of the flops and no macro input misses
hold before repair. The remaining 3,084 hold misses at FF are SI pins of the
chains and ports that go straight to a flop (``read_rsp_flit``), both from the
spread between clock-gate branches (218 to 261 ps at SS). With a hold margin of
5 ps and the platform's hold buffers (HB*xp67) allowed in the repair after the
tree, 5,327 hold buffers fixed them, and setup was repaired to -1.3 ps.

Global routing of rs-7 overflowed in the macro row, almost all of it vertical
in the central pin channel (x 60 to 68 um) and over the two macros beside it,
where M5 runs between the macro grid's straps. After 25 of 30 extra
iterations 523 gcells still overflowed, so the run was stopped. In rs-8 the
vertical layers kept 10% of their tracks instead of 25%, which left one gcell
on M3 (GRT-0116). With 5% on M3 and M5 (rs-9) global routing finished clean:

.. code-block:: text

   M3              480533        226967           47.23%             0 /  0 /  0
   M5              371848         91487           24.60%             0 /  0 /  0
   Total          1624049        738537           45.48%             0 /  0 /  0

Run rs-9 was given ``-allow_congestion`` on the command line as a fallback,
which it did not need. Timing read worse on the global routes than after the
tree (-28 ps on ``out_flit`` outputs), and the stage's repair brought setup
to -1.0 ps (one endpoint, ``g_data_lane[1].u_arbiter.select_response``) with
347 more hold buffers. Of the 5,674 hold buffers, 5,324 are HB*xp67 cells.
Utilization went from 56.5% after placement to 59% with the tree and 63% with
the hold buffers.

Detailed routing of rs-9 was still in its first pass at the time of writing
(10,626 markers at 80%, with the machine loaded), so the DRC count, the
extracted timing and the sign-off of the routed partition are not recorded
here. All five runs are on the RTL of a7dee51. The ring stop's RTL has since
changed (00ce181, 9cf936f, 2a0df27), so a sign-off of this layout would fail
``rtl`` against the current sources.

Quadrant placement
------------------

Run qt-1 placed the quadrant with an older abstract of the partition (135 x
112 um) on 4 threads. Runs qt-2 and qt-3 use an abstract of the placed
partition of rs-4 (128.1 x 105.8 um), written by
``flow/ring_stop/abstract.tcl`` with the commands of ``make
ring_stop-abstract`` into ``build/quadrant/ring_stop_views``. They were run
on 8 threads, pinned to eight cores:

.. code-block:: text

   taskset -c 7-14 make quadrant-place QUADRANT_VIEWS=/work/main/build/quadrant/ring_stop_views

Run qt-1 reached global placement only. Detailed placement stopped on the
first cell that it could not legalize:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [ERROR DPL-0017] cannot place instance u_bridge.u_eb_addr_ingress.g_entry\[1\].flit\[3\]$_DFF_P_.

The bridge logic was fenced into the bridge region by a region and a group.
The global placer builds one placer for each group, and that placer takes as
obstacles only the fixed instances of its own group. The ten bridge macros
belong to no group, so the bridge region's placer counted their area as free
and put 7,525 cells on top of them, more than the legalizer could move within
its displacement limit. A fence made of several boxes had the same result.

From qt-2 on there is no fence. ``flow/quadrant/bridge_region.tcl`` puts a
hard placement blockage over each partition and its row halo, and a soft
blockage over each channel. The global placer reads a soft blockage with a
maximum density as a partial one, so it fills 60% of a channel's sites with
dummy cells and leaves the rest to port buffers and repeaters. Detailed
placement and the resizer ignore soft blockages. The rows around every macro
are already cut by the tap step's 1.08 um halo, which the global placer
honours once no group hides the macros. After global placement of qt-3, 187
cells touch a macro's edge (7,525 in qt-1), and 523 cells other than
buffers, inverters and latches lie in the channels after detailed placement,
against 36,919 in the bridge region. Detailed placement and
``check_placement`` pass in qt-2 and qt-3:

.. code-block:: text

   [INFO DPL-0311] Found 0 overlaps between adjacent cells.
   [INFO DPL-0312] Found 0 edge spacing violations and 0 padding violations.
   [INFO FLW-0012] Placement violations .

The top's scan flops are stitched after global placement
(``flow/quadrant/scan_stitch.tcl``, as the ``PRE_RESIZE_TCL`` hook). The flops
of each half of the bridge region are ordered along a serpentine and cut into
8 segments, and each segment ends in a lockup latch on its last flop's clock.
Every chain then runs through the chains of the same number in two
neighbouring partitions, which end in their own lockup latches:

.. table:: Quadrant scan chains (qt-3)

   ========= =========== ====================== ====================== ===============
   Chains    Top flops   First partition        Second partition       Out
   ========= =========== ====================== ====================== ===============
   0 to 7    west half   ``u_stop1`` chain k    ``u_stop0`` chain k    ``scan_out[k]``
   8 to 15   east half   ``u_stop2`` chain k-8  ``u_stop3`` chain k-8  ``scan_out[k]``
   ========= =========== ====================== ====================== ===============

A top segment has 869 or 870 flops and a partition chain 1,060 or 1,061
(rs-4), so a quadrant chain holds about 2,990 flops. Chains 0, 7, 8 and 15
were traced through the placed database of qt-3 from ``scan_in`` to
``scan_out``. No chain has been shifted in simulation.

In qt-2 the chains brought the worst path. A lockup latch opens on the
falling edge, so its hop into a partition is a half-cycle path in the
functional mode, and the wire from the segment's end to the partition's pin
was not buffered, since the partition's Liberty view gives that pin no
transition limit:

.. code-block:: text

   Startpoint: scan_lockup_15 (negative level-sensitive latch clocked by ring_clk)
   Endpoint: u_stop2 (rising edge-triggered flip-flop clocked by ring_clk)
     416.5  clock ring_clk (fall edge)
     518.1  scan_lockup_15/Q (DLLx3_ASAP7_75t_L)
     876.5  u_stop2/scan_in[7] (ring_stop), slew 1092 ps
     705.8  data required time
    -170.7  slack (VIOLATED)

Since qt-3 the stitch puts a buffer beside each partition's scan input, so
that repair_design sees the long wire, and the functional SDC drops the
setup check into the partitions' scan inputs and to ``scan_out``, which
the shift mode times at 10 ns. Hold is still checked in both modes. The
early sign-off notes that this false path is for the project to prove.

The top now has M6 straps. In the first round, a grid with M6 straps
stopped in pdngen with ``PDN-0178 Remaining channel ... on M6`` between every
pair of partitions and then ``PDN-0179 Unable to repair all channels``. Our
first try this round, at the partition's pitch, stopped with ``PDN-0175
Pitch 5.4000 is too small`` because the VDD strap came first and stood 4.728
um below its VSS strap. In qt-3 the VSS strap comes first, 0.096 um below
its VDD strap, so that each pair lies exactly on a partition's M6 pin rows
(0.288 um wide, 5.4 um pitch), and pdngen passes. We did not find out which
of the first round's settings needed the channel repair. The top's cells are
joined from the M1 and M2 rails to M5, M5 to M6, M6 to M8 (cut pitch 0.078
um) and M8 to M9 (0.114 um). The M8 straps also sat half a strap too low,
because pdngen takes an offset to the strap's centre line, and the VSS strap
covered only 0.076 um of the partition's 0.288 um pin. Both layers are now
centred as intended. pdngen still gives 44 warnings
``PDN-0110 No via inserted between M4 and M5`` on the VSS pin of the bridge
macro at x = 410.76 um, where an M5 strap overlaps the pin by 14 nm.

.. table:: Quadrant before and after

   ========================================= ======== ======== ========
   Figure                                    qt-1     qt-2     qt-3
   ========================================= ======== ======== ========
   Cells (synthesis)                         38,426   37,198   37,084
   Top scan flops                            13,407   13,875   13,916
   WNS at SS after global placement (ps)     -188.1   +12.6    +24.0
   WNS at SS after detailed placement (ps)   failed   -170.7   +24.6
   TNS at SS after detailed placement (ns)   failed   -1.18    0.00
   Cells after detailed placement, no taps   n/a      45,750   45,747
   Bridge region utilization                 51.4%    51.6%    51.7%
   Top M6 straps                             none     none     yes
   ========================================= ======== ======== ========

The bridge's mux paths (-188 ps in qt-1) were mended in the RTL, and in qt-3
the worst path is a tile input into ``u_stop1``, with 24.6 ps to spare after
the 375 ps budget. With ``scan_en`` free, as the flow leaves it, WNS is -49.5
ps, from ``scan_en`` through its buffer tree to a flop's SE pin. Sign-off
holds ``scan_en`` low in the functional mode and times it at 10 ns in the
shift mode. The die
is 730.1 x 126.6 um and the bridge region 187.7 x 105.8 um. Global
placement took 22 minutes on 8 threads, resizing 1 and detailed placement 2.

The early sign-off of qt-3 (``signoff run signoff/quadrant.toml --early
.../3_place.odb -j 8``) ends ``SIGNOFF PARTIAL`` with lock, placement (taps
of all 45,747 cells), exceptions, constrained and sdc passed:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 301 s
         note: not proved here, and so in need of the project's proof or assertion:
         the multicycle paths, or false paths inside one clock, at constraints/quadrant_func.sdc:35
   PASS  constrained  19 of 19 items passed, 303 s
   PASS  sdc          20 of 20 items passed, 318 s
   figures: timed_endpoints=80452 exceptions=8 excepted_endpoints=52 max_delays_ns=7.418

Not run: clock tree, routing, hold, IR drop and chain flushing. The early
sign-off reads the partition's views named in ``signoff/quadrant.toml``
(``build/ring_stop/views``), not the ones this placement used.

First full pass
---------------

Run rs-12 took the ring stop of 242f417 from synthesis to GDS with
``make ring_stop-final`` on 8 threads (2 h 47 min, of which detailed routing
took 2 h 05 min), and then through the timing ECO of ``make ring_stop-eco``.
Two RTL and flow changes went in first, each from an earlier report. The
hop distance of an arrival now comes from two registered tables built from
the stop number, since rs-11's worst path ran through the subtraction
(-22.3 ps). In rs-9, 4,135 of the 5,327 hold buffers drove scan inputs,
because the chains ran in serpentine order across clock-gate branches whose
skew the shift paths then had to absorb. ``flow/scripts/scan_stitch.tcl`` now
keeps the flops of each clock net together (42 nets), which left 61 hold
buffers after the tree:

.. code-block:: text

   [INFO FLW-0934] scan stitch: 42 clock nets
   [INFO RSZ-0046] Found 2454 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 61 hold buffers.
   worst slack max -1.42
   worst slack min 4.76

.. table:: Ring stop rs-12 by stage (flow's timing, setup at SS, hold at SS and FF)

   ============================ ========= ========= ========= ======== ======
   Stage                        WNS (ps)  TNS (ns)  Hold (ps) Overflow DRC
   ============================ ========= ========= ========= ======== ======
   Detailed placement           n/a       n/a       not run   not run  n/a
   Clock tree and repair        -1.4      -0.002    +4.8      not run  n/a
   Global route and repair      -47.0     -0.23     +5.0      0        n/a
   Detailed route, extracted    -40.6     -2.24     -8.8      0        0
   ECO (threshold swaps)        -37.9     -0.18     +1.3      0        0
   ============================ ========= ========= ========= ======== ======

Global routing read the ring-input paths much worse than placement did
(-115 ps before its repair, against -28 ps in rs-9), and its repair stopped at
-47 ps on ``west_wb_data_token`` into the starvation monitor's ``passed_q``.
The chains now run between clock nets, and half-placement wire length grew by
6% (377,368 um against 356,472 um in rs-9), which may account for part of it.
Detailed routing finished with no marker after 2 h 05 min; its first pass
alone left 18,525, most of them end-of-line and spacing on M2.

The first ECO (repair_timing with buffers, incremental global routing and
detailed routing of the 1,097 touched nets) was stopped: its detailed route
reported 710,423 markers at 40% of the first pass after 11 minutes. The ECO
that replaced it (``flow/scripts/eco.tcl``) only swaps cells between the
three threshold-voltage flavours, which share their layout, so no wire moves.
Cells that drive a failing setup path go to SLVT unless their hold slack is
under 15 ps, and cells on failing hold paths go one flavour slower while
their setup slack is at least 30 ps. It made 226 setup and 22 hold swaps in
6 minutes. The worst path is left on the ring input, where the port's wire
alone takes 79 ps:

.. code-block:: text

   400.0  674.7 v input external delay
    79.2  753.9 v west_wb_data_token[18] (in)
    41.2  795.1 v input1926/Y (BUFx12f_ASAP7_75t_SL)
   ...
     0.0 1084.6 ^ g_data_lane[1].u_monitor.passed_q[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
   -37.9   slack (VIOLATED)

.. image:: img/ring_stop_routed_rs12.png
   :width: 560

Run qt-6 placed the quadrant with views of rs-12 written from its globally
routed database (``build/rs12/views_grt``, timed with the tree), with the
south channel at 10.368 um, since 12.096 um broke the 12 um channel limit.
Views written before the tree (qt-4, and the first clock-tree trial in
``build/qtop``) leave out the partition's 255 ps of clock latency. Placed
against them, qt-4 read +7.4 ps, while the partitions' outputs into the
bridge missed by some 360 ps once a tree was in the view. With the tree in
the view, qt-6 reads +44.7 ps in the bridge and +56.6 ps between registers
after detailed placement. The top's chains were stitched again by clock net,
as in the partition, and the H-tree trial's 11,289 hold buffers fell to 173.

.. table:: Quadrant clock after the tree (qt-6, ps, estimated parasitics)

   ==================================== ==================== ====================
   Figure                               SS                   FF
   ==================================== ==================== ====================
   Partition taps                       294.9 to 295.2       183.7 to 184.0
   Bridge tap                           259.6                152.6
   Tap spread, partitions only          0.3                  0.2
   Tap spread with the bridge           35.6                 31.4
   Partition registers, mean            566.3                349.1
   Bridge registers, mean (range)       606.4 (564.8-636.5)  352.3 (328.2-370.4)
   Bridge macros, mean                  541.4                312.5
   ==================================== ==================== ====================

The partition taps match, but the bridge tap is 35.6 ps early and its
registers land up to 636.5 ps, over the 595 ps limit: the bridge's own tree
(74 clock gates) is 292 ps deep at SS, deeper than the partition's. After
repair the flow reads -27.3 ps setup (TNS -1.37 ns) and +4.5 ps hold.

Global routing of qt-6 (8 threads, with ``-allow_congestion``) ended its 30
rounds with overflow on every layer:

.. code-block:: text

   M2              864134        337948           39.11%             7 /  0 / 11021
   M3             1082469        441064           40.75%             0 / 11 / 15254
   Total          4791038       1607181           33.55%            21 / 24 / 38567

Nearly all of it lay at x above 650 um, over ``u_stop3``'s east half and the
east edge channel. The floorplan rounds each partition's origin to the 1.728
um grid, which had moved ``u_stop3`` 1.944 um east and left the east edge
channel 4.968 um wide (3.888 um of core), against 6.912 um in the west. The
east ports' buffers did not fit beside their pins: ``east_wb_data_flit[223]``
enters at y = 43.2 um and its buffer stands at y = 20.6 um, while on the west
side port and buffer are level. The run was stopped before detailed routing,
and qt-7 takes the die width from the rounded origins (733.752 um, both edge
channels 6.912 um).

Own checks on bad inputs
------------------------

Each of the project's own checks was run once on an input that must fail,
and failed:

.. table:: Own checks on bad inputs

   ======================= ============================================ ==============================================================
   Check                   Bad input                                    Its lines
   ======================= ============================================ ==============================================================
   channels                ``tests/cases/checks/quadrant_wide_channel`` ``u_stop0 to u_stop1 24.568 um over 12.0``, ``FAIL channels``
   utilization (quadrant)  the same DEF                                 ``FAIL utilization_quadrant 0.0% 52+/-4%``
   hold-buffer share       the same DEF                                 ``FAIL hold_share_quadrant 75.00% 10%``
   Vt mix                  the same DEF                                 ``FAIL vt_mix_quadrant 80.0% 28%``
   clock tree              a placed database with no tree               ``2905 clock pins hang on the clk net itself``, exit 2
   flat timing             both levels before the tree                  ``FAIL flat_timing_ff hold_wns=-4701.5ps``
   scan shift              a chain with one scan input cut              ``MISMATCH chain 0: the walking one never arrived in 1129 cycles``
   scan shift              two scan inputs of chain 0 swapped           ``trace: 50 scan flops on no chain``
   reset X propagation     an output flop with no reset                 ``FAIL reset_xprop: 200 of 200 cycles after reset had unknown control outputs``
   ======================= ============================================ ==============================================================

``make sim-bad-inputs`` repeats the three simulation cases. The reset check
also failed on the good netlist with a 3-cycle reset (29 control outputs
unknown in the first cycle after release), which showed that the
specification's minimum reset was shorter than the reset's path to the
partitions' flops (five edges). The minimum is now 5 cycles. On rs-12's
routed partition the checks read: hold buffers 3.59% of standard-cell area,
SLVT 5.4% of cells, utilization 60.6% (fails, 54% within 4 points), clock
insertion 295.8 ps and skew 67.8 ps at SS, 184.9 ps and 49.7 ps at FF, and
the scan flush passes on all eight chains (1,070 flops at most).

Sign-off of the routed partition
--------------------------------

``signoff run signoff/ring_stop.toml -D
final=build/ring_stop/results/asap7/ring_stop/eco --record`` on rs-12 (flow
of f533d94, 6 jobs, 33 minutes) ends ``SIGNOFF FAIL`` with 22 checks passed.
Placement, grid, size, structure, equivalence, LVS, parasitics, corners,
macros, crossings, RTL, power, coverage, routing, bench, DRC, mutants,
exceptions, constrained and sdc pass. These fail, and stand in
signoff/pending with their figures:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 43 pins over; worst ...g_entry[1].target[5]$_DFF_P_/SI 0.3841 ns (at most 0.32)
         fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.038549 ns (at least 0), west_wb_data_token[18] to
              g_data_lane[1].u_monitor.passed_q[2]$_SDFF_PP0_/D; 17 of 18579 endpoints miss, by 0.1894 ns in all
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 1.4577 % (at most 1), 10.2 mV at ring_stop_macro_clock_8 (112.212, 26.73)
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 71.937 ps (at most 60), addr_q[5]$_DFF_P_/CLK; 4 of 8563 pins over

Hold is met at every corner (+0.6 ps at FF), the register arrival is 255 ps
at SS with 69.9 ps of skew, and the power at the workload's activity is
110.6 mW. The first run of the command on this layout (before the ECO was
split in two sessions) also failed LVS, DRC and routing, since the ECO's
extraction had dropped the detailed router's patches (13,937 M2 minimum-area
markers), and the structure check, on register bits 31 to 8, which are now
listed. Both pass in the run above.

The gate-level simulation (``gatesim``) failed every run in both runs, first
on a design assertion at 1 ns and then on the tile's eject check: started from
random or all-ones values, the netlist's outputs are unknown until the first
reset reaches its flops (the fifth edge), and the bench judged them earlier.
The bench now turns its checks and the design's assertions on only once the
first reset has reached every output, and ``--only gatesim`` was run again on
the same layout with that bench: 24 of 24 items pass (seeds 1 to 3 and all
ones, on the synthesized and the final netlist).

Quadrant with the routed partition's views
------------------------------------------

Run qt-7 placed the quadrant at 733.752 um with the views of rs-12 after its
ECO (``make ring_stop-abstract``, one session a corner) and built the H-tree
and the bridge tree with ``flow/quadrant/htree.tcl``. After detailed
placement the bridge reads +75.2 ps, paths between registers +94.4 ps and
partition inputs +133.7 ps at SS. The routed partition's own latency in its
view is 222.8 ps at SS, against 271.2 ps in the globally routed view that
qt-6 used, so the script padded the partition branches further to meet the
bridge's registers:

.. table:: Quadrant clock after the tree (qt-7, ps, estimated parasitics)

   ==================================== ==================== ====================
   Figure                               SS                   FF
   ==================================== ==================== ====================
   Partition taps                       342.0 to 342.8       209.1 to 209.8
   Bridge tap                           260.9                153.3
   Tap spread, partitions only          0.9                  0.7
   Tap spread with the bridge           81.9                 56.5
   Partition registers, mean            565.2                342.0
   Bridge registers, mean (range)       613.4 (568.7-650.1)  356.6 (330.3-381.4)
   ==================================== ==================== ====================

After repair the flow reads -12.3 ps setup (TNS -0.32 ns) and -28.8 ps hold,
at ``position_id`` registers behind the strap inputs, which repair could not
mend (RSZ-0064). Both follow from the bridge tree's depth: the bridge's
registers are clocked up to 85 ps after the mean that the port budgets count
from. A shallower bridge tree (fewer levels behind the 74 clock gates, or the
gates moved up to the tap) is the next step for the top's clock.

.. image:: img/quadrant_place_qt7.png
   :width: 700

Global routing of qt-7 (8 threads) was stopped in its overflow rounds.
After five rounds 2,308 gcell edges overflowed (qt-6 at the same point:
23,580), and after ten rounds 596, of which 117 were in the bridge region
around x 375 um and the rest on the four H-tree tap nets.

Quadrant global routing
-----------------------

Two causes lay behind qt-7's overflow.

The first was the top's power grid. M6 supply rows and M8 straps both run
horizontally, and pdngen joined them with via arrays along the whole overlap
(``via6_7_128952_288_4_1650_78_78`` over a partition, ``via6_7_731592_...``
across the south channel). Each array's M7 landing is a horizontal bar, one
on every supply row, so no vertical M7 wire could cross the quadrant and the
bridge region had only M3 and M5 for its vertical routing. The grid now joins
M6 to M8 through vertical M7 risers, 0.288 um wide and alternating VDD and
VSS every 5.376 um (84 M7 tracks, of which each riser takes 7), kept 0.8 um
clear of the partitions' clock pins (``flow/quadrant/pdn.tcl``).

Run qt-7b laid the new grid on qt-7's clock-tree database
(``flow/quadrant/repower.tcl``) and routed it globally with the same settings
(7 threads). After ten rounds 462 gcell edges overflowed, every one of them
on the four tap nets, and none in the bridge region.

The second cause was the global router itself. A tap net climbs from its
buffer in the south channel to its partition's clock pin (M6, at the
partition's centre) on M7, the only routing layer free over a partition. The
router does not use that layer: with the partition's M6 blocked below it and
M8 above the routing range, it blocks M7 over the whole block. We routed the
one tap net alone to see this:

.. table:: One tap net routed alone on qt-7b's database

   ================================== ============== ============ ==========
   Setting                            M7 resources   Tap on       Overflow
   ================================== ============== ============ ==========
   As built (partition a BLOCK)       633,402        M5           93
   Partition read as a CORE cell      1,587,396      M7           0
   Routing range up to M8             1,076,454      M7           0
   ================================== ============== ============ ==========

The top routes its signals on M1 to M7 only (Majorca-RS specification,
Floorplan), so neither of the last two
settings is an option. Instead ``flow/quadrant/grt_layers.tcl`` takes the
four tap nets out of global routing, and ``flow/quadrant/tap_guides.tcl``
gives each the guides that the router lays when the partition is read as a
CORE cell: a via stack at the buffer, the M7 column up to the pin and the
pin's M6 gcell. A detailed route of the four tap nets alone on those guides
ended with no violation after three iterations, about 58 um of M7 each.

qt-7b's global route with both fixes converged to zero overflow in 8 min
45 s. Its run then failed in the new guide script (a variable that the
script, sourced inside a procedure, read as a global), which was fixed, and
it was not run further because qt-8 had its tree by then.

Run qt-8 is the committed flow from the floorplan on (commit b80242a, 7
threads to the tree, 12 threads from global routing on): the new grid, the
tap guides, and a bridge pad that is taken out again when it lands further
from its target than none. In qt-7 one BUFx4 behind the bridge tap took over
the bridge tree's root and added 67 ps against a gap of 20 ps, so the
bridge's registers landed 47 ps after the partitions'. qt-8's placement is
the same as qt-7's to the last figure, since the grid does not enter
placement.

.. table:: Quadrant clock after the tree (ps, estimated parasitics)

   ==================================== ==================== ====================
   Figure                               qt-7, SS             qt-8, SS
   ==================================== ==================== ====================
   Bridge pad buffers                   1 (507.6 against     0 (457.8 against
                                        460.8)               460.8)
   Tap spread, partitions only          0.9                  0.9
   Tap spread with the bridge           81.9                 74.4
   Partition registers, mean            565.2                565.2
   Bridge registers, mean (range)       613.4 (568.7-650.1)  563.1 (518.4-599.9)
   Setup after repair                   -12.3                -1.97
   Hold after repair                    -28.8                -30.6
   ==================================== ==================== ====================

qt-8's worst hold after the tree is at ``u_stop0/west_wb_addr_token[17]``,
a ring input from the quadrant's west edge, where the partition's model asks
for more hold than the port's zero minimum delay gives and setup leaves no
room for delay. Global routing (12 threads) converged to zero overflow.
The flow's repair on global-routing parasitics then met setup (+0.27 ps)
and left hold at -6.1 ps (TNS -0.05 ns, at ``u_stop2/tile_read_req_dest[1]``)
after 421 hold buffers.

The project's layout checks ran on qt-8's globally routed database
(``make check-utilization-quadrant check-channels check-vt-quadrant
check-hold-quadrant`` with ``CHECK_QUADRANT_DB`` set to ``5_1_grt.odb``):

.. table:: Layout checks on qt-8 after global routing

   ============================== =================================== ========
   Check                          Figure                              Verdict
   ============================== =================================== ========
   Bridge region utilization      54.5% (target 52% within 4 points)  PASS
   Widest channel                 10.368 um, south (at most 12 um)    PASS
   Hold-buffer share, top         1.93% of 8,837 um2 (under 10%)      PASS
   SLVT share                     6.1% top, 5.6% over the quadrant    PASS
   ============================== =================================== ========

Run rs-13 placed the partition again from rs-12's floorplan (3 threads) to
try the chain stitch with a buffer between each lockup latch and its
``scan_out`` port, which rs-12's sign-off asked for. The floorplan and chain
check passes, with 1,069 or 1,070 flops a chain and each ``scan_out`` driven
by its BUFx2 about 9 um from the port. Its ideal-clock WNS of -84.1 ps is at
``west_eb_data_src[0]`` into ``arrive_hops``, a ring-input path of the kind
that rs-12 misses after routing; rs-12's own placement figures were not
recorded, so the two cannot be compared. rs-13 was not taken further.

Scan-input false path
---------------------

The functional constraints declare the setup paths into the partitions'
``scan_in`` pins false. ``make scan-in-xprop`` backs this with a four-state
gate-level simulation in Icarus, run on qt-7's clock-tree netlist of the
quadrant with four copies of rs-12's ECO netlist. Every flop is cleared at
power-on and the macros are zeroed, so that the run starts from a known
state. The four partitions' ``scan_in`` pins are forced to X from time zero.
After a five-cycle reset the quadrant runs 300 cycles of tile traffic with
``scan_en`` low:

.. table:: Scan-input assertion (qt-7 netlist, commit b80242a)

   ============================================ =========================================
   Run                                          Result
   ============================================ =========================================
   ``scan_en`` low                              PASS: 48,152 flops, 48 latches, 238 clock
                                                gates, 50 macros (3,840 words) and 71
                                                outputs known in all 305 cycles; the 32
                                                chain heads clocked, their SE at 0
   ``scan_en`` raised at the reset release      FAIL, as it must: X from cycle 0, 1,411
                                                elements unknown after 40 cycles
   One chain head's SE tied high                FAIL, as it must: X from cycle -5
   ============================================ =========================================

A trace of the netlist shows that each forced pin reaches only the SI pin of
its chain head. The run covers one reset, one start state and one traffic
pattern, in zero-delay simulation, and the traffic ignores flow control at
the quadrant's edges. It says nothing about timing on these paths, whose
hold STA still checks, nor about the shift mode, and it has to be rerun on
the routed quadrant's netlist.

Quadrant detailed routing and sign-off
--------------------------------------

qt-8 went on from its global route to detailed routing (12 threads), which
finished with no violation after 3 h 21 min and eight iterations, at a peak
of 31.9 GB:

.. table:: Detailed routing of qt-8

   ========= =========== ==========
   Iteration Violations  Time
   ========= =========== ==========
   0         34,491      44 min
   1         6,889       63 min
   2         5,302       50 min
   3         212         32 min
   4         20          9.5 min
   5, 6      1, 1        1.5 min
   7         0           1.5 min
   ========= =========== ==========

The first pass left mostly end-of-line, keep-out and shorts on M2 to M4 in
the bridge region. The final stage (``do-finish do-gds``, 14 threads) wrote
the GDS with the four partitions' layouts merged in, and the SPEF. Wire
length is 815,618 um with 749,258 vias.

.. image:: img/quadrant_routed_qt8.png
   :width: 700

Sign-off of the routed quadrant was started at 07:28 with
``signoff run signoff/quadrant.toml -D top=... -D final=<qt-8 results>
--record`` (8 threads). These are the items it had reached when this record
was written:

.. table:: Sign-off of qt-8, items finished (func and shift modes)

   ============ ======= ==========================================================
   Check        Verdict Figure
   ============ ======= ==========================================================
   lock, size,  PASS
   placement,
   design, grid
   structure    FAIL    the top's 16 lockup latches are not listed under
                        ``[[allow]]``; the entry was added after the run
   bench        PASS    15 of 15
   crossings    FAIL    96 "asynchronous" crossings from the partitions'
                        ``reg_rdata[31:8]`` (constant zero, so the partition's
                        Liberty view has no arc for them) into ``u_registers``
   macros,      PASS
   parasitics,
   corners
   electrical   FAIL    slew at 64 pins at SS (worst 0.448 ns, limit 0.32 ns, on
                        repair buffers), and the 16 ``scan_out`` ports driven
                        straight by the top's lockup latches
   slack        FAIL    setup -13.9 ps at SS (20 of 37,022 endpoints, 0.09 ns in
                        all, ``link_up_far`` into a clock gate's enable); hold
                        -15.8 ps at SS, -24.8 ps at TT, -32.8 ps at FF (1,378
                        endpoints, 10.96 ns), at the partitions' tile inputs
   coverage,    PASS
   gatesim,
   power, lvs
   ir           FAIL    VSS 4.90% (34.3 mV, limit 1.5%) in u_stop3; VDD not
                        judged, because one source of the bump table (written
                        from an older floorplan) lay on no VDD wire. The table
                        was written again from qt-8's floorplan after the run
   equiv        FAIL    32 partition inputs differ from the synthesised
                        netlist: the partitions' ``scan_in``, which the top's
                        chains drive and synthesis ties low, compared with
                        ``scan_en`` at 0
   routing      PASS
   rtl          FAIL    the same 32 ``scan_in`` inputs against the RTL, and 7 of
                        13,993 registers' next states undecided
                        (``u_bridge.u_eb_data_egress.head_dest``), not looked
                        into yet
   ============ ======= ==========================================================

A separate ``--only ir`` run with the bump table written from qt-8's own
floorplan judged both rails: VDD 3.07% (21.5 mV) and VSS 4.97% (34.8 mV)
against 1.5%, both worst in u_stop3 at (662.4, 63.6) um. That is the spot of
u_stop3's clock pin, which the M7 risers keep clear of, and the partition
alone reads 1.46%, so the partition's grid and the risers' spacing near the
pin both want a look. DRC, mutants, clocks, exceptions, SDC and the other
items of the full run had not reported when this record was written; their
figures are not recorded, and the run has no row in the record.

Flat timing across both levels (``make check-flat-SS check-flat-FF``: the
top's and the partitions' final netlists, the top's SPEF and each partition's
SPEF by ``read_spef -path``) tells a different story from the sign-off's
slack check, which reads the partition's Liberty view:

.. table:: Flat timing of qt-8 with rs-12, extracted

   ====== ================================ ===================================
   Corner Setup WNS, TNS                   Hold WNS, TNS
   ====== ================================ ===================================
   SS     -191.7 ps, -150.7 ns (FAIL)      -12.7 ps, -0.49 ns
   FF     +108.5 ps                        -35.3 ps, -30.1 ns (FAIL)
   ====== ================================ ===================================

Worst paths (excerpt of ``flat_SS_paths.rpt`` and ``flat_FF_paths.rpt``)::

   Startpoint: u_stop1/g_addr_lane[0].u_datapath.out_eject$_SDFF_PN0_
   Endpoint: u_bridge.u_eb_addr_datapath.out_dest[2]$_SDFF_PN0_
     694.0 ^ u_stop1/g_addr_lane[0].u_datapath.out_eject$_SDFF_PN0_/CLK
    1342.4 ^ u_bridge.u_eb_addr_datapath.out_dest[2]$_SDFF_PN0_/CLK (833 + 509.4)
                            -191.7   slack (VIOLATED)
   Startpoint: tile1_write_req_flit[258] (input port clocked by ring_clk)
   Endpoint: u_stop1/write_req_flit[258]$_DFF_P_
                             -35.3   slack (VIOLATED)

In the flat analysis the register that launches the worst setup path is
clocked at 694.0 ps, 324 ps after u_stop1's clock pin (370.3 ps), where the
partition's Liberty view gives 222.8 ps from pin to registers and the
partition's own clock check 295.8 ps. The top balanced its bridge tree
against the view's figure, so the bridge's registers are clocked about
185 ps ahead of the partitions' on this path. The partition's view
understates its clock latency, and that, more than the routing, is where the
sign-off's -13.9 ps and the flat -191.7 ps part. The view's latency and the
H-tree's balance on routed legs come first in the next pass.

The project's clock check on the extracted quadrant (``check-clock-quadrant-SS``,
both levels' netlists and SPEFs) fails:

.. table:: Quadrant clock at SS, extracted (qt-8 with rs-12)

   ================================ ============= ==================
   Figure                           Measured      Limit
   ================================ ============= ==================
   Partition taps                   346.8 to      spread 15 ps
                                    370.3 ps
   Tap spread, partitions alone     23.4 ps       15 ps
   Tap spread with the bridge tap   105.3 ps      15 ps
   Register insertion               498.8 to      595 ps
                                    659.9 ps,
                                    mean 590.3
   Flat register skew               161.1 ps      100 ps
   ================================ ============= ==================

With estimated parasitics the partition taps were within 0.9 ps. After
routing they spread by 23.4 ps, so the legs as routed are not matched the way
the script's placement assumed, and the latest registers (in u_stop1) land
65 ps past the limit. Balancing the H-tree on the routed legs, and a bridge
tree whose spread is smaller, are the next steps for the top's clock.

On the final netlists (qt-8's top with four copies of rs-12's ECO netlist)
the scan flush passes at both levels (16 top chains, the longest 3,011 flops,
185 s), the four-state reset check passes (45 control outputs known in every
cycle after reset) and so does the scan-input assertion (all 32 chain heads
clocked, every element known in 305 cycles).
