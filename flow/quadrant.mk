# Majorca-RS quadrant top level

QUADRANT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
QUADRANT_BUILD ?= $(QUADRANT_HOME)/build/quadrant
QUADRANT_THREADS ?= 4

# partition abstract, by default the partition's own views
QUADRANT_VIEWS ?= $(QUADRANT_HOME)/build/ring_stop/views

# The platform appends scan flops and clock gates to its own list, so ours
# goes on the command line. DFFHQx4 is barred because it has no scan twin.
QUADRANT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

QUADRANT_ORFS = $(MAKE) --no-print-directory -C $(QUADRANT_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(QUADRANT_HOME)/flow/quadrant/config.mk WORK_HOME=$(QUADRANT_BUILD) \
	NUM_CORES=$(QUADRANT_THREADS) DONT_USE_CELLS='$(QUADRANT_DONT_USE)' \
	RING_STOP_VIEWS=$(abspath $(QUADRANT_VIEWS))

QUADRANT_RESULTS = $(QUADRANT_BUILD)/results/asap7/quadrant/base
QUADRANT_REPORTS = $(QUADRANT_BUILD)/reports/asap7/quadrant/base

.PHONY: quadrant-synth quadrant-size quadrant-place quadrant-cts quadrant-route quadrant-final quadrant-bumps

quadrant-synth:
	mkdir -p $(QUADRANT_BUILD)
	$(QUADRANT_ORFS) synth

quadrant-size: quadrant-synth
	rm -f $(QUADRANT_BUILD)/quadrant_size.mk
	QUADRANT_SYNTH_DB=$(QUADRANT_RESULTS)/1_synth.odb QUADRANT_SIZE_MK=$(QUADRANT_BUILD)/quadrant_size.mk \
		openroad -exit -no_init -no_splash -threads $(QUADRANT_THREADS) $(QUADRANT_HOME)/flow/quadrant/size.tcl
	cat $(QUADRANT_BUILD)/quadrant_size.mk

quadrant-place: quadrant-size
	$(QUADRANT_ORFS) place
	QUADRANT_IMAGE_ODB=$(QUADRANT_RESULTS)/3_place.odb QUADRANT_IMAGE=$(QUADRANT_BUILD)/quadrant_place.png \
		openroad -python -exit -no_splash $(QUADRANT_HOME)/flow/quadrant/place_image.py
	cat $(QUADRANT_REPORTS)/3_3_quadrant_gp.rpt $(QUADRANT_REPORTS)/3_5_quadrant_dp.rpt

# Each stage writes its database, and the flow restarts from the first one
# that is out of date.
# The top's pictures show M2 to M7 only (M2 blue, M3 green, M4 red, M5
# orange, M6 purple, M7 cyan, by GDS layer): with every layer drawn, the
# density fill hides the routing and only the cell outlines read.
QUADRANT_PICTURE_METALS ?= 20/0,30/0,40/0,50/0,60/0,70/0

quadrant-cts: quadrant-place
	$(QUADRANT_ORFS) cts
	cat $(QUADRANT_REPORTS)/4_quadrant_clock.rpt

quadrant-route: quadrant-cts
	$(QUADRANT_ORFS) route

quadrant-final: quadrant-route
	$(QUADRANT_ORFS) finish
	klayout -zz -rd gds=$(QUADRANT_RESULTS)/6_final.gds \
		-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd image=$(QUADRANT_BUILD)/quadrant_final.png -rd width=2400 -rd height=420 -rd metals=$(QUADRANT_PICTURE_METALS) \
		-r $(QUADRANT_HOME)/flow/ring_stop/layout_image.py

# The top from its tree to its GDS on views given by QUADRANT_VIEWS, with the
# flow's own steps, so that views newer than the synthesis (early views for
# placement, later ones for the tree) start nothing again. Each stage has its
# pinned thread count.
QUADRANT_CTS_THREADS ?= 6
QUADRANT_GRT_THREADS ?= 8
QUADRANT_DRT_THREADS ?= 10

.PHONY: quadrant-layout
quadrant-layout:
	$(QUADRANT_ORFS) NUM_CORES=$(QUADRANT_CTS_THREADS) do-cts
	cat $(QUADRANT_REPORTS)/4_quadrant_clock.rpt
	$(QUADRANT_ORFS) NUM_CORES=$(QUADRANT_GRT_THREADS) do-5_1_grt
	$(QUADRANT_ORFS) NUM_CORES=$(QUADRANT_DRT_THREADS) do-5_2_route
	$(QUADRANT_AFTER_ROUTE)

# The top's detailed routing goes on from its last saved iteration after a
# stop (flow/quadrant/route_snapshots.tcl, route_resume.tcl), and the top is
# then finished as quadrant-layout does.
.PHONY: quadrant-route-resume
quadrant-route-resume:
	rm -f $(QUADRANT_RESULTS)/5_2_route.odb
	$(QUADRANT_ORFS) NUM_CORES=$(QUADRANT_DRT_THREADS) run \
		RUN_SCRIPT=$(QUADRANT_HOME)/flow/quadrant/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume
	test -f $(QUADRANT_RESULTS)/5_2_route.odb
	$(QUADRANT_AFTER_ROUTE)

define QUADRANT_AFTER_ROUTE
$(QUADRANT_ORFS) NUM_CORES=$(QUADRANT_GRT_THREADS) do-5_3_fillcell do-5_route do-5_route.sdc
$(QUADRANT_ORFS) NUM_CORES=$(QUADRANT_GRT_THREADS) do-finish do-gds
klayout -zz -rd gds=$(QUADRANT_RESULTS)/6_final.gds \
	-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	-rd image=$(QUADRANT_BUILD)/quadrant_final.png -rd width=2400 -rd height=420 -rd metals=$(QUADRANT_PICTURE_METALS) \
	-r $(QUADRANT_HOME)/flow/ring_stop/layout_image.py
endef

# Timing ECO on the routed database, as the flow variant eco, with the
# partition's scripts: threshold-voltage swaps, then buffers and sizing for
# slew, setup and hold with incremental routing. Its detailed routing runs
# on the router's thread count, because at the stage default of 4 it takes
# over an hour (qt-14).
QUADRANT_ECO_RESULTS = $(QUADRANT_BUILD)/results/asap7/quadrant/eco
QUADRANT_ECO_SETUP_MARGIN ?= 0
QUADRANT_ECO_REPEATER_LENGTH ?= 60
# Before its repair the round splits the clock nets whose loads see an edge
# slower than QUADRANT_ECO_CLOCK_SLEW ps at the repair's corner
# (eco_clock.tcl), and removes the hold buffers behind the strap inputs,
# which the tree stage sized for the late clock of their registers. Its hold
# repair then sizes them again. The hold margin covers the split clock nets,
# which are timed without their wires until they are routed (qt-16 second
# ECO round, runs/README.rst).
QUADRANT_ECO_HOLD_MARGIN ?= 8
QUADRANT_ECO_CLOCK_SLEW ?= 75
QUADRANT_ECO_HOLD_PORTS ?= strap_*
# Endpoints that the hold repair leaves (RSZ-0064 on the strap inputs, whose
# nets also feed the adder with little setup to spare) get delay cells on
# their own pins (eco_hold_pins.tcl). With placement estimates, 17 BUFx2
# cells on 10 endpoints take hold from -64.7 to +0.4 ps and leave setup at
# +3.2 ps (qt-19 tree stage).
QUADRANT_ECO_HOLD_PIN_CELL ?= BUFx2_ASAP7_75t_R
# The round's detailed routing runs when nothing else does (the partition's
# branch has ended), so it takes more threads than the layout's.
QUADRANT_ECO_DRT_THREADS ?= 14
# The clock network keeps the tree's flavour (LVT): the swaps leave it out,
# and a round puts back any clock cell that an earlier round swapped
# (eco.tcl gives the reason).
QUADRANT_ECO_CLOCK_FLAVOUR ?= L

.PHONY: quadrant-eco

quadrant-eco: quadrant-final
	$(QUADRANT_ECO_RECIPE)

# The same round on a top built by quadrant-layout, without make's chain of
# prerequisites (which would synthesise again once the views change).
.PHONY: quadrant-eco-only
quadrant-eco-only:
	$(QUADRANT_ECO_RECIPE)

define QUADRANT_ECO_RECIPE
mkdir -p $(QUADRANT_ECO_RESULTS)
cp $(QUADRANT_RESULTS)/6_1_fill.odb $(QUADRANT_ECO_RESULTS)/6_0_eco.odb
cp $(QUADRANT_RESULTS)/6_1_fill.sdc $(QUADRANT_ECO_RESULTS)/6_0_eco.sdc
cp $(QUADRANT_RESULTS)/6_1_fill.sdc $(QUADRANT_ECO_RESULTS)/6_1_fill.sdc
cp $(QUADRANT_RESULTS)/5_route.sdc $(QUADRANT_ECO_RESULTS)/5_route.sdc
$(QUADRANT_ORFS) FLOW_VARIANT=eco ECO_CLOCK_FLAVOUR=$(QUADRANT_ECO_CLOCK_FLAVOUR) RUN_SCRIPT=$(QUADRANT_HOME)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
$(QUADRANT_ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(QUADRANT_HOME)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_apply run
$(QUADRANT_ORFS) FLOW_VARIANT=eco ECO_SETUP_MARGIN=$(QUADRANT_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(QUADRANT_ECO_HOLD_MARGIN) \
		ECO_REPEATER_LENGTH=$(QUADRANT_ECO_REPEATER_LENGTH) ECO_CLOCK_SLEW=$(QUADRANT_ECO_CLOCK_SLEW) \
		ECO_REMOVE_HOLD_FROM='$(QUADRANT_ECO_HOLD_PORTS)' ECO_HOLD_PIN_CELL=$(QUADRANT_ECO_HOLD_PIN_CELL) RUN_SCRIPT=$(QUADRANT_HOME)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair run
$(call ECO_ROUTE_RUNS,$(QUADRANT_ECO_RESULTS),$(QUADRANT_ORFS) NUM_CORES=$(QUADRANT_ECO_DRT_THREADS) FLOW_VARIANT=eco)
$(QUADRANT_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
klayout -zz -rd gds=$(QUADRANT_ECO_RESULTS)/6_final.gds \
		-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd image=$(QUADRANT_BUILD)/quadrant_eco.png -rd width=2400 -rd height=420 -rd metals=$(QUADRANT_PICTURE_METALS) \
		-r $(QUADRANT_HOME)/flow/ring_stop/layout_image.py
endef

# A second ECO round, as the flow variant eco2, on the first round's routed
# and filled database, with the same steps on its own extraction, for a
# first round that leaves misses. It is not part of `make signoff`.
QUADRANT_ECO2_RESULTS = $(QUADRANT_BUILD)/results/asap7/quadrant/eco2
QUADRANT_ECO2_SETUP_MARGIN ?= 0
QUADRANT_ECO2_HOLD_MARGIN ?= 8
QUADRANT_ECO2_CLOCK_SLEW ?= 75
QUADRANT_ECO2_HOLD_PORTS ?= strap_*

.PHONY: quadrant-eco2 quadrant-eco2-only

quadrant-eco2: quadrant-eco
	$(QUADRANT_ECO2_RECIPE)

quadrant-eco2-only:
	$(QUADRANT_ECO2_RECIPE)

define QUADRANT_ECO2_RECIPE
mkdir -p $(QUADRANT_ECO2_RESULTS)
cp $(QUADRANT_ECO_RESULTS)/6_1_fill.odb $(QUADRANT_ECO2_RESULTS)/6_0_eco.odb
cp $(QUADRANT_ECO_RESULTS)/6_1_fill.sdc $(QUADRANT_ECO2_RESULTS)/6_0_eco.sdc
cp $(QUADRANT_ECO_RESULTS)/6_1_fill.sdc $(QUADRANT_ECO2_RESULTS)/6_1_fill.sdc
cp $(QUADRANT_RESULTS)/5_route.sdc $(QUADRANT_ECO2_RESULTS)/5_route.sdc
$(QUADRANT_ORFS) FLOW_VARIANT=eco2 ECO_CLOCK_FLAVOUR=$(QUADRANT_ECO_CLOCK_FLAVOUR) RUN_SCRIPT=$(QUADRANT_HOME)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
$(QUADRANT_ORFS) FLOW_VARIANT=eco2 RUN_SCRIPT=$(QUADRANT_HOME)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_apply run
$(QUADRANT_ORFS) FLOW_VARIANT=eco2 ECO_SETUP_MARGIN=$(QUADRANT_ECO2_SETUP_MARGIN) ECO_HOLD_MARGIN=$(QUADRANT_ECO2_HOLD_MARGIN) \
		ECO_REPEATER_LENGTH=$(QUADRANT_ECO_REPEATER_LENGTH) ECO_CLOCK_SLEW=$(QUADRANT_ECO2_CLOCK_SLEW) \
		ECO_REMOVE_HOLD_FROM='$(QUADRANT_ECO2_HOLD_PORTS)' ECO_HOLD_PIN_CELL=$(QUADRANT_ECO_HOLD_PIN_CELL) RUN_SCRIPT=$(QUADRANT_HOME)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair run
$(call ECO_ROUTE_RUNS,$(QUADRANT_ECO2_RESULTS),$(QUADRANT_ORFS) NUM_CORES=$(QUADRANT_ECO_DRT_THREADS) FLOW_VARIANT=eco2)
$(QUADRANT_ORFS) FLOW_VARIANT=eco2 do-6_final.sdc do-6_report do-gds
klayout -zz -rd gds=$(QUADRANT_ECO2_RESULTS)/6_final.gds \
		-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd image=$(QUADRANT_BUILD)/quadrant_eco2.png -rd width=2400 -rd height=420 -rd metals=$(QUADRANT_PICTURE_METALS) \
		-r $(QUADRANT_HOME)/flow/ring_stop/layout_image.py
endef

# Bump feed points for the [power] table of signoff/quadrant.toml, from the
# floorplan's M9 straps. The pitch is set by the drop.
QUADRANT_BUMP_PITCH ?= 50
QUADRANT_BUMP_PAD ?= 16

quadrant-bumps:
	QUADRANT_BUMPS_DB=$(QUADRANT_RESULTS)/2_floorplan.odb QUADRANT_BUMPS_TOML=$(QUADRANT_BUILD)/quadrant_bumps.toml \
	QUADRANT_BUMP_PITCH=$(QUADRANT_BUMP_PITCH) QUADRANT_BUMP_PAD=$(QUADRANT_BUMP_PAD) \
		openroad -exit -no_init -no_splash -threads $(QUADRANT_THREADS) $(QUADRANT_HOME)/flow/quadrant/bumps.tcl
	cat $(QUADRANT_BUILD)/quadrant_bumps.toml
