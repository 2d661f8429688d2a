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

![quadrant after routing, run qt-8](runs/img/quadrant_routed_qt8.png)

*The quadrant after detailed routing (run qt-8): the four `ring_stop`
copies as blocks, the bridge region in the middle with its register-file
macros along the south, and the H-tree's trunk in the south channel.*

## Status

The design is **not signed off**. The RTL is frozen (commit 1319810, see the
specification's Die outline at RTL freeze); three changes have been made
since, each with its reason from a report: the register block reads only the
stops' field bits, the starvation monitor's pass counter selects a
precomputed increment, and the hop-distance lookup of ring arrivals is an
AND-OR over the decoded source (commit 48e173d). The partition on that RTL
(rs-18) is routed to GDS with no violation and has a full `signoff run`:
SIGNOFF FAIL, with setup open at -15.1 ps and 101 slew misses that the
threshold-swap ECO cannot take (see below), and the project's own partition
checks pass on it. The quadrant was last routed in qt-8, against partition
views that have since been found too fast. It has been run again only to
global routing: qt-10 on the views of rs-17's clock tree, which showed that
the flow's repair after global routing timed the H-tree without its wires,
and qt-11 on rs-18's routed views. The figures below are as of commit
48e173d and later unless a row names an older run. Timing is at SS with 5%
OCV and 25 ps of uncertainty.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off, `ring_stop` | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass (DRC, LVS, routing, equivalence, RTL, crossings, clocks, IR, power and gate-level simulation among them); electrical fails on 101 slew misses; slack (-15.1 ps) and mutants (25 of 30 at that commit, before the pass-budget checks) are open | rs-18, 48e173d |
| Setup at SS, `ring_stop`, routed | 0 | sign-off -15.1 ps (16 of 18,579 endpoints, 0.04 ns in all), a west ring token input into the data arbiter; rs-14 read -49.8 ps | rs-18, 48e173d |
| Setup at SS, `ring_stop`, global route | 0 | -6.1 ps (TNS -0.01 ns), from -30.4 ps in rs-17, by the hop lookup's AND-OR | rs-18, 48e173d |
| Hold, `ring_stop`, routed | 0 | met at every corner (+0.0 ps after the ECO's 16 hold swaps) | rs-18, 48e173d |
| IR drop, `ring_stop` | at most 1.0% | 0.63% on VDD and on VSS, worst at a macro clock buffer (rs-14: 0.74%, rs-12: 1.46%) | rs-18, 48e173d; rs-14 |
| Power, `ring_stop` at the workload | none set | 111.1 mW at TT | rs-18, 48e173d |
| Sign-off, `quadrant` | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass (DRC, LVS, routing, clocks, exceptions, sdc, coverage, gatesim among them); `levels` fails; crossings, electrical, slack, equiv, rtl, IR, mutants and goals open | qt-8, b80242a (run at b53595d) |
| Setup and hold, `quadrant`, routed | 0 | sign-off setup -13.9 ps at SS (20 endpoints), hold -15.8 ps at SS and -32.8 ps at FF (1,378 endpoints), both against the faulty views | qt-8, b80242a |
| Setup and hold, `quadrant`, global route, corrected views | 0 | estimated from the placement: setup 0.0 ps at SS, hold -8.4 ps at FF (TNS -0.07 ns, a ring input into `u_stop3`); 0 overflow. The flow's own repair after global routing read -112.7 ps in qt-10, because its parasitics leave out the H-tree (see the run records) | qt-11, e8fe777, on rs-18's routed views |
| Routing, `quadrant` | no overflow, no DRC marker | global route 0 overflow; detailed route 0 violations after 8 iterations (3 h 21 min); DRC passes | qt-8, b80242a |
| Flat timing, both levels, extracted | 0 | setup -191.7 ps at SS, hold -35.3 ps at FF (own check fails; the partition's views were too fast, see above) | qt-8 with rs-12 |
| IR drop, `quadrant` | at most 1.5% at the top | VDD 3.07%, VSS 4.97% at a 50 um bump pitch; 2.62% and 2.61% at 25 um; worst at the partitions' centres | qt-8, b80242a |
| Cells, `ring_stop` synthesis | about 26,000 (`INJECT_DEPTH` 2 to 4) | 27,631 at `INJECT_DEPTH` 2 | rs-18, 48e173d |
| Cells, top's own logic | about 17,000 | 37,015 (bridge storage, see the specification's Sizes) | qt-10, a402adb |
| Utilization, partition | 54% | 53.7% routed (own check passes); rs-12, before the partition was sized for the flow's growth, routed at 60.6% | rs-18, 48e173d |
| Utilization, bridge region | 52% | 51.4% placed, 54.5% after global routing and repair (own check passes) | qt-8, b80242a |
| Die | strip of about 5:1, channels at most 12 um | 733.752 x 125.388 um (5.85:1, 92,004 um2); partition 128.952 x 106.380 um; channels 6.912 to 10.368 um (own check passes). From rs-14 on the partition is 136.728 x 112.860 um, and the quadrant's floorplan 751.896 x 131.868 um (5.70:1, 99,151 um2), channels 6.696 to 10.368 um | qt-8, rs-12; qt-10 floorplan, f69d993 |
| Scan | every flop; 8 chains a partition, 16 at the top | 8 chains a partition, each with a buffer at its `scan_in` and `scan_out` ports, flushed in rs-18's routed netlist; 16 top chains (longest 3,011 flops) flushed in qt-8's | rs-18; qt-8 |
| Hold buffers | under 10% of standard-cell area | 2.58% in the partition; 1.93% in the top after global routing | rs-18; qt-8 |
| SLVT share | at most 28% of cells | 5.7% in the partition; 6.1% in the top, 5.6% over the quadrant | rs-18; qt-8 |
| Partition clock | insertion and skew | 272.4 ps and 54.3 ps at SS, 169.5 ps and 41.7 ps at FF (extracted; own check passes) | rs-18 |
| Tap spread | within 15 ps at SS and FF | extracted, SS: partitions 23.4 ps (the legs were routed on M4, the west ones slower), 105.3 ps with the bridge tap (own check fails); qt-11 estimated: 0.9 ps (SS) and 0.7 ps (FF) among the partitions, 56.3 and 45.3 ps with the bridge tap, whose tree is about 65 ps deeper than a partition's | qt-8, b80242a; qt-11, e8fe777 |
| Insertion delay and flat skew | near 570 ps at SS, at most 595 ps; skew under 100 ps | extracted, SS: registers 498.8 to 659.9 ps, flat skew 161.1 ps (own check fails); qt-11 estimated: 519.1 to 585.4 ps (means 555.1 in the partitions, 560.1 in the bridge) | qt-8, b80242a; qt-11, e8fe777 |
| Data rate leaving any stop | at least 38.4 GB/s | 38.35 GB/s (lowest link 0.998 flit a cycle) | bench workload, 242f417 |
| Address flits leaving any stop | at least 1.0 a cycle | 0.431 (reference model: 0.463) | bench workload, 242f417 |
| Bridge latency, empty queues | at most 8 cycles | 4 | bench workload, 242f417 |
| Testbench | every run passes | 12 of 12 pass, the starvation run with the pass-budget checks; gate-level 24 of 24 at both levels | 0f7b44a; qt-8 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 0f7b44a |
| Mutants | 85% of 30, 70% of 20 in control | ring_stop 26 of 30 (passes) and 17 of 20; quadrant 23 of 30 and 17 of 20 | 0f7b44a |
| Protocol models | no counterexample | three models pass `make model` | 5e2e8f7 |

## Open items

- Neither level is signed off. The partition's sign-off (rs-18) fails on
  101 slew misses (two wide nets behind placement buffers, and eight
  inverters into the output buffers at the ports), which the threshold-swap
  ECO cannot take: they need buffers, in a routed repair ECO that the flow
  does not have yet. Its setup is open at -15.1 ps, on a west ring token
  input where one gate behind the port buffer drives a long wire. Each miss
  is in signoff/pending with its figure.
- The quadrant has not been routed since qt-8, whose sign-off (SIGNOFF FAIL,
  `levels` failed, eight checks open) ran against partition views that
  lacked their extraction. It must now be built on rs-18's routed views,
  routed, its timing ECO run, and signed off with flat timing and the own
  checks. qt-11 has been built on those views to global routing: setup met
  and hold at -8.4 ps at FF in the estimates, no overflow. The crossings fix (53e2ef8), the buffered `scan_out` ports
  (de5ab48) and the H-tree legs on M6 (ea587c3) are in the flow but not yet
  in a routed top.
- The flow's own repair after global routing ran before the script lays
  the H-tree's guides, so it timed the partitions' clocks 119 ps early and
  read -112.7 ps at their inputs (qt-10). The quadrant now skips that repair
  and reports the timing from the placement once the guides are laid
  (qt-10b: setup -2.6 ps, hold -20.7 ps). qt-9's global-route figure
  (-107.5 ps) was read the same way and is in doubt.
- `equiv` and `rtl` compare the partitions' 32 `scan_in` pins, which the
  top's chains drive after synthesis, against synthesis' tie: the command's
  `[[inserted]]` takes only the top's own ports. These stand as `tool:`
  items in signoff/pending, and the four-state scan-input simulation (`make
  scan-in-xprop`), which forces every partition `scan_in` pin unknown on the
  final netlists and passes on qt-8, stands in. Seven bridge registers stay
  undecided between RTL and synthesis. They have not been tried again with
  the current command, since no routed top exists to try them on.
- The top's IR drop (qt-8: VDD 3.07%, VSS 4.97% at a 50 um bump pitch,
  2.6% at 25 um) is worst at the partitions' centres. The partition's own
  drop has halved since (rs-14: 0.74%), but the top's M8 and M9 mesh needs
  to be denser to reach 1.5%.
- The top's clock: the partition taps lie within 0.9 ps of each other in the
  estimates (qt-11), but the bridge tap leads them by 56.3 ps, because the
  bridge's own tree is 65 ps deeper than a partition's (eight levels below
  its tap for 2,871 free registers and 74 clock gates), so the tap spread
  with the bridge misses while the registers are balanced.
- The workload's address figure (0.431 flit a cycle) is far below the
  specification's 1.0. The reference model predicts 0.463 for the same
  pattern: tokens that meet a full slot lapse only after 25 cycles and hold
  an entry of the 8-entry buffer all that time. The data figure (38.35 GB/s)
  is 0.2% under 38.4 because of a few empty slots in the 3,000-cycle window.
- The quadrant's mutation score (23 of 30) misses the bar. Five survivors
  differ only for stop numbers that legal straps never give, one needs an
  arrival at the bridge with no open promise, which a reset cannot leave
  behind, and one moves a macro's write half a cycle with the same data.
  The partition's score passes (26 of 30) since the starvation run checks
  the pass budget of every lane of `u_stop0`.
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
clean clone of commit 6d3f27c, with an empty HOME and 12 cores, passed all
nine steps in 1,736 s (29 minutes).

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
