create_clock -name clk -period 941.18 [get_ports clk]
create_clock -name ref_clk -period 6400 [get_ports ref_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ref_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ref_clk}]

# scan shift and the test bypass held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# timing views are written with LFE_SDC_VIEW set, because a driver here would be counted into every arc of the view
if {![info exists ::env(LFE_SDC_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]
set reference [at_mean_arrival ref_clk]

# queue manager ports
set qm_inputs [get_ports {qm?_enq_valid qm?_enq_cell* qm?_enq_mask* qm?_deq_valid qm?_deq_cell* qm?_deq_mask* qm?_ret_ready qm_route_ready}]
set_input_delay {*}$fabric -max 330 $qm_inputs
set_input_delay {*}$fabric -min 0 $qm_inputs

set qm_outputs [get_ports {qm?_enq_ready qm?_deq_ready qm?_ret_valid qm?_ret_cell* qm?_ret_link* qm?_ret_mask* qm_route_valid qm_route_link* qm_route_mask*}]
set_output_delay {*}$fabric -max 380 $qm_outputs
set_output_delay {*}$fabric -min 0 $qm_outputs

# load stream
set_input_delay {*}$fabric -max 420 [get_ports load_*]
set_input_delay {*}$fabric -min 0 [get_ports load_*]

# ahb-lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -max 510 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -max 510 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chain ends
# scan ports carry data only in shift, so here they keep their checks with a token 10 ps outside
# and the whole cycle goes to the 500 um from the east edge to a slice
set fabric_scan_in {}
set fabric_scan_out {}
for {set chain 0} {$chain < 63} {incr chain} {
  lappend fabric_scan_in "scan_in\[$chain\]"
  lappend fabric_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$fabric -max 10 [get_ports $fabric_scan_in]
set_input_delay {*}$fabric -min 0 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric -max 10 [get_ports $fabric_scan_out]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_scan_out]

# chain 63 holds the ref_clk domain, so its ends move to that clock
set_input_delay {*}$reference -max 10 [get_ports {scan_in[63]}]
set_input_delay {*}$reference -min 0 [get_ports {scan_in[63]}]
set_output_delay {*}$reference -max 10 [get_ports {scan_out[63]}]
set_output_delay {*}$reference -min 0 [get_ports {scan_out[63]}]

# link-down inputs
set_input_delay {*}$reference -max 2900 [get_ports link_down*]
set_input_delay {*}$reference -min 0 [get_ports link_down*]

# resets
# both resets assert asynchronously and reach only their synchronizers here, so they carry a bound instead of a port budget and no removal check
set_max_delay -ignore_clock_latency 941.18 -from [get_ports {rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {rst_n ref_rst_n}]

# ref_clk to clk
# the link levels and their valid flag enter two- and three-stage synchronizers, and the flag covers one fabric cycle of skew between the level bits, so every such path is held to one fabric cycle and hold is not timed between the unrelated clocks
set_max_delay -ignore_clock_latency 941.18 -from [get_clocks ref_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks clk]
