SHELL := /bin/bash
.DEFAULT_GOAL := synth

export FLOW_HOME ?= /opt/orfs/flow

LEVELS := lfe_slice lfe_route_map lfe_top

# sources by level
RTL_COMMON := rtl/lfe_pkg.sv rtl/lfe_clock_gate.sv rtl/lfe_ram_256x128.sv rtl/lfe_ram_128x64.sv \
              rtl/lfe_sync.sv rtl/lfe_reset_sync.sv
RTL_lfe_slice := $(RTL_COMMON) $(sort $(wildcard rtl/lfe_slice*.sv))
RTL_lfe_route_map := $(RTL_COMMON) $(sort $(wildcard rtl/lfe_route_map*.sv))
RTL_lfe_top := $(RTL_COMMON) $(sort $(wildcard rtl/lfe_top*.sv)) rtl/lfe_slice.sv rtl/lfe_route_map.sv
RTL_ALL := $(RTL_COMMON) $(sort $(wildcard rtl/lfe_slice*.sv rtl/lfe_route_map*.sv rtl/lfe_top*.sv))
RTL_MODELS := rtl/models/fakeram_256x128.sv rtl/models/fakeram7_128x64.sv

# the top reads its partitions as black boxes
BOXES_lfe_slice := -
BOXES_lfe_route_map := -
BOXES_lfe_top := lfe_slice,lfe_route_map
RESETS_lfe_slice := rst_n
RESETS_lfe_route_map := rst_n
RESETS_lfe_top := rst_n,ref_rst_n

# Rewrites $@ only when the sha256 of its prerequisites changes, so that a rule behind it runs on new
# content and not on a new date.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# lint
# the kit's cell models only stand in for the clock gate and the reset bypass, so their own warnings are switched off
ASAP7_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

.PHONY: lint
lint:
	@mkdir -p build/lint
	printf '`verilator_config\n$(foreach file,$(ASAP7_CELL_MODELS),lint_off -file "$(file)"\n)lint_off -rule UNUSEDSIGNAL -file "*rtl/lfe_slice.sv" -match "*scan_in*"\nlint_off -rule UNUSEDSIGNAL -file "*rtl/lfe_slice_port.sv" -match "*cut_*"\n' > build/lint/kit.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-PINCONNECTEMPTY --timescale 1ns/1ps --top-module lfe_top build/lint/kit.vlt \
	  $(RTL_ALL) $(RTL_MODELS) $(addprefix -v ,$(ASAP7_CELL_MODELS))

# synthesis and equivalence
include tools/synth.mk

.PHONY: synth synth-slice synth-route-map synth-top
synth: synth-slice synth-route-map synth-top
synth-slice: build/synth/lfe_slice/lfe_slice.v
synth-route-map: build/synth/lfe_route_map/lfe_route_map.v
synth-top: build/synth/lfe_top/lfe_top.v

# protocol models
-include model/model.mk

# testbench on the RTL, every level
.PHONY: bench $(addprefix bench-,$(LEVELS))
bench: $(addprefix bench-,$(LEVELS))
$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/$*.toml -j 3 --only lock,design,bench --out build/signoff_$*_bench

# constraints against the limits, on the synthesized netlists
.PHONY: early $(addprefix early-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))
define early_level
early-$(1): build/synth/$(1)/$(1).v
	signoff run signoff/$(1).toml -j 3 --early $$< --out build/signoff_$(1)_early
endef
$(foreach level,$(LEVELS),$(eval $(call early_level,$(level))))

# the slice's constraints and taps on its globally placed layout
.PHONY: early-def-lfe_slice
early-def-lfe_slice: build/flow/lfe_slice/results/asap7/lfe_slice/base/3_3_place_gp.def
	signoff run signoff/lfe_slice.toml -j 3 --early $< --out build/signoff_lfe_slice_early

# every check of a landing, closing with a count of passed and failed steps
.PHONY: ci
ci:
	bash scripts/ci.sh

# Both revisions from a clean checkout: every level to GDS, the ECO on the routed base slice, the
# hand-off views of both, then the sign-off command on every configuration, the partitions and
# the ECO slice side by side and then the two tops, since a top's run reads its partitions', the
# own checks on both revisions, and the comparison of the ECO slice's nets with the base's.
# Every step runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--record writes the runs' figures into runs/signoff.csv, so runs side by side
# start SIGNOFF_STAGGER seconds apart and never write it at once.
SIGNOFF_JOBS ?= 6
SIGNOFF_STAGGER ?= 600
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS := $(LEVELS) lfe_slice_eco lfe_top_eco
signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_$(1).log 2>&1
.PHONY: signoff
signoff:
	$(MAKE) route
	$(MAKE) eco
	$(MAKE) handoff
	@failed=""; \
	$(call signoff_level,lfe_slice) & slice=$$!; \
	( sleep $(SIGNOFF_STAGGER); $(call signoff_level,lfe_route_map) ) & route_map=$$!; \
	( sleep $$((2 * $(SIGNOFF_STAGGER))); $(call signoff_level,lfe_slice_eco) ) & slice_eco=$$!; \
	wait $$slice || failed="$$failed lfe_slice"; \
	wait $$route_map || failed="$$failed lfe_route_map"; \
	wait $$slice_eco || failed="$$failed lfe_slice_eco"; \
	$(call signoff_level,lfe_top) & top=$$!; \
	( sleep $(SIGNOFF_STAGGER); $(call signoff_level,lfe_top_eco) ) & top_eco=$$!; \
	wait $$top || failed="$$failed lfe_top"; \
	wait $$top_eco || failed="$$failed lfe_top_eco"; \
	for config in $(SIGNOFF_CONFIGS); do tail -1 build/signoff_$$config.log | sed "s/^/$$config: /"; done; \
	$(MAKE) -k own-checks > build/own_checks.log 2>&1 || failed="$$failed own-checks"; \
	grep -h "own checks failed" build/own_checks.log || echo "own checks: no verdict in build/own_checks.log"; \
	$(MAKE) -k own-checks REVISION=eco > build/own_checks_eco.log 2>&1 || failed="$$failed own-checks-eco"; \
	{ grep -h "own checks failed" build/own_checks_eco.log || echo "no verdict in build/own_checks_eco.log"; } | sed "s/^/eco: /"; \
	$(MAKE) check-eco-nets > build/eco_nets.log 2>&1 || failed="$$failed check-eco-nets"; \
	{ grep -hE "^(PASS|FAIL)" build/eco_nets.log || echo "no verdict in build/eco_nets.log"; } | sed "s/^/eco nets: /"; \
	echo "make signoff failed:$${failed:- none}"; test -z "$$failed"

# placement, routing and hand-off
-include flow/flow.mk
-include checks.mk

# the ECO revision: its patched sources, and its layout from the routed base
-include eco/eco.mk
-include flow/eco.mk
