# Majorca-RS ring-interconnect quadrant, RTL to GDS

SHELL := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR := /tmp

SIGNOFF_CORES ?= 8

include flow/flow.mk
include flow/quadrant.mk
include model/model.mk
include flow/sim.mk
include flow/checks.mk
include flow/handoff.mk

.PHONY: all ci function early check-floorplan test-model

all: ring_stop-place quadrant-place

# Testbench and design descriptions at both levels
function:
	signoff run signoff/ring_stop.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ring_stop.function
	signoff run signoff/quadrant.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/quadrant.function

# Stalled destinations behind the bridge, outside the sign-off bench
.PHONY: bench-stall
bench-stall:
	bash scripts/bench_stall.sh

# Reference model
test-model:
	python3 -m pytest -q tests

# Continuous integration: the README's test command
ci:
	bash scripts/ci.sh

# Every level from a clean checkout to GDS, then sign-off and the project's
# own checks, with the partition's closure beside the top's implementation
# (scripts/build.sh). It takes hours and runs outside CI.
.PHONY: signoff
signoff:
	bash scripts/build.sh
