create_clock -name clk -period 941.18 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift held off
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the residue banks have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
# timing views are written with LFE_SDC_VIEW set, because a driver here would be counted into every arc of the view
if {![info exists ::env(LFE_SDC_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]

# queue manager ports
set qm_inputs [get_ports {enq_valid enq_cell* enq_mask* deq_valid deq_cell* deq_mask* ret_ready}]
set_input_delay {*}$fabric -max 370 $qm_inputs
set_input_delay {*}$fabric -min 0 $qm_inputs

set qm_outputs [get_ports {enq_ready deq_ready ret_valid ret_cell* ret_link* ret_mask*}]
set_output_delay {*}$fabric -max 420 $qm_outputs
set_output_delay {*}$fabric -min 0 $qm_outputs

# plan and status, registered at both ends
set top_inputs [get_ports {rst_n plan_load plan_write plan_write_group* plan_write_link* plan_write_mask* route_hold plan_close}]
set_input_delay {*}$fabric -max 450 $top_inputs
set_input_delay {*}$fabric -min 0 $top_inputs

set top_outputs [get_ports {init_done sweep_done enq_quiet drained}]
set_output_delay {*}$fabric -max 450 $top_outputs
set_output_delay {*}$fabric -min 0 $top_outputs

# scan chain ends
# scan ports carry data only in shift; the top's wire to its east edge takes the rest of the cycle
set_input_delay {*}$fabric -max 200 [get_ports scan_in*]
set_input_delay {*}$fabric -min 0 [get_ports scan_in*]
set_output_delay {*}$fabric -max 200 [get_ports scan_out*]
set_output_delay {*}$fabric -min 0 [get_ports scan_out*]
