# Gate-level simulation of the final netlists: scan shift and reset X propagation

SIM_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD ?= $(SIM_HOME)/build/sim
SIM_THREADS ?= 4
SCAN_SHIFT_LEVELS ?= ring_stop quadrant

# Final netlists. SIM_RING_STOP_DB or SIM_QUADRANT_DB given on the command line
# makes the scripts write the netlist from that database instead.
SIM_RING_STOP_NETLIST ?= $(SIM_HOME)/build/ring_stop/results/asap7/ring_stop/base/6_final.v
SIM_QUADRANT_NETLIST ?= $(SIM_HOME)/build/quadrant/results/asap7/quadrant/base/6_final.v

# The reset is held for the specification's minimum unless set here, for
# example RESET_XPROP_ARGS=+reset_cycles=4.
RESET_XPROP_ARGS ?=

SIM_ENV = SIM_RING_STOP_NETLIST=$(SIM_RING_STOP_NETLIST) SIM_QUADRANT_NETLIST=$(SIM_QUADRANT_NETLIST) SIM_THREADS=$(SIM_THREADS)

.PHONY: scan-shift reset-xprop sim-bad-inputs

scan-shift:
	for level in $(SCAN_SHIFT_LEVELS); do \
		$(SIM_ENV) SCAN_SHIFT_WORK=$(SIM_BUILD)/scan_shift_$$level \
			bash $(SIM_HOME)/scripts/scan_shift.sh $$level || exit 1; \
	done

reset-xprop:
	$(SIM_ENV) RESET_XPROP_WORK=$(SIM_BUILD)/reset_xprop RESET_XPROP_ARGS='$(RESET_XPROP_ARGS)' \
		bash $(SIM_HOME)/scripts/reset_xprop.sh

# Both checks on broken copies of the netlists, each of which must fail
sim-bad-inputs: scan-in-bad-inputs
	$(SIM_ENV) SIM_BAD_WORK=$(SIM_BUILD)/bad_inputs RESET_XPROP_ARGS='$(RESET_XPROP_ARGS)' \
		bash $(SIM_HOME)/tests/cases/sim/run_bad_inputs.sh

# Unknown partition scan inputs in functional mode. SCAN_IN_XPROP_ARGS takes
# the bench's plusargs, for example +cycles=500.
SCAN_IN_XPROP_ARGS ?=

.PHONY: scan-in-xprop scan-in-bad-inputs

scan-in-xprop:
	$(SIM_ENV) SCAN_IN_XPROP_WORK=$(SIM_BUILD)/scan_in_xprop SCAN_IN_XPROP_ARGS='$(SCAN_IN_XPROP_ARGS)' \
		bash $(SIM_HOME)/scripts/scan_in_xprop.sh

# The same check in the shift mode and with one chain head's scan enable tied
# high, each of which must fail
scan-in-bad-inputs:
	$(SIM_ENV) SIM_BAD_WORK=$(SIM_BUILD)/scan_in_bad_inputs \
		bash $(SIM_HOME)/tests/cases/sim/run_scan_in_bad_inputs.sh
