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
   ===== =========== ================== ========= ======= ========= ======== ========= ======== =============== ========

Runs rs-1 and rs-2 were made on RTL that was still being written, before
commit 5da4620, which is the nearest commit to it. Their figures cannot be
reproduced exactly from the repository. No run has reached global or detailed routing, so
overflow, DRC count and hold are not measured yet.

Records: `Ring-stop placement`_ below.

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

.. image:: img/ring_stop_place_r4.png
   :width: 560
