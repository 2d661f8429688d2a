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

The `ring_stop` partition is **signed off**. The quadrant is **not signed
off**: its latest sign-off, qt-16 (commit e0ac398, on rs-23's partition),
fails on slack and clocks. Each miss of sign-off and of the project's own
checks on that top stands in signoff/pending with its figure and cause (the
own checks under their names, without a colon). Each figure in the table
names the run and commit that made it, and runs/README.rst holds the run
table and the records.

The latest build is rs-26 and qt-19, `make signoff` from a clean clone of
6667d33, taken up by hand after a session stop. The partition's three ECO
rounds routed clean, and its sign-off passes with rs-24's figures and
layout (rs-26). The top (qt-19) has been synthesized, placed, given its
clock tree and routed globally on the partition's views. Its detailed
routing takes about six hours at 14 threads on this machine, and session
stops ended the first two attempts without a result. Since c6e5f02 the
routing saves its database after each iteration, and `make
quadrant-route-resume` goes on from the last one after a stop. The third
attempt, with these snapshots, was in its fourth iteration at the time
of this commit, with the third one's database saved (4,892 markers), so
qt-19 still has no routed figure, no ECO round and no sign-off
(runs/README.rst, qt-19's detailed routing with snapshots).

The RTL is frozen at commit 1319810 (the specification's Die outline at RTL
freeze). Five changes have been made since, each from a report: the
register block reads only the stops' field bits, the starvation monitor's
pass counter selects a precomputed increment, the hop-distance lookup is an
AND-OR over the decoded source (48e173d), the top's scan wiring runs each
chain through two partition chains (cce9ecd), and the register port's
outputs are plain registers cleared at edge 3 of a reset (7783918). Timing
is at SS with 5% OCV and 25 ps of setup uncertainty unless a row says
otherwise.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off, `ring_stop` | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks; rs-24 (268246b, the same layout) also read SIGNOFF PASS with `--release`, 28 checks, record compared | rs-26, flow of 6667d33, sign-off at 89e1371 |
| Setup and hold, `ring_stop`, routed | 0 | sign-off: setup +3.9 ps at SS, hold +5.1 ps at the worst corner, 48,870 timed endpoints (`scan_en` timed in the shift mode) | rs-26 |
| IR drop, `ring_stop` | at most 1.0% | 0.627% on VDD and on VSS, at a macro clock buffer (estimate: the register files' models are typical-only) | rs-26 |
| Power, `ring_stop` at the workload | none set | 111.25 mW at TT (estimate, as above) | rs-26 |
| Sign-off, `quadrant` | SIGNOFF PASS | not signed off. qt-16's sign-off: slack fails (setup -86.5 ps, open; hold -0.4 ps at FF) and clocks fails (port skew 66.1 ps on the `position_id` registers, clock slew 90.3 ps at TT on 3 bridge pins); mutants and goals are open; the other checks pass (power, IR and levels in a second run with the partition's report beside it) | qt-16, e0ac398 |
| Setup and hold, `quadrant`, routed | 0 | sign-off after the top's ECO: setup -86.5 ps at SS (163 endpoints, 3.16 ns; strap inputs through hold buffers, then tile inputs -61.3 ps), hold -0.4 ps at FF (one strap input) | qt-16, e0ac398 |
| Setup and hold, `quadrant`, tree stage | 0 | estimated from the placement: setup +3.2 ps at SS, hold -64.7 ps at FF (`position_id[24]`); with the ECO's delay cells on the failing pins, tried on the same database, hold +0.4 ps | qt-19, 6667d33; 89e1371 |
| Routing, `quadrant` | no overflow, no DRC marker | qt-19: global route 0 overflow (973,375 um); detailed routing leaves 35,375, 6,519 and 4,892 markers after its first three iterations (the same in each attempt) and has not ended inside a session. qt-16: 0 violations, sign-off DRC passes | qt-19, 6667d33; qt-16, e0ac398 |
| Flat timing, both levels, extracted | 0 | setup -57.7 ps at SS (`strap_base[0]` into `position_id[10]`) and +146.8 ps at FF, hold -3.0 ps at SS and -8.8 ps at FF (pending: `flat_timing_ss`, `flat_timing_ff`). The check judges setup and hold at each corner since f85f7cb; that version has not run on a routed top, since qt-19's routing has not ended | qt-16 with rs-23 |
| `scan_en` in the shift mode (own check) | every SE pin timed, no violation | partition, routed: 8,596 SE pins, setup +5,887.8 ps at SS, hold +77.0 ps at SS and +36.6 ps at FF (passes); top: not run, no routed top | rs-26 |
| IR drop, `quadrant` | at most 1.5% at the top | sign-off passes: VDD 1.357% (9.5 mV at a bridge egress macro), VSS 1.290% (estimate, as above) | qt-16, e0ac398 |
| Power, `quadrant` at the workload | none set | 570.6 mW at TT, each partition counted at 111.2 mW (estimate, as above) | qt-16, e0ac398 |
| Cells, `ring_stop` synthesis | about 26,000 (`INJECT_DEPTH` 2 to 4) | 27,621 at `INJECT_DEPTH` 2 | rs-26 |
| Cells, top's own logic | about 17,000 | 36,865 (bridge storage, see the specification's Sizes) | qt-19 |
| Utilization, partition | 54% | 53.8% routed (own check passes) | rs-26 |
| Utilization, bridge region | 52% | 55.8% routed (own check passes); 52.8% placed | qt-16; qt-19 |
| Die | strip of about 5:1, channels at most 12 um | 751.896 x 131.868 um (5.70:1); partition 136.728 x 112.860 um; channels 6.696 to 10.368 um (own check passes) | qt-16 |
| Scan | every flop; 8 chains a partition, 16 at the top | 8 chains a partition; 16 top chains (longest 3,010 flops) flushed in qt-16's routed netlist with rs-23's; each `scan_out` port has one driver | qt-16 |
| Hold buffers | under 10% of standard-cell area | 2.77% in the partition; 2.30% in the top, routed | rs-26; qt-16 |
| SLVT share | at most 28% of cells | 6.1% in the partition; 8.4% in the top | rs-26; qt-16 |
| Partition clock | insertion and skew | 273.1 ps and 54.6 ps at SS, 170.0 ps and 42.0 ps at FF (extracted; own check passes) | rs-26 |
| Tap spread | within 15 ps at SS and FF | qt-19, tree stage (estimate): 14.4 ps at SS, 9.3 ps at FF. qt-16, extracted: 34.1 ps at SS, 6.8 ps at FF (own check fails at SS; pending: `clock_quadrant_ss.tap_spread`) | qt-19, 6667d33; qt-16 |
| Insertion delay and flat skew | near 570 ps at SS, at most 595 ps; skew under 100 ps | extracted, SS: registers 483.8 to 627.6 ps (the latest on a long leaf in the south channel), flat skew 143.8 ps (pending: `clock_quadrant_ss.insertion`, `clock_quadrant_ss.skew`); FF 399.8 ps and 98.0 ps | qt-16 with rs-23 |
| Data rate leaving any stop | at least 38.4 GB/s | 38.35 GB/s (lowest link 0.998 flit a cycle; empty slots only at start-up) | rs-26's sign-off, workload run; runs/throughput.rst |
| Address flits leaving any stop | at least 1.0 a cycle | 0.431 (reference model's copy of the run: 0.441; best model change tried 0.932, which needs a protocol change) | rs-26's sign-off, workload run; runs/throughput.rst |
| Bridge latency, empty queues | at most 8 cycles | 4 | rs-26's sign-off, workload run |
| Testbench | every run passes | the sign-off bench's 12 of 12 pass at both levels; gate-level 24 of 24 on the partition's synthesized netlist (rs-26); the top's last gate-level run (24 of 24) was on qt-11's netlists, before the registers run's reset case, which fails on any netlist synthesized before 7783918; the three `ingress_stall` runs outside the sign-off bench pass (`make bench-stall`: nothing lost, and the crossing flits that waited behind the stalled destination go once it takes again) | rs-26; CI on 13defa7; qt-11; bench-stall on 13defa7 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | rs-26; CI on 8427f52 |
| Mutants | 85% of 30, 70% of 20 in control | ring_stop 26 of 30 and 18 of 20 (passes); quadrant 24 of 30 and 17 of 20 (the six survivors need strap values that no placement gives, or an overflow that the credits prevent) | rs-26; CI on 8427f52 |
| Protocol models | no counterexample | three models pass `make model` | 5e2e8f7 |

## Open items

- The quadrant is not signed off. qt-16's sign-off is the latest reading of
  the top; qt-19 has not reached its ECO round or sign-off (see Status).
  On this machine the top's detailed routing takes six hours or more at
  14 threads, and its ECO round and sign-off about three more. The routing
  now keeps its progress across a stop in its snapshots, while the ECO
  round and the sign-off still start over after one. The resume has been
  tried on the flow's small `gcd` design only, not yet on the top.
- Tile inputs (setup, -61.3 ps at `u_stop3` in qt-16's sign-off): the
  quadrant's tile budget counts from the bridge's registers, whose clock
  path shares only the root pads with a partition's, so the 5% derate on
  the unshared paths (about 35 ps at SS) is not in the partition's 400 ps
  budget. A 450 ps partition budget left the requester's destination
  decode 46 ps short at placement, and a lookup of direction and legality
  over all 64 node numbers made it worse (-103.0 ps); the partition's input
  registers are not clocked early (runs/README.rst, Where the tile inputs
  lose their time).
- The `position_id` registers (hold on the `strap_*` inputs, -0.4 ps at FF
  after qt-16's ECO and -64.7 ps at qt-19's tree stage; port skew 66.1 ps
  against 41.65 ps in qt-16's clocks check): they are on the bridge's
  register tree, which is deeper than the gated branch that holds the
  reference register, so at FF their clock comes about 54 ps after it
  (qt-19, tree stage). The strap nets also feed the stop-number adder with
  little setup to spare, so the flow's hold repair stops (RSZ-0064). Since
  89e1371 the top's ECO puts delay cells on the failing endpoints' own pins
  (on qt-19's tree-stage database: hold -64.7 to +0.4 ps, setup unchanged);
  it has not run on a routed top yet, and it leaves the port skew as it is.
- Tap spread: qt-19's tree reads 14.4 ps at SS and 9.3 ps at FF at the tree
  stage; qt-16 read 34.1 ps at SS once extracted. Whether qt-19's holds
  once routed and extracted is not known yet.
- Top ECO routing meets `DRT-1231` at bridge register pins on nets it did
  not touch; the fresh-session retry clears them, at 25 to 50 minutes a
  run. In an ECO the router's first iteration takes a pin into whichever
  routing tile its old wire meets it in, without asking whether the pin has
  an access point there (runs/README.rst, DRT-1231 in the router's source).
  A check that clears exactly those nets before the ECO routing is not
  written.
- The partition's SDC drives every input with a BUFx4 (13 ps at the pin),
  while the top guarantees 60 ps; sign-off's sdc check requires a driving
  cell at both min and max, so a transition can't stand in for it, and the
  flat timing check is where the difference shows.
- The workload's address figure (0.431) misses 1.0 by far: 34.5% of address
  tokens lapse unused and pacing withholds issue in 58% of tracker cycles
  (reference model). The best of five model changes (0.932) needs a
  protocol change with its review, models and bench before the frozen RTL
  could take it. The data figure (38.35 GB/s) misses by start-up empty
  slots at the bridge (runs/throughput.rst).
- The bench's outside stops differ from the RTL's tracker in two cycles'
  details (a lapsing promise's entry is freed a cycle late, and pacing
  counts promises a cycle or two early). With both mended, every run still
  passes, the address figure reads 0.48, and one quadrant mutant (bit 2 of
  the bridge's westbound address egress count in its empty test) survives
  even with a sequence that queues that egress past four entries, so the
  change waits for a bench check of the credit direction each crossing
  flit leaves on (runs/README.rst, The bench's outside stops against the
  RTL's tracker).
- The quadrant's mutation score (24 of 30) misses the bar of 26; the six
  survivors change nothing that a legal input reaches.
- The top's sign-off reads the partitions' views, which are written from
  the functional SDC, so it does not time `scan_en` into the partitions in
  the shift mode; the flat `scan_en` check does, and it has not run on a
  routed top yet.
- The top's gate-level runs were last made on qt-11's netlists, on which the
  registers run's reset case fails; qt-19's sign-off will be the first on a
  top netlist with the register port's change.
- ECO routing time: a round's detailed routing does pin access, track
  assignment and the first two iterations over the whole die however few
  nets changed, so each round costs about as much as a new routing (rs-26's
  second round: 140 nets, 64 minutes at 8 threads).
  flow/scripts/eco_route_held.tcl routes only the changed nets with the
  rest held; it is not in the make targets, since on a copy of rs-25's
  first round its router passed 12 GB in every attempt and its own DRC
  check flags two markers on a clean result.
- Run time: `make signoff` takes 12 to 14 hours on this machine against
  the 5-hour target; the top's detailed routing (qt-19's first three
  iterations took 72, 121 and 108 minutes at 14 threads) and the ECO
  rounds are the largest stages. Stages that ended well on the same sources are kept, so
  a stopped build goes on where it ended.
- CI took 34 minutes on fdeecd1 (6 and 2 threads, at the lowest priority
  beside the top's routing on 14 threads), against the 20-minute aim; on
  13defa7, beside the same routing, it took 92 minutes.
- The top's own logic is 2.2 times the planned 17,000 cells.
- No release has been made: `signoff run --release` and `make handoff`
  need a signed-off quadrant, or else the best routed database once its
  misses have had three attempts each.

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
levels, the floorplan check and the SDCs' derate check, and ends with a line
of passed and failed steps. `make ci` on a clean clone of fdeecd1, with an
empty HOME, pytest installed as `.ci/run` does and 6 and 2 threads
(`CI_CORES`, `CI_FLOW_CORES`), passed all ten steps in 34 minutes at the
lowest priority beside the top's detailed routing on 14 threads (the
partition's placement, 19 minutes, and the quadrant's function step, 13
minutes, are the longest). The later commits change the README, the
records and one comment only.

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
| `make quadrant-route-resume` | the top's detailed routing after a stop, from the database that it saved after its last iteration, then fill and GDS |
| `make checks` | own checks on the routed databases: hold-buffer share, utilization, channels, Vt mix, clock tree, flat timing (setup and hold at SS and FF), `scan_en` timed to every SE pin in the shift mode (both levels, flat at the top), and the SDCs' derates on the typical-only register files |
| `make bench-stall` | the three `ingress_stall` bench runs (a destination stalled behind the bridge), which stand outside the sign-off bench |
| `make scan-shift`, `make reset-xprop`, `make scan-in-xprop` | scan flush of every chain, the four-state reset simulation (Icarus), and the four-state check that unknown partition scan inputs change no state in functional mode |
| `make quadrant-eco` | the top's timing ECO on the routed database, in the same steps as the partition's, with the clock nets of slow edge split, the strap inputs' hold buffers sized again, and delay cells on the pins of endpoints that the hold repair leaves; `make quadrant-eco2` is a second round outside `make signoff` |
| `make port-slack` | the flat slack table of the partition port budgets (doc/port_budgets.rst), one corner a session |
| `make signoff` | everything above from a clean checkout, then sign-off |
| `make handoff`, `make handoff-check` | the views for chip integration from the final databases, and the comparison of the quadrant's Liberty with flat timing |
| `make model` | the Murphi models, outside CI (about seven minutes) |
| `make function` | design and testbench checks of both levels |

The build folder `build/` is made by the flow; nothing in it is committed.
