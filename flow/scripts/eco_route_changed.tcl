source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/scripts/eco_wires.tcl

# the patched layout, read from its DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_def $::env(ECO_PATCHED_DEF)
set ::clock_tree_built 1
source $::env(LFE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set changed [dict create]
set handle [open $::env(ECO_CHANGED_NETS)]
foreach name [split [read $handle] \n] {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $handle

# Every other signal and clock net is held as special wiring, since the router moves regular
# wires, fixed ones and those under dont_touch alike to make way.
set routes [def_routes $::env(ECO_PATCHED_DEF)]
set held 0
set routing 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $changed $name]} {
    dict unset routes $name
    incr routing
    continue
  }
  set paths {}
  if {[dict exists $routes $name]} {
    set paths [dict get $routes $name]
    dict unset routes $name
  }
  special_routes $net $paths
  incr held
}
dict for {name paths} $routes {
  if {$paths ne {}} {
    error "eco: wiring of $name in the patched DEF matches no net"
  }
}
if {$routing != [dict size $changed]} {
  error "eco: [expr {[dict size $changed] - $routing}] changed nets missing from the patched DEF"
}
puts "eco: $routing nets to route, $held held as special wiring"

# the changed nets alone
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set handle [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set report [read $handle]
close $handle
set violations [regexp -all -line {^violation type} $report]
if {$violations > 0} {
  # cells under the markers on the low layers, for the caller to place again
  set dbu [$block getDbUnitsPerMicron]
  set markers {}
  foreach {line x1 y1 x2 y2 layer} [regexp -all -inline -line \
      {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $report] {
    if {$layer in {M1 V1 M2 V2}} {
      lappend markers [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
  }
  set under {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set right [$box xMax]
    set top [$box yMax]
    foreach marker $markers {
      lassign $marker x1 y1 x2 y2
      if {$x1 <= $right && $x2 >= $left && $y1 <= $top && $y2 >= $bottom} {
        lappend under [$inst getName]
        break
      }
    }
  }
  puts "eco: cells under violations: [join $under]"
  error "eco: $violations violations left by the route of the changed nets"
}
write_def $::env(ECO_ROUTED_DEF)
