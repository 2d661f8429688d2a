# Majorca-RS

Majorca-RS is one quadrant of the ring interconnect of a 32-core server
processor, built in ASAP7 for a 1.2 GHz ring clock (833 ps). It holds four
ring stops, hardened once as the `ring_stop` partition and placed four times,
and a bridge stop in the `quadrant` top level that links this ring to the
mirror quadrant on the other ring. Each stop moves one 320-bit data flit and
one 80-bit address flit per direction per cycle, bufferless and non-blocking,
with credit tokens, starvation and reservation vectors that travel one hop per
cycle beside the flits. The chip places eight copies.

![ring_stop after routing, run rs-12](runs/img/ring_stop_routed_rs12.png)

*The `ring_stop` partition after detailed routing and its timing ECO (run
rs-12): the ten 64x64 register-file macros along the south edge, the ring
datapath across the middle, and the tile port along the north edge.*

![quadrant after routing, run qt-8](runs/img/quadrant_routed_qt8.png)

*The quadrant after detailed routing (run qt-8): the four `ring_stop`
copies as blocks, the bridge region in the middle with its register-file
macros along the south, and the H-tree's trunk in the south channel.*

## Status

The design is **not signed off**. The RTL is frozen (commit 1319810, see the
specification's Die outline at RTL freeze); two changes have been made since,
each with its reason from a report (the register block reads only the stops'
field bits, the starvation monitor's pass counter selects a precomputed
increment). Both levels are routed to GDS (rs-12 and qt-8), and both have a
full `signoff run`: the partition ends SIGNOFF FAIL with 22 checks passed,
the quadrant SIGNOFF FAIL with 20 checks passed, `levels` failed (the
partition's FAIL) and eight checks open (see below). The routed top predates
a fault found since in the partition's views: their timing session never
used its extraction, so every view gave a partition faster than the routed
one (clock latency 222.8 ps instead of 285.8 ps at SS), and the top was
balanced and repaired against it. The next partition (rs-16) and the top on
corrected views (qt-9) have been run to global routing; rs-16 was in detailed
routing when this was written. The README's own figures are as of commit
ea587c3 and later. Timing is at SS with 5% OCV and 25 ps of uncertainty.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off, `ring_stop` | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass (DRC, LVS, routing, equivalence, crossings among them); slack, electrical, clocks and IR fail | rs-12, f533d94 |
| Setup at SS, `ring_stop`, routed | 0 | sign-off -38.5 ps (17 of 18,579 endpoints, 0.19 ns in all) | rs-12, f533d94 |
| Setup at SS, `ring_stop`, global route | 0 | -25.4 ps (TNS -0.08 ns), from -44.6 ps in rs-14, by port buffers at the ports and the monitor's increment | rs-16, f69d993 |
| Hold, `ring_stop`, routed | 0 | +0.6 ps at FF, met at every corner | rs-12, f533d94 |
| IR drop, `ring_stop` | at most 1.0% | 1.46% (M5 straps at half the pitch since rs-14, not yet measured) | rs-12, f533d94 |
| Power, `ring_stop` at the workload | none set | 110.6 mW | rs-12, f533d94 |
| Sign-off, `quadrant` | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass (DRC, LVS, routing, clocks, exceptions, sdc, coverage, gatesim among them); `levels` fails; crossings, electrical, slack, equiv, rtl, IR, mutants and goals open | qt-8, b80242a (run at b53595d) |
| Setup and hold, `quadrant`, routed | 0 | sign-off setup -13.9 ps at SS (20 endpoints), hold -15.8 ps at SS and -32.8 ps at FF (1,378 endpoints), both against the faulty views | qt-8, b80242a |
| Setup and hold, `quadrant`, global route, corrected views | 0 | setup -107.5 ps (1,627 endpoints, TNS -49.2 ns, worst on u_stop0's ring input), hold -28.0 ps | qt-9, de5ab48 |
| Routing, `quadrant` | no overflow, no DRC marker | global route 0 overflow; detailed route 0 violations after 8 iterations (3 h 21 min); DRC passes | qt-8, b80242a |
| Flat timing, both levels, extracted | 0 | setup -191.7 ps at SS, hold -35.3 ps at FF (own check fails; the partition's views were too fast, see above) | qt-8 with rs-12 |
| IR drop, `quadrant` | at most 1.5% at the top | VDD 3.07%, VSS 4.97% at a 50 um bump pitch; 2.62% and 2.61% at 25 um; worst at the partitions' centres | qt-8, b80242a |
| Cells, `ring_stop` synthesis | about 26,000 (`INJECT_DEPTH` 2 to 4) | 27,632 at `INJECT_DEPTH` 2 | rs-12, 242f417 |
| Cells, top's own logic | about 17,000 | 37,143 (bridge storage, see the specification's Sizes) | qt-8, b80242a |
| Utilization, partition | 54% | rs-12: 56.6% placed, 60.6% routed (own check fails); rs-14 and rs-16, sized for the flow's growth: 54% after global routing | rs-12; rs-14, d8a0d43 |
| Utilization, bridge region | 52% | 51.4% placed, 54.5% after global routing and repair (own check passes) | qt-8, b80242a |
| Die | strip of about 5:1, channels at most 12 um | 733.752 x 125.388 um (5.85:1, 92,004 um2); partition 128.952 x 106.380 um; channels 6.912 to 10.368 um (own check passes). From rs-14 on the partition is 136.728 x 112.860 um, and the quadrant's floorplan 751.896 x 131.868 um (5.70:1, 99,151 um2), channels 6.696 to 10.368 um | qt-8, rs-12; qt-10 floorplan, f69d993 |
| Scan | every flop; 8 chains a partition, 16 at the top | 8,555 scan flops in 8 chains a partition, 16 top chains (longest 3,011 flops); flushed in the routed netlists of both levels | rs-12, qt-8 |
| Hold buffers | under 10% of standard-cell area | 3.6% in the partition (from 9.7% in rs-9); 1.93% in the top after global routing | rs-12; qt-8 |
| SLVT share | at most 28% of cells | 5.4% in the partition, 6.1% in the top, 5.6% over the quadrant | rs-12; qt-8 |
| Partition clock | insertion and skew | 295.8 ps and 67.8 ps at SS, 184.9 ps and 49.7 ps at FF (extracted) | rs-12 |
| Tap spread | within 15 ps at SS and FF | extracted, SS: partitions 23.4 ps (the legs were routed on M4, the west ones slower), 105.3 ps with the bridge tap (own check fails); qt-9 estimated: 0.9 ps, 51.9 ps with the bridge tap | qt-8, b80242a; qt-9 |
| Insertion delay and flat skew | near 570 ps at SS, at most 595 ps; skew under 100 ps | extracted, SS: registers 498.8 to 659.9 ps, flat skew 161.1 ps (own check fails); qt-9 estimated: 501.5 to 588.7 ps | qt-8, b80242a; qt-9 |
| Data rate leaving any stop | at least 38.4 GB/s | 38.35 GB/s (lowest link 0.998 flit a cycle) | bench workload, 242f417 |
| Address flits leaving any stop | at least 1.0 a cycle | 0.431 (reference model: 0.463) | bench workload, 242f417 |
| Bridge latency, empty queues | at most 8 cycles | 4 | bench workload, 242f417 |
| Testbench | every run passes | 12 of 12 pass; gate-level 24 of 24 at both levels | 7b4b6fd; qt-8 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 1f0cd7a; 53e2ef8 |
| Mutants | 85% of 30, 70% of 20 in control | ring_stop 25 of 30 and 17 of 20; quadrant 22 of 30 and 17 of 20 (the monitor's change redrew them: 26 and 23 of 30 before) | f69d993 |
| Protocol models | no counterexample | three models pass `make model` | 5e2e8f7 |

## Open items

- Both levels' sign-offs fail. The quadrant's (qt-8) has `levels` failed and
  crossings, electrical, slack, equiv, rtl, IR, mutants and goals open; the
  partition's (rs-12) fails slack, electrical, clocks and IR. Each miss is in
  signoff/pending with its figure.
- The routed top (qt-8) was built against partition views whose timing
  session dropped its extraction. The views are now written right, and the
  top on them (qt-9, global route) reads setup -107.5 ps and hold -28.0 ps:
  the partition's own ring-input misses, which the old views hid, show
  through at the top. Neither level has been routed since.
- Crossings (qt-8) and the 16 unbuffered `scan_out` ports are fixed in the
  RTL and the stitch, and no routed top has the fixes yet.
- `equiv` and `rtl` compare the partitions' 32 `scan_in` pins, which the
  top's chains drive after synthesis, against synthesis' tie: the command's
  `[[inserted]]` takes only the top's own ports. These stand as `tool:`
  items in signoff/pending, and the four-state scan-input simulation (`make
  scan-in-xprop`), which forces every partition `scan_in` pin unknown on the
  final netlists and passes on qt-8, stands in. Seven bridge registers stay
  undecided between RTL and synthesis.
- The top's IR drop (VDD 3.07%, VSS 4.97%) is worst at the partitions'
  centres and halves only to 2.6% with bumps at half the pitch; the
  partition's grid and the risers that feed it set it. The partition alone
  reads 1.46% (limit 1.0%).
- The top's clock: the H-tree legs ran on M4 in qt-8 and spread the taps by
  23.4 ps; they now get M6 guides (qt-9 global route), not yet detail
  routed. The bridge tap leads the partitions' by 51.9 ps, because the
  bridge's tree is about 50 ps deeper than the partition's, so the tap
  spread with the bridge misses while the registers are balanced.
- The partition's setup (-25.4 ps in rs-16 at global routing, from the
  flit's source stop into the hop count) and its slew and clock-slew misses
  remain; rs-16's routing will tell whether the 20% slew margin holds.
- The workload's address figure (0.431 flit a cycle) is far below the
  specification's 1.0. The reference model predicts 0.463 for the same
  pattern: tokens that meet a full slot lapse only after 25 cycles and hold
  an entry of the 8-entry buffer all that time. The data figure (38.35 GB/s)
  is 0.2% under 38.4 because of a few empty slots in the 3,000-cycle window.
- Both mutation scores miss the bar since the starvation monitor's change
  redrew the mutants: the partition 25 of 30 (26 before), the quadrant 22 of
  30 (23 before). One new survivor at each level changes how many tokens a
  starving head yields to reservations (the monitor's pass count), which the
  bench does not observe: it checks deliveries and shares, so a directed
  test of the pass budget is needed. Of the others, five of the quadrant's
  differ only for stop numbers that legal straps never give, and none is
  caught by the random and reset runs at any of the eight legal strap
  settings; the partition's are the first round-robin choice after reset,
  which the specification leaves open, two stop-number terms that legal
  straps never reach, and a `token_keep` bit whose stored value is right from
  the all-ones start that the command uses.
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
mutant checks at both levels, the reference-model tests, `ring_stop` through
placement with its abstract, early sign-off at both levels and the floorplan
check, and ends with a line of passed and failed steps. The CI run of
commit b53595d passed in 2,433 s (41 minutes).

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
| `make ring_stop-eco` | the partition's timing ECO on the routed database (threshold-voltage swaps only) |
| `make quadrant-place` | the top through detailed placement with the partition abstract |
| `make quadrant-cts`, `quadrant-route`, `quadrant-final` | the top's H-tree and clock tree, routing and GDS |
| `make checks` | own checks on the routed databases: hold-buffer share, utilization, channels, Vt mix, clock tree, flat timing |
| `make scan-shift`, `make reset-xprop`, `make scan-in-xprop` | scan flush of every chain, the four-state reset simulation (Icarus), and the four-state check that unknown partition scan inputs change no state in functional mode |
| `make quadrant-eco` | the top's timing ECO on the routed database (threshold-voltage swaps only) |
| `make signoff` | everything above from a clean checkout, then sign-off |
| `make model` | the Murphi models, outside CI (about seven minutes) |
| `make function` | design and testbench checks of both levels |

The build folder `build/` is made by the flow; nothing in it is committed.
