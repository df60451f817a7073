# the ECO revision's slice from its patched copy, with the base's script and constraints
build/synth/lfe_slice_eco/inputs.sha256: $(ECO_RTL_lfe_slice) constraints/lfe_slice.func.sdc tools/synth.tcl FORCE
	$(content_stamp)

build/synth/lfe_slice_eco/lfe_slice.v: build/synth/lfe_slice_eco/inputs.sha256
	$(GATESYN) tools/synth.tcl lfe_slice build/synth/lfe_slice_eco constraints/lfe_slice.func.sdc - $(RESETS_lfe_slice) \
	  $(ECO_RTL_lfe_slice) > build/synth/lfe_slice_eco/synth.log 2>&1 || { tail -20 build/synth/lfe_slice_eco/synth.log; exit 1; }
	cp constraints/lfe_slice.func.sdc build/synth/lfe_slice_eco/lfe_slice.sdc
	tail -6 build/synth/lfe_slice_eco/synth.log
