FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
SYNTH_ROOT ?= $(PROJECT_DIR)/build/synth
export FLOW_DIR

export PLATFORM = asap7
export NUM_CORES = 6

# corners
export CORNER = WC
export CORNERS = slow fast
export ASAP7_USE_VT = RVT LVT SLVT
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
export ADDITIONAL_LIBS = $(MACRO_SLOW_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS)

# netlist and constraints
export SYNTH_NETLIST_FILES = $(SYNTH_ROOT)/$(DESIGN_NAME)/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).func.sdc

# floorplan
include $(FLOW_BUILD)/$(DESIGN_NAME)/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/$(DESIGN_NAME)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL ?= $(FLOW_DIR)/scripts/partition_pdn.tcl
export SKIP_REPAIR_TIE_FANOUT = 0

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/eco_room.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# clock tree
# Timing is repaired once the banks hang on the tree and the SDC is read again, so that
# port budgets count from the registers' mean arrival. Repair leaves out its last gasp,
# which may change the tree, to keep the skew as built. The hold margin is in ps and
# covers flat timing, which reads hold inside a block a few ps worse.
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -max_skew 40 -max_slew 60
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export LFE_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 6
export PORT_SKEW_TARGET = 25
export PORT_BALANCE_EXCLUDE = scan_en test_mode
export SKIP_LAST_GASP = 1

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/eco_room.tcl
