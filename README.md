# Majorca-RS

Majorca-RS is one quadrant of the ring interconnect of a 32-core server
processor, built in ASAP7 for a 1.2 GHz ring clock (833 ps). It holds four
ring stops, hardened once as the `ring_stop` partition and placed four times,
and a bridge stop in the `quadrant` top level that links this ring to the
mirror quadrant on the other ring. Each stop moves one 320-bit data flit and
one 80-bit address flit per direction per cycle, bufferless and non-blocking,
with credit tokens, starvation and reservation vectors that travel one hop per
cycle beside the flits. The chip places eight copies.

![quadrant after detailed placement, run qt-3](runs/img/quadrant_place_qt3.png)

*The quadrant after detailed placement (run qt-3): four `ring_stop`
abstracts in a row, and the bridge region in the middle with its ten
128x64 register-file macros along the south edge.*

## Status

The design is **not signed off**. RTL, protocol models, reference model,
testbench, constraints by mode and the flow through detailed placement exist
at both levels, with scan chains stitched. Clock trees, routing, GDS and the
full `signoff run` at both levels are the next work. The table gives the
latest figures with the run and commit that made them (run records in
[runs/README.rst](runs/README.rst)). Timing is at SS with 5% OCV and 25 ps
of uncertainty, with ideal clocks, since no clock tree has been built.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, `ring_stop`, placed | within 5% of 833 ps (WNS -42 ps) at this stage, 0 at sign-off | WNS -22.3 ps, TNS -0.02 ns | rs-11, 84e0f2a |
| Setup at SS, `quadrant`, placed | as above | WNS +7.4 ps, TNS 0 | qt-4, RTL of 2a0df27 |
| Cells, `ring_stop` synthesis | about 26,000 (`INJECT_DEPTH` 2 to 4) | 27,105 at `INJECT_DEPTH` 2 (31,248 at 3) | rs-11, 84e0f2a |
| Cells, top's own logic | about 17,000 | 37,143 (bridge storage, see the specification's Sizes) | qt-4, RTL of 2a0df27 |
| Utilization, partition | 54% | 56.4% after detailed placement | rs-11, 84e0f2a |
| Utilization, bridge region | 52% | 51.7% | qt-4, RTL of 2a0df27 |
| Die | strip of about 5:1 | 730.9 x 126.6 um (5.8:1), partition 128.3 x 105.8 um | qt-4, rs-11 |
| Scan | every flop; 8 chains a partition, 16 at the top | 8,517 scan flops in 8 chains a partition; 13,932 top flops in 16 segments | rs-11, qt-4 |
| Data rate leaving any stop | at least 38.4 GB/s | 38.35 GB/s (lowest link 0.998 flit a cycle) | bench workload, dfbcef1 |
| Address flits leaving any stop | at least 1.0 a cycle | 0.431 (reference model: 0.463) | bench workload, dfbcef1 |
| Bridge latency, empty queues | at most 8 cycles | 4 | bench workload, dfbcef1 |
| Testbench | every run passes | 12 of 12 pass | dfbcef1 |
| Mutants | 85% of 30, 70% of 20 in control | quadrant 24 of 30, ring_stop 25 of 30; control draws pass | quadrant cb0afaa, ring_stop dfbcef1 |
| Protocol models | no counterexample | three models pass `make model` | 5e2e8f7 |
| Insertion delay, skew, tap spread, hold buffers, Vt mix, IR drop, DRC, LVS | see the specification | not run | |

## Open items

- No level has a clock tree, routing or GDS, and `signoff run` has not been
  run in full on either level. `make signoff` does not exist yet.
- The workload's address figure (0.431 flit a cycle) is far below the
  specification's 1.0. The reference model predicts 0.463 for the same
  pattern: tokens that meet a full slot lapse only after 25 cycles and hold
  an entry of the 8-entry buffer all that time. The data figure (38.35 GB/s)
  is 0.2% under 38.4 because of a few empty slots in the 3,000-cycle window.
- The mutation bar is missed at both levels (quadrant 24 of 30, ring_stop
  25 of 30, against 26). Most survivors differ only for stop numbers that no
  quadrant uses, for `strap_base` values other than 0, 6, 12 and 18.
- The top's own logic is 2.2 times the planned 17,000 cells.
- The partition's clock tree and global routing were run on the older RTL
  of a7dee51 (rs-9: no overflow, setup -1.0 ps and hold +5.0 ps in the
  flow), with hold buffers at 15% of cells; detailed routing did not finish.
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
| `scripts/` | CI driver and the floorplan and scan check |
| `tests/` | reference-model tests and check inputs (`tests/cases/`) |

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS from it is signed off. It also uses OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator,
Python 3 with pytest, and Debian's `rumur` for `make model`.

## Commands

The test command is `make ci`. It runs the design, testbench and mutant
checks at both levels, the reference-model tests, `ring_stop` through
placement with its abstract, early sign-off at both levels and the floorplan
check, and ends with a line of passed and failed steps. A run with six
cores for sign-off on a loaded machine took 41 minutes, most of it the
mutants (13 minutes) and the partition's placement (16 minutes).

| Command | What it does |
|---|---|
| `make ci` | the test command above |
| `make ring_stop-place` | `ring_stop` from RTL through detailed placement |
| `make ring_stop-abstract` | the partition's LEF and one Liberty view per corner |
| `make quadrant-place` | the top through detailed placement with the partition abstract |
| `make model` | the Murphi models, outside CI (about seven minutes) |
| `make function` | design and testbench checks of both levels |

The build folder `build/` is made by the flow; nothing in it is committed.
