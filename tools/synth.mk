GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# synthesis, one flat netlist a level with the partitions as black boxes at the top
define synth_level
build/synth/$(1)/inputs.sha256: $$(RTL_$(1)) constraints/$(1).func.sdc tools/synth.tcl FORCE
	$$(content_stamp)

build/synth/$(1)/$(1).v: build/synth/$(1)/inputs.sha256
	$(GATESYN) tools/synth.tcl $(1) build/synth/$(1) constraints/$(1).func.sdc $(BOXES_$(1)) $(RESETS_$(1)) \
	  $$(RTL_$(1)) > build/synth/$(1)/synth.log 2>&1 || { tail -20 build/synth/$(1)/synth.log; exit 1; }
	cp constraints/$(1).func.sdc build/synth/$(1)/$(1).sdc
	tail -6 build/synth/$(1)/synth.log
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# equivalence of the slice netlist with its RTL, scan outputs taken off both sides
NETLIST ?= build/synth/lfe_slice/lfe_slice.v
EQ_DIR := build/eq/lfe_slice
EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach kind,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
             AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind).lib.gz) \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
           $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

.PHONY: eq-slice
eq-slice: $(NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in/lib
	for lib in $(EQ_LIBS); do case $$lib in *.gz) zcat $$lib > $(EQ_DIR)/in/lib/$$(basename $$lib .gz);; \
	  *) cp $$lib $(EQ_DIR)/in/lib/;; esac; done
	$(GATESYN) ref --top lfe_slice $$(printf -- '--lib %s ' $(EQ_DIR)/in/lib/*.lib) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_lfe_slice)
	python3 tools/eq_drop_ports.py scan_out < $(NETLIST) > $(EQ_DIR)/in/net.v
	cp -r build/synth/lfe_slice/stages $(EQ_DIR)/in/stages
	cp -r build/synth/lfe_slice/hints $(EQ_DIR)/in/hints
	python3 tools/eq_job.py lfe_slice $(EQ_DIR)/in > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -15 eqcheck.log; exit $$status
