ECO_DIR := build/eco
ECO_LEVELS := lfe_slice_eco lfe_top_eco

# patched copies of the frozen sources
ECO_RTL_lfe_slice := $(addprefix $(ECO_DIR)/,$(RTL_lfe_slice))
ECO_RTL_ALL := $(addprefix $(ECO_DIR)/,$(RTL_ALL))
ECO_RTL_MODELS := $(addprefix $(ECO_DIR)/,$(RTL_MODELS))
ECO_BENCH := $(ECO_DIR)/model/lfe_model_pkg.sv $(ECO_DIR)/tb/lfe_tb.sv

# A hunk that does not apply exactly stops the build, since a patch taken with fuzz onto a
# changed base would build a revision that nobody has reviewed.
define apply_patch
	rm -rf $(addprefix $(ECO_DIR)/,$(2)) && mkdir -p $(ECO_DIR)
	cp -r $(2) $(ECO_DIR)/
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_DIR) -i $(abspath $(1)) \
	  || { echo "eco: $(1) does not apply to $(2)"; exit 1; }
	touch $@
endef

$(ECO_DIR)/rtl.applied: eco/rtl.patch $(wildcard rtl/*.sv rtl/models/*.sv)
	$(call apply_patch,eco/rtl.patch,rtl)

$(ECO_DIR)/bench.applied: eco/tb.patch tb/lfe_tb.sv model/lfe_model_pkg.sv
	$(call apply_patch,eco/tb.patch,tb model)

$(ECO_RTL_ALL) $(ECO_RTL_MODELS): $(ECO_DIR)/rtl.applied
$(ECO_BENCH): $(ECO_DIR)/bench.applied

.PHONY: eco eco-rtl eco-bench eco-lint synth-slice-eco $(addprefix bench-,$(ECO_LEVELS))
eco: eco-rtl eco-bench
eco-rtl: $(ECO_DIR)/rtl.applied
eco-bench: $(ECO_DIR)/bench.applied

# testbench of both ECO levels on the patched copies
$(addprefix bench-,$(ECO_LEVELS)): bench-%: eco
	signoff run signoff/$*.toml -j 3 --only lock,design,bench --out build/signoff_$*_bench

# lint of the patched RTL, with the same waivers as the base
eco-lint: $(ECO_DIR)/rtl.applied
	printf '`verilator_config\n$(foreach file,$(ASAP7_CELL_MODELS),lint_off -file "$(file)"\n)lint_off -rule UNUSEDSIGNAL -file "*rtl/lfe_slice.sv" -match "*scan_in*"\nlint_off -rule UNUSEDSIGNAL -file "*rtl/lfe_slice_port.sv" -match "*cut_*"\n' > $(ECO_DIR)/lint.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-PINCONNECTEMPTY --timescale 1ns/1ps --top-module lfe_top $(ECO_DIR)/lint.vlt \
	  $(ECO_RTL_ALL) $(ECO_RTL_MODELS) $(addprefix -v ,$(ASAP7_CELL_MODELS))

# synthesis of the patched slice; the top reads the slice as a black box and needs none
synth-slice-eco: build/synth/lfe_slice_eco/lfe_slice.v
include tools/synth_eco.mk
