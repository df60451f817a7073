# Hold pads beyond need. The global route stage's hold repair puts several pads on a path that
# its estimate reads short: on route-04's top it took u_sequencer.plan_write_mask[77] from
# +2.6 to +53.6 ps on its own estimate, against a margin of 15 ps (route-05). After the repair,
# each pad that the stage placed is taken out in turn where the worst hold path through it keeps
# the margin at both corners without it, on the same estimate. A pad taken out only shortens
# paths, so no setup path loses. Pads of earlier stages are left as they are.
# the flow sources this inside a procedure
global grt_pads_before
if {![info exists grt_pads_before]} {
  error "hold trim: the pre-route hook did not list the pads before the repair"
}
set margin $::env(HOLD_SLACK_MARGIN)

# delay of a pad and the slack of the worst hold path through it, at one corner
proc pad_delay_slack {name corner} {
  set path [find_timing_paths -path_delay min -corner $corner -through [get_pins $name/Y]]
  if {[llength $path] == 0} {
    return {}
  }
  set input ""
  set output ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq "$name/A"} {
      set input [get_property $point arrival]
    } elseif {$pin eq "$name/Y"} {
      set output [get_property $point arrival]
    }
  }
  if {$input eq "" || $output eq ""} {
    error "hold trim: the worst hold path through $name does not pass its pins"
  }
  return [list [expr {$output - $input}] [get_property $path slack]]
}

set known [dict create]
foreach name $grt_pads_before {
  dict set known $name 1
}
set pads {}
foreach cell [get_cells -quiet hold*] {
  set name [get_full_name $cell]
  if {![dict exists $known $name]} {
    lappend pads $name
  }
}

global_route -start_incremental
set removed 0
set kept 0
foreach name [lsort -dictionary -decreasing $pads] {
  set spare 1
  foreach corner {fast slow} {
    set found [pad_delay_slack $name $corner]
    if {$found eq ""} {
      set spare 0
      break
    }
    lassign $found delay slack
    if {$slack - $delay < $margin} {
      set spare 0
      break
    }
  }
  if {!$spare} {
    incr kept
    continue
  }
  # remove_buffers with no cell named would take every buffer out
  if {[llength [get_cells -quiet $name]] != 1} {
    error "hold trim: $name is not one cell"
  }
  remove_buffers $name
  incr removed
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_trim.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
puts "hold trim: [llength $pads] pads placed at global routing, $removed taken out, $kept kept"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
