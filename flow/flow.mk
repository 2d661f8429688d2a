# ring_stop partition flow targets, run from the repository root

FLOW_HOME ?= /opt/orfs/flow

RING_STOP_WORK ?= $(CURDIR)/build/ring_stop
RING_STOP_CONFIG := $(CURDIR)/flow/ring_stop/config.mk
RING_STOP_RESULTS = $(RING_STOP_WORK)/results/asap7/ring_stop/base
RING_STOP_CORES ?= 8

# The platform's own list bans the scan flops and clock gates and is read after
# config.mk, so ours replaces it here. DFFHQx4 is banned because it has no scan twin.
RING_STOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

RING_STOP_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(RING_STOP_CONFIG) \
	WORK_HOME=$(RING_STOP_WORK) \
	NUM_CORES=$(RING_STOP_CORES) \
	DONT_USE_CELLS='$(RING_STOP_DONT_USE)' \
	$(RING_STOP_ARGS)

RING_STOP_OPENROAD = openroad -exit -no_init -threads $(RING_STOP_CORES)

.PHONY: ring_stop-synth ring_stop-size ring_stop-place ring_stop-cts ring_stop-route ring_stop-final \
	ring_stop-eco ring_stop-eco2 ring_stop-eco3 ring_stop-abstract ring_stop-check

ring_stop-synth:
	$(RING_STOP_MAKE) synth

ring_stop-size: ring_stop-synth
	RING_STOP_SYNTH_DB=$(RING_STOP_RESULTS)/1_synth.odb \
	RING_STOP_SIZE_MK=$(RING_STOP_WORK)/ring_stop_size.mk \
	$(RING_STOP_OPENROAD) flow/ring_stop/size.tcl

ring_stop-place: ring_stop-size
	$(RING_STOP_MAKE) place
	RING_STOP_DB=$(RING_STOP_RESULTS)/3_place.odb \
	RING_STOP_IMAGE=$(RING_STOP_WORK)/ring_stop_place.png \
	openroad -python -exit flow/ring_stop/image.py

# Each stage writes its database, and make restarts from the first one that is out of date
ring_stop-cts: ring_stop-place
	$(RING_STOP_MAKE) cts

ring_stop-route: ring_stop-cts
	$(RING_STOP_MAKE) route

ring_stop-final: ring_stop-route
	$(RING_STOP_MAKE) finish
	klayout -zz -rd gds=$(RING_STOP_RESULTS)/6_final.gds \
		-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd image=$(RING_STOP_WORK)/ring_stop_final.png -rd width=1600 -rd height=1322 \
		-r flow/ring_stop/layout_image.py

# Timing ECO on the routed database, as the flow variant eco: threshold
# swaps (eco.tcl, eco_apply.tcl), then buffers and sizing for slew, setup
# and hold with incremental routing (eco_repair.tcl, eco_route.tcl). It starts from the base
# variant's filled database and hands its own to the flow's final report and
# GDS merge.
RING_STOP_ECO_RESULTS = $(RING_STOP_WORK)/results/asap7/ring_stop/eco
RING_STOP_ECO_SETUP_MARGIN ?= 5
# Flat timing read hold inside a block 4 to 6 ps worse than the block alone,
# so the block's repair keeps that margin.
RING_STOP_ECO_HOLD_MARGIN ?= 5
# repeaters on wires longer than this (um) on failing setup paths
RING_STOP_ECO_REPEATER_LENGTH ?= 40

# The routing step of an ECO round, $(1) its results folder and $(2) the
# flow's make command for its variant. A run that stops with DRT-1231 lists
# the pins (eco_route.tcl), and the step runs again in a fresh session, up
# to three times; any other failure, or one that lists no new pin, ends it.
define ECO_ROUTE_RUNS
rm -f $(1)/6_0_eco_route_pins.txt; \
for attempt in 1 2 3; do \
	before=$$(cat $(1)/6_0_eco_route_pins.txt 2>/dev/null | wc -l); \
	if $(2) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt run; then break; fi; \
	after=$$(cat $(1)/6_0_eco_route_pins.txt 2>/dev/null | wc -l); \
	if [ $$attempt -eq 3 ] || [ $$after -le $$before ]; then exit 1; fi; \
	echo "eco_route: run $$attempt stopped on pins without access; running again"; \
done
endef

# Free sites on each side of a new or resized cell in the partition's ECO
# rounds. rs-21's rounds placed without padding and routed clean in all
# three rounds; rs-22's second round, with one site, stopped on DRT-1231 at
# an untouched scan-enable pin. So the partition places without padding;
# the retry in ECO_ROUTE_RUNS stays for a pin without access.
RING_STOP_ECO_PLACEMENT_PADDING ?= 0

ring_stop-eco: ring_stop-final
	mkdir -p $(RING_STOP_ECO_RESULTS)
	cp $(RING_STOP_RESULTS)/6_1_fill.odb $(RING_STOP_ECO_RESULTS)/6_0_eco.odb
	cp $(RING_STOP_RESULTS)/6_1_fill.sdc $(RING_STOP_ECO_RESULTS)/6_0_eco.sdc
	cp $(RING_STOP_RESULTS)/6_1_fill.sdc $(RING_STOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(RING_STOP_RESULTS)/5_route.sdc $(RING_STOP_ECO_RESULTS)/5_route.sdc
	$(RING_STOP_MAKE) FLOW_VARIANT=eco RING_STOP_ECO_SETUP_MARGIN=$(RING_STOP_ECO_SETUP_MARGIN) \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(RING_STOP_MAKE) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_apply run
	$(RING_STOP_MAKE) FLOW_VARIANT=eco ECO_SETUP_MARGIN=$(RING_STOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(RING_STOP_ECO_HOLD_MARGIN) \
		ECO_PLACEMENT_PADDING=$(RING_STOP_ECO_PLACEMENT_PADDING) ECO_REPEATER_LENGTH=$(RING_STOP_ECO_REPEATER_LENGTH) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair run
	$(call ECO_ROUTE_RUNS,$(RING_STOP_ECO_RESULTS),$(RING_STOP_MAKE) FLOW_VARIANT=eco)
	$(RING_STOP_MAKE) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	klayout -zz -rd gds=$(RING_STOP_ECO_RESULTS)/6_final.gds \
		-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd image=$(RING_STOP_WORK)/ring_stop_eco.png -rd width=1600 -rd height=1322 \
		-r flow/ring_stop/layout_image.py

# Second ECO round, as the flow variant eco2, on the first round's routed and
# filled database: the same four steps on its own extraction. The first
# round's repair judged new nets by estimate, and their routed wires then
# left a few setup paths and slew pins just over (rs-20: -2.2 ps, two pins
# at 0.327 and 0.324 ns); this round sees them extracted. Its slew margin is
# smaller, so that it touches only pins near the limit.
RING_STOP_ECO2_RESULTS = $(RING_STOP_WORK)/results/asap7/ring_stop/eco2
RING_STOP_ECO2_SETUP_MARGIN ?= 5
RING_STOP_ECO2_HOLD_MARGIN ?= 5
RING_STOP_ECO2_SLEW_MARGIN ?= 8

ring_stop-eco2: ring_stop-eco
	mkdir -p $(RING_STOP_ECO2_RESULTS)
	cp $(RING_STOP_ECO_RESULTS)/6_1_fill.odb $(RING_STOP_ECO2_RESULTS)/6_0_eco.odb
	cp $(RING_STOP_ECO_RESULTS)/6_1_fill.sdc $(RING_STOP_ECO2_RESULTS)/6_0_eco.sdc
	cp $(RING_STOP_ECO_RESULTS)/6_1_fill.sdc $(RING_STOP_ECO2_RESULTS)/6_1_fill.sdc
	cp $(RING_STOP_RESULTS)/5_route.sdc $(RING_STOP_ECO2_RESULTS)/5_route.sdc
	$(RING_STOP_MAKE) FLOW_VARIANT=eco2 RING_STOP_ECO_SETUP_MARGIN=$(RING_STOP_ECO2_SETUP_MARGIN) \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(RING_STOP_MAKE) FLOW_VARIANT=eco2 RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_apply run
	$(RING_STOP_MAKE) FLOW_VARIANT=eco2 ECO_SETUP_MARGIN=$(RING_STOP_ECO2_SETUP_MARGIN) ECO_HOLD_MARGIN=$(RING_STOP_ECO2_HOLD_MARGIN) \
		ECO_SLEW_MARGIN=$(RING_STOP_ECO2_SLEW_MARGIN) ECO_PLACEMENT_PADDING=$(RING_STOP_ECO_PLACEMENT_PADDING) ECO_REPEATER_LENGTH=$(RING_STOP_ECO_REPEATER_LENGTH) \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair run
	$(call ECO_ROUTE_RUNS,$(RING_STOP_ECO2_RESULTS),$(RING_STOP_MAKE) FLOW_VARIANT=eco2)
	$(RING_STOP_MAKE) FLOW_VARIANT=eco2 do-6_final.sdc do-6_report do-gds
	klayout -zz -rd gds=$(RING_STOP_ECO2_RESULTS)/6_final.gds \
		-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd image=$(RING_STOP_WORK)/ring_stop_eco2.png -rd width=1600 -rd height=1322 \
		-r flow/ring_stop/layout_image.py

# Last round, as the flow variant eco3: threshold swaps alone on the second
# round's routed database, which move no wire and need no routing. Cells on
# paths within RING_STOP_ECO3_SWAP_MARGIN ps of failing are swapped too.
RING_STOP_ECO3_RESULTS = $(RING_STOP_WORK)/results/asap7/ring_stop/eco3
RING_STOP_ECO3_SWAP_MARGIN ?= 5

ring_stop-eco3: ring_stop-eco2
	mkdir -p $(RING_STOP_ECO3_RESULTS)
	cp $(RING_STOP_ECO2_RESULTS)/6_1_fill.odb $(RING_STOP_ECO3_RESULTS)/6_0_eco.odb
	cp $(RING_STOP_ECO2_RESULTS)/6_1_fill.sdc $(RING_STOP_ECO3_RESULTS)/6_0_eco.sdc
	cp $(RING_STOP_ECO2_RESULTS)/6_1_fill.sdc $(RING_STOP_ECO3_RESULTS)/6_1_fill.sdc
	cp $(RING_STOP_RESULTS)/5_route.sdc $(RING_STOP_ECO3_RESULTS)/5_route.sdc
	$(RING_STOP_MAKE) FLOW_VARIANT=eco3 ECO_SWAP_MARGIN=$(RING_STOP_ECO3_SWAP_MARGIN) \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(RING_STOP_MAKE) FLOW_VARIANT=eco3 RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_apply run
	cp $(RING_STOP_ECO3_RESULTS)/6_0_eco_swapped.odb $(RING_STOP_ECO3_RESULTS)/6_1_fill.odb
	$(RING_STOP_MAKE) FLOW_VARIANT=eco3 do-6_final.sdc do-6_report do-gds
	klayout -zz -rd gds=$(RING_STOP_ECO3_RESULTS)/6_final.gds \
		-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd image=$(RING_STOP_WORK)/ring_stop_eco3.png -rd width=1600 -rd height=1322 \
		-r flow/ring_stop/layout_image.py

# Views from the last ECO round's database that exists, else the routed or the placed one
RING_STOP_VIEW_DB = $(firstword $(wildcard $(RING_STOP_ECO3_RESULTS)/6_final.odb $(RING_STOP_ECO2_RESULTS)/6_final.odb $(RING_STOP_ECO_RESULTS)/6_final.odb $(RING_STOP_RESULTS)/6_final.odb) $(RING_STOP_RESULTS)/3_place.odb)

# The transition (ps) that the top guarantees at every partition input but
# the clock, written into the Liberty views as each pin's max_transition.
# The partition's SDC drives its inputs with a BUFx4 (13 ps at
# west_eb_data_valid in rs-20's sign-off at SS), and the flat run across
# both levels measures what the difference costs.
RING_STOP_PIN_TRANSITION ?= 60

RING_STOP_VIEW_DIR ?= $(RING_STOP_WORK)/views

# One session for the LEF, then one for each corner's Liberty
ring_stop-abstract:
	mkdir -p $(RING_STOP_VIEW_DIR)
	sed '/set_driving_cell/d' constraints/ring_stop_func.sdc > $(RING_STOP_VIEW_DIR)/ring_stop_views.sdc
	for corner in lef slow fast typical; do \
		RING_STOP_DB=$(RING_STOP_VIEW_DB) \
		RING_STOP_VIEWS=$(RING_STOP_VIEW_DIR) \
		RING_STOP_CORNER=$$corner \
		RING_STOP_PIN_TRANSITION=$(RING_STOP_PIN_TRANSITION) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(RING_STOP_OPENROAD) flow/ring_stop/abstract.tcl || exit 1; \
	done

# Early views for the top, so that it can start before the partition is
# closed: from the placed database (ideal clocks, no latency file) for the
# top's synthesis and placement, and from the routed database before its
# ECO rounds for the top's tree and routing. The ECO rounds touch neither the
# pins nor the clock tree, so the routed views differ from the final ones
# only in the arcs of the cells that the rounds swap or buffer; the top's
# ECO and sign-off read the final views.
.PHONY: ring_stop-views-placed ring_stop-views-routed
ring_stop-views-placed:
	$(MAKE) --no-print-directory ring_stop-abstract RING_STOP_VIEW_DB=$(RING_STOP_RESULTS)/3_place.odb \
		RING_STOP_VIEW_DIR=$(RING_STOP_WORK)/views_placed

ring_stop-views-routed:
	$(MAKE) --no-print-directory ring_stop-abstract RING_STOP_VIEW_DB=$(RING_STOP_RESULTS)/6_final.odb \
		RING_STOP_VIEW_DIR=$(RING_STOP_WORK)/views_routed

ring_stop-check:
	RING_STOP_DB=$(RING_STOP_RESULTS)/3_place.odb \
	RING_STOP_SETTINGS=$(RING_STOP_CONFIG) \
	$(RING_STOP_OPENROAD) scripts/check_floorplan.tcl
