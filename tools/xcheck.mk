SIMULATOR ?= poppy
SIMULATOR_OPTIONS ?= -nospecify --timescale 1ns/1ps --seed 1

# four-state run of the top from reset; the kit's models stand in for the clock gate and the reset bypass
xcheck_simulation = mkdir -p $(1) && cd $(1) && $(SIMULATOR) sim $(SIMULATOR_OPTIONS) --top xcheck_tb \
	$(abspath $(2) tests/xcheck/xcheck_tb.sv) $(addprefix -v ,$(ASAP7_CELL_MODELS)) > simulation.log 2>&1; status=$$?; \
	grep -E "^(ERROR|FATAL)|^xcheck:" simulation.log | head -20; \
	grep -q "^xcheck: .*, 0 unknown values" simulation.log && exit $$status
