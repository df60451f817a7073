SIMULATOR ?= poppy
SIMULATOR_OPTIONS ?= -nospecify --timescale 1ns/1ps --seed 1

# shift testbench on a stitched netlist, from the folder that holds its chains.svh and dut.svh
scan_simulation = cd $(1) && $(SIMULATOR) sim $(SIMULATOR_OPTIONS) --top scan_tb -I . $(abspath tests/scan/scan_tb.sv $(2)) \
	> simulation.log 2>&1; status=$$?; grep -E "^(ERROR|FATAL)|^scan shift:" simulation.log | head -20; \
	grep -q "^scan shift: .*, 0 chains wrong" simulation.log && exit $$status
