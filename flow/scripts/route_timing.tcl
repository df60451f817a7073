source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# one extraction, read for each corner, since a single read leaves the fast corner unannotated
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef -corner slow $spef
read_spef -corner fast $spef

# worst setup and hold over both corners
set report $::env(REPORTS_DIR)/route_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# register latency and skew at each corner, macros and clock gates left out
foreach corner {slow fast} {
  set latencies {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$corner eq "fast"} {
      set arrival [get_property $pin arrival_min_rise]
    }
    if {$arrival < 1e6 && $arrival > -1e6} {
      lappend latencies $arrival
    }
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts [format "latency %s %.1f to %.1f ps, skew %.1f" $corner $low $high [expr {$high - $low}]]
}
report_checks -path_delay max -fields {slew cap fanout} >> $report
report_checks -path_delay min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
