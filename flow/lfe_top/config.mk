export DESIGN_NAME = lfe_top
export DESIGN_NICKNAME = lfe_top

MACRO_LEFS = $(FLOW_BUILD)/lfe_slice/lfe_slice.lef $(FLOW_BUILD)/lfe_route_map/lfe_route_map.lef
MACRO_SLOW_LIBS = $(FLOW_BUILD)/lfe_slice/lfe_slice_slow.lib $(FLOW_BUILD)/lfe_route_map/lfe_route_map_slow.lib
MACRO_FAST_LIBS = $(FLOW_BUILD)/lfe_slice/lfe_slice_fast.lib $(FLOW_BUILD)/lfe_route_map/lfe_route_map_fast.lib
export ADDITIONAL_GDS = $(FLOW_BUILD)/lfe_slice/6_final.gds $(FLOW_BUILD)/lfe_route_map/6_final.gds

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# floorplan
export PDN_TCL = $(FLOW_DIR)/lfe_top/pdn.tcl

# placement
export SCAN_CHAINS = clk:56-62 ref_clk:63
export SCAN_SYNC_FIRST_STAGES = *sync.stage?0?*
export SCAN_CHAIN_BY_GATE = 1
export PLACE_DENSITY = 0.50
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/enable_tree.tcl
export ENABLE_TREE_PORTS = scan_en test_mode
export ENABLE_TREE_FANOUT = 24

# clock tree
# The placement estimate reads the AHB leaves at the west edge about 30 ps later, against
# the mean, than extraction does after routing, so their port registers are balanced to
# within 10 ps of the estimated mean.
export PORT_SKEW_TARGET = 10

# Sign-off read the scan paths between the sequencer's gated branches 6 ps worse in hold
# than the flow did, and flat timing reads hold inside the partitions a few ps worse again.
export HOLD_SLACK_MARGIN = 15

# routing
# Global routing's repair also buffers every net into or over a partition against crosstalk,
# which no limit asks for. At the top that cure placed 5,584 buffers and left 61 gcell edges
# over the reserve (diag-01), so it is turned off.
export MAX_ROUTING_LAYER = M7
export CROSSTALK_REPAIR = 0
export PNR_SETTINGS_TCL = $(PROJECT_DIR)/tools/pnr_settings.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_prepare.tcl
# The global route stage's hold repair pads paths well past the margin on its own estimate
# (route-05); the pads it placed that the margin does not need are taken out again (route-06).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/hold_trim.tcl
