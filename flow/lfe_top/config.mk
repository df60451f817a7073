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
export PLACE_DENSITY = 0.50

# Partition outputs drive the top's wires from the partitions' own port buffers, and the
# extracted slew of eight such nets came out 1% over the limit at the slow corner, so repair
# aims 10% under it.
export SLEW_MARGIN = 10

# routing
export MAX_ROUTING_LAYER = M7
