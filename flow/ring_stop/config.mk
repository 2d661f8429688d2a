# ring_stop partition, OpenROAD-flow-scripts on ASAP7

RING_STOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
RING_STOP_FLOW := $(RING_STOP_ROOT)/flow

export DESIGN_NAME = ring_stop
export DESIGN_NICKNAME = ring_stop
export PLATFORM = asap7

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(RING_STOP_ROOT)/rtl/, \
	majorca_pkg.sv \
	ring_stop.sv \
	stop_datapath.sv \
	inject_queue.sv \
	inject_arbiter.sv \
	credit_tracker.sv \
	starvation_monitor.sv \
	address_eject.sv \
	data_eject.sv \
	clock_gate.sv \
	sram_1r1w_64x64.sv)
export SDC_FILE = $(RING_STOP_ROOT)/constraints/ring_stop_func.sdc
export RING_STOP_SCAN_EN_FREE = 1

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# DONT_USE_CELLS comes on make's command line (flow/flow.mk), because the
# platform overwrites any value set here and bans the scan flops and clock gates.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Floorplan
# DIE_AREA and CORE_AREA come from the synthesized area (flow/ring_stop/size.tcl).
-include $(WORK_HOME)/ring_stop_size.mk
export POST_FLOORPLAN_TCL = $(RING_STOP_FLOW)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RING_STOP_FLOW)/ring_stop/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(RING_STOP_FLOW)/ring_stop/pdn.tcl
export POST_PDN_TCL = $(RING_STOP_FLOW)/ring_stop/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(RING_STOP_FLOW)/ring_stop/post_global_place.tcl
export RING_STOP_FLOW := $(RING_STOP_FLOW)

# Timing repair
# Setup and hold are repaired at the slow and fast corners in one session.
# The register-file macros have a typical view only, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Hold inside a partition reads a few ps worse in the top's flat timing.
export HOLD_SLACK_MARGIN = 5
# Repair aims 20% under the slew and capacitance limits: in rs-12 the routed
# wires took 43 pins past 0.32 ns at SS that the estimates had left under it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export LAYER_PARASITICS_FILE = $(RING_STOP_FLOW)/ring_stop/layer_rc.tcl

# Clock tree
# Timing repair waits for POST_CTS_TCL, which reads the SDC again so that the
# port budgets count from the built tree. SDC_FILE is not passed to that stage.
export RING_STOP_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(RING_STOP_FLOW)/ring_stop/cts_macros_off.tcl
export POST_CTS_TCL = $(RING_STOP_FLOW)/ring_stop/cts_repair.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(RING_STOP_FLOW)/ring_stop/grt_layers.tcl
