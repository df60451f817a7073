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

# ORFS goes by dates; the project's own inputs are held old here and judged by content in refresh.py
FLOW_INPUTS = $(wildcard $(FLOW_MK_DIR)/*/*.tcl $(PROJECT_DIR)/constraints/*.sdc \
	$(foreach level,lfe_slice lfe_route_map,$(FLOW_BUILD)/$(level)/$(level).lef $(FLOW_BUILD)/$(level)/$(level)_*.lib))
results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_MK_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) FLOW_VARIANT=base \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc $(addprefix -o ,$(FLOW_INPUTS))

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
TOP_OUTLINE = --lef $(FLOW_BUILD)/lfe_slice/lfe_slice.lef $(FLOW_BUILD)/lfe_route_map/lfe_route_map.lef --top

# levels
.PHONY: place place-slice place-route-map place-top gpl-slice gpl-route-map gpl-top
place: place-slice place-route-map place-top

place-slice gpl-slice: LEVEL = lfe_slice
place-slice gpl-slice: OUTLINE = $(SLICE_OUTLINE)
place-route-map gpl-route-map: LEVEL = lfe_route_map
place-route-map gpl-route-map: OUTLINE = $(MAP_OUTLINE)
place-top gpl-top: LEVEL = lfe_top
place-top gpl-top: OUTLINE = $(TOP_OUTLINE)
place-top gpl-top: route-slice route-route-map

# netlists: synthesized first where the including makefile knows how, by its relative names
SYNTH_NAME = $(patsubst $(CURDIR)/%,%,$(SYNTH_ROOT))
place-slice gpl-slice: $(SYNTH_NAME)/lfe_slice/lfe_slice.v
place-route-map gpl-route-map: $(SYNTH_NAME)/lfe_route_map/lfe_route_map.v
place-top gpl-top: $(SYNTH_NAME)/lfe_top/lfe_top.v

place-slice place-route-map place-top:
	$(if $(filter lfe_top,$(LEVEL)),$(MAKE) --no-print-directory -f $(FLOW_MK_DIR)/flow.mk views)
	$(call prepare,$(LEVEL),$(OUTLINE))
	$(call orfs,$(LEVEL)) place
	$(MAKE) --no-print-directory -f $(FLOW_MK_DIR)/flow.mk $(call results,$(LEVEL))/3_place.def

gpl-slice gpl-route-map gpl-top:
	$(if $(filter lfe_top,$(LEVEL)),$(MAKE) --no-print-directory -f $(FLOW_MK_DIR)/flow.mk views)
	$(call prepare,$(LEVEL),$(OUTLINE))
	$(call orfs,$(LEVEL)) 3_3_place_gp
	$(call orfs,$(LEVEL)) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/gpl_checks.tcl RUN_LOG_NAME_STEM=gpl_checks

# clock tree and global routing of a level, to judge, then detailed routing and GDS
.PHONY: grt-slice grt-route-map grt-top route-slice route-route-map route-top route
route: route-slice route-route-map route-top
grt-slice route-slice: LEVEL = lfe_slice
grt-route-map route-route-map: LEVEL = lfe_route_map
grt-top route-top: LEVEL = lfe_top
grt-slice route-slice: place-slice
grt-route-map route-route-map: place-route-map
grt-top route-top: place-top

grt-slice grt-route-map grt-top:
	$(call orfs,$(LEVEL)) grt

route-slice route-route-map route-top:
	$(call orfs,$(LEVEL)) finish
	cp $(call results,$(LEVEL))/6_final.def $(call results,$(LEVEL))/6_final.gds $(FLOW_BUILD)/$(LEVEL)/

%/3_place.def: %/3_place.odb
	ODB=$< DEF=$@ $(PNR_SESSION) $(FLOW_MK_DIR)/scripts/write_def.tcl

%/3_3_place_gp.def: %/3_3_place_gp.odb
	ODB=$< DEF=$@ $(PNR_SESSION) $(FLOW_MK_DIR)/scripts/write_def.tcl

%/3_3_place_gp.v: %/3_3_place_gp.odb
	ODB=$< NETLIST=$@ $(PNR_SESSION) $(FLOW_MK_DIR)/scripts/write_netlist.tcl

# views of each routed level for the level above, its sign-off and the hand-off, one corner a session
.PHONY: views
views: $(FLOW_BUILD)/lfe_slice/lfe_slice.lef $(FLOW_BUILD)/lfe_route_map/lfe_route_map.lef

define views_rule
$(FLOW_BUILD)/$(1)/$(1).lef: $(call results,$(1))/6_final.odb $(call results,$(1))/6_final.spef
	for corner in slow typical fast; do \
		LFE_SDC_VIEW=1 LEVEL=$(1) CORNER=$$$$corner ODB=$$< SPEF=$(call results,$(1))/6_final.spef \
		SDC=$(PROJECT_DIR)/constraints/$(1).func.sdc VIEWS=$(FLOW_BUILD)/$(1) \
		PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SESSION) $(FLOW_MK_DIR)/scripts/write_views.tcl || exit 1; \
	done
endef
$(foreach level,lfe_slice lfe_route_map lfe_top,$(eval $(call views_rule,$(level))))

# hand-off views of each revision: layout, abstract, timing views, netlist, extraction and
# constraints of every level, and the clock latencies that the neighbours balance to. The ECO
# revision takes the ECO's slice and the base's route map unit, and its top is the base top's
# layout with the ECO slices' GDS.
HANDOFF = $(PROJECT_DIR)/build/handoff
handoff_dir = $(FLOW_BUILD)/$(if $(and $(filter eco,$(1)),$(filter-out lfe_route_map,$(2))),$(2)_eco,$(2))
handoff_results = $(if $(and $(filter eco,$(1)),$(filter-out lfe_route_map,$(2))),$(FLOW_BUILD)/$(2)_eco/results/asap7/$(2)/eco,$(call results,$(2)))
define handoff_revision
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) check-clock REVISION=$(1)
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	$(foreach level,lfe_slice lfe_route_map lfe_top,\
		cp $(call handoff_dir,$(1),$(level))/6_final.gds $(HANDOFF)/$(1)/$(level).gds && \
		cp $(FLOW_BUILD)/$(if $(and $(filter eco,$(1)),$(filter lfe_slice,$(level))),lfe_slice_eco,$(level))/$(level).lef \
		   $(FLOW_BUILD)/$(if $(and $(filter eco,$(1)),$(filter lfe_slice,$(level))),lfe_slice_eco,$(level))/$(level)_*.lib $(HANDOFF)/$(1)/ && \
		cp $(call handoff_results,$(1),$(level))/6_final.v $(HANDOFF)/$(1)/$(level).v && \
		cp $(call handoff_results,$(1),$(level))/6_final.spef $(HANDOFF)/$(1)/$(level).spef && \
		cp $(PROJECT_DIR)/constraints/$(level).func.sdc $(PROJECT_DIR)/constraints/$(level).shift.sdc $(HANDOFF)/$(1)/ && ) true
	for corner in slow fast; do \
		cp $(PROJECT_DIR)/build/checks/$(if $(filter eco,$(1)),eco/)clock/latencies_$$corner.txt $(HANDOFF)/$(1)/clock_latencies_$$corner.txt; \
	done
	ls $(HANDOFF)/$(1)
endef

.PHONY: handoff handoff-base handoff-eco
handoff: handoff-base $(if $(wildcard $(PROJECT_DIR)/eco/rtl.patch),handoff-eco)
handoff-base: $(foreach level,lfe_slice lfe_route_map lfe_top,$(FLOW_BUILD)/$(level)/$(level).lef)
	$(call handoff_revision,base)

handoff-eco: handoff-base eco-route
	$(call handoff_revision,eco)

# buffers of each routed level by the step that placed them and the source that they serve
.PHONY: repair-buffers
repair-buffers:
	mkdir -p $(PROJECT_DIR)/build/checks
	for level in lfe_slice lfe_route_map lfe_top; do \
		ODB=$(call results,$$level)/6_final.odb OUTPUT=$(PROJECT_DIR)/build/checks/repair_buffers_$$level.txt \
		$(PNR_SESSION) $(PROJECT_DIR)/scripts/repair_buffers.tcl > /dev/null || exit 1; \
		cat $(PROJECT_DIR)/build/checks/repair_buffers_$$level.txt | sed "s/^/$$level: /" | head -12; \
	done

# timing at placement
.PHONY: place-timing
place-timing:
	for level in lfe_slice lfe_route_map lfe_top; do \
		$(call orfs,$$level) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/place_timing.tcl RUN_LOG_NAME_STEM=place_timing \
			> /dev/null || exit 1; \
		echo "$$level: $$(head -2 $(FLOW_BUILD)/$$level/reports/asap7/$$level/base/place_timing.rpt | tr '\n' ' ')"; \
	done

# timing of the routed partitions, from their own extraction read at each corner
.PHONY: route-timing
route-timing:
	for level in lfe_slice lfe_route_map; do \
		$(call orfs,$$level) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/route_timing.tcl RUN_LOG_NAME_STEM=route_timing \
			| grep '^latency' || exit 1; \
		echo "$$level: $$(head -4 $(FLOW_BUILD)/$$level/reports/asap7/$$level/base/route_timing.rpt | tr '\n' ' ')"; \
	done

# pictures of the placed and routed levels, drawn fine enough to show the cells and then scaled down
IMAGES = $(PROJECT_DIR)/doc/images
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
PICTURE_LEFS_lfe_slice = $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
PICTURE_LEFS_lfe_route_map = $(PICTURE_LEFS_lfe_slice) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
PICTURE_LEFS_lfe_top = $(TECH_LEF) $(CELL_LEFS) $(FLOW_BUILD)/lfe_slice/lfe_slice.lef $(FLOW_BUILD)/lfe_route_map/lfe_route_map.lef
PICTURE_RESOLUTION_lfe_slice = 0.1
PICTURE_RESOLUTION_lfe_route_map = 0.1
PICTURE_RESOLUTION_lfe_top = 0.15
PICTURE_WIDTH_lfe_slice = 400
PICTURE_WIDTH_lfe_route_map = 500
PICTURE_WIDTH_lfe_top = 900

.PHONY: picture
picture: $(foreach level,lfe_slice lfe_route_map lfe_top,$(IMAGES)/$(level)_placed.png)

define picture_rule
$(IMAGES)/$(1)_$(2).png: $(3)
	mkdir -p $(IMAGES)
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $$< > $(FLOW_BUILD)/$(1)/picture_$(2).def
	QT_QPA_PLATFORM=offscreen LEFS="$(PICTURE_LEFS_$(1))" DEF=$(FLOW_BUILD)/$(1)/picture_$(2).def \
		PNG=$(FLOW_BUILD)/$(1)/picture_$(2).png RESOLUTION=$(PICTURE_RESOLUTION_$(1)) \
		openroad -no_init -exit $(FLOW_MK_DIR)/scripts/picture.tcl
	convert $(FLOW_BUILD)/$(1)/picture_$(2).png -resize $(PICTURE_WIDTH_$(1))x -colors 64 $$@
endef
$(foreach level,lfe_slice lfe_route_map lfe_top,$(eval $(call picture_rule,$(level),placed,$(call results,$(level))/3_place.def)))
$(foreach level,lfe_slice lfe_route_map lfe_top,$(eval $(call picture_rule,$(level),routed,$(FLOW_BUILD)/$(level)/6_final.def)))

.PHONY: picture-routed
picture-routed: $(foreach level,lfe_slice lfe_route_map lfe_top,$(IMAGES)/$(level)_routed.png)

# floorplan and scan targets on the placed levels
CHECK_LEFS_lfe_slice = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CHECK_LEFS_lfe_route_map = $(CHECK_LEFS_lfe_slice) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
CHECK_LEFS_lfe_top = $(CELL_LEFS) $(FLOW_BUILD)/lfe_slice/lfe_slice.lef $(FLOW_BUILD)/lfe_route_map/lfe_route_map.lef
check_floorplan = $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --level $(1) \
	--def $(call results,$(1))/3_place.def --netlist $(call results,$(1))/1_2_yosys.v \
	--settings $(FLOW_BUILD)/$(1)/variables.txt --lef $(CHECK_LEFS_$(1))

.PHONY: check-floorplan check-floorplan-slice check-floorplan-gpl check-floorplan-bad
check-floorplan:
	$(call check_floorplan,lfe_slice)
	$(call check_floorplan,lfe_route_map)
	$(call check_floorplan,lfe_top)

check-floorplan-slice:
	$(call check_floorplan,lfe_slice)

# the slice after global placement, as far as the flow goes on every landing
check-floorplan-gpl: $(call results,lfe_slice)/3_3_place_gp.def
	$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --level lfe_slice --global-placement \
		--def $< --netlist $(call results,lfe_slice)/1_2_yosys.v \
		--settings $(FLOW_BUILD)/lfe_slice/variables.txt --lef $(CHECK_LEFS_lfe_slice)

# the check must fail on a floorplan with faults of every kind
BAD_FLOORPLAN = $(PROJECT_DIR)/tests/cases/floorplan_bad
check-floorplan-bad:
	! $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --level lfe_slice --def $(BAD_FLOORPLAN)/lfe_slice.def \
		--netlist $(BAD_FLOORPLAN)/lfe_slice.v --settings $(BAD_FLOORPLAN)/settings.txt \
		--lef $(CHECK_LEFS_lfe_slice)
