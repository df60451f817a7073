source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# setup is judged at the slow corner, where the worst and total are also taken
set report $::env(REPORTS_DIR)/place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -corner slow -path_delay max -group_path_count 20 -format end >> $report
report_checks -corner slow -path_delay max -fields {slew cap fanout} >> $report

# the tool's own triage, where it has one
if {[info exists ::env(TIMING_TRIAGE_TCL)]} {
  source $::env(TIMING_TRIAGE_TCL)
}
