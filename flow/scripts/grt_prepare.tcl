source $::env(FLOW_DIR)/scripts/eco_room.tcl

# the router's own settings, where the project has any
if {[info exists ::env(PNR_SETTINGS_TCL)]} {
  source $::env(PNR_SETTINGS_TCL)
}

# Port budgets count from the registers' mean clock arrival, which the constraints look up when
# they are read. The clock tree stage read them on placement estimates, which put the mean
# about 10 ps early at the fast corner, so they are read again on a first global route.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(LFE_SDC)
set_propagated_clock [all_clocks]

# the hold pads that the clock tree stage placed, which flow/scripts/hold_trim.tcl leaves alone
global grt_pads_before
set grt_pads_before {}
foreach cell [get_cells -quiet hold*] {
  lappend grt_pads_before [get_full_name $cell]
}
