# Majorca-RS quadrant top level

export DESIGN_NAME = quadrant
export DESIGN_NICKNAME = quadrant
export PLATFORM = asap7

QUADRANT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
QUADRANT_FLOW := $(QUADRANT_HOME)/flow/quadrant

# partition abstract
# The partition's own views by default. A run can point RING_STOP_VIEWS at
# views written elsewhere, as an absolute path.
RING_STOP_VIEWS ?= $(QUADRANT_HOME)/build/ring_stop/views
RING_STOP_LEF ?= $(RING_STOP_VIEWS)/ring_stop.lef
RING_STOP_LIB ?= $(firstword $(wildcard $(RING_STOP_VIEWS)/ring_stop_slow.lib $(RING_STOP_VIEWS)/ring_stop_SS.lib))
RING_STOP_FAST_LIB ?= $(firstword $(wildcard $(RING_STOP_VIEWS)/ring_stop_fast.lib $(RING_STOP_VIEWS)/ring_stop_FF.lib))
# The partition's layout, from the run that wrote the views, after its
# timing ECO where there was one
RING_STOP_GDS ?= $(firstword $(wildcard $(RING_STOP_VIEWS)/../results/asap7/ring_stop/eco3/6_final.gds \
	$(RING_STOP_VIEWS)/../results/asap7/ring_stop/eco2/6_final.gds \
	$(RING_STOP_VIEWS)/../results/asap7/ring_stop/eco/6_final.gds) \
	$(RING_STOP_VIEWS)/../results/asap7/ring_stop/base/6_final.gds)

ifeq ($(wildcard $(RING_STOP_LEF)),)
$(error ring_stop abstract $(RING_STOP_LEF) is missing: build it with make ring_stop-abstract)
endif
ifeq ($(RING_STOP_LIB),)
$(error no ring_stop Liberty view in $(RING_STOP_VIEWS))
endif
ifeq ($(RING_STOP_FAST_LIB),)
$(error no ring_stop fast Liberty view in $(RING_STOP_VIEWS))
endif

# synthesis
# ring_stop comes from its Liberty view, so none of its own sources is read.
export VERILOG_FILES ?= $(addprefix $(QUADRANT_HOME)/rtl/, \
	majorca_pkg.sv \
	quadrant.sv \
	bridge_stop.sv \
	bridge_link.sv \
	bridge_egress.sv \
	bridge_ingress.sv \
	stop_datapath.sv \
	credit_tracker.sv \
	starvation_monitor.sv \
	register_block.sv \
	reset_sync.sv \
	clock_gate.sv \
	sram_1r1w_128x64.sv)
export SDC_FILE = $(QUADRANT_HOME)/constraints/quadrant_func.sdc
export QUADRANT_SCAN_EN_FREE = 1
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(RING_STOP_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(RING_STOP_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# floorplan
# The strip is built from the partition's outline: stop 0 and stop 1, the
# bridge region, stop 2 and stop 3 in one row, with channels in between.
# QUADRANT_BRIDGE_WIDTH, the gap between u_stop1 and u_stop2, comes from the
# synthesized area (flow/quadrant/size.tcl).
-include $(WORK_HOME)/quadrant_size.mk
export QUADRANT_EDGE_CHANNEL ?= 6.912
export QUADRANT_CHANNEL ?= 6.912
export QUADRANT_SOUTH_CHANNEL ?= 10.368
export QUADRANT_NORTH_CHANNEL ?= 8.64
export QUADRANT_MACRO_PIN_CHANNEL ?= 7.02

ifneq ($(QUADRANT_BRIDGE_WIDTH),)
RING_STOP_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(RING_STOP_LEF))
# The floorplan rounds each partition's origin to the nearest point of the
# 1.728 um grid. The width follows the rounded origins, so that the east
# edge channel is as wide as the west one and holds the east ports' buffers
# (4.968 um otherwise, qt-6).
QUADRANT_WIDTH := $(shell echo $(RING_STOP_SIZE) | awk '\
	function grid(value) { return int(value / 1.728 + 0.5) * 1.728 } \
	{ x = grid($(QUADRANT_EDGE_CHANNEL)); x = grid(x + $$1 + $(QUADRANT_CHANNEL)); \
	  x = grid(x + $$1 + $(QUADRANT_BRIDGE_WIDTH)); x = grid(x + $$1 + $(QUADRANT_CHANNEL)); \
	  printf "%.3f", x + $$1 + $(QUADRANT_EDGE_CHANNEL) }')
QUADRANT_HEIGHT := $(shell echo $(RING_STOP_SIZE) | awk '{printf "%.3f", $(QUADRANT_SOUTH_CHANNEL) + $$2 + $(QUADRANT_NORTH_CHANNEL)}')
export DIE_AREA = 0 0 $(QUADRANT_WIDTH) $(QUADRANT_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell awk 'BEGIN {printf "%.3f %.3f", $(QUADRANT_WIDTH) - 1.08, $(QUADRANT_HEIGHT) - 1.08}')
endif
export FOOTPRINT_TCL = $(QUADRANT_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(QUADRANT_HOME)/flow/scripts/scan_swap.tcl
# All macros are placed by the floorplan script, so the macro placer finds
# nothing to do. Its halo check still needs to pass on the partitions.
export MACRO_PLACE_HALO = 1.08 1.08
export QUADRANT_ROW_HALO = 1.08
export MACRO_ROWS_HALO_X = $(QUADRANT_ROW_HALO)
export MACRO_ROWS_HALO_Y = $(QUADRANT_ROW_HALO)
export PDN_TCL = $(QUADRANT_FLOW)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(QUADRANT_FLOW)/layer_rc.tcl

# The flow's own metrics take minutes a stage at this size, and the
# quadrant's reports after placement give the figures that we follow.
export SKIP_REPORT_METRICS = 1

# routing layers
# Over the partitions only M7 is free, so the H-tree's vertical legs take it.
# Clock nets may use M4 to M7, because the bridge tree's upper nets overflow
# the bridge region by up to 180 tracks a gcell when held to M6 and M7 (qtop).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export QUADRANT_CHANNEL_DENSITY = 40
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(QUADRANT_FLOW)/bridge_region.tcl
export POST_GLOBAL_PLACE_TCL = $(QUADRANT_FLOW)/global_place_report.tcl
export PRE_RESIZE_TCL = $(QUADRANT_FLOW)/resize_pre.tcl
# Longest signal wire between repeaters, in um, in the repair after placement
# and after the tree (resize_pre.tcl gives the reason): at SS a BUFx4 into
# 80 um of M2 gives about 110 ps, well inside the 320 ps limit.
export QUADRANT_MAX_WIRE_LENGTH ?= 80
export POST_DETAIL_PLACE_TCL = $(QUADRANT_FLOW)/detail_place_report.tcl

# timing corners
# Setup and hold are repaired at the slow and fast corners in one session,
# each with its own partition view. The register-file macros have a typical
# view only, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(RING_STOP_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(RING_STOP_FAST_LIB)
export HOLD_SLACK_MARGIN = 5
# The repair after the tree keeps a setup margin for what routing takes
# (0.0 ps on the placement estimate, -63.9 ps routed and extracted, qt-11).
export SETUP_SLACK_MARGIN = 30
# Repair aims 20% under the slew and capacitance limits, because the routed
# wires take pins past 0.32 ns at SS that the estimates leave under it (64
# pins, qt-8).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Setup repair works through the worst tenth of the failing endpoints. After
# the tree about 13,000 endpoints fail with scan_en free, most of them on
# scan-enable pins, and a full pass runs far beyond 15 minutes.
export TNS_END_PERCENT = 10
export LAYER_PARASITICS_FILE = $(QUADRANT_FLOW)/layer_rc.tcl

# clock tree
# clock_tree_synthesis builds the bridge tree alone, and POST_CTS_TCL cuts
# the H-tree in above it, balances the two and repairs timing against the
# SDC read again. SDC_FILE is not passed to that stage.
export QUADRANT_SDC = $(SDC_FILE)
# the partition's register latency from its clk pin, written with its views
export QUADRANT_PARTITION_SLOW_CLOCK = $(RING_STOP_VIEWS)/ring_stop_slow_clock.txt
export QUADRANT_PARTITION_FAST_CLOCK = $(RING_STOP_VIEWS)/ring_stop_fast_clock.txt
export QUADRANT_HTREE_BUFFER = BUFx12_ASAP7_75t_L
export QUADRANT_HTREE_SPACING = 80
export QUADRANT_CLOCK_PAD_BUFFER = BUFx4_ASAP7_75t_L
export QUADRANT_GATE_BALANCE = 20
# Clock gates are cloned to at most this many registers each and drive them
# as this cell (gate_clone.tcl), and the bridge branch is laid out on the
# leg like a partition's ("leg") rather than straight to the bridge tree's
# root ("direct"); htree.tcl gives the reasons.
export QUADRANT_GATE_GROUP ?= 12
export QUADRANT_GATE_CELL ?= ICGx4_ASAP7_75t_L
export QUADRANT_BRIDGE_BRANCH ?= leg
export QUADRANT_MACRO_CLOCK_LEAD = 60
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(QUADRANT_FLOW)/cts_sinks_off.tcl
export POST_CTS_TCL = $(QUADRANT_FLOW)/cts_repair.tcl
# the buffer that cts_repair.tcl puts by a partition input over its budget
export QUADRANT_PARTITION_PIN_BUFFER = BUFx4_ASAP7_75t_L
export QUADRANT_PARTITION_SLOW_LIB = $(RING_STOP_LIB)

# routing
# The H-tree taps reach the partitions' clock pins on M7, which the global
# router takes for blocked over a partition, so their guides are laid by
# script after global routing.
export PRE_GLOBAL_ROUTE_TCL = $(QUADRANT_FLOW)/grt_layers.tcl
# Share of M2 and M3 held back from the global router for pin access (the
# platform's 0.25 elsewhere); grt_layers.tcl gives the reason.
export QUADRANT_GRT_ADJUST_M2 ?= 0.5
export QUADRANT_GRT_ADJUST_M3 ?= 0.4
export POST_GLOBAL_ROUTE_TCL = $(QUADRANT_FLOW)/global_route_post.tcl
# Detailed routing saves its database after each iteration, from which a
# stopped routing goes on (route_snapshots.tcl, route_resume.tcl).
export PRE_DETAIL_ROUTE_TCL = $(QUADRANT_FLOW)/route_snapshots.tcl
# The flow's repair after global routing is skipped. It runs before those
# guides exist and times the H-tree's legs and taps with no wire, so it sees
# setup misses at the partitions' inputs and partition clocks too early, and
# buffers hold for them (-112.7 ps against -1.9 ps from the placement, and
# clocks 119 ps early, qt-10). The repair after the tree stands, and the
# routed ECO follows.
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# final
# The partitions' GDS is merged with the top. GDS_ALLOW_EMPTY can name
# ring_stop as well for a view that has no layout yet, which leaves holes
# where the partitions are.
export ADDITIONAL_GDS = $(wildcard $(RING_STOP_GDS))
