# the flow sources this inside a procedure
global bank_clocks
source $::env(FLOW_DIR)/scripts/bank_clocks.tcl

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(LFE_SDC)
estimate_parasitics -placement
source $::env(FLOW_DIR)/scripts/port_balance.tcl
repair_timing_helper

source $::env(FLOW_DIR)/scripts/eco_room.tcl
detailed_placement
estimate_parasitics -placement

# latency and skew of the registers, and how far ahead of them each bank is clocked
set latencies [register_latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "cts: register latency %.1f to %.1f ps at the slow corner, mean %.1f, skew %.1f" \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $mean \
  [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
foreach name $bank_clocks {
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  puts [format "cts: %s clocked %.1f ps before the mean register" $name [expr {$mean - $arrival}]]
}
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
