export DESIGN_NAME = lfe_slice
export DESIGN_NICKNAME = lfe_slice

MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
MACRO_FAST_LIBS = $(MACRO_SLOW_LIBS)

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# placement
export SCAN_CHAINS = clk:0-11
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/port_stage.tcl
export PORT_STAGE_OUTPUTS = enq_ready deq_ready ret_*
export PORT_STAGE_CELL = BUFx4f_ASAP7_75t_R
export ECO_ROOM_CELLS = u_read.r_* u_dequeue.deq_mask* u_dequeue.w_mask*
export PLACE_DENSITY = 0.55

# routing
export MAX_ROUTING_LAYER = M6
