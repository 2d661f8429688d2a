Majorca-RS protocol models
==========================

The ring protocol only works because of exact timing. A token that a credit
tracker issues in cycle ``c`` admits one flit from the stop ``k`` hops upstream,
and that flit reaches the tracker in cycle ``c + 2k``, so the tracker can tell
from the sender's distance which promise an arrival releases. We therefore
model the protocol synchronously: one rule firing of a Murphi model is one
ring clock, every register of the model is updated in that firing, and the
inputs of the cycle (a new flit at a tile port, a tile that takes or stalls,
a reset) are the parameters of the rule. Each model is small enough for
rumur to search every reachable state.

There are three models and a cycle-level Python reference model:

=========================== ==================================================
File                        Content
=========================== ==================================================
``model/ring_protocol.m``   flits, eject bits, token vectors and credit
                            trackers on one lane, the tile-port check and a
                            reset of one quadrant
``model/stop_pipeline.m``   the injection logic of the stops toward one
                            target, cycle by cycle: token test, pacing, wait
                            counters, token flags, slot starvation,
                            reservations and pass budgets
``model/bridge_link.m``     one ingress queue of the bridge link with link-up,
                            settle time and credit grants, and a reset of
                            either side
``model/majorca_model.py``  reference model of a full ring of 24 stops, four
                            lanes, tile ports and bridge links, used to
                            predict the testbench's figures
=========================== ==================================================

Running
-------

``make model`` translates each model with rumur into ``build/model/``,
compiles it (``cc -O2 -mcx16``) and runs it with four threads under a
300-second limit. It fails on a counterexample, a time-out, a crash or a run
that explored no states. ``make model-counterexamples`` rebuilds seven variants
in which one rule is set back to a rejected choice, and fails unless each
variant stops with its expected counterexample, which shows that the main
properties can fail. Neither target runs in CI.

The reference model runs with ``python3 model/majorca_model.py --scenario
NAME`` (``all`` runs every scenario), and ``tests/test_majorca_model.py``
checks its predictions with pytest in about 25 seconds.

Ring protocol model
-------------------

The model holds one eastbound lane of a ring of six stops. The quadrant is
stops 1 to 4, with the bridge at stop 2 and a tile stop at stop 3. Stops 5
and 0 stand for the rest of the ring and are never reset, so they can hold
tokens and flits of the quadrant's trackers across its reset, as stops outside
a real quadrant do. Two buffers are tracked: the tile ejection buffer of
stop 3 and the bridge's egress queue.

============================== ==================== ======================
Quantity                       Specification        Model
============================== ==================== ======================
stops                          24                   6
token reach                    12, bridge 3         3, bridge 3
history and hold-off           25                   7
tile ejection buffer           8 or 64              2
bridge egress queue            8 or 128             1
injection queue                3 per requester      1 per source
sequence number per pair       none                 1 bit
============================== ==================== ======================

The history keeps ages 1 to 7, one more than the longest round trip of six
cycles, as 25 is one more than 24 at full size. Sources are stop 0 (to the
tile stop, 3 hops, and to the other ring through the bridge, 2 hops), the
bridge's ingress (to the tile stop, 1 hop) and stop 5 (to the other ring, 3
hops). Their flits cross each other's slots, and senders at different
distances compete for the tile stop's tokens.

A tile offers a flit to any node, including stops 24 to 31, its own stop and
the bridge stops of both rings. The tile-port check drops the illegal ones.
The model has no fixed injection policy: in every cycle a stop that could
inject may decline, which covers every starvation, reservation and arbiter
decision. Trackers issue every token the specification allows, without
pacing, because pacing only withholds tokens.

The model checks these properties:

* no ejection buffer or egress queue overflows;
* an arrival always finds its promise at age ``2k``, except in the hold-off
  after a reset;
* the eject bit is set exactly at the target, and no flit passes its target;
* the egress never receives a flit for this ring or for a bridge stop;
* per source and target, flits arrive in order, none lost and none doubled,
  except for flits lost in a reset;
* from every reachable state the ring can empty again (a rumur ``liveness``
  property), so no promise, credit or queue can stay stuck.

Stop pipeline model
-------------------

Stops 0, 1 and 2 send address flits to stop 3 on one lane of a ring of six,
from 3, 2 and 1 hops. Each sender has a queue head that the environment may
refill in any cycle, and the target's tile may stall in any cycle. All the
stop's state elements of the specification are present: token, starvation
and reservation vectors registered at every stop, the credit tracker with its
history, occupancy and pacing, and per sender the wait counter, token flag
and pass count.

============================== ==================== ======================
Quantity                       Specification        Model
============================== ==================== ======================
token and starvation reach     12                   3
history                        25                   7
address buffer                 8                    2
pacing                         above 2 open,        above 0 open,
                               one token in 3       one token in 3
starvation threshold           40 to 255            11
pass budget                    12 - k               3 - k
============================== ==================== ======================

The sizes keep the ratios of the full ring: a buffer of 2 against a longest
round trip of 6 is the 8 against 24 of the address layer, and the threshold
11 is the floor above history plus reach.

rumur can only check that a good state stays reachable, which is too weak for
fairness, so fairness is written as bounded invariants over counters added to
the model:

* bounded wait: while the tile has taken every cycle since a head became
  valid, the head injects within 26 cycles;
* bounded overtaking: while a head waits, the other senders inject at most
  9 flits to its target, however the tile stalls;
* stream rate: once a single sender has streamed alone for 24 cycles with a
  ready tile, every window of ``2k + 2`` cycles holds at least two of its
  flits, which is the credit loop's rate at this depth.

Both bounds are the smallest that pass. The model also checks that no arrival
lacks its promise and that the buffer never overflows.

Bridge link model
-----------------

One direction of one ingress queue is modelled: the sending bridge's egress
with its credit count, and the receiving bridge's ingress queue with its
grants. Both link-up bits travel with the traffic. Each side can be reset in
any cycle, for any number of cycles.

============================== ==================== ======================
Quantity                       Specification        Model
============================== ==================== ======================
ingress queue                  8                    2
settle time                    16                   8
link                           registered out, in   registered out, one
                                                    channel stage, in
============================== ==================== ======================

The checks are: no ingress overflow, no flit without a grant, no credit
beyond the queue depth, no flit while the far side is down, in-order and
complete delivery outside resets, an invariant that a live sender's credits
never exceed the free entries, and a liveness property that every credit
comes home once both sides stay up.

Results
-------

The runs below used rumur 2025.02.02 with four threads.

=================== ============= ================ =========== ==========
Model               States        Rules fired      Time        Result
=================== ============= ================ =========== ==========
ring_protocol       380,093       3,190,038        73 s        no error
stop_pipeline       1,793,527     28,696,432       147 s       no error
bridge_link         6,659         79,908           below 1 s   no error
=================== ============= ================ =========== ==========

The ring model spends about 50 s of its time proving the liveness property
after the search. ``make model`` took 3 minutes 40 seconds in all, and
``make model-counterexamples`` 3 minutes 53 seconds for its seven variants.

Counterexamples
---------------

The first two cases are faults of the current specification, and
``stop_pipeline.m`` passes only with the changed rule of the first. The
others confirm rules of the specification. Every case except the second is a
variant in ``make model-counterexamples``.

**Sticky token flag starves a sender.** Stop 1 (2 hops) saw one token while
its slot was taken, so its flag is set. Stop 2 (1 hop) then refills its head
every other cycle and takes every token of the target, two in each 4-cycle
credit loop. Stop 1 never sees a token again, but its set flag makes it
slot-starving instead of reserving, and slot starvation holds back only the
stops upstream of it. Its wait grows without bound (past 100 cycles in the
trace). The same happens on the full ring in the reference model (scenario
``sticky_flag``): stop 10 gets no flit in the last 1000 of 3000 cycles while
stop 11 takes one every cycle. The specification must decide how a waiting
head that has seen a token can still ask for one. We propose that a head over
its threshold always raises its reservation, and also slot-starves when its
flag is set. With that rule the model passes.

**Address rate is below the stated figure.** The specification states that
an address stream between stops ``k`` hops apart runs at ``min(1, 8/2k)``.
An arriving flit holds its buffer entry until the tile takes it in the next
cycle, and the tracker, which reads registered occupancy, sees the free
entry a cycle after that. The loop of one entry is therefore ``2k + 2``
cycles, and the rates are ``8/(2k + 2)``: 8/26 (0.31) for 12 hops and 0.8 for
4 hops, not 1. The specification must either state this rate, or count a
take in the cycle it happens (``2k + 1``), and the testbench figures must
follow.

**Pacing a used stream** (``PACE_ONLY_ON_LAPSE`` false). With pacing whenever
promises are open, a lone sender 1 hop away gets one flit in 3 cycles instead
of two in 4. Pacing only after a lapse, as specified, passes.

**No pass budget** (``PASS_BUDGET`` false). With the tile stalling, stops 0
and 1 reserve in turn, the reservation bit never drops at stop 2, and stop 2
passes every token. Stop 2 was overtaken more than 12 times in the trace, in
a repeating pattern. With the budget of ``3 - k`` it is overtaken at most 9
times.

**Short settle time** (``SETTLE`` 3). The sending side is reset for one cycle.
The receiver had granted a credit just before it saw the link go down. The
sender's settle time ends before that credit arrives, so the sender keeps it,
and the receiver then grants its two free entries afresh: the sender holds
three credits for two entries. A settle time of 4 passes in this model, where
the round trip from a reset to the last stale credit is 3 cycles. At full
size the link has no channel stage, so the 16 cycles of the specification
leave a wide margin.

**Bridge destination at the tile port** (``DROP_BRIDGE_DEST`` false). A tile
flit for bridge stop 2 of its own ring is ejected into the egress as a
cross-ring flit, which the mirror would have to send back. The tile-port
drop of bridge destinations is needed.

**Hold-off and history.** A hold-off of 3 cycles lets a flit from stop 0,
using a token issued before the reset, arrive after the hold-off without a
promise. A history of 5, shorter than the round trip of 6, drops the promise
of a 3-hop flit before it arrives. A hold-off of 5 and a history of 6 pass in
this model, because the quadrant reset also clears the tokens still inside
the quadrant. The specification's 25 for both covers every case.

What the models leave out
-------------------------

* One lane per model. Lanes share nothing but the tile's input registers, so
  two layers and two directions add no case the models need.
* The ring model has no fixed injection policy and no pacing, and the
  pipeline model has a single target and no data-layer arbiter. A stop with a
  head for another target and the arbiter's switch between heads are covered
  only in the reference model.
* The pipeline model has no reset. Resets are in the other two models.
* Thresholds are equal at every stop. Different thresholds per stop are
  allowed by the registers and are not checked.
* The bridge model has one ingress queue and one direction of flits. The four
  queues and the reverse direction are copies that share only the link-up
  bits.
* Flit payloads, register access and scan are not modelled.

Reference model
---------------

``model/majorca_model.py`` follows the specification with the rule change
proposed above (``reserve_after_token``). Where the specification leaves a
cycle count open, the model chooses the plainest pipeline and says so in the
code: an ejected data flit is registered once before its write, a macro read
takes a cycle, the tracker reads registered occupancy, and a wait counter
saturates at its largest value.

====================== ====================================================
Scenario               Prediction
====================== ====================================================
workload               every tile and memory stop offers on all three
                       requesters every cycle, to legal stops of the same
                       ring: lowest stop data rate 0.30 flit per cycle
                       (11.6 GB/s), lowest address rate 0.20 flit per cycle
bridge_latency         a flit leaves the bridge port 4 cycles (data) and
                       2 cycles (address) after it reaches the bridge stop
stream12_addr          0.31 flit per cycle (8/26)
stream5_data           1.0 flit per cycle
stream4_addr           0.80 flit per cycle (8/10)
three_senders          stops 9, 10 and 11 to stop 12 with a tile taking one
                       flit in 4: all are served, the two far ones with
                       waits of at most 71 cycles
tile_stall             while stop 3's tile stalls, the stream to stop 4
                       keeps 1.0 flit per cycle
bridge_reset           a 2-cycle reset of the mirror loses 4 flits in flight
                       and stops arrivals for 24 cycles
quadrant_reset         flits on tokens from before the reset arrive during
                       the hold-off and are counted, and traffic resumes
====================== ====================================================
