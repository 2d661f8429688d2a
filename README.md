# Majorca-RS

Majorca-RS is one quadrant of the ring interconnect of a 32-core server
processor, built in ASAP7 for a 1.2 GHz ring clock (833 ps). It holds four
ring stops, hardened once as the `ring_stop` partition and placed four times,
and a bridge stop in the `quadrant` top level that links this ring to the
mirror quadrant on the other ring. Each stop moves one 320-bit data flit and
one 80-bit address flit per direction per cycle, bufferless and non-blocking,
with credit tokens, starvation and reservation vectors that travel one hop per
cycle beside the flits. The chip places eight copies.

![ring_stop after routing, run rs-18](runs/img/ring_stop_routed_rs18.png)

*The `ring_stop` partition after detailed routing and its timing ECO (run
rs-18), M2 to M6 only: the ten 64x64 register-file macros along the south
edge under the M6 straps (purple) and M5 straps (orange), and the ring
datapath and tile port above them.*

![quadrant after routing, run qt-11](runs/img/quadrant_routed_qt11.png)

*The quadrant after detailed routing (run qt-11), M2 to M7: the four
`ring_stop` copies under the top's M6 straps (purple), the bridge region in
the middle with the H-tree's M7 legs (cyan), and the trunk in the south
channel.*

## Status

The design is **not signed off**. The RTL is frozen (commit 1319810, see the
specification's Die outline at RTL freeze); three changes have been made
since, each with its reason from a report: the register block reads only the
stops' field bits, the starvation monitor's pass counter selects a
precomputed increment, and the hop-distance lookup of ring arrivals is an
AND-OR over the decoded source (commit 48e173d). Both levels now have a
routed GDS and a full `signoff run` in every mode: the partition rs-18
(SIGNOFF FAIL: electrical on 101 slew misses, slack -15.1 ps open) and the
quadrant qt-11 on rs-18's routed views (SIGNOFF FAIL, 19 checks pass: setup
-63.9 ps and hold -36.7 ps open before its timing ECO, IR drop, slew,
`levels` through rs-18). Flat timing and the project's own checks have run
on qt-11 with rs-18: the clock's insertion and flat skew now pass, the tap
spread with the bridge, flat setup and flat hold do not. The timing ECO now
has a routed repair step (buffers, repeaters, sizing, hold buffers with
incremental routing); its first trial on the partition (rs-19) cleared the
slew misses but lost setup to a badly placed clone (-69.3 ps), and the
repeat without cloning (rs-20) has a full `signoff run`: SIGNOFF OPEN, 25
checks pass, with setup at -2.2 ps (13 endpoints) and two slew pins at SS
(0.327 and 0.324 ns) open on their pending rows. The top's ECO routing (its
repair step done) was stopped unfinished, and the top has not yet been built
on rs-20's views. The figures below are from runs on commit 87e5ef9
or earlier, as each row names. Timing is at SS with 5% OCV and 25 ps of
uncertainty.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off, `ring_stop` | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass (DRC, LVS, routing, equivalence, RTL, crossings, clocks, IR, power, mutants and gate-level simulation among them); slack (-2.2 ps) and electrical (2 slew pins at SS) open. rs-18 before the routed repair ECO: SIGNOFF FAIL on 101 slew pins | rs-20, 87e5ef9; rs-18, 48e173d |
| Setup at SS, `ring_stop`, routed | 0 | sign-off -2.2 ps (13 of 18,579 endpoints, 0.013 ns in all), a west ring input into a data lane; rs-18 -15.1 ps | rs-20, 87e5ef9; rs-18, 48e173d |
| Setup at SS, `ring_stop`, global route | 0 | -6.1 ps (TNS -0.01 ns), from -30.4 ps in rs-17, by the hop lookup's AND-OR | rs-18, 48e173d |
| Hold, `ring_stop`, routed | 0 | met at every corner in sign-off (the flow's own report, both corners in one session, reads -0.7 ps at one register-file write-data pin) | rs-20, 87e5ef9 |
| IR drop, `ring_stop` | at most 1.0% | 0.63% on VDD and on VSS, worst at a macro clock buffer (rs-14: 0.74%, rs-12: 1.46%) | rs-20, 87e5ef9; rs-18 |
| Power, `ring_stop` at the workload | none set | 111.2 mW at TT | rs-20, 87e5ef9 |
| Sign-off, `quadrant` | SIGNOFF PASS | SIGNOFF FAIL: 19 checks pass (DRC, LVS, routing, clocks, exceptions, constrained, sdc, coverage, gatesim, power among them); structure (24 constant `reg_rdata` bits, now listed), crossings and electrical (left-over pending rows, now removed; slew open) and `levels` (rs-18) fail; slack, IR, equiv, rtl, mutants and goals open | qt-11 on rs-18, run at 273dab5 |
| Setup and hold, `quadrant`, routed | 0 | sign-off before the top's timing ECO: setup -63.9 ps at SS (327 endpoints, 8.22 ns), from `u_stop2` into the bridge's westbound datapath; hold -11.3 ps at SS, -36.7 ps at FF (90 endpoints), on a scan shift path in the bridge | qt-11, 273dab5 |
| Setup and hold, `quadrant`, global route | 0 | estimated from the placement: setup 0.0 ps at SS, hold -8.4 ps at FF; 0 overflow (routing then lost 64 ps of setup) | qt-11, e8fe777 |
| Routing, `quadrant` | no overflow, no DRC marker | global route 0 overflow; detailed route 0 violations after 8 iterations (2 h 35 min at 12 threads); DRC passes | qt-11, e8fe777 |
| Flat timing, both levels, extracted | 0 | setup -94.8 ps at SS (TNS -5.56 ns; a register-block address into `u_stop3` through a hold buffer on a 0.197 ns slew), hold -36.7 ps at FF (own check fails) | qt-11 with rs-18 |
| IR drop, `quadrant` | at most 1.5% at the top | VDD 2.98%, VSS 5.02% at a 50 um bump pitch (qt-8: 3.07%, 4.97%) | qt-11, 273dab5 |
| Cells, `ring_stop` synthesis | about 26,000 (`INJECT_DEPTH` 2 to 4) | 27,631 at `INJECT_DEPTH` 2 | rs-18, 48e173d |
| Cells, top's own logic | about 17,000 | 37,015 (bridge storage, see the specification's Sizes) | qt-10, a402adb |
| Utilization, partition | 54% | 53.7% routed (own check passes); rs-12, before the partition was sized for the flow's growth, routed at 60.6% | rs-18, 48e173d |
| Utilization, bridge region | 52% | 54.4% routed (own check passes) | qt-11 |
| Die | strip of about 5:1, channels at most 12 um | 751.896 x 131.868 um (5.70:1, 99,151 um2); partition 136.728 x 112.860 um; channels 6.696 to 10.368 um (own check passes) | qt-11 on rs-18 |
| Scan | every flop; 8 chains a partition, 16 at the top | 8 chains a partition, each with a buffer at its `scan_in` and `scan_out` ports; 16 top chains (longest 3,010 flops) flushed in qt-11's routed netlist with rs-18's | rs-18; qt-11 |
| Hold buffers | under 10% of standard-cell area | 2.58% in the partition; 2.19% in the top, routed | rs-18; qt-11 |
| SLVT share | at most 28% of cells | 5.7% in the partition; 5.7% in the top | rs-18; qt-11 |
| Partition clock | insertion and skew | 272.4 ps and 54.3 ps at SS, 169.5 ps and 41.7 ps at FF (extracted; own check passes) | rs-18 |
| Tap spread | within 15 ps at SS and FF | extracted: partitions 9.3 ps (SS) and 8.2 ps (FF); with the bridge tap 35.6 and 29.8 ps (own check fails), since the bridge's tree is deeper than a partition's | qt-11 |
| Insertion delay and flat skew | near 570 ps at SS, at most 595 ps; skew under 100 ps | extracted, SS: registers 489.9 to 584.4 ps (mean 533.8), flat skew 94.5 ps; FF 73.2 ps (own check passes on these, fails on the tap spread) | qt-11 |
| Data rate leaving any stop | at least 38.4 GB/s | 38.35 GB/s (lowest link 0.998 flit a cycle) | bench workload, 242f417 |
| Address flits leaving any stop | at least 1.0 a cycle | 0.431 (reference model: 0.463) | bench workload, 242f417 |
| Bridge latency, empty queues | at most 8 cycles | 4 | bench workload, 242f417 |
| Testbench | every run passes | 12 of 12 pass, the starvation run with the pass-budget checks; gate-level 24 of 24 at both levels | 0f7b44a; qt-11 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 0f7b44a |
| Mutants | 85% of 30, 70% of 20 in control | ring_stop 26 of 30 (passes) and 17 of 20; quadrant 23 of 30 and 17 of 20 | rs-20's and qt-11's sign-off runs |
| Protocol models | no counterexample | three models pass `make model` | 5e2e8f7 |

## Open items

- Neither level is signed off. The partition (rs-20) is SIGNOFF OPEN:
  setup -2.2 ps on 13 endpoints and two slew pins at SS (0.327 and 0.324
  ns), which a second ECO round should take. The routed repair step first
  cloned a gate 50 um from its driver (rs-19, -69.3 ps extracted), in a
  session that has no parasitics for new nets; cloning is now left out. The
  top (qt-11) still holds rs-18's layout and views, so its `levels` check
  reads rs-18's FAIL; it has to be built on rs-20's views.
- The quadrant (qt-11, on rs-18's routed views) is routed with no violation
  and signed off in full before its timing ECO: setup -63.9 ps at SS, where
  `u_stop2`'s eject registers feed the bridge's westbound datapath, whose
  registers the bridge tree clocks 26 to 36 ps ahead of the partitions'; hold
  -36.7 ps at FF on a scan shift path in the bridge; 45 slew misses at SS.
  The ECO's swaps and repair step ran (in its estimates hold +2.0 ps, slew 0,
  setup -51.6 ps); its routing stopped on `DRT-1231` at scan-enable pins of
  bridge registers that the repair had not touched. `eco_route.tcl` now
  clears such nets and routes again (three passes at most); on qt-11 the
  second pass met a third such pin and the third pass was stopped unfinished
  at the end of the session, so no ECO'd top exists yet.
- The bridge's clock tree is deeper than a partition's (eight levels below
  its tap), so its tap leads the partitions' by 26 to 36 ps (own check
  fails at 15 ps) while the registers are balanced; the setup miss above
  comes from the same skew. The bridge tree needs fewer, stronger levels.
- Flat timing (qt-11 with rs-18): setup -94.8 ps at SS on the register
  block's address into `u_stop3`, where a top placement buffer drives 63 fF
  on a 0.197 ns slew into a hold buffer inside the partition that then takes
  479 ps, a path that the partition's Liberty view does not show; hold
  -36.7 ps at FF on the same bridge shift path as the sign-off.
- The four-state scan-input check (`make scan-in-xprop`) fails on qt-11: one
  of the 32 partition chain heads is never clocked in its 300 cycles of
  traffic, so its scan input goes untested. Its traffic must reach every
  head; until then it is a listed miss, and it stands in for the two `tool:`
  items below only as far as it reaches.
- `equiv` and `rtl` compare the partitions' 32 `scan_in` pins, which the
  top's chains drive after synthesis, against synthesis' tie: the command's
  `[[inserted]]` takes only the top's own ports (tried again with signoff
  1.6d on qt-11: still refused). These stand as `tool:` items in
  signoff/pending. Six bridge registers stay undecided between RTL and
  synthesis.
- The top's IR drop (qt-11: VDD 2.98%, VSS 5.02% at a 50 um bump pitch,
  limit 1.5%) needs a denser M8 and M9 mesh and more M7 risers near the
  partitions' clock pins.
- The workload's address figure (0.431 flit a cycle) is far below the
  specification's 1.0. The reference model predicts 0.463 for the same
  pattern: tokens that meet a full slot lapse only after 25 cycles and hold
  an entry of the 8-entry buffer all that time. The data figure (38.35 GB/s)
  is 0.2% under 38.4 because of a few empty slots in the 3,000-cycle window.
- The quadrant's mutation score (23 of 30) misses the bar. Five survivors
  differ only for stop numbers that legal straps never give, one needs an
  arrival at the bridge with no open promise, which a reset cannot leave
  behind, and one moves a macro's write half a cycle with the same data.
  The partition's score passes (26 of 30).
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
check, and ends with a line of passed and failed steps. `make ci` on a
clean clone of commit cfa2114, with an empty HOME and `CI_CORES=8` (beside a
router on 7 threads), passed all nine steps in 30 minutes; the commits after
it change only the README, the run records and a comment in a flow script.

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
| `make quadrant-place` | the top through detailed placement with the partition abstract |
| `make quadrant-cts`, `quadrant-route`, `quadrant-final` | the top's H-tree and clock tree, routing and GDS |
| `make checks` | own checks on the routed databases: hold-buffer share, utilization, channels, Vt mix, clock tree, flat timing |
| `make scan-shift`, `make reset-xprop`, `make scan-in-xprop` | scan flush of every chain, the four-state reset simulation (Icarus), and the four-state check that unknown partition scan inputs change no state in functional mode |
| `make quadrant-eco` | the top's timing ECO on the routed database, in the same steps as the partition's |
| `make signoff` | everything above from a clean checkout, then sign-off |
| `make model` | the Murphi models, outside CI (about seven minutes) |
| `make function` | design and testbench checks of both levels |

The build folder `build/` is made by the flow; nothing in it is committed.
