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
specification's Die outline at RTL freeze). Both levels are routed to GDS.
The partition (rs-12) has a full `signoff run` (SIGNOFF FAIL, 22 checks
passed). The quadrant (qt-8, commit b80242a, with rs-12's views) routed with
no violation, and its `signoff run` was still running when these figures
were written; the items it had finished are in the table and in
[runs/README.rst](runs/README.rst), Quadrant detailed routing and sign-off.
The README's own figures are as of commit 3275132 and later. Timing is at SS
with 5% OCV and 25 ps of uncertainty.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off, `ring_stop` | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass (DRC, LVS, routing, equivalence, crossings among them); slack, electrical, clocks and IR fail; gatesim passes when rerun alone with the fixed bench | rs-12, f533d94 |
| Setup at SS, `ring_stop`, routed | 0 | sign-off -38.5 ps (17 of 18,579 endpoints, 0.19 ns in all) | rs-12, f533d94 |
| Hold, `ring_stop`, routed | 0 | +0.6 ps at FF, met at every corner | rs-12, f533d94 |
| IR drop, `ring_stop` | at most 1.0% | 1.46% | rs-12, f533d94 |
| Power, `ring_stop` at the workload | none set | 110.6 mW | rs-12, f533d94 |
| Setup and hold, `quadrant`, routed | 0 | sign-off setup -13.9 ps at SS (20 endpoints), hold -15.8 ps at SS and -32.8 ps at FF (1,378 endpoints, at the partitions' tile inputs) | qt-8, b80242a |
| Routing, `quadrant` | no overflow, no DRC marker | global route 0 overflow; detailed route 0 violations after 8 iterations (3 h 21 min) | qt-8, b80242a |
| Sign-off, `quadrant` | SIGNOFF PASS | run not finished; structure (unlisted lockup latches), crossings (`reg_rdata[31:8]` of the partitions), electrical (slew, 16 `scan_out` ports), slack, IR, equivalence and RTL (the partitions' `scan_in`, 7 undecided registers) fail; lock, size, placement, design, grid, bench, coverage, gatesim, power, LVS, routing, macros, parasitics and corners pass; DRC and the rest had not reported | qt-8, b80242a |
| Flat timing, both levels, extracted | 0 | setup -191.7 ps at SS, hold -35.3 ps at FF (own check fails; the partition's view understates its clock latency by about 100 ps) | qt-8 with rs-12 |
| IR drop, `quadrant` | at most 1.5% at the top | VDD 3.07%, VSS 4.97%, worst in u_stop3 at its clock pin (bump table from qt-8's floorplan) | qt-8, b80242a |
| Cells, `ring_stop` synthesis | about 26,000 (`INJECT_DEPTH` 2 to 4) | 27,632 at `INJECT_DEPTH` 2 | rs-12, 242f417 |
| Cells, top's own logic | about 17,000 | 37,143 (bridge storage, see the specification's Sizes) | qt-8, b80242a |
| Utilization, partition | 54% | 56.6% placed, 60.6% routed (own check fails) | rs-12 |
| Utilization, bridge region | 52% | 51.4% placed, 54.5% after global routing and repair (own check passes) | qt-8, b80242a |
| Die | strip of about 5:1, channels at most 12 um | 733.752 x 125.388 um (5.85:1, 92,004 um2); partition 128.952 x 106.380 um; channels 6.912 to 10.368 um (own check passes) | qt-8, rs-12 |
| Scan | every flop; 8 chains a partition, 16 at the top | 8,555 scan flops in 8 chains a partition, 16 top chains (longest 3,011 flops); flushed in the routed netlists of both levels | rs-12, qt-8 |
| Hold buffers | under 10% of standard-cell area | 3.6% in the partition (from 9.7% in rs-9); 1.93% in the top after global routing | rs-12; qt-8 |
| SLVT share | at most 28% of cells | 5.4% in the partition, 6.1% in the top, 5.6% over the quadrant | rs-12; qt-8 |
| Partition clock | insertion and skew | 295.8 ps and 67.8 ps at SS, 184.9 ps and 49.7 ps at FF (extracted) | rs-12 |
| Tap spread | within 15 ps at SS and FF | extracted, SS: partitions 23.4 ps (0.9 ps estimated before routing), 105.3 ps with the bridge tap (own check fails) | qt-8, b80242a |
| Insertion delay and flat skew | near 570 ps at SS, at most 595 ps; skew under 100 ps | extracted, SS: registers 498.8 to 659.9 ps, mean 590.3 ps; flat skew 161.1 ps (own check fails) | qt-8, b80242a |
| Data rate leaving any stop | at least 38.4 GB/s | 38.35 GB/s (lowest link 0.998 flit a cycle) | bench workload, 242f417 |
| Address flits leaving any stop | at least 1.0 a cycle | 0.431 (reference model: 0.463) | bench workload, 242f417 |
| Bridge latency, empty queues | at most 8 cycles | 4 | bench workload, 242f417 |
| Testbench | every run passes | 12 of 12 pass; gate-level 24 of 24 on the partition's netlists | 7b4b6fd |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 1f0cd7a |
| Mutants | 85% of 30, 70% of 20 in control | ring_stop 26 of 30 and 17 of 20; quadrant 23 of 30 and 17 of 20 | 7b4b6fd |
| Protocol models | no counterexample | three models pass `make model` | 5e2e8f7 |

## Open items

- The quadrant's `signoff run` on qt-8 had not finished when this was
  written, so it has no record row and no IR, DRC or LVS verdict yet. Of the
  finished items, structure fails on the top's 16 lockup latches, which were
  not listed under `[[allow]]` (listed since), crossings fails on the
  partitions' `reg_rdata[31:8]`, which read zero and have no arc in the
  partition's Liberty view, so the command takes them for asynchronous
  sources, electrical fails on slew (64 pins, worst 0.448 ns) and on the 16
  `scan_out` ports, which the top's lockup latches drive with no buffer, and
  slack fails (setup -13.9 ps, hold -32.8 ps at FF).
- Flat timing across both levels fails badly (setup -191.7 ps at SS, hold
  -35.3 ps at FF), against -13.9 ps in the sign-off's view-based check: the
  partition's Liberty view gives 222.8 ps of clock latency where the flat
  analysis finds about 324 ps, so the top balanced its bridge tree about
  100 ps early. The top's IR drop is 3.07% on VDD and 4.97% on VSS (limit 1.5%), worst inside u_stop3 at its clock pin.
- The top's clock misses every target once extracted: the partition taps
  spread 23.4 ps (the script matched them within 0.9 ps on estimates), the
  latest registers land at 659.9 ps (limit 595 ps) and the flat skew is
  161.1 ps (limit 100 ps). Hold at the partitions' ring and tile inputs
  misses where the partition's view asks for more hold than the ports' zero
  minimum delay gives.
- The partition's sign-off (rs-12) fails on setup (-38.5 ps on ring-input
  paths into the starvation monitor), on slew at 43 pins (scan inputs behind
  long chain hops and scan-enable pins, 0.384 ns against 0.32 ns), on the
  eight `scan_out` ports, which the lockup latches drive with no buffer, on
  clock slew at 4 pins (71.9 ps against 60 ps at TT) and on IR drop (1.46%
  against 1.0%). The gate-level simulation failed in the full run and
  passes (24 of 24) when rerun alone with the bench of that commit.
- The partition's utilization after routing is 60.6% against 54% within 4
  points.
- The workload's address figure (0.431 flit a cycle) is far below the
  specification's 1.0. The reference model predicts 0.463 for the same
  pattern: tokens that meet a full slot lapse only after 25 cycles and hold
  an entry of the 8-entry buffer all that time. The data figure (38.35 GB/s)
  is 0.2% under 38.4 because of a few empty slots in the 3,000-cycle window.
- The quadrant's mutation score (23 of 30) misses the bar. Five survivors
  differ only for stop numbers that legal straps never give, and none of the
  seven is caught by the random and reset runs at any of the eight legal
  strap settings. Four of the partition's mutants also survive (the first
  round-robin choice after reset, which the specification leaves open, two
  stop-number bits that legal straps never reach, and a `token_keep` bit
  whose stored value is right from the all-ones start that the command uses).
- The top's own logic is 2.2 times the planned 17,000 cells.
- signoff/pending lists every miss that the sign-off command judges, with its
  figure.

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
commit 4e574dc passed in 2,083 s (35 minutes).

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
