# Paths through the hold buffers of a routed top at one corner: every endpoint behind a
# hold* buffer gets its worst hold path, and at the slow corner its worst setup path too.
foreach name {CORNER LIBS ODB SPEF SDC OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold paths: $name is not given"
    exit 1
  }
}
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# budgets count from the mean arrival once the tree is built, and a load set after the
# parasitics is timed wrongly until they are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set ends [dict create]
foreach inst [get_cells hold*] {
  foreach pin [get_fanout -from [get_pins [get_full_name $inst]/Y] -endpoints_only] {
    dict set ends [get_full_name $pin] $pin
  }
}
set endpoints [dict values $ends]
puts "hold paths: [llength [get_cells hold*]] hold buffers before [llength $endpoints] endpoints"

# a written SDC keeps the reference pins that it was given, and has no means
if {[info commands mean_clock_arrival] ne ""} {
  set output [open $::env(OUTPUT)/mean_$::env(CORNER).txt w]
  puts $output [format "mean clk %.2f" [mean_clock_arrival clk]]
  puts $output [format "mean ref_clk %.2f" [mean_clock_arrival ref_clk]]
  close $output
}

report_checks -path_delay min -to $endpoints -group_path_count 100000 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 2 > $::env(OUTPUT)/hold_$::env(CORNER).rpt
if {$::env(CORNER) eq "slow"} {
  report_checks -path_delay max -to $endpoints -group_path_count 100000 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 2 > $::env(OUTPUT)/setup_$::env(CORNER).rpt
  report_checks -path_delay max -from [get_ports ahb_hwdata*] -to u_ahb.enable* -format full_clock_expanded \
    -fields {slew cap} -digits 1 > $::env(OUTPUT)/ahb_enable_$::env(CORNER).rpt
}
report_checks -path_delay min -from [get_ports ahb_hwdata*] -to u_ahb.enable* -format full_clock_expanded \
  -fields {slew cap} -digits 1 > $::env(OUTPUT)/ahb_enable_hold_$::env(CORNER).rpt
