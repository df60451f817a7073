export DESIGN_NAME = lfe_route_map
export DESIGN_NICKNAME = lfe_route_map

MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
MACRO_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
MACRO_FAST_LIBS = $(MACRO_SLOW_LIBS)

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# placement
export SCAN_CHAINS = clk:0-7
export PLACE_DENSITY = 0.64

# routing
export MAX_ROUTING_LAYER = M6
