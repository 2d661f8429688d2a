# Majorca-RS

Majorca-RS is one quadrant of the ring interconnect of a 32-core server
processor, built in ASAP7 for a 1.2 GHz ring clock (833 ps). It holds four
ring stops, hardened once as the `ring_stop` partition and placed four times,
and a bridge stop in the `quadrant` top level that links this ring to the
mirror quadrant on the other ring. Each stop moves one 320-bit data flit and
one 80-bit address flit per direction per cycle, bufferless and non-blocking,
with credit tokens, starvation and reservation vectors that travel one hop per
cycle beside the flits. The chip places eight copies.

![quadrant after routing, run qt-16](runs/img/quadrant_routed_qt16.png)

*The quadrant after detailed routing and its timing ECO (run qt-16), M2 to
M7 (M2 blue, M3 green, M4 red, M5 orange, M6 purple, M7 cyan): the four
`ring_stop` copies under the top's M6 straps, the bridge region in the
middle with its M7 routing.*

![ring_stop after routing, run rs-18](runs/img/ring_stop_routed_rs18.png)

*The `ring_stop` partition after detailed routing and its timing ECO (run
rs-18), M2 to M6 only: the ten 64x64 register-file macros along the south
edge under the M6 straps (purple) and M5 straps (orange), and the ring
datapath and tile port above them.*

## Status

The partition is **signed off**: rs-23, built by one `make signoff` from a
clean clone (flow of commit 4e6df61, three timing ECO rounds on the routed
database), gives SIGNOFF PASS `ring_stop`, 27 checks passed in both modes
and every corner, the same figures and the same layout as rs-21 (flow of
2e310f0). The quadrant is **not signed off**. Its last complete sign-off is
qt-11's (on rs-18's views, SIGNOFF FAIL, 19 checks pass). qt-14 (the top of
the last `make signoff`, on rs-23's views) reported 16 checks passing before
its sign-off run ended with its session, with structure failing on doubled
`scan_out` drivers, setup -102.8 ps, 149 slew pins and VSS drop 1.757%
open. qt-16 (commit e0ac398, run by hand on qt-14's synthesis and rs-23's
views) carries five changes made at those causes: the scan stitch takes the
port's own buffer, repeaters every 80 um at most, a buffer by each partition
input over its 60 ps budget, padding ahead of the bridge's early clock
gates, and M7 risers by each partition edge. It routed with no violation and
read setup -150.3 ps before its ECO (qt-14: -234.9 ps) and 44 slew pins
(qt-14: 366); its ECO repair ended at setup -43.7 ps on the tile inputs and
hold -25.7 ps on the `position_id` registers (runs/README.rst, qt-16). Its
sign-off figures follow below where they were read. A second ECO
round on qt-16 (qt-16b) found that qt-16's first round had swapped clock
cells to other thresholds (30 ps of tap skew at SS), and that 22 clock nets
and the strap inputs' hold buffers held setup back; its repair reached setup
-31.2 ps and hold -18.3 ps before its machine was shut down during routing.
Those fixes are now in the top's single ECO round (commit 268246b).
`make signoff` from a clean clone of 268246b, taken up again by hand after
a session stop, signed off the partition once more (rs-24: SIGNOFF PASS
`ring_stop`, 27 checks, rs-23's figures and layout), and the partition's
`signoff run --release` on it reads SIGNOFF PASS with 28 checks, its record
matching runs/signoff.csv. The top of that build (qt-17) repeats qt-16 up
to its detailed routing. Its ECO round with the new fixes repaired to
setup -61.9 ps and hold -13.2 ps (with the 8 ps margin) on the extraction,
against qt-16's -43.7 and -25.7 ps, since the swaps no longer speed up
the east taps. Its routing ended with its session, so it has no routed or
signed-off figure. A later `make signoff` from a clean clone of acea010
repeated the partition's detailed routing once more (rs-25, 463,381 um),
and its ECO rounds had not ended at the last commit. Its top was taken on
by hand as qt-18 with a new bridge clock (commit 0c669a5): the clock gates
cloned to twelve registers each as ICGx4, and the bridge's branch of the
H-tree laid on the south-channel leg like a partition's. At the tree stage
(estimate) its tap spread is 11.3 ps at SS and 7.7 ps at FF, within 15 ps
at both corners with the bridge's registers about 10 ps after the
partitions' (a trial on qt-15 met both only with them 32 ps after), and
its global routing has no overflow; it has not been routed in detail
(runs/README.rst, rs-25 and qt-18). The next layout carries three mends
to the sign-off of qt-16: the register port's `reg_ack` and `reg_rdata`
are plain registers cleared at edge 3 of a reset (7783918), `scan_en` is
timed in the shift mode at both levels, and the quadrant SDCs derate the
partitions' register files by 10% for the flat check (5904613). Its
`make signoff` from a clean clone of 6667d33 (rs-26, qt-19) was under way
at the last commit: the partition routed as rs-25 did, and its ECO rounds
and the top's detailed routing had not ended. qt-19's tree stage
(estimate) reads a tap spread of 14.4 ps at SS and 9.3 ps at FF, setup
+3.2 ps and hold -64.7 ps on `position_id[24]` after its repair, and its
global routing has no overflow (runs/README.rst, rs-26 and qt-19). A stalled destination behind the bridge stops the crossing
traffic to other destinations, against the interface's tile port rule;
it is not mended (see Open items). The RTL is frozen (commit 1319810, see
the specification's Die outline at RTL freeze); five changes have been
made since, each with its reason from a report: the register block reads
only the stops' field bits, the starvation monitor's pass counter selects
a precomputed increment, the hop-distance lookup of ring arrivals is an
AND-OR over the decoded source (commit 48e173d), the top's scan wiring
runs each chain through two partition chains (commit cce9ecd, from the
equivalence report), and the register port's outputs are plain registers
(7783918, from a bench case). The figures below name their run and
commit, and are those of commit 6667d33's build or earlier. Timing is at SS with 5% OCV and 25 ps of
uncertainty.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off, `ring_stop` | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks, and 28 with `--release` (record compared); rs-23 gave the same figures and layout (rs-21: 28 checks; rs-20 was SIGNOFF OPEN on setup -2.2 ps and 2 slew pins) | rs-24, 268246b (`make signoff` from a clean clone, taken up again by hand); rs-23, 4e6df61 |
| Setup at SS, `ring_stop`, routed | 0 | sign-off +3.9 ps (rs-20 -2.2 ps, rs-18 -15.1 ps) | rs-23, 4e6df61; rs-21, 2e310f0 |
| Setup at SS, `ring_stop`, global route | 0 | -6.1 ps (TNS -0.01 ns), from -30.4 ps in rs-17, by the hop lookup's AND-OR | rs-18, 48e173d |
| Hold, `ring_stop`, routed | 0 | +5.1 ps, worst corner, in sign-off | rs-23, 4e6df61; rs-21, 2e310f0 |
| IR drop, `ring_stop` | at most 1.0% | 0.63% on VDD and on VSS, worst at a macro clock buffer (estimate: the register files' models are typical-only) | rs-21, 2e310f0 |
| Power, `ring_stop` at the workload | none set | 111.2 mW at TT (estimate, as above) | rs-21, 2e310f0 |
| Sign-off, `quadrant` | SIGNOFF PASS | not signed off. qt-16 (partial, see runs/README.rst): structure, DRC, LVS, routing, equiv, rtl, gatesim, bench, coverage, macros, design, crossings, grid, placement, size, parasitics and corners pass; electrical, exceptions, constrained and sdc pass (the pending slew row is removed); slack fails (setup -86.5 ps open, hold -0.4 ps at FF) and clocks fails (port skew 66.1 ps on the `position_id` registers, clock slew 90.3 ps at TT on 3 bridge pins); mutants and goals are open; power, IR and levels pass in a second run with the partition's sign-off report beside it (`--only power,ir,levels`; the first had no `ring_stop` report in its folder), and the pending IR row is removed. qt-11 was the last complete run (SIGNOFF FAIL, 19 checks pass) | qt-16, e0ac398; qt-11 on rs-18 |
| Setup and hold, `quadrant`, routed | 0 | sign-off after the top's timing ECO: setup -86.5 ps at SS (163 endpoints, 3.16 ns; strap inputs through hold buffers, then tile inputs -61.3 ps), hold -0.4 ps at FF (one strap input); before the ECO -150.3 ps and -79.6 ps (OpenSTA on the flow's extraction; qt-14: -234.9 ps) | qt-16, e0ac398 |
| Setup and hold, `quadrant`, tree stage | 0 | estimated from the placement: setup -18.1 ps at SS, hold -43.4 ps at FF (qt-14: -34.4, -50.0) | qt-16, e0ac398 |
| Routing, `quadrant` | no overflow, no DRC marker | global route 0 overflow (919,875 um); detailed route 0 violations after 8 passes in 85 min at 10 threads; ECO routing clean on its third fresh-session run after `DRT-1231` at two bridge pins; sign-off DRC passes | qt-16, e0ac398 |
| Flat timing, both levels, extracted | 0 | setup -57.7 ps at SS (TNS -1.49 ns, `strap_base[0]` into `position_id[10]`), hold -3.0 ps at SS and -8.8 ps at FF, setup +146.8 ps at FF (own check fails at both corners; since f85f7cb it judges setup and hold at each corner, and it has not been run again since no routed database exists on this machine; qt-11: -94.8 and -36.7 ps) | qt-16 with rs-23 |
| IR drop, `quadrant` | at most 1.5% at the top | sign-off passes: VDD 1.357% (9.5 mV at a bridge egress macro), VSS 1.290% (9.0 mV), with a VDD and a VSS M7 riser by each partition edge (estimate: the register files' models are typical-only); qt-14 VSS 1.757%, qt-11 VDD 2.98% and VSS 5.02% | qt-16, e0ac398 (`signoff run --only power,ir,levels`) |
| Power, `quadrant` at the workload | none set | 570.6 mW at TT, each partition counted with its own run's 111.2 mW (estimate, as above) | qt-16, e0ac398 |
| Cells, `ring_stop` synthesis | about 26,000 (`INJECT_DEPTH` 2 to 4) | 27,631 at `INJECT_DEPTH` 2 | rs-18, 48e173d |
| Cells, top's own logic | about 17,000 | 37,015 (bridge storage, see the specification's Sizes) | qt-10, a402adb |
| Utilization, partition | 54% | 53.7% routed (own check passes); rs-12, before the partition was sized for the flow's growth, routed at 60.6% | rs-18, 48e173d |
| Utilization, bridge region | 52% | 55.8% routed (own check passes) | qt-16 |
| Die | strip of about 5:1, channels at most 12 um | 751.896 x 131.868 um (5.70:1, 99,151 um2); partition 136.728 x 112.860 um; channels 6.696 to 10.368 um (own check passes) | qt-11 on rs-18 |
| Scan | every flop; 8 chains a partition, 16 at the top | 8 chains a partition, each with a buffer at its `scan_in` and `scan_out` ports; 16 top chains (longest 3,010 flops) flushed in qt-16's routed netlist with rs-23's; each `scan_out` port has one driver (structure passes) | rs-23; qt-16 |
| Hold buffers | under 10% of standard-cell area | 2.77% in the partition; 2.30% in the top, routed | rs-23; qt-16 |
| SLVT share | at most 28% of cells | 6.1% in the partition; 8.4% in the top | rs-23; qt-16 |
| Partition clock | insertion and skew | 273.1 ps and 54.6 ps at SS, 170.0 ps and 42.0 ps at FF (extracted; own check passes) | rs-23 |
| Tap spread | within 15 ps at SS and FF | qt-18 (0c669a5), tree stage, estimate: 11.3 ps at SS, 7.7 ps at FF, with the bridge's registers 11.4 and 8.0 ps after the partitions' (not routed yet); qt-16, extracted: 34.1 ps at SS (partitions alone 21.5 ps, bridge tap 303.8 ps the latest), 6.8 ps at FF (own check fails at SS); tree stage, estimate: 10.6 ps at SS, 18.4 ps at FF | qt-16, e0ac398 |
| Insertion delay and flat skew | near 570 ps at SS, at most 595 ps; skew under 100 ps | extracted, SS: registers 483.8 to 627.6 ps (mean 531.9; the latest `u_bridge.ring`, on a long leaf in the south channel), flat skew 143.8 ps; FF 399.8 ps and 98.0 ps | qt-16 with rs-23 |
| Data rate leaving any stop | at least 38.4 GB/s | 38.35 GB/s (lowest link 0.998 flit a cycle; 38.38 GB/s counted at the RTL's outgoing registers, empty slots only at start-up) | bench workload, 242f417; runs/throughput.rst |
| Address flits leaving any stop | at least 1.0 a cycle | 0.431 (reference model's copy of the run: 0.441; best model change tried 0.932, which needs a protocol change) | bench workload, 242f417; runs/throughput.rst |
| Bridge latency, empty queues | at most 8 cycles | 4 | bench workload, 242f417 |
| Testbench | every run passes | the sign-off bench's 12 of 12 pass, the registers run with reads that run into a reset (7783918); the three `ingress_stall` runs outside it fail (`make bench-stall`: crossing flits to tile3 fall from 0.207 to 0.000 a cycle while tile2 is stalled); gate-level 24 of 24 at both levels on qt-11's netlists, which predate the register port's change | 7783918; qt-11 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 0f7b44a |
| Mutants | 85% of 30, 70% of 20 in control | ring_stop 26 of 30 (passes) and 18 of 20; quadrant 24 of 30 and 17 of 20 (the six survivors need strap values that no placement gives, or an overflow that the credits prevent) | rs-21's sign-off; `--only mutants` on qt-11's draw at c42c9f7 |
| Protocol models | no counterexample | three models pass `make model` | 5e2e8f7 |

## Open items

- The quadrant is not signed off (see Status). qt-16's sign-off is the
  latest reading; figures it did not reach are qt-14's or qt-11's, as the
  table says.
- Tile inputs (setup, -43.7 ps after qt-16's ECO repair): the quadrant's
  tile budget counts from the bridge's registers, whose clock path shares
  only the root pads with a partition's, so the 5% derate on the unshared
  paths (about 35 ps at SS) and the bridge's registers landing about 10 ps
  after the partitions' are not in the partition's 400 ps budget. A 450 ps
  partition budget was tried at placement and left the requester's
  destination decode 46 ps short (runs/README.rst, Where the tile inputs
  lose their time). A lookup of direction and legality over all 64 node
  numbers made it worse (-103.0 ps at 450 ps), and the input registers are
  not clocked early in the partition (253.7 to 268.0 ps against a mean of
  266.3 ps), so neither a later capture clock nor that decode is the way.
- Hold on the `strap_*` inputs (-25.7 ps after qt-16's ECO repair, FF):
  the `position_id` registers sit in the south channel by the strap pins,
  on a clock leaf that spans 95 um and arrives 123 ps after the reference
  register at FF. The same long leaves make `stop_reset_n[3]` the bridge's
  latest register. These registers need a place beside the bridge or a leaf
  of their own.
- Tap spread: qt-16 read 18.4 ps at FF at the tree stage and 34.1 ps at
  SS once extracted. qt-18's tree (commit 0c669a5) reads 11.3 and 7.7 ps
  at the tree stage, with the bridge's registers about 10 ps after the
  partitions' and hold on the strap inputs 7 ps worse (-50.2 ps at the
  tree stage's repair); whether it holds once routed and extracted, where
  qt-16's partition taps alone spread 21.5 ps, is not known yet.
- Top ECO routing meets `DRT-1231` at bridge register pins (SE and D) on
  nets it did not touch; the fresh-session retry clears them and routes
  again, which costs 25 to 50 minutes a run. qt-17's first run stopped at
  the same SE pin as qt-16's, in the first routing iteration after pin
  access had found access points for every pin, with no placement change
  within 2 um of the flop. The router's source shows the cause: in an ECO
  its first iteration sets a net up from the net's old wires and takes the
  pin into whichever routing tile the old wire meets it in, without asking
  whether the pin has an access point there, and ASAP7's SE pins are long
  M2 straps that cross tile edges. A check that clears exactly those nets
  before the ECO routing is the fix still to write (runs/README.rst,
  DRT-1231 in the router's source).
- Top IR drop passes on qt-16 (VDD 1.357%, VSS 1.290%), an estimate while
  the register files have typical-only models; the margin to 1.5% is small.
- The partition's SDC drives every input with a BUFx4 (13 ps at the pin),
  while the top guarantees 60 ps; sign-off's sdc check requires a driving
  cell at both min and max, so a transition can't stand in for it, and the
  flat timing check is where the difference shows.
- The workload's address figure (0.431) misses 1.0 by far: 34.5% of address
  tokens lapse unused and pacing withholds issue in 58% of tracker cycles
  (reference model). The best of five model changes (a held token with
  faster pacing while flits arrive, 0.932) needs a protocol change with its
  review, models and bench before the frozen RTL could take it. The data
  figure (38.35 GB/s) misses by start-up empty slots at the bridge.
- The quadrant's mutation score (24 of 30) misses the bar of 26; the six
  survivors change nothing that a legal input reaches.
- A destination that stops taking data, or issues no tokens, stops every
  crossing flit to other destinations behind it in the bridge's ingress
  queue, and with a mirror built as this quadrant also those of the other
  direction (`make bench-stall`: three runs, all failing; tile3 0.207 to
  0.000 a cycle). It is not mended: link credits name a queue and not a
  destination, so the mend needs flow control by destination on the link,
  out-of-order injection at the ingress and linked egress entries, and
  even then the mirror's bridge admits crossing flits against its own
  token, so its 128-flit egress queue fills with the stalled destination's
  flits (Majorca-RS design review, A1). The three runs stand outside the
  sign-off bench, which takes twelve runs, since a failing
  `[[extra_bench]]` run stops the coverage and mutant checks.
- The bench's model of the outside stops releases a promise before it
  counts open promises and at an age of 2k cycles, where the RTL's tracker
  counts first and releases at 2k + 1 (found by a probe for the documents);
  whether a run depends on it was not checked.
- The shift-mode `scan_en` check and the flat check's hold judgement at SS
  were seen to fail on a placed partition only; no routed database exists
  on this machine, so neither has been run on a routed layout, and the
  top's sign-off, which reads the partitions' views, does not time
  `scan_en` into the partitions (the flat check does).
- Gate-level runs were last made on qt-11's netlists; the registers run's
  new reset case will fail on any netlist synthesized before 7783918.
- `make signoff` from a clean clone of 268246b (rs-24, qt-17): the
  partition is signed off again (rs-24), and the top repeats qt-16 through
  its detailed routing, so qt-16's synthesis by hand matches a clean one.
  The top's ECO round with the clock and hold-buffer fixes was still
  running at the last commit, so it has no routed figure, and the top's
  sign-off of this build has not run. The release run, `make handoff` on
  it, and release 1.0 have not been made.
- ECO routing time: a round's detailed routing does pin access, track
  assignment and the first two iterations over the whole die however few
  nets changed (rs-24's second round, 140 nets, 77 minutes at 8 threads),
  so each round costs about as much as a new routing. Holding the
  unchanged nets as special wiring routed that round in 20.8 minutes at 4
  threads, but left one short against a held wire (runs/README.rst,
  trial). flow/scripts/eco_route_held.tcl now routes the changed nets with
  the rest held, in passes that release the held nets at each marker left,
  and checks the result; it is not in the make targets. On gcd it
  routed and checked clean, and each check failed on a broken input; on
  a copy of rs-25's first ECO round (819 nets) the router passed 12 GB in
  its first iteration in all six attempts and was stopped, since its
  memory follows the die rather than the nets routed (the flow's routing
  of that round: 17.9 GB, 81 min at 8 threads, clean). Its own DRC check
  also flags two markers on the flow's clean result, so it needs
  calibrating before use. The
  router's source (runs/README.rst, DRT-1231 in the router's source) has
  no mode that routes only the changed nets over part of the die.
- Run time: `make signoff` took about 7 hours on the machine of rs-23 and
  would take 12 to 14 hours on the machine of rs-24, where each stage ran
  2.1 to 2.7 times longer; the target is 5 hours. The top's detailed
  routing and its ECO routing (with the `DRT-1231` retries) are the largest
  stages. `scripts/build.sh` now keeps stages that ended well on the same
  sources, so a stopped build goes on where it ended.
- The top's own logic is 2.2 times the planned 17,000 cells.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the register-file macros, with their LEF pins |
| `tb/` | the self-checking testbench `quadrant_tb` |
| `model/` | Murphi protocol models and the Python reference model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts for both levels |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | CI and sign-off drivers, the floorplan and scan check, the own checks (`scripts/checks/`) and the gate-level simulations |
| `tests/` | reference-model tests and check inputs (`tests/cases/`) |

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS from it is signed off. It also uses OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD and OpenSTA,
KLayout, Verilator, Icarus Verilog, Python 3 with pytest, and Debian's
`rumur` for `make model`.

## Commands

The test command is `make ci`. It runs the design, testbench, coverage and
mutant checks at both levels and the reference-model tests, and beside them
`ring_stop` through placement with its abstract, early sign-off at both
levels and the floorplan check, and ends with a line of passed and failed
steps. It also checks the SDCs' derates. `make ci` on a clean clone of commit 271d47d,
with an empty HOME and 4 and 2 threads (`CI_CORES`, `CI_FLOW_CORES`)
beside the top's detailed routing on 10, passed all nine steps in 16.1
minutes; the quadrant's mutant step took 13.2 of them. `.ci/run` on a
clean clone of 4928a9e with the default thread counts took 15.4 minutes.
`.ci/run` on a clean clone of a2f3b99, with an empty HOME, passed all nine
steps in 31.2 minutes beside the top's ECO routing on 14 threads, on the
slower machine of rs-24 (a978ffc: 30.9 minutes beside `make signoff`).
`make ci` on a clean clone of 1547eb8 with an empty HOME, pytest
installed as `.ci/run` does and 6 and 2 threads, passed all ten steps in
34.5 minutes beside the partition's detailed routing on 8 threads. The
commits after 1547eb8 change the records and the README only.

`make signoff` rebuilds both levels from a clean checkout to GDS (both
timing ECOs included), runs `signoff run` at both levels and the project's own
checks and simulations, and ends non-zero unless every one passes with
SIGNOFF PASS. It takes several hours and runs outside CI.

| Command | What it does |
|---|---|
| `make ci` | the test command above |
| `make ring_stop-place` | `ring_stop` from RTL through detailed placement |
| `make ring_stop-abstract` | the partition's LEF and one Liberty view per corner |
| `make ring_stop-final` | `ring_stop` through clock tree, routing and GDS |
| `make ring_stop-eco` | the partition's timing ECO on the routed database: threshold-voltage swaps, then buffers, repeaters and sizing for slew, setup and hold with incremental global and detailed routing |
| `make ring_stop-eco2`, `ring_stop-eco3` | a second round of the same on its own extraction, then threshold swaps alone, which need no routing |
| `make quadrant-place` | the top through detailed placement with the partition abstract |
| `make quadrant-cts`, `quadrant-route`, `quadrant-final` | the top's H-tree and clock tree, routing and GDS |
| `make checks` | own checks on the routed databases: hold-buffer share, utilization, channels, Vt mix, clock tree, flat timing (setup and hold at SS and FF), `scan_en` timed to every SE pin in the shift mode (both levels, flat at the top), and the SDCs' derates on the typical-only register files |
| `make bench-stall` | the three `ingress_stall` bench runs (a destination stalled behind the bridge), which stand outside the sign-off bench; all three fail today |
| `make scan-shift`, `make reset-xprop`, `make scan-in-xprop` | scan flush of every chain, the four-state reset simulation (Icarus), and the four-state check that unknown partition scan inputs change no state in functional mode |
| `make quadrant-eco` | the top's timing ECO on the routed database, in the same steps as the partition's, with the clock nets of slow edge split and the strap inputs' hold buffers sized again; `make quadrant-eco2` is a second round outside `make signoff` |
| `make port-slack` | the flat slack table of the partition port budgets (doc/port_budgets.rst), one corner a session |
| `make signoff` | everything above from a clean checkout, then sign-off |
| `make handoff`, `make handoff-check` | the views for chip integration from the final databases, and the comparison of the quadrant's Liberty with flat timing |
| `make model` | the Murphi models, outside CI (about seven minutes) |
| `make function` | design and testbench checks of both levels |

The build folder `build/` is made by the flow; nothing in it is committed.
