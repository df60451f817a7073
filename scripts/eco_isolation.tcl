# Slack and slew of the base nets that the ECO isolated from their new loads, and the worst
# paths of the slice, on a database and extraction that sign-off wrote, one corner a session.
# Usage: openroad -exit -no_init eco_isolation.tcl with ODB, SPEF, CORNER (slow or fast), SDC and
# PLATFORM_DIR set, and NETS optionally.

suppress_message STA 1212
suppress_message STA 1122
read_db $::env(ODB)
set platform $::env(PLATFORM_DIR)
set corner [dict get {slow SS fast FF} $::env(CORNER)]
foreach vt {RVT LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2201*.lib* \
                     $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

set side [dict get {slow max fast min} $::env(CORNER)]
# the nets are those in front of the isolation buffers, or those named in NETS for a layout
# without them
if {[info exists ::env(NETS)]} {
  set nets [get_nets $::env(NETS)]
} else {
  set nets [lmap buffer [get_cells eco_isolation_*] {
    get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]
  }]
}
if {[llength $nets] == 0} {
  puts "eco_isolation: FAIL no isolated net found"
  exit 1
}

# one line a net: its driver's slack, and the worst slew over its pins
puts "eco_isolation: net driver slack_ps worst_slew_ps"
foreach net $nets {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "eco_isolation: FAIL [get_full_name $net] has [llength $driver] drivers"
    exit 1
  }
  set worst_slew 0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_$side]
    if {$slew > $worst_slew} {
      set worst_slew $slew
    }
  }
  puts [format "eco_isolation: %s %s %.4f %.4f" [get_full_name $net] [get_full_name $driver] \
    [get_property $driver slack_$side] $worst_slew]
}

report_checks -path_delay $side -format full_clock_expanded -digits 1 -fields {slew cap fanout}
report_worst_slack -$side -digits 4
report_check_types -max_slew -violators -digits 4
