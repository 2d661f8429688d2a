# Views for chip integration from the final routed databases, into build/handoff

HANDOFF_MAKEFILE := $(lastword $(MAKEFILE_LIST))
HANDOFF_HOME := $(abspath $(dir $(HANDOFF_MAKEFILE))/..)
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_DIR ?= $(HANDOFF_HOME)/build/handoff
HANDOFF_THREADS ?= 2

# Each level's last ECO round that exists, else the one before it, else the
# routed base
QUADRANT_FINAL ?= $(HANDOFF_HOME)/build/quadrant/results/asap7/quadrant/eco2
RING_STOP_FINAL ?= $(HANDOFF_HOME)/build/ring_stop/results/asap7/ring_stop/eco3
HANDOFF_QUADRANT_RESULTS = $(patsubst %/,%,$(dir $(firstword $(wildcard $(abspath \
	$(QUADRANT_FINAL)/6_final.odb $(QUADRANT_FINAL)/../eco/6_final.odb $(QUADRANT_FINAL)/../base/6_final.odb)) \
	$(abspath $(QUADRANT_FINAL))/6_final.odb)))
HANDOFF_RING_STOP_RESULTS = $(patsubst %/,%,$(dir $(firstword $(wildcard $(abspath \
	$(RING_STOP_FINAL)/6_final.odb $(RING_STOP_FINAL)/../eco2/6_final.odb $(RING_STOP_FINAL)/../eco/6_final.odb $(RING_STOP_FINAL)/../base/6_final.odb)) \
	$(abspath $(RING_STOP_FINAL))/6_final.odb)))

# the partition views that the top was built on
QUADRANT_VIEWS ?= $(HANDOFF_HOME)/build/ring_stop/views
HANDOFF_RING_STOP_VIEWS = $(abspath $(QUADRANT_VIEWS))

HANDOFF_QUADRANT = $(HANDOFF_DIR)/quadrant
HANDOFF_RING_STOP = $(HANDOFF_DIR)/ring_stop
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

.PHONY: handoff handoff-check handoff-check-SS handoff-check-FF

handoff:
	@for file in $(addprefix $(HANDOFF_QUADRANT_RESULTS)/6_final.,odb gds v) \
		$(addprefix $(HANDOFF_RING_STOP_RESULTS)/6_final.,gds v spef) \
		$(addprefix $(HANDOFF_RING_STOP_VIEWS)/ring_stop,.lef _slow.lib _typical.lib _fast.lib); do \
		test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_QUADRANT) $(HANDOFF_RING_STOP) $(HANDOFF_LOGS) $(HANDOFF_DIR)/manifest.txt
	mkdir -p $(HANDOFF_QUADRANT) $(HANDOFF_RING_STOP) $(HANDOFF_LOGS)

# quadrant: the LEF and the parasitics, then a session for each corner's
# Liberty and each mode's SDC.
# The Liberty sessions read the SDC without set_driving_cell, which would put
# the clock port's driver into every arc, and without set_load. The
# parasitics are reduced with the port load that they first see, and
# write_timing_model adds its own load to that, so with set_load every output
# arc counted the 10 fF twice (21 to 28 ps too slow on the top's outputs in
# qt-11).
	sed -e '/set_driving_cell/d' -e '/set_load/d' $(HANDOFF_HOME)/constraints/quadrant_func.sdc \
		> $(HANDOFF_QUADRANT)/quadrant_views.sdc
	for view in lef slow typical fast func shift; do \
		QUADRANT_DB=$(HANDOFF_QUADRANT_RESULTS)/6_final.odb \
		QUADRANT_VIEWS=$(HANDOFF_QUADRANT) \
		QUADRANT_VIEW=$$view \
		QUADRANT_CONSTRAINTS=$(HANDOFF_HOME)/constraints \
		RING_STOP_VIEWS=$(HANDOFF_RING_STOP_VIEWS) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(HANDOFF_OPENROAD) $(HANDOFF_HOME)/flow/quadrant/abstract.tcl > $(HANDOFF_LOGS)/quadrant_$$view.log 2>&1 \
			|| { tail -n 20 $(HANDOFF_LOGS)/quadrant_$$view.log; exit 1; }; \
	done
	mv $(HANDOFF_QUADRANT)/quadrant_views.sdc $(HANDOFF_LOGS)/
	cp $(HANDOFF_QUADRANT_RESULTS)/6_final.gds $(HANDOFF_QUADRANT)/quadrant.gds
	cp $(HANDOFF_QUADRANT_RESULTS)/6_final.v $(HANDOFF_QUADRANT)/quadrant.v

# ring_stop: the abstract that the top placed, and the layout behind it
	cp $(addprefix $(HANDOFF_RING_STOP_VIEWS)/ring_stop,.lef _slow.lib _typical.lib _fast.lib) $(HANDOFF_RING_STOP)/
	cp $(HANDOFF_RING_STOP_RESULTS)/6_final.gds $(HANDOFF_RING_STOP)/ring_stop.gds
	cp $(HANDOFF_RING_STOP_RESULTS)/6_final.v $(HANDOFF_RING_STOP)/ring_stop.v
	cp $(HANDOFF_RING_STOP_RESULTS)/6_final.spef $(HANDOFF_RING_STOP)/ring_stop.spef

# sources and checksums
	{ echo "quadrant $(HANDOFF_QUADRANT_RESULTS)"; \
	  echo "ring_stop $(HANDOFF_RING_STOP_RESULTS)"; \
	  echo "ring_stop views $(HANDOFF_RING_STOP_VIEWS)"; \
	  echo "commit $$(git -C $(HANDOFF_HOME) rev-parse --short HEAD)$$(git -C $(HANDOFF_HOME) diff --quiet HEAD || echo ', with local changes')"; \
	  echo "one SPEF a level serves every corner, since the kit's extraction rules hold one corner"; \
	  cd $(HANDOFF_DIR) && sha256sum quadrant/* ring_stop/*; } > $(HANDOFF_DIR)/manifest.txt
	cat $(HANDOFF_QUADRANT)/quadrant_lef.txt

# The quadrant's Liberty against flat timing of both levels, one corner a
# session, on the hand-off's own netlists and parasitics. Every corner runs,
# and the target fails if any of them did.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
HANDOFF_LIB_SS ?= $(HANDOFF_QUADRANT)/quadrant_slow.lib
HANDOFF_LIB_FF ?= $(HANDOFF_QUADRANT)/quadrant_fast.lib

handoff-check:
	@rm -f $(HANDOFF_CHECK_DIR)/liberty_*.log
	@failed=""; \
	for corner in SS FF; do \
		$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-check-$$corner || failed="$$failed $$corner"; \
	done; \
	grep -h -E '^(PASS|FAIL) ' $(HANDOFF_CHECK_DIR)/liberty_*.log; \
	if [ -n "$$failed" ]; then echo "handoff-check failed at:$$failed"; exit 1; fi

handoff-check-SS handoff-check-FF: handoff-check-%:
	mkdir -p $(HANDOFF_CHECK_DIR)
	CHECK_CORNER=$* CHECK_LEVEL=quadrant CHECK_LIBERTY=$(HANDOFF_LIB_$*) \
	CHECK_QUADRANT_NETLIST=$(HANDOFF_QUADRANT)/quadrant.v CHECK_QUADRANT_SPEF=$(HANDOFF_QUADRANT)/quadrant.spef \
	CHECK_RING_STOP_NETLIST=$(HANDOFF_RING_STOP)/ring_stop.v CHECK_RING_STOP_SPEF=$(HANDOFF_RING_STOP)/ring_stop.spef \
	CHECK_REPORT=$(HANDOFF_CHECK_DIR)/liberty_$*_paths.rpt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		sta -no_init -exit $(HANDOFF_HOME)/scripts/checks/liberty_compare.tcl > $(HANDOFF_CHECK_DIR)/liberty_$*.log 2>&1; \
		status=$$?; tail -n 40 $(HANDOFF_CHECK_DIR)/liberty_$*.log; exit $$status
