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

## Status

The design is **not signed off**. The RTL is frozen (commit 1319810, see the
specification's Die outline at RTL freeze). The partition is routed to GDS
and has a full `signoff run` (SIGNOFF FAIL, 22 checks passed). The quadrant
routes globally with no overflow (run qt-8) and was in detailed routing when
these figures were written, so it has no GDS and no `signoff run` yet. The
table gives the latest figures with the run and commit that made them (run
records in [runs/README.rst](runs/README.rst)); the README's own figures are
as of commit 3275132 and later. Timing is at SS with 5% OCV and 25 ps of
uncertainty.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off, `ring_stop` | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass (DRC, LVS, routing, equivalence, crossings among them); slack, electrical, clocks and IR fail; gatesim passes when rerun alone with the fixed bench | rs-12, f533d94 |
| Setup at SS, `ring_stop`, routed | 0 | sign-off -38.5 ps (17 of 18,579 endpoints, 0.19 ns in all) | rs-12, f533d94 |
| Hold, `ring_stop`, routed | 0 | +0.6 ps at FF, met at every corner | rs-12, f533d94 |
| IR drop, `ring_stop` | at most 1.0% | 1.46% | rs-12, f533d94 |
| Power, `ring_stop` at the workload | none set | 110.6 mW | rs-12, f533d94 |
| Setup and hold, `quadrant` | 0 | after global routing: setup +0.27 ps, hold -6.1 ps (flow's estimate) | qt-8, b80242a |
| Global route overflow, `quadrant` | 0 | 0 | qt-8, b80242a |
| Cells, `ring_stop` synthesis | about 26,000 (`INJECT_DEPTH` 2 to 4) | 27,632 at `INJECT_DEPTH` 2 | rs-12, 242f417 |
| Cells, top's own logic | about 17,000 | 37,143 (bridge storage, see the specification's Sizes) | qt-8, b80242a |
| Utilization, partition | 54% | 56.6% placed, 60.6% routed (own check fails) | rs-12 |
| Utilization, bridge region | 52% | 51.4% placed, 54.5% after global routing and repair (own check passes) | qt-8, b80242a |
| Die | strip of about 5:1, channels at most 12 um | 733.752 x 125.388 um (5.85:1, 92,004 um2); partition 128.952 x 106.380 um; channels 6.912 to 10.368 um (own check passes) | qt-8, rs-12 |
| Scan | every flop; 8 chains a partition, 16 at the top | 8,555 scan flops in 8 chains; flushed in the routed netlist | rs-12 |
| Hold buffers | under 10% of standard-cell area | 3.6% in the partition (from 9.7% in rs-9); 1.93% in the top after global routing | rs-12; qt-8 |
| SLVT share | at most 28% of cells | 5.4% in the partition, 6.1% in the top, 5.6% over the quadrant | rs-12; qt-8 |
| Partition clock | insertion and skew | 295.8 ps and 67.8 ps at SS, 184.9 ps and 49.7 ps at FF (extracted) | rs-12 |
| Tap spread | within 15 ps at SS and FF | partitions 0.9 ps at SS, 0.7 ps at FF; the bridge tap is 74.4 ps earlier at SS (estimated parasitics) | qt-8, b80242a |
| Insertion delay | near 570 ps at SS, at most 595 ps | partition registers 565.2 ps mean; bridge registers 563.1 ps mean, 518.4 to 599.9 ps | qt-8, b80242a |
| Data rate leaving any stop | at least 38.4 GB/s | 38.35 GB/s (lowest link 0.998 flit a cycle) | bench workload, 242f417 |
| Address flits leaving any stop | at least 1.0 a cycle | 0.431 (reference model: 0.463) | bench workload, 242f417 |
| Bridge latency, empty queues | at most 8 cycles | 4 | bench workload, 242f417 |
| Testbench | every run passes | 12 of 12 pass; gate-level 24 of 24 on the partition's netlists | 7b4b6fd |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 1f0cd7a |
| Mutants | 85% of 30, 70% of 20 in control | ring_stop 26 of 30 and 17 of 20; quadrant 23 of 30 and 17 of 20 | 7b4b6fd |
| Protocol models | no counterexample | three models pass `make model` | 5e2e8f7 |

## Open items

- The quadrant has no detailed route yet, so it has no GDS, no `signoff
  run`, no IR drop figure, and no flat timing or clock checks on extracted
  parasitics. qt-8 routes globally with no overflow after two fixes
  (runs/README.rst, Quadrant global routing): M7 risers in place of the via
  bars between the M6 rows and M8 straps, and scripted guides for the four
  H-tree tap nets, which the global router cannot route over a partition.
- The partition's sign-off (rs-12) fails on setup (-38.5 ps on ring-input
  paths into the starvation monitor), on slew at 43 pins (scan inputs behind
  long chain hops and scan-enable pins, 0.384 ns against 0.32 ns), on the
  eight `scan_out` ports, which the lockup latches drive with no buffer, on
  clock slew at 4 pins (71.9 ps against 60 ps at TT) and on IR drop (1.46%
  against 1.0%). The gate-level simulation failed in the full run and
  passes (24 of 24) when rerun alone with the bench of that commit.
- The bridge region's latest register lands at 599.9 ps at SS (limit 595 ps),
  the bridge's registers spread over 81 ps, and hold at the partitions' ring
  inputs from the west edge misses by 30.6 ps after the tree (6.1 ps after
  the repair on global-routing parasitics), where the partition's model asks
  for more hold than the ports' zero minimum delay gives and setup leaves no
  room for delay at the top.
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
- The functional SDC's setup false path into the partitions' scan inputs
  is backed by a four-state gate-level assertion (`make scan-in-xprop`) on
  qt-7's clock-tree netlist; it has to be rerun on the routed quadrant.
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
