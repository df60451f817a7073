ECO_NETLIST ?= $(SYNTH_NAME)/lfe_slice_eco/lfe_slice.v
ECO_CORES ?= 4
ECO_SLICE = $(FLOW_BUILD)/lfe_slice_eco
ECO_TOP = $(FLOW_BUILD)/lfe_top_eco
eco_results = $(FLOW_BUILD)/$(1)_eco/results/asap7/$(1)/eco
orfs_eco = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_MK_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1)_eco FLOW_VARIANT=eco \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=$(ECO_CORES)

ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach kind,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind))) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

.PHONY: eco-route eco-slice eco-top eco-edits
eco-route: eco-slice eco-top
eco-route eco-slice eco-top eco-edits: NUM_CORES = $(ECO_CORES)

# the routed base levels, built by the flow where they are missing
$(addprefix $(call results,lfe_slice)/,6_final.odb 6_final.def 6_final.v 6_final.sdc) &:
	$(MAKE) --no-print-directory route-slice

$(addprefix $(call results,lfe_top)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef) &:
	$(MAKE) --no-print-directory route-top

# the base as the ECO starts from it, kept for the frozen comparison
$(ECO_SLICE)/base.def: $(call results,lfe_slice)/6_final.def
	mkdir -p $(@D)
	cp $< $@

$(call eco_results,lfe_slice)/base.odb: $(call results,lfe_slice)/6_final.odb $(call results,lfe_slice)/6_final.sdc
	mkdir -p $(@D)
	cp $< $@
	cp $(call results,lfe_slice)/6_final.sdc $(call eco_results,lfe_slice)/base.sdc

# registers and cones that the patched netlist changes, as edits of the routed netlist
eco-edits: $(ECO_SLICE)/edits.txt
$(ECO_SLICE)/edits.txt: $(call results,lfe_slice)/6_final.v $(ECO_NETLIST) $(PROJECT_DIR)/scripts/eco_cones.py
	mkdir -p $(@D)
	$(PYTHON) $(PROJECT_DIR)/scripts/eco_cones.py --routed $< --patched $(ECO_NETLIST) \
		--liberty $(ECO_LIBERTY) --edits $@

# the edits placed beside R, stitched, repaired, routed and filled
$(call eco_results,lfe_slice)/6_1_fill.odb: $(call eco_results,lfe_slice)/base.odb $(ECO_SLICE)/edits.txt \
		$(addprefix $(FLOW_MK_DIR)/scripts/,eco_patch.tcl eco_route_changed.tcl eco_wires.tcl)
	$(call orfs_eco,lfe_slice) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/eco_patch.tcl RUN_LOG_NAME_STEM=eco_patch \
		ECO_EDITS=$(ECO_SLICE)/edits.txt

# final database, netlist, extraction and GDS as the flow writes them
$(call eco_results,lfe_slice)/6_final.odb: $(call eco_results,lfe_slice)/6_1_fill.odb
	$(call orfs_eco,lfe_slice) do-6_report

$(call eco_results,lfe_slice)/6_final.gds: $(call eco_results,lfe_slice)/6_final.odb
	$(call orfs_eco,lfe_slice) do-gds

$(ECO_SLICE)/lfe_slice.lef: NUM_CORES = $(ECO_CORES)
$(ECO_SLICE)/lfe_slice.lef: $(call eco_results,lfe_slice)/6_final.odb
	for corner in slow typical fast; do \
		LFE_SDC_VIEW=1 LEVEL=lfe_slice CORNER=$$corner ODB=$< SPEF=$(call eco_results,lfe_slice)/6_final.spef \
		SDC=$(PROJECT_DIR)/constraints/lfe_slice.func.sdc VIEWS=$(ECO_SLICE) \
		PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SESSION) $(FLOW_MK_DIR)/scripts/write_views.tcl || exit 1; \
	done

eco-slice: $(ECO_SLICE)/base.def $(ECO_SLICE)/lfe_slice.lef $(call eco_results,lfe_slice)/6_final.gds
	cp $(call eco_results,lfe_slice)/6_final.def $(call eco_results,lfe_slice)/6_final.gds $(ECO_SLICE)/

# The top keeps its base layout, and its GDS takes the ECO slices in place of the base ones.
ECO_TOP_FILES = 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef
$(addprefix $(call eco_results,lfe_top)/,$(ECO_TOP_FILES)): $(call eco_results,lfe_top)/%: $(call results,lfe_top)/%
	mkdir -p $(@D)
	cp $< $@

$(call eco_results,lfe_top)/6_final.gds: $(addprefix $(call eco_results,lfe_top)/,$(ECO_TOP_FILES)) \
		$(ECO_SLICE)/lfe_slice.lef $(call eco_results,lfe_slice)/6_final.gds
	mkdir -p $(ECO_TOP)/logs/asap7/lfe_top/eco
	$(call orfs_eco,lfe_top) do-gds \
		MACRO_LEFS='$(ECO_SLICE)/lfe_slice.lef $(FLOW_BUILD)/lfe_route_map/lfe_route_map.lef' \
		ADDITIONAL_GDS='$(call eco_results,lfe_slice)/6_final.gds $(FLOW_BUILD)/lfe_route_map/6_final.gds'

# sign-off compares no layout with itself, so the top's frozen comparison starts from the base netlist
$(ECO_TOP)/base.v: $(call results,lfe_top)/6_final.v
	mkdir -p $(@D)
	cp $< $@

eco-top: eco-slice $(ECO_TOP)/base.v $(call eco_results,lfe_top)/6_final.gds
	cp $(call eco_results,lfe_top)/6_final.def $(call eco_results,lfe_top)/6_final.gds $(ECO_TOP)/

# sign-off of the ECO revision, the slice first since the top's run reads its report
.PHONY: signoff-eco
signoff-eco: eco-route
	@failed=""; \
	for level in lfe_slice_eco lfe_top_eco; do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) > build/signoff_$$level.log 2>&1 || failed="$$failed $$level"; \
		tail -1 build/signoff_$$level.log | sed "s/^/$$level: /"; \
	done; \
	echo "make signoff-eco failed:$${failed:- none}"; test -z "$$failed"
