Majorca-RS protocol models
==========================

The ring protocol only works because of exact timing. A token that a credit
tracker issues in cycle ``c`` admits one flit from the stop ``k`` hops upstream.
That flit is ejected in cycle ``c + 2k`` and reaches the tracker through the
registered eject in cycle ``c + 2k + 1``, so the tracker can tell from the
sender's distance which promise an arrival releases. We therefore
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
that explored no states. ``make model-counterexamples`` rebuilds eight variants
in which one rule is set back to a rejected choice, and fails unless each
variant stops with its expected counterexample, which shows that the main
properties can fail. Neither target runs in CI.

The reference model runs with ``python3 model/majorca_model.py --scenario
NAME`` (``all`` runs every scenario), and ``tests/test_majorca_model.py``
checks its predictions with pytest in about 40 seconds.

Credit tracker timing
---------------------

The two Murphi models with a credit tracker and the reference model use the
same cycle. An ejected
flit is written to the buffer at the end of its ejection cycle and sits in the
eject register for the tracker, which sees it in the next cycle. In that cycle
the tracker releases the promise of age ``2k + 1``, counts the arrival, counts
the flit that the tile or the egress takes in the same cycle, and lets the
promise of age 25 lapse. The issue decision of the cycle sees all four, so an
entry freed by a take or a lapse can be promised again at once. An entry
therefore comes round every ``2k + 1`` cycles, and an 8-entry address buffer
holds a stream from ``k`` hops to ``min(1, 8/(2k + 1))`` flits a cycle.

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
injection queue                2 per requester      1 per source
sequence number per pair       none                 1 bit
============================== ==================== ======================

The history keeps ages 1 to 7. The longest round trip is ``2 * 3 + 1``, 7
cycles, just as 25 is ``2 * 12 + 1`` at full size, so neither has a spare
age.

Sources are stop 0 (to the tile stop, 3 hops, and to the other ring through the bridge, 2 hops), the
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
* an arrival always finds its promise at age ``2k + 1``, except in the
  hold-off after a reset;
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
and reservation vectors registered at every stop, the register in which each
sender keeps the starvation and reservation vectors it acts on a cycle later,
the credit tracker with its eject register, history, occupancy and pacing,
and per sender the wait counter, token flag and pass count.

A sender over its threshold always reserves its target, and it also
slot-starves while it has seen a token of the target in the last 7 cycles.
The token flag is therefore a count. Any token of the target that reaches
the head loads it with 7, including one that the head passes on for a
reservation, it runs down by one in every other cycle, and it clears on
injection. While a reservation stands, every
token of the target that reaches the sender counts against its pass budget,
whether or not its slot is free, and it takes the first token after the
budget is spent.

============================== ==================== ======================
Quantity                       Specification        Model
============================== ==================== ======================
token and starvation reach     12                   3
history                        25                   7
token flag window              25                   7
address buffer                 8                    2
pacing                         above 2 open,        above 0 open,
                               one token in 3       one token in 3
starvation threshold           40 to 255            11
pass budget                    12 - k               3 - k
============================== ==================== ======================

The sizes keep the ratios of the full ring. A buffer of 2 against a longest
round trip of 7 is close to the 8 against 25 of the address layer, and the
threshold of 11 is the floor above history plus reach. The token flag window
is the history at both sizes, because the specification ties it to
``HISTORY``. A window of 7 therefore stands for 25 in the same way that the
model's round trip of 7 stands for the ring's 25.

A flag count that runs out before the wait passes the threshold can never
make the head starve. The model folds such a count to zero (when the wait
plus the count is at most 12), which removes states that differ only in it.

rumur can only check that a good state stays reachable, which is too weak for
fairness, so fairness is written as bounded invariants over counters added to
the model:

* bounded wait: while the tile has taken every cycle since a head became
  valid, the head injects within 26 cycles;
* bounded overtaking: while a head waits, the other senders inject at most
  12 flits to its target, however the tile stalls;
* stream rate: once a single sender has streamed alone for 24 cycles with a
  ready tile, every window of ``2k + 1`` cycles holds at least two of its
  flits, which is the credit loop's rate at this depth;
* lane release: 13 cycles after the tracker issued its last token, no
  starvation bit stands at any stop or in any sender's register.

The model has one target, so it holds none of the other streams that a
stalled target must not slow down. Starvation bits are the only way a stop
can hold back traffic for other targets on its lane, so the lane release
property stands in for those streams. The bound of 13 follows from the
timing: a token reaches the farthest sender 3 cycles after its issue, its
flag then lasts 7 cycles, and its bit needs 3 more cycles to leave the last
stop within reach. We did not run a bound of 12.

With the sticky flag of the earlier specification both bounds were the
smallest that passed. A wait bound of 25 and overtaking bounds of 10 and 11
each gave a counterexample. With the 7-cycle flag the wait bound of 26 still
holds, but the overtaking bound fails, and so does a bound of 40 (see
Counterexamples). The model
also checks that no arrival lacks its promise and that the buffer never
overflows.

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

The runs below used rumur 2025.02.02 with four threads. The first two rows
are from ``make model``, which stopped at the stop pipeline model after
5 minutes in all. The bridge model was then run on its own, and the last two
stop pipeline rows are single runs of edited copies of the model.

==================================== ============= ============== =========== ==================
Model                                States        Rules fired    Time        Result
==================================== ============= ============== =========== ==================
ring_protocol                        383,845       3,465,248      92 s        no error
stop_pipeline, starving heads only   2,111,476     33,113,825     190 s       bounded overtaking
exempt                                                                        fails
stop_pipeline, no overtaking bound   2,303,192     36,851,072     221 s       no error
stop_pipeline, as specified          2,113,490     33,815,840     207 s       no error
bridge_link                          6,659         79,908         below 1 s   no error
==================================== ============= ============== =========== ==================

With only starving heads exempt from other stops' bits, as first specified
with the 25-cycle flag, the stop pipeline model fails the overtaking bound.
Its trace has stop 0 overtaken 13 times in 93 cycles. The run without the
overtaking bound is the same model with that invariant replaced by ``true``,
and it shows that every other property holds with the new flag. Its state
count is below the 2,483,411 of the sticky flag, and it stays under the
300-second limit. We did not measure how much of the drop comes from the
folding of spent flag counts. The four stop pipeline variants of ``make model-counterexamples`` found
their counterexamples in 27 s (sticky flag holding the lane), 88 s (no
reservation after a token), 150 s (no pass budget) and 26 s (pacing a used
stream). The ring and bridge variants were not run again, as those models
have not changed. The search runs on four threads, so the trace that a
variant reports can differ from run to run, and the traces below are from
one run.

Changes to the models
---------------------

The models follow the specification as settled after the first runs. These
rules changed in every model that holds them.

=============================== ================================= ==============================
Rule                            Before                            Now
=============================== ================================= ==============================
token flag                      set by a token for the whole wait a count loaded with 25 by each
                                                                  token, slot starvation only
                                                                  while it is not zero
tracker sees an arrival         in the ejection cycle, age ``2k`` a cycle later, age ``2k + 1``
take by the tile                frees its entry a cycle later     frees it for the same
                                                                  cycle's issue decision
entry round trip                ``2k + 2`` cycles                 ``2k + 1`` cycles
pass budget counts              tokens the stop could have used   every token of the target
                                                                  under a reservation
starvation and reservation      acted on in the cycle they arrive acted on a cycle later, from
vectors                                                           a register
data arbiter                    could switch under a waiting      holds its choice until that
                                head                              head injects
``INJECT_DEPTH``                3                                 2
=============================== ================================= ==============================

The first runs of the models found that an address buffer entry came round
every ``2k + 2`` cycles, because the tracker saw a take a cycle late. The
RTL issues from an entry freed by a take in the same cycle, and the
specification now says so, so an entry comes round every ``2k + 1`` cycles.
The tracker still sees an ejection a cycle late, through the registered
eject, which is why the promise released is the one of age ``2k + 1``. The
history of 25 is now exactly the longest round trip, with no spare age.

A head over its threshold now always reserves, the rule that the first runs
proposed after the stop pipeline model's counterexample below, and the
models keep it. Its flag is set in a cycle where it yields, and its wait
counter saturates, as the models already did. The pass budget now counts as
the RTL does. That raises the
overtaking bound of the pipeline model from 9 to 12 and leaves the wait bound
at 26.

The stop pipeline model then had 2,483,411 states, against 1,793,527 before
these changes. We did not measure how much of the growth the registered
vectors cause. The run stays under the limit, so we kept them in the model.

The latest change is to the token flag. The testbench's ``cross_stall`` run
found a head that waited for a stalled bridge and kept its slot-starvation
bit for the whole stall, because its flag, once set, stayed set until it
injected. Every stop up to 12 hops upstream then stopped injecting on that
lane, whatever its target. The flag is now a count that each token of the
target loads with 25 and that runs down otherwise, and the stop slot-starves
only while it is not zero. A target that issues no tokens thus releases the
lane 25 cycles after its last token, plus the travel of the token and of the
bit. The reference model and the stop pipeline model both hold the new flag,
and each keeps the old one as a variant.

Counterexamples
---------------

The first case is open. It is a failure of the model as specified, and
we propose a rule for it below. The second led to a rule of the
specification, and the others confirm rules of the specification. Every
case but the first is a variant in ``make model-counterexamples``.

**Far sender overtaken without bound** (the specified flag). The tile takes
two flits in every 15 cycles, and the tracker issues three tokens in that
time. Stop 2 (1 hop) and stop 1 (2 hops) reserve and pass tokens within
their budgets, then take them, and each token that reaches stop 0 (3 hops)
comes 15 cycles after the previous one. Stop 0's flag has run out by then, so
it is not starving, and the bit of stop 2, which starved until it injected
just before, still stands in stop 0's register. Stop 0 must therefore
let the token pass. With the overtaking bound raised to 40 the checker
found stop 0 overtaken 41 times in a trace of 271 cycles, in which the same
15-cycle pattern repeats. Nothing in the rule ties this to the model's
size, since at full size a stop whose tokens come more than 25 cycles apart
loses its exemption in the same way. We have not reproduced it in the
reference model. Its ``three_senders`` pattern with a tile taking one flit in
30 served every sender with either flag, with the longest wait 112 cycles.

The specification now has a head over its threshold ignore the other
stops' slot-starvation bits, whether or not its own flag is set
(``EXEMPT_OVER_THRESHOLD`` true, and the variant
``pipeline_starving_only_exempt`` sets it back). With the sticky flag every head over
its threshold that had seen a token was exempt in this way. An exempt head with no recent
token raises no bit, so it holds no other stop back, and it can only inject
when a token of its target comes. The model with this rule passes every
property, the wait bound of 26 and the overtaking bound of 12 included, with
2,113,490 states in 207 s. The model has a single target, so it cannot show
whether such a head, injecting past the bit of a stop that starves for
another target, costs that stop more than it did before. ``make model`` on
the specified rule passed in 259 s for this model, close to the 300-second
limit on a loaded machine.

**Sticky token flag starves a sender** (``RESERVE_AFTER_TOKEN`` false). A
head that has seen one token while its slot was taken has its flag set, and
with this variant it then only slot-starves, which holds back the stops
upstream of it and never the nearer stop that takes its tokens. In the first
runs stop 1 (2 hops) waited past 100 cycles while stop 2 (1 hop) took every
token. The same happens on the full ring in the reference model (scenario
``sticky_flag`` with both rules as first specified): stop 10 gets no flit in the last 1000 of 3000 cycles while
stop 11 takes one every cycle. The specification now has a head over its
threshold always reserve. The checker reaches the overtaking bound first, with stop 1
overtaken 13 times in a trace of 24 cycles. The 25-cycle flag alone would
also serve stop 10 in the reference model, because the flag of a head that
sees no token runs out and the head then reserves.

**Sticky flag holds the lane** (``STICKY_SEEN`` true). This is the case
that the testbench found. In a trace of 17 cycles, stop 2 sees a token while
stop 1's flit is in its slot, the tile stalls and the two buffer entries
fill. The tracker issues no more tokens, and stop 2's head passes its
threshold with the flag still set. Its slot-starvation bit stands 13 cycles
after the last token, and it would stand for the rest of the stall. With
the 7-cycle flag the lane release property passes. In the reference model
(scenario ``target_stall``) the sticky flag brings the streams of stops 10
and 5 down from 0.73 and 0.89 to 0.015 flit a cycle while stop 16 is full.

**Pacing a used stream** (``PACE_ONLY_ON_LAPSE`` false). With pacing whenever
promises are open, a lone sender 2 hops away gets one flit in 3 cycles
instead of two in 5. Pacing only after a lapse, as specified, passes.

**No pass budget** (``PASS_BUDGET`` false). With the tile stalling, the
reservation of one sender stands while the others keep taking the target's
tokens. The trace has stop 1 overtaken 13 times in 36 cycles, found after
150 s. With the budget of ``3 - k`` it is overtaken at most 12 times.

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
promise. A history of 5 or 6, shorter than the round trip of 7, drops the
promise of a 3-hop flit before it arrives. A hold-off of 5 passes in this
model, because the quadrant reset also clears the tokens still inside the
quadrant. The specification's 25 for both covers every case.

What the models leave out
-------------------------

* One lane per model. Lanes share nothing but the tile's input registers, so
  two layers and two directions add no case the models need.
* The ring model has no fixed injection policy and no pacing, and the
  pipeline model has a single target and no data-layer arbiter. A stop with a
  head for another target and the arbiter holding its choice are covered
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

``model/majorca_model.py`` follows the specification. Where the
specification leaves a cycle count open, the model chooses the plainest
pipeline and says so in the code: an ejected data flit is registered once
before its write and a macro read takes a cycle. The mirror at every bridge
stop drains its ingress every cycle. It keeps one send queue for each
ingress queue of our bridge and sends round robin between the directions,
as the bridge's own egress does. The token flag is the specified 25-cycle
count, and ``Ring(recent_token=False)`` keeps the flag set for the whole
wait, as before. The scenario ``saturate`` measures
quadrant 1 (stops 6 to 10), and a data rate of one flit a cycle is 38.4 GB/s
at 0.833 ns and 32 bytes a flit.

====================== ====================================================
Scenario               Prediction
====================== ====================================================
saturate               every stop sends on all three requesters, in turn
                       2 hops east and 2 hops west (to the stop of the same
                       number on the other ring where that is a bridge
                       stop), and every mirror feeds its bridge stop the
                       same pattern: every data link carries one flit a
                       cycle, every stop sends 1.0 data flit a cycle
                       (38.4 GB/s), and the lowest address rate of a stop is
                       0.46 flit a cycle
random_load            every tile and memory stop offers on all three
                       requesters every cycle, to legal stops of the same
                       ring: lowest stop data rate 0.32 flit a cycle
                       (12.1 GB/s), lowest address rate 0.19 flit a cycle
bridge_latency         a flit leaves the bridge port 4 cycles (data) and
                       2 cycles (address) after it reaches the bridge stop
stream12_addr          0.32 flit a cycle (8/25)
stream4_addr           0.89 flit a cycle (8/9)
stream3_addr           1.0 flit a cycle
stream5_data           1.0 flit a cycle
three_senders          stops 9, 10 and 11 to stop 12 with a tile taking one
                       flit in 4: all are served, the two far ones with
                       waits of at most 71 cycles
tile_stall             while stop 3's tile stalls, the stream to stop 4
                       keeps 1.0 flit a cycle
target_stall           stops 13 and 15 send to stop 16, whose tile stops
                       taking for 1000 cycles, while stop 10 streams to
                       stop 15 through stop 13's slot and stop 5 streams to
                       stop 9: from 200 cycles into the stall these two keep
                       0.73 and 0.89 flit a cycle (8/11 and 8/9, their rates
                       alone), and stop 13's flag is clear
sticky_flag            stops 10 and 11 send to stop 12 after stop 9 has
                       crossed stop 10's slot: stop 10 gets about 500 of the
                       last 1000 cycles' flits, and none with the rules as
                       first specified
bridge_reset           a 2-cycle reset of the mirror loses 4 flits in flight
                       and stops arrivals for 24 cycles
quadrant_reset         flits on tokens from before the reset arrive during
                       the hold-off and are counted, and traffic resumes
====================== ====================================================

The address figure of ``saturate`` is set by tokens, not by the links. A
sender 2 hops from its target can use a token only in a cycle when its slot
is free and its head is waiting. At stop 6, eastbound to stop 8, 560 tokens
arrived in 1500 cycles. 343 were used, 145 met a flit of stop 5 in the
slot, and 72 found no head, because the read-request input register held a
westbound flit that was waiting for room in its queue. Each unused token holds its entry for 25
cycles until it lapses, so the 8 entries of an address buffer carry about
0.23 flit a cycle in each direction, and the address links are 46% full.
Pacing after a lapse helps here. Without it the rate in the model drops to
0.35 flit a cycle, and with injection queues of 16 it drops to 0.38. A
testbench that needs full address links needs another pattern.
