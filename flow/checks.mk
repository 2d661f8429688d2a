# Project checks on the routed databases, run after make quadrant-final

CHECKS_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
CHECKS_BUILD ?= $(CHECKS_HOME)/build/checks
CHECKS_THREADS ?= 2
CHECKS_RING_STOP_RESULTS ?= $(CHECKS_HOME)/build/ring_stop/results/asap7/ring_stop/base
CHECKS_QUADRANT_RESULTS ?= $(CHECKS_HOME)/build/quadrant/results/asap7/quadrant/base

CHECK_RING_STOP_DB ?= $(CHECKS_RING_STOP_RESULTS)/6_final.odb
CHECK_QUADRANT_DB ?= $(CHECKS_QUADRANT_RESULTS)/6_final.odb
CHECK_RING_STOP_NETLIST ?= $(CHECKS_RING_STOP_RESULTS)/6_final.v
CHECK_QUADRANT_NETLIST ?= $(CHECKS_QUADRANT_RESULTS)/6_final.v

# The final stage's SPEF where it wrote one, else our own extraction
CHECK_RING_STOP_SPEF ?= $(firstword $(wildcard $(CHECKS_RING_STOP_RESULTS)/6_final.spef) $(CHECKS_BUILD)/ring_stop.spef)
CHECK_QUADRANT_SPEF ?= $(firstword $(wildcard $(CHECKS_QUADRANT_RESULTS)/6_final.spef) $(CHECKS_BUILD)/quadrant.spef)

CHECKS_ENV = CHECK_RING_STOP_DB=$(CHECK_RING_STOP_DB) CHECK_QUADRANT_DB=$(CHECK_QUADRANT_DB) \
	CHECK_RING_STOP_NETLIST=$(CHECK_RING_STOP_NETLIST) CHECK_QUADRANT_NETLIST=$(CHECK_QUADRANT_NETLIST) \
	CHECK_RING_STOP_SPEF=$(CHECK_RING_STOP_SPEF) CHECK_QUADRANT_SPEF=$(CHECK_QUADRANT_SPEF) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
CHECKS_OPENROAD = openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS)
CHECKS_STA = sta -no_init -exit

CHECKS_LAYOUT = check-hold-ring_stop check-hold-quadrant check-utilization-ring_stop \
	check-utilization-quadrant check-channels check-vt-ring_stop check-vt-quadrant
CHECKS_TIMING = check-clock-ring_stop-SS check-clock-ring_stop-FF check-clock-quadrant-SS \
	check-clock-quadrant-FF check-flat-SS check-flat-FF check-scan-enable-ring_stop-SS \
	check-scan-enable-ring_stop-FF check-scan-enable-quadrant-SS check-scan-enable-quadrant-FF
CHECKS_CONSTRAINTS = check-sdc-derates
CHECKS_ALL = $(CHECKS_CONSTRAINTS) $(CHECKS_LAYOUT) $(CHECKS_TIMING)

.PHONY: checks $(CHECKS_ALL)

# Every check runs, and the target fails if any of them did
checks: | $(CHECKS_BUILD)
	@cd $(CHECKS_BUILD) && rm -f hold_*.log utilization_*.log vt_*.log channels.log clock_*.log flat_*.log \
		scan_enable_*.log sdc_derates.log
	@failed=""; \
	for target in $(CHECKS_ALL); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	grep -h -E '^(PASS|FAIL) ' $(CHECKS_BUILD)/*.log | sort -k2; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

$(CHECKS_BUILD):
	mkdir -p $@

$(filter check-hold-%,$(CHECKS_ALL)): check-hold-%: | $(CHECKS_BUILD)
	$(CHECKS_ENV) CHECK_LEVEL=$* $(CHECKS_OPENROAD) $(CHECKS_HOME)/scripts/checks/hold_share.tcl \
		> $(CHECKS_BUILD)/hold_$*.log 2>&1; status=$$?; tail -n 30 $(CHECKS_BUILD)/hold_$*.log; exit $$status

$(filter check-utilization-%,$(CHECKS_ALL)): check-utilization-%: | $(CHECKS_BUILD)
	$(CHECKS_ENV) CHECK_LEVEL=$* $(CHECKS_OPENROAD) $(CHECKS_HOME)/scripts/checks/utilization.tcl \
		> $(CHECKS_BUILD)/utilization_$*.log 2>&1; status=$$?; tail -n 30 $(CHECKS_BUILD)/utilization_$*.log; exit $$status

$(filter check-vt-%,$(CHECKS_ALL)): check-vt-%: | $(CHECKS_BUILD)
	$(CHECKS_ENV) CHECK_LEVEL=$* $(CHECKS_OPENROAD) $(CHECKS_HOME)/scripts/checks/vt_mix.tcl \
		> $(CHECKS_BUILD)/vt_$*.log 2>&1; status=$$?; tail -n 30 $(CHECKS_BUILD)/vt_$*.log; exit $$status

check-channels: | $(CHECKS_BUILD)
	$(CHECKS_ENV) $(CHECKS_OPENROAD) $(CHECKS_HOME)/scripts/checks/channels.tcl \
		> $(CHECKS_BUILD)/channels.log 2>&1; status=$$?; tail -n 30 $(CHECKS_BUILD)/channels.log; exit $$status

# One corner a session: check-clock-LEVEL-CORNER
$(filter check-clock-ring_stop-%,$(CHECKS_ALL)): check-clock-ring_stop-%: $(CHECK_RING_STOP_SPEF) | $(CHECKS_BUILD)
	$(CHECKS_ENV) CHECK_LEVEL=ring_stop CHECK_CORNER=$* $(CHECKS_STA) $(CHECKS_HOME)/scripts/checks/clock_tree.tcl \
		> $(CHECKS_BUILD)/clock_ring_stop_$*.log 2>&1; status=$$?; tail -n 30 $(CHECKS_BUILD)/clock_ring_stop_$*.log; exit $$status

$(filter check-clock-quadrant-%,$(CHECKS_ALL)): check-clock-quadrant-%: $(CHECK_RING_STOP_SPEF) $(CHECK_QUADRANT_SPEF) | $(CHECKS_BUILD)
	$(CHECKS_ENV) CHECK_LEVEL=quadrant CHECK_CORNER=$* $(CHECKS_STA) $(CHECKS_HOME)/scripts/checks/clock_tree.tcl \
		> $(CHECKS_BUILD)/clock_quadrant_$*.log 2>&1; status=$$?; tail -n 30 $(CHECKS_BUILD)/clock_quadrant_$*.log; exit $$status

$(filter check-flat-%,$(CHECKS_ALL)): check-flat-%: $(CHECK_RING_STOP_SPEF) $(CHECK_QUADRANT_SPEF) | $(CHECKS_BUILD)
	$(CHECKS_ENV) CHECK_LEVEL=quadrant CHECK_CORNER=$* \
		CHECK_REPORT=$(CHECKS_BUILD)/flat_$*_paths.rpt $(CHECKS_STA) $(CHECKS_HOME)/scripts/checks/flat_sta.tcl \
		> $(CHECKS_BUILD)/flat_$*.log 2>&1; status=$$?; tail -n 30 $(CHECKS_BUILD)/flat_$*.log; exit $$status

# Shift mode: scan_en timed to every SE pin, check-scan-enable-LEVEL-CORNER
$(filter check-scan-enable-ring_stop-%,$(CHECKS_ALL)): check-scan-enable-ring_stop-%: $(CHECK_RING_STOP_SPEF) | $(CHECKS_BUILD)
	$(CHECKS_ENV) CHECK_LEVEL=ring_stop CHECK_CORNER=$* $(CHECKS_STA) $(CHECKS_HOME)/scripts/checks/scan_enable.tcl \
		> $(CHECKS_BUILD)/scan_enable_ring_stop_$*.log 2>&1; status=$$?; tail -n 30 $(CHECKS_BUILD)/scan_enable_ring_stop_$*.log; exit $$status

$(filter check-scan-enable-quadrant-%,$(CHECKS_ALL)): check-scan-enable-quadrant-%: $(CHECK_RING_STOP_SPEF) $(CHECK_QUADRANT_SPEF) | $(CHECKS_BUILD)
	$(CHECKS_ENV) CHECK_LEVEL=quadrant CHECK_CORNER=$* $(CHECKS_STA) $(CHECKS_HOME)/scripts/checks/scan_enable.tcl \
		> $(CHECKS_BUILD)/scan_enable_quadrant_$*.log 2>&1; status=$$?; tail -n 30 $(CHECKS_BUILD)/scan_enable_quadrant_$*.log; exit $$status

# Doubled derate on every typical-only register file, in each SDC
check-sdc-derates: | $(CHECKS_BUILD)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 tclsh $(CHECKS_HOME)/scripts/checks/sdc_derates.tcl \
		> $(CHECKS_BUILD)/sdc_derates.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/sdc_derates.log; exit $$status

$(CHECKS_BUILD)/ring_stop.spef: $(CHECK_RING_STOP_DB) | $(CHECKS_BUILD)
	CHECK_DB=$< CHECK_SPEF=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(CHECKS_OPENROAD) $(CHECKS_HOME)/scripts/checks/extract.tcl > $(CHECKS_BUILD)/extract_ring_stop.log 2>&1; \
		status=$$?; tail -n 5 $(CHECKS_BUILD)/extract_ring_stop.log; exit $$status
	test -s $@

$(CHECKS_BUILD)/quadrant.spef: $(CHECK_QUADRANT_DB) | $(CHECKS_BUILD)
	CHECK_DB=$< CHECK_SPEF=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(CHECKS_OPENROAD) $(CHECKS_HOME)/scripts/checks/extract.tcl > $(CHECKS_BUILD)/extract_quadrant.log 2>&1; \
		status=$$?; tail -n 5 $(CHECKS_BUILD)/extract_quadrant.log; exit $$status
	test -s $@

# The flat slack table of doc/port_budgets.rst, one corner a session, on the
# same netlists and parasitics as the flat timing check. It writes
# build/checks/port_slack.rst; it is a report, not one of the checks above.
.PHONY: port-slack port-slack-SS port-slack-FF
port-slack: port-slack-SS port-slack-FF
	@test -s $(CHECKS_BUILD)/port_slack.rst && cat $(CHECKS_BUILD)/port_slack.rst

port-slack-FF: port-slack-SS
port-slack-SS port-slack-FF: port-slack-%: $(CHECK_RING_STOP_SPEF) $(CHECK_QUADRANT_SPEF) | $(CHECKS_BUILD)
	$(CHECKS_ENV) CHECK_LEVEL=quadrant CHECK_CORNER=$* CHECK_PORT_SLACK_DIR=$(CHECKS_BUILD) \
		$(CHECKS_STA) $(CHECKS_HOME)/scripts/checks/port_slack.tcl \
		> $(CHECKS_BUILD)/port_slack_$*.log 2>&1; status=$$?; tail -n 16 $(CHECKS_BUILD)/port_slack_$*.log; exit $$status
