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

# the map and reachability banks have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]

# every port at a fifth of the shift cycle
set inputs [get_ports {rst_n scan_in* load_valid load_group* load_bucket* link_up* plan_start plan_links* plan_replan tbl_valid tbl_write tbl_region tbl_row* tbl_word* tbl_wdata*}]
set_input_delay {*}$fabric -max 2000 $inputs
set_input_delay {*}$fabric -min 0 $inputs

set outputs [get_ports {scan_out* plan_valid plan_beat plan_beat_group* plan_beat_link* plan_beat_mask* plan_more stranded* tbl_done tbl_rdata*}]
set_output_delay {*}$fabric -max 2000 $outputs
set_output_delay {*}$fabric -min 0 $outputs
