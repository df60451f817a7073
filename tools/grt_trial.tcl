# Settings of a trial of the global route stage, sourced before global routing in place of
# flow/scripts/eco_room.tcl (tools/grt_trial.sh).
source $::env(FLOW_DIR)/scripts/eco_room.tcl

# the router's repair cures nets into or over hardened blocks against noise unless told
if {[info exists ::env(TRIAL_CURES)] && $::env(TRIAL_CURES) eq "0"} {
  set_signoff_parts -noise_cures 0
  puts "trial: noise cures off"
}

if {[info exists ::env(TRIAL_LAYER_NETS)] && $::env(TRIAL_LAYER_NETS) ne ""} {
  set file [open $::env(TRIAL_LAYER_NETS)]
  set names [lsearch -all -inline -not [split [read $file] "\n"] {}]
  close $file
  set nets [get_nets $names]
  set_net_routing -layers M5-M7 $nets
  puts "trial: [llength $nets] nets on M5-M7"
}
