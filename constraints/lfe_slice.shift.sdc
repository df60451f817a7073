create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan chains shifting
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the residue banks have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]

# every port at a fifth of the shift cycle
set inputs [get_ports {rst_n scan_in* enq_valid enq_cell* enq_mask* deq_valid deq_cell* deq_mask* ret_ready plan_load plan_write plan_write_group* plan_write_link* plan_write_mask* route_hold plan_close}]
set_input_delay {*}$fabric -max 2000 $inputs
set_input_delay {*}$fabric -min 0 $inputs

set outputs [get_ports {scan_out* enq_ready deq_ready ret_valid ret_cell* ret_link* ret_mask* init_done sweep_done enq_quiet drained}]
set_output_delay {*}$fabric -max 2000 $outputs
set_output_delay {*}$fabric -min 0 $outputs
