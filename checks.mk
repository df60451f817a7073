# REVISION=eco reads the ECO revision, whose slice is the ECO's layout and whose other levels are the base's
REVISION ?= base
ifeq ($(REVISION),eco)
CHECKS := build/checks/eco
check_results = $(if $(filter lfe_slice,$(1)),$(FLOW_BUILD)/lfe_slice_eco/results/asap7/lfe_slice/eco,$(call results,$(1)))
check_views = $(if $(filter lfe_slice,$(1)),$(FLOW_BUILD)/lfe_slice_eco,$(FLOW_BUILD)/$(1))
check_rtl = $(ECO_RTL_ALL) $(ECO_RTL_MODELS)
else
CHECKS := build/checks
check_results = $(call results,$(1))
check_views = $(FLOW_BUILD)/$(1)
check_rtl = $(RTL_ALL) $(RTL_MODELS)
endif
CHECK_SESSION = $(OPENROAD_EXE) -exit -no_init -threads 3
CHECK_LEVELS := lfe_slice lfe_route_map lfe_top
PARTITION_LEVELS := lfe_slice lfe_route_map

include tools/scan_sim.mk
include tools/xcheck.mk
include tools/link_state_sim.mk

# latest stage of a level, or the one named by CHECK_STAGE
STAGES := 3_place 4_cts 5_route 6_final
latest_stage = $(lastword $(foreach stage,$(STAGES),$(if $(wildcard $(call check_results,$(1))/$(stage).odb),$(stage))))
check_stage = $(or $(CHECK_STAGE),$(call latest_stage,$(1)))
check_netlist = $(CHECKS)/netlists/$(1)_$(call check_stage,$(1)).v

define netlist_rule
$(CHECKS)/netlists/$(1)_%.v: $(call check_results,$(1))/%.odb
	@mkdir -p $$(@D)
	ODB=$$< NETLIST=$$@ $$(CHECK_SESSION) flow/scripts/write_netlist.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }

$(CHECKS)/netlists/$(1)_.v:
	@echo "$(1): no placed database in $(call check_results,$(1))"; exit 1
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call netlist_rule,$(level))))

# the kit's cell models, renamed for each threshold voltage
KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell
KIT_MODEL_FILES = $(addprefix $(KIT_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
CELL_MODELS = $(foreach vt,R L SL,$(CHECKS)/cells/cells_$(vt).v)

$(CHECKS)/cells/cells_R.v: $(KIT_MODEL_FILES)
	@mkdir -p $(@D)
	cat $^ > $@

$(CHECKS)/cells/cells_L.v $(CHECKS)/cells/cells_SL.v: $(CHECKS)/cells/cells_%.v: $(CHECKS)/cells/cells_R.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

# scan shift through every chain, each level alone and the top with its partitions
SCAN_NETLISTS_lfe_slice = $(call check_netlist,lfe_slice)
SCAN_NETLISTS_lfe_route_map = $(call check_netlist,lfe_route_map)
SCAN_NETLISTS_lfe_top = $(foreach level,lfe_top $(PARTITION_LEVELS),$(call check_netlist,$(level)))

.PHONY: scan-sim $(addprefix scan-sim-,$(CHECK_LEVELS)) scan-sim-bad
scan-sim: $(addprefix scan-sim-,$(CHECK_LEVELS))

define scan_rule
scan-sim-$(1): $$(SCAN_NETLISTS_$(1)) $$(CELL_MODELS)
	python3 tests/scan/scan_chains.py --top $(1) --out $(CHECKS)/scan/$(1) --netlist $$(SCAN_NETLISTS_$(1))
	$$(call scan_simulation,$(CHECKS)/scan/$(1),$$(SCAN_NETLISTS_$(1)) $$(CELL_MODELS) $$(RTL_MODELS))
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_rule,$(level))))

SCAN_BAD = tests/cases/scan_bad/scan_bad.v
scan-sim-bad: $(CELL_MODELS)
	python3 tests/scan/scan_chains.py --top scan_bad --out $(CHECKS)/scan/scan_bad --netlist $(SCAN_BAD)
	! ( $(call scan_simulation,$(CHECKS)/scan/scan_bad,$(SCAN_BAD) $(CELL_MODELS)) )

# no control output unknown after reset, on the RTL
.PHONY: xcheck xcheck-bad
xcheck:
	$(if $(filter eco,$(REVISION)),$(MAKE) --no-print-directory eco-rtl)
	$(call xcheck_simulation,$(CHECKS)/xcheck/rtl,$(check_rtl))

xcheck-bad:
	! ( $(call xcheck_simulation,$(CHECKS)/xcheck/bad,rtl/lfe_pkg.sv tests/cases/xcheck_bad/lfe_top.sv) )

# link state across a reference reset asserted at a link edge, whose flops see it at different edges
# The case must fail with a verdict, so that a run that could not start does not pass it.
LINK_STATE_COMMON = rtl/lfe_pkg.sv rtl/lfe_sync.sv rtl/lfe_reset_sync.sv
.PHONY: link-state link-state-bad
link-state:
	$(call link_state_simulation,$(CHECKS)/link_state/rtl,$(LINK_STATE_COMMON) rtl/lfe_top_link_state.sv)
	grep -q "^link state: .*, 0 failed" $(CHECKS)/link_state/rtl/simulation.log

link-state-bad:
	! ( $(call link_state_simulation,$(CHECKS)/link_state/bad,$(LINK_STATE_COMMON) tests/cases/link_state_bad/lfe_top_link_state.sv) )
	grep -Eq "^link state: .*, [1-9][0-9]* failed" $(CHECKS)/link_state/bad/simulation.log

# flat timing of the routed levels, every mode at the slow and fast corners
NLDM = $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,RVT LVT SLVT,$(wildcard $(NLDM)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)) \
	$(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram7_128x64.lib
LIBS_slow = $(call corner_libs,SS)
LIBS_fast = $(call corner_libs,FF)
ROUTED = $(foreach level,$(CHECK_LEVELS),$(call check_results,$(level))/6_final.v $(call check_results,$(level))/6_final.spef)
FLAT_PARASITICS = $(foreach instance,0 1 2 3,u_slice$(instance) $(call check_results,lfe_slice)/6_final.spef) \
	u_route_map $(call check_results,lfe_route_map)/6_final.spef . $(call check_results,lfe_top)/6_final.spef

flat_timing = MODE=$(1) CORNER=$(2) LIBS="$(LIBS_$(2))" NETLISTS="$(3)" TOP=lfe_top PARASITICS="$(4)" SDC=$(5) \
	$(CHECK_SESSION) scripts/flat_timing.tcl > $(CHECKS)/flat/$(6)_$(1)_$(2).log 2>&1; status=$$?; \
	grep -E "^flat timing|^Error" $(CHECKS)/flat/$(6)_$(1)_$(2).log || echo "flat timing $(1) $(2): no result";

.PHONY: flat-timing flat-timing-bad
flat-timing:
	@mkdir -p $(CHECKS)/flat
	@missing=0; for file in $(ROUTED); do \
		test -f $$file || { echo "flat timing: not routed yet, $$file is missing"; missing=1; }; done; \
	test $$missing = 0
	@failed=0; $(foreach mode,func shift,$(foreach corner,slow fast,\
		$(call flat_timing,$(mode),$(corner),$(filter %.v,$(ROUTED)),$(FLAT_PARASITICS),constraints/lfe_top.$(mode).sdc,lfe_top) \
		test $$status = 0 || failed=1;)) exit $$failed

# the clock net alone stands in for the case's parasitics
FLAT_BAD = tests/cases/flat_timing_bad
flat-timing-bad:
	@mkdir -p $(CHECKS)/flat
	printf '*SPEF "IEEE 1481-1998"\n*DESIGN "%s"\n*DATE ""\n*VENDOR ""\n*PROGRAM ""\n*VERSION ""\n*DESIGN_FLOW ""\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n*D_NET clk 0.5\n*CONN\n*P clk I\n*CAP\n1 clk 0.5\n*END\n' case > $(CHECKS)/flat/case.spef
	@! ( $(call flat_timing,func,slow,$(FLAT_BAD)/lfe_top.v $(FLAT_BAD)/lfe_part.v,u_part $(CHECKS)/flat/case.spef . $(CHECKS)/flat/case.spef,$(FLAT_BAD)/lfe_top.sdc,case) \
		exit $$status )

# share of SLVT cells
.PHONY: check-vt check-vt-bad
check-vt: $(foreach level,$(CHECK_LEVELS),$(call check_netlist,$(level)))
	python3 scripts/check_vt.py --top lfe_top --netlist $(foreach level,$(CHECK_LEVELS),$(level)=$(call check_netlist,$(level)))

check-vt-bad:
	! python3 scripts/check_vt.py --netlist lfe_slice=tests/cases/vt_bad/lfe_slice.v

# clock insertion and skew, each partition from its own database and the top through its partitions' pins
clock_stage = $(filter-out 3_place,$(call check_stage,$(1)))
clock_parasitics = $(if $(filter 6_final,$(call clock_stage,$(1))),$(call check_results,$(1))/6_final.spef)
VIEWS_slow = $(foreach level,$(PARTITION_LEVELS),$(call check_views,$(level))/$(level)_slow.lib)
VIEWS_fast = $(foreach level,$(PARTITION_LEVELS),$(call check_views,$(level))/$(level)_fast.lib)

# the QM port registers, whose latency the queue manager balances to
PORT_GROUPS_lfe_slice = qm=enq_*,deq_*,ret_*

define clock_rule
$(CHECKS)/clock/$(1)_$(2).txt: FORCE
	@mkdir -p $$(@D)
	@test -n "$$(call clock_stage,$(1))" || { echo "clock tree: $(1) has none yet, its latest stage is $$(call check_stage,$(1))"; exit 1; }
	ODB=$$(call check_results,$(1))/$$(call clock_stage,$(1)).odb SDC=constraints/$(1).func.sdc \
		SPEF=$$(call clock_parasitics,$(1)) LIBS="$$(LIBS_$(2)) $(if $(filter lfe_top,$(1)),$$(VIEWS_$(2)))" PARTITIONS="$(PARTITION_LEVELS)" \
		PORT_GROUPS="$(PORT_GROUPS_$(1))" \
		PLATFORM_DIR=$$(PLATFORM_DIR) OUTPUT=$$@ $$(CHECK_SESSION) scripts/check_clock.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
endef
$(foreach level,$(CHECK_LEVELS),$(foreach corner,slow fast,$(eval $(call clock_rule,$(level),$(corner)))))

.PHONY: check-clock check-clock-slow check-clock-fast check-clock-bad
check-clock: check-clock-slow check-clock-fast

check-clock-slow check-clock-fast: check-clock-%: $(foreach level,$(CHECK_LEVELS),$(CHECKS)/clock/$(level)_%.txt)
	python3 scripts/check_clock.py --corner $* --top $(CHECKS)/clock/lfe_top_$*.txt \
		--partition $(foreach level,$(PARTITION_LEVELS),$(level)=$(CHECKS)/clock/$(level)_$*.txt) \
		--latencies $(CHECKS)/clock/latencies_$*.txt

CLOCK_BAD = tests/cases/clock_bad
check-clock-bad:
	! python3 scripts/check_clock.py --corner slow --top $(CLOCK_BAD)/lfe_top.txt \
		--partition $(foreach level,$(PARTITION_LEVELS),$(level)=$(CLOCK_BAD)/$(level).txt)

# the ECO's nets against the base, where only new and reconnected nets may be routed anew
ECO_NETS_BAD = tests/cases/eco_nets_bad
.PHONY: check-eco-nets check-eco-nets-bad
check-eco-nets: $(FLOW_BUILD)/lfe_slice_eco/base.def $(FLOW_BUILD)/lfe_slice_eco/6_final.def
	python3 scripts/eco_net_diff.py $^

check-eco-nets-bad:
	! python3 scripts/eco_net_diff.py $(ECO_NETS_BAD)/base.def $(ECO_NETS_BAD)/eco.def

# every check above on the latest stage, then the floorplan check, which holds utilization and channels
OWN_CHECKS = scan-sim xcheck link-state flat-timing check-vt check-clock check-floorplan
.PHONY: own-checks own-checks-bad
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
		echo "== $$check"; $(MAKE) -k --no-print-directory $$check || failed="$$failed $$check"; done; \
	echo "own checks failed:$${failed:- none}"; test -z "$$failed"

own-checks-bad: scan-sim-bad xcheck-bad link-state-bad flat-timing-bad check-vt-bad check-clock-bad check-eco-nets-bad
