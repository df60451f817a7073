# Hold endpoints under the flow's margin at the top's global route stage, before and after its
# repair, by the unit that holds the endpoint: sourced as the stage's pre-route hook by
# tools/grt_trial.sh (TRIAL_TCL), after the top's own pre-route hook. PROBE_REPAIR = combined
# repairs setup and hold in one call, as the stock stage does, or apart (setup, then hold).
# PROBE_REROUTE = 1 routes once more before the repair, as the stock stage does after the hook;
# without it the repair runs on the hook's route. It stops the stage once it has counted.
foreach name {PROBE_REPAIR HOLD_SLACK_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "grt hold probe: $name is not given"
    exit 1
  }
}
if {$::env(PROBE_REPAIR) ni {combined apart}} {
  puts "grt hold probe: PROBE_REPAIR is $::env(PROBE_REPAIR), not combined or apart"
  exit 1
}
source $::env(FLOW_DIR)/scripts/grt_prepare.tcl

proc probe_count {tag} {
  foreach corner {fast slow} {
    set units [dict create]
    set total 0
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)] {
      set name [get_full_name [get_property $path endpoint]]
      regsub {[\[.$/].*} $name {} unit
      dict incr units $unit
      incr total
    }
    puts "grt hold probe: $tag, $corner corner: $total endpoints under $::env(HOLD_SLACK_MARGIN) ps ($units)"
  }
}

# one path of the plan beat, from the route map unit to a register behind the sequencer's write gate
proc probe_path {tag} {
  set pin [get_pins -quiet {u_sequencer.plan_write_mask[77]$_DFF_P_/D}]
  if {[llength $pin] == 0} {
    return
  }
  set path [find_timing_paths -path_delay min -corner fast -to $pin]
  puts [format "grt hold probe: %s, plan_write_mask\[77\] at the fast corner: hold %.1f ps, data arrival %.1f ps, required %.1f ps" \
    $tag [get_property $path slack] [get_property $path arrival] [get_property $path required]]
}

proc probe_buffers {tag} {
  set count [llength [get_cells -quiet hold*]]
  puts "grt hold probe: $tag, $count hold buffers in the design"
}

probe_count start
probe_path start
probe_buffers start
# the stock stage routes once more after its pre-route hook, which has already routed once
if {[info exists ::env(PROBE_REROUTE)] && $::env(PROBE_REROUTE) eq "1"} {
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  probe_count "routed again"
  probe_path "routed again"
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
probe_count "after design repair"
set before [get_cells -quiet hold*]
if {$::env(PROBE_REPAIR) eq "combined"} {
  repair_timing_helper
} else {
  repair_timing_helper -setup
  probe_count "after setup repair"
  repair_timing_helper -hold
}
probe_count "after $::env(PROBE_REPAIR) repair"
probe_buffers "after $::env(PROBE_REPAIR) repair"

# where the new hold buffers went: the unit of each endpoint that they now drive
set known [dict create]
foreach cell $before {
  dict set known [get_full_name $cell] 1
}
set units [dict create]
foreach cell [get_cells -quiet hold*] {
  if {[dict exists $known [get_full_name $cell]]} {
    continue
  }
  set pin [get_pins [get_full_name $cell]/Y]
  foreach end [get_fanout -from $pin -endpoints_only] {
    set name [get_full_name $end]
    regsub {[\[.$/].*} $name {} unit
    dict incr units $unit
    break
  }
}
puts "grt hold probe: new hold buffers by the unit of their first endpoint: $units"
exit
