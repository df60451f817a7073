create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ref_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ref_clk}]

# scan shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Both resets are asserted before a shift, held through it and released after it, and
# test_mode takes them past their synchronizers, so they stand at their asserted level here.
set_case_analysis 0 [get_ports {rst_n ref_rst_n}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]
set reference [at_mean_arrival ref_clk]

# every port at a fifth of the shift cycle, chain 63 on ref_clk
set fabric_scan_in {}
set fabric_scan_out {}
for {set chain 0} {$chain < 63} {incr chain} {
  lappend fabric_scan_in "scan_in\[$chain\]"
  lappend fabric_scan_out "scan_out\[$chain\]"
}
set inputs [get_ports {rst_n qm?_enq_valid qm?_enq_cell* qm?_enq_mask* qm?_deq_valid qm?_deq_cell* qm?_deq_mask* qm?_ret_ready qm_route_ready load_* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set inputs [concat $inputs [get_ports $fabric_scan_in]]
set_input_delay {*}$fabric -max 2000 $inputs
set_input_delay {*}$fabric -min 0 $inputs

set outputs [get_ports {qm?_enq_ready qm?_deq_ready qm?_ret_valid qm?_ret_cell* qm?_ret_link* qm?_ret_mask* qm_route_valid qm_route_link* qm_route_mask* ahb_hreadyout ahb_hresp ahb_hrdata*}]
set outputs [concat $outputs [get_ports $fabric_scan_out]]
set_output_delay {*}$fabric -max 2000 $outputs
set_output_delay {*}$fabric -min 0 $outputs

set_input_delay {*}$reference -max 2000 [get_ports {ref_rst_n link_down* scan_in[63]}]
set_input_delay {*}$reference -min 0 [get_ports {ref_rst_n link_down* scan_in[63]}]
set_output_delay {*}$reference -max 2000 [get_ports scan_out[63]]
set_output_delay {*}$reference -min 0 [get_ports scan_out[63]]

# ref_clk to clk
# both clocks shift at the same rate but come from separate tester channels, so the crossings keep the functional mode's bound of one fabric cycle and no hold check
set_max_delay -ignore_clock_latency 941.18 -from [get_clocks ref_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks clk]
