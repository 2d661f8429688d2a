# Majorca-RS

Majorca-RS is one quadrant of the ring interconnect of a 32-core server
processor, built in ASAP7 for a 1.2 GHz ring clock (833 ps). It holds four
ring stops, hardened once as the `ring_stop` partition and placed four times,
and a bridge stop in the `quadrant` top level that links this ring to the
mirror quadrant on the other ring. Each stop moves one 320-bit data flit and
one 80-bit address flit per direction per cycle, bufferless and non-blocking,
with credit tokens, starvation and reservation vectors that travel one hop per
cycle beside the flits. The chip places eight copies.

![ring_stop after detailed placement, run rs-4](runs/img/ring_stop_place_r4.png)

*The `ring_stop` partition after detailed placement (run rs-4): ten 64x64
register-file macros in facing pairs along the south edge, the logic above.*

## Status

The design is **not signed off**. The RTL, protocol models, testbench,
constraints and the flow through placement exist at both levels; routing, GDS
and the full sign-off run are the next work. Figures below come from commit
a7dee51 unless a row says otherwise, and each names its run (see
[runs/README.rst](runs/README.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ring clock, setup at SS (ideal clock, placed) | 833 ps, WNS 0 (trial goal -42 ps) | ring_stop -13.5 ps; quadrant -188 ps | rs-4; qd-1 (commit 1d5bde5 area) |
| Cells, ring_stop (synthesis) | about 26,000 | 26,959 with `INJECT_DEPTH` 2 | rs-4 |
| Cells, top's own logic (synthesis) | about 17,000 | 38,426 | qd-1 |
| Utilization, partition | 54% | 56.5% after placement | rs-4 |
| Utilization, bridge region | 52% | 51.4% at global placement | qd-1 |
| Scan | every flop, 8 chains a partition | 8,483 scan flops in 8 chains of 1,060 to 1,061 | rs-4 |
| Data rate leaving any stop | at least 38.4 GB/s | see the open items | bench |
| Address flits leaving any stop | at least 1.0 a cycle | reference model predicts 0.455 | model `saturate` |
| Bridge latency, empty queues | at most 8 cycles | 4 (data), 2 (address) in the RTL's own test | rtl smoke test |
| Insertion delay, skew, tap spread, hold buffers, Vt mix, IR drop, DRC, LVS | see the specification | not run | |

## Open items

- The full sign-off (`signoff run` on both levels) has not been run; no level
  has a clock tree, routing or GDS yet.
- The top level misses setup by 188 ps at global placement, on bridge RTL
  paths, and its detailed placement fails on cells placed over the bridge
  macros.
- The address workload figure (1.0 flit a cycle) is predicted by the
  reference model to be out of reach with 8-entry address buffers (0.455).
- The top's own logic is 2.3 times the planned 17,000 cells, mostly the
  bridge storage the specification asks for.
- tb/pending and signoff/pending list every miss with its figure.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the register-file macros, with their LEF pins |
| `tb/` | the self-checking testbench `quadrant_tb` |
| `model/` | Murphi protocol models and the Python reference model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts for both levels |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | CI driver and the floorplan and scan check |
| `tests/` | reference-model tests, check inputs (`tests/cases/`) |

## Tools

The project needs the `signoff` command, which is the project's sign-off:
only SIGNOFF PASS from it is signed off. It also uses OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD,
Verilator, Python 3 with pytest, and `rumur` for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks at both levels, model tests, `ring_stop` through placement, early sign-off at both levels, floorplan check |
| `make ring_stop-place` | `ring_stop` from RTL through detailed placement |
| `make quadrant-place` | the top through placement with the partition abstract |
| `make model` | the Murphi models (outside CI, about six minutes) |
| `make function` | design and testbench checks of both levels |

The build folder `build/` is made by the flow; nothing in it is committed.
