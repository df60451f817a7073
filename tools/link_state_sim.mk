SIMULATOR ?= poppy
SIMULATOR_OPTIONS ?= -nospecify --timescale 1ns/1ps --seed 1

# two copies of the link state block across a reference reset; the kit's models stand in for the reset bypass
# The recipe prints the simulator's errors and the testbench's lines and ends with the simulator's status.
link_state_simulation = rm -rf $(1) && mkdir -p $(1) && cd $(1) && $(SIMULATOR) sim $(SIMULATOR_OPTIONS) --top link_state_tb \
	$(abspath $(2) tests/link_state/link_state_tb.sv) $(addprefix -v ,$(ASAP7_CELL_MODELS)) > simulation.log 2>&1; status=$$?; \
	grep -E "^(ERROR|FATAL)|^offset|^link state:" simulation.log | head -30; exit $$status
