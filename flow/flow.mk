FLOW_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(FLOW_MK_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
SYNTH_ROOT ?= $(PROJECT_DIR)/build/synth
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 6
PYTHON ?= python3
export FLOW_BUILD SYNTH_ROOT FLOW_HOME NUM_CORES

include $(PROJECT_DIR)/tools/pnr.mk

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The platform overwrites DONT_USE_CELLS from a design's config, so it is given here.
# DFFHQx4 has no scan twin, and SLVT is kept for synthesis to spend.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*DC* *_SL

results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_MK_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) FLOW_VARIANT=base \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc

# outline from the netlist, then drop every saved stage whose inputs changed
define prepare
	$(PYTHON) $(FLOW_MK_DIR)/scripts/outline.py --output $(FLOW_BUILD)/$(1)/outline.mk $(2)
	$(call orfs,$(1)) -f $(FLOW_MK_DIR)/scripts/variables.mk flow-variables \
		FLOW_VARIABLES=$(FLOW_BUILD)/$(1)/variables.txt
	$(PYTHON) $(FLOW_MK_DIR)/scripts/refresh.py --vars $(FLOW_BUILD)/$(1)/variables.txt \
		--results $(call results,$(1))
endef

SLICE_OUTLINE = --lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	--netlist $(SYNTH_ROOT)/lfe_slice/lfe_slice.v --utilization 0.50 --aspect 2 --min-core 57 172
MAP_OUTLINE = --lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	--netlist $(SYNTH_ROOT)/lfe_route_map/lfe_route_map.v --utilization 0.52 --aspect 1 --min-core 96 96
TOP_OUTLINE = --lef $(FLOW_BUILD)/views/lfe_slice.lef $(FLOW_BUILD)/views/lfe_route_map.lef --top

# levels
.PHONY: place place-slice place-route-map place-top gpl-slice gpl-route-map gpl-top
place: place-slice place-route-map place-top

place-slice gpl-slice: LEVEL = lfe_slice
place-slice gpl-slice: OUTLINE = $(SLICE_OUTLINE)
place-route-map gpl-route-map: LEVEL = lfe_route_map
place-route-map gpl-route-map: OUTLINE = $(MAP_OUTLINE)
place-top gpl-top: LEVEL = lfe_top
place-top gpl-top: OUTLINE = $(TOP_OUTLINE)
place-top gpl-top: place-slice place-route-map

place-slice place-route-map place-top:
	$(if $(filter lfe_top,$(LEVEL)),$(MAKE) --no-print-directory -f $(FLOW_MK_DIR)/flow.mk views)
	$(call prepare,$(LEVEL),$(OUTLINE))
	$(call orfs,$(LEVEL)) place
	$(MAKE) --no-print-directory -f $(FLOW_MK_DIR)/flow.mk $(call results,$(LEVEL))/3_place.def

gpl-slice gpl-route-map gpl-top:
	$(if $(filter lfe_top,$(LEVEL)),$(MAKE) --no-print-directory -f $(FLOW_MK_DIR)/flow.mk views)
	$(call prepare,$(LEVEL),$(OUTLINE))
	$(call orfs,$(LEVEL)) 3_3_place_gp
	$(PNR_SESSION) $(FLOW_MK_DIR)/scripts/gpl_checks.tcl -log $(FLOW_BUILD)/$(LEVEL)/gpl_checks.log \
		|| { echo "gpl checks failed: $(FLOW_BUILD)/$(LEVEL)/gpl_checks.log"; exit 1; }

%/3_place.def: %/3_place.odb
	ODB=$< DEF=$@ $(PNR_SESSION) $(FLOW_MK_DIR)/scripts/write_def.tcl

# partition views for the top, one corner a session
VIEWS = $(FLOW_BUILD)/views
.PHONY: views
views: $(VIEWS)/lfe_slice.lef $(VIEWS)/lfe_route_map.lef

$(VIEWS)/%.lef: $(FLOW_BUILD)/%/results/asap7/%/base/3_place.odb
	mkdir -p $(VIEWS)
	grep -v set_driving_cell $(dir $<)1_2_yosys.sdc > $(VIEWS)/$*.sdc
	for corner in slow fast; do \
		LEVEL=$* CORNER=$$corner ODB=$< SDC=$(VIEWS)/$*.sdc VIEWS=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(PNR_SESSION) $(FLOW_MK_DIR)/scripts/write_views.tcl || exit 1; \
	done
