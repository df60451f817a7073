foreach name {MODE CORNER LIBS NETLISTS TOP PARASITICS SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat timing: $name is not given"
    exit 1
  }
}
set label "$::env(MODE) $::env(CORNER)"

foreach library $::env(LIBS) {
  read_liberty $library
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# parasitics by instance path, the top's own as "."
proc read_parasitics {path file} {
  if {$path eq "."} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}
foreach {path file} $::env(PARASITICS) {
  read_parasitics $path $file
}

# The port budgets count from the mean clock arrival once the tree is built, and a load set
# after the parasitics is timed wrongly until they are read again, so the top's are read twice.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach {path file} $::env(PARASITICS) {
  if {$path eq "."} {
    read_parasitics $path $file
  }
}

# the banks have a typical view only, so they take twice the derate
set banks [get_lib_cells -quiet */fakeram*]
if {[llength $banks]} {
  set_timing_derate -early 0.90 -cell_delay $banks
  set_timing_derate -late 1.10 -cell_delay $banks
}

# worst paths
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -digits 1

set failed 0
foreach {kind slack} [list setup $setup hold $hold] {
  if {$slack < 0} {
    set failed 1
  }
  puts [format "flat timing %s: worst %s slack %.1f ps" $label $kind $slack]
}
puts "flat timing $label: [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
