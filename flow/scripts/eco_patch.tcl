source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/eco_wires.tcl
load_design base.odb base.sdc
set ::clock_tree_built 1
source $::env(LFE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc is_fill {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match FILLER* $master] || [string match DECAP* $master]}]
}

proc is_state {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[$inst isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]}]
}

# one extraction, read for each corner, since a single read leaves the fast corner unannotated
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc report_slack {stage} {
  puts "eco: $stage setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    hold [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
    setup tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
}

# Scan inputs, and buffers that lead only to scan inputs or scan outputs (hold buffers on a chain
# among them), are left alone by functional edits.
proc is_scan_pin {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$output getNet] getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
    set loads 0
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        if {![is_scan_pin $load]} {
          return 0
        }
        incr loads
      }
    }
    return [expr {$loads > 0}]
  }
  return 0
}

# the next stage of a scan chain
proc scan_successor {inst} {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_scan_pin $iterm]} {
      return $iterm
    }
  }
  return {}
}

# timing of the base on its own extraction
define_process_corner -ext_model_index 0 X
extract
report_slack before
set base_setup [sta::format_time [sta::worst_slack_cmd max] 3]

global_route -start_incremental

# the edits
set added {}
set dropped {}
set flops {}
set touched {}
set freed {}
set handle [open $::env(ECO_EDITS)]
foreach line [split [read $handle] \n] {
  if {$line eq ""} {
    continue
  }
  set fields [lrange $line 1 end]
  switch [lindex $line 0] {
    flop {
      lassign $fields name master gate
      set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
      lappend added $inst
      lappend flops [list $inst $gate]
    }
    cell {
      lassign $fields name master
      lappend added [odb::dbInst_create $block [$db findMaster $master] $name]
    }
    net {
      odb::dbNet_create $block [lindex $fields 0]
    }
    pin {
      lassign $fields name pin net
      set net [find_net $net]
      [[find_inst $name] findITerm $pin] connect $net
      lappend touched $net
    }
    rewire {
      lassign $fields name pin net
      set iterm [[find_inst $name] findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      set net [find_net $net]
      $iterm connect $net
      lappend freed $old
      lappend touched $old $net
    }
    substitute {
      lassign $fields old net
      set old [find_net $old]
      set net [find_net $net]
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal] && ![is_scan_pin $iterm]} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      lappend freed $old
      lappend touched $old $net
    }
    remove {
      lappend dropped [find_inst [lindex $fields 0]]
    }
    port {
      lassign $fields port net
      set bterm [$block findBTerm $port]
      set old [$bterm getNet]
      $bterm disconnect
      set net [find_net $net]
      $bterm connect $net
      lappend freed $old
      lappend touched $old $net
    }
    default {
      error "eco: unknown edit $line"
    }
  }
}
close $handle

# A register that the patch drops leaves its chain: the stage before it feeds the one after it
# through an inverter, which keeps the chain's polarity.
foreach inst $dropped {
  set successor [scan_successor $inst]
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $successor} {
      error "eco: [$inst getName] is dropped but still read by [[$iterm getInst] getName]"
    }
  }
  set scan_in [[$inst findITerm SI] getNet]
  lappend freed [[$inst findITerm D] getNet]
  if {$successor ne {}} {
    $successor disconnect
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] eco_scan_bypass_[llength $added]]
    $inverter setLocation {*}[$inst getLocation]
    $inverter setPlacementStatus PLACED
    lappend added $inverter
    [$inverter findITerm A] connect $scan_in
    set net [odb::dbNet_create $block [$inverter getName]_y]
    [$inverter findITerm Y] connect $net
    $successor connect $net
    lappend touched $net $scan_in
  }
  puts "eco: dropped [$inst getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# dead logic behind the rewired pins
proc is_read {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed 0
while {[llength $freed] > 0} {
  set freed [lassign $freed net]
  if {[catch {$net getName}] || [is_read $net]} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || [is_state $driver]} {
    continue
  }
  set outputs {}
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  if {[llength [lmap output $outputs {expr {[is_read $output] ? 1 : [continue]}}]] > 0} {
    continue
  }
  puts "eco: swept [$driver getName] ([[$driver getMaster] getName])"
  odb::dbInst_destroy $driver
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  lappend freed {*}$inputs
  incr removed
}
puts "eco: [llength $added] cells added by the patch, $removed cells swept"

# first places: the middle of the placed cells each new cell connects to
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    # a wide net counts by its driver alone
    set others [$net getITerms]
    if {[llength $others] > 40} {
      set others [lmap other $others {expr {[$other isOutputSignal] ? $other : [continue]}}]
    }
    foreach other $others {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set centre [pin_centre $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
}

# new flops on the nearest leaf of their clock gate
proc is_added {inst} {
  return [dict exists $::new $inst]
}

proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return [string map {\\ {}} [$inst getName]]
      }
      set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
      if {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
    }
    set net $next
  }
  return ""
}

set new [dict create]
foreach inst $added {
  dict set new $inst 1
}
set sinks [dict create]
foreach inst [$block getInsts] {
  if {![is_added $inst] && [string match SDFH* [[$inst getMaster] getName]]} {
    set clock [$inst findITerm CLK]
    dict lappend sinks [clock_gate_of $clock] [list [$clock getNet] {*}[$inst getLocation]]
  }
}
foreach entry $flops {
  lassign $entry inst gate
  if {![dict exists $sinks $gate]} {
    error "eco: no register on clock gate $gate"
  }
  lassign [$inst getLocation] x y
  set best {}
  foreach sink [dict get $sinks $gate] {
    lassign $sink net sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  [$inst findITerm CLK] connect [lindex $best 0]
  lappend touched [lindex $best 0]
  puts "eco: [$inst getName] on [[lindex $best 0] getName]"
}

# New flops go into the chain after the nearest scan flop, one after the other. SDFH has only
# QN, so an odd count would turn the chain's polarity, and an inverter follows them then.
if {[llength $flops] > 0} {
  set xs {}
  set ys {}
  foreach entry $flops {
    lassign [[lindex $entry 0] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best {}
  foreach inst [$block getInsts] {
    if {[is_added $inst] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {($best eq {} || $distance < [lindex $best 1]) && [scan_successor $inst] ne {}} {
      set best [list $inst $distance]
    }
  }
  set previous [lindex $best 0]
  set successor [scan_successor $previous]
  set scan_enable [[$previous findITerm SE] getNet]
  set net [[$previous findITerm QN] getNet]
  $successor disconnect
  foreach entry $flops {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $scan_enable
    lappend touched $net
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops] % 2 == 1} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] eco_scan_inverter]
    $inverter setLocation {*}[[lindex $flops end 0] getLocation]
    $inverter setPlacementStatus PLACED
    lappend added $inverter
    dict set new $inverter 1
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block eco_scan_inverted]
    [$inverter findITerm Y] connect $net
  }
  $successor connect $net
  lappend touched $net $scan_enable
  puts "eco: [llength $flops] flops stitched after [$previous getName]"
}

# room for new cells: the fill around each of them is taken out
proc make_room {insts} {
  set site [[lindex [$::block getRows] 0] getSite]
  set half_width [expr {int(3.0 * $::dbu)}]
  set half_height [expr {2 * [$site getHeight]}]
  set width [expr {2 * $half_width}]
  set height [expr {2 * $half_height}]
  set near [dict create]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        dict lappend near [list [expr {$x / $width + $i}] [expr {$y / $height + $j}]] [list $x $y]
      }
    }
  }
  set removed 0
  foreach fill [$::block getInsts] {
    if {![is_fill $fill]} {
      continue
    }
    lassign [$fill getLocation] fill_x fill_y
    set key [list [expr {$fill_x / $width}] [expr {$fill_y / $height}]]
    if {![dict exists $near $key]} {
      continue
    }
    foreach place [dict get $near $key] {
      lassign $place x y
      if {abs($fill_x - $x) <= $half_width && abs($fill_y - $y) <= $half_height} {
        odb::dbInst_destroy $fill
        incr removed
        break
      }
    }
  }
  puts "eco: $removed fill cells taken out"
}

# New cells keep a free site on either side, since under held wiring they would otherwise ask
# for more M2 tracks beside R than there are, and their route would not close.

proc place_new {} {
  set new [dict create]
  foreach inst $::added {
    dict set new $inst 1
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set cells [get_cells [lmap inst $::added {$inst getName}]]
  set_placement_padding -instances $cells -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
# routes of the nets whose pins changed
proc reroute {} {
  set names {}
  foreach net [lsort -unique $::touched] {
    if {[catch {$net getName}]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend names [$net getName]
  }
  global_route -end_incremental
  route_held $names
  extract
  global_route -start_incremental
}

# A scratch session reads the patched DEF, holds every other net as special wiring and routes
# the named nets alone. Their new wiring is then copied back, so that no other wire of the
# database is ever rerouted.
proc route_held {names} {
  incr ::reroutes
  set stem $::env(RESULTS_DIR)/eco_route_$::reroutes
  set handle [open $stem.nets w]
  puts $handle [join $names \n]
  close $handle
  set ::env(ECO_PATCHED_DEF) $stem.patched.def
  set ::env(ECO_CHANGED_NETS) $stem.nets
  set ::env(ECO_ROUTED_DEF) $stem.routed.def

  # Held wiring over a new cell can leave one of its pins without access (DRT-0073), walled in
  # (DRT-9911), or too few tracks for its pins' wires. Such a cell is placed again on the nearest
  # other free site, and the route is tried again.
  for {set attempt 1} {1} {incr attempt} {
    write_def $stem.patched.def
    set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
      $::env(FLOW_DIR)/scripts/eco_route_changed.tcl |& tee $stem.log >@ stdout 2>@ stderr} message]
    if {!$failed} {
      break
    }
    set handle [open $stem.log]
    set log [read $handle]
    close $handle
    set blocked [lmap {line name} [regexp -all -inline -line {No access point for (\S+)/[^/\s]+ \(} $log] {set name}]
    foreach {line pins} [regexp -all -inline -line {pins are walled in by [^:]*: (.*)$} $log] {
      foreach pin [split [string map {, " "} $pins]] {
        if {[regexp {^(.+)/[^/]+$} $pin -> name]} {
          lappend blocked $name
        }
      }
    }
    foreach {line cells} [regexp -all -inline -line {^eco: cells under violations: (.*)$} $log] {
      lappend blocked {*}$cells
    }
    set blocked [lmap name [lsort -unique $blocked] {
      set inst [find_inst $name]
      expr {$inst ne "NULL" && [is_added $inst] ? $name : [continue]}
    }]
    if {[llength $blocked] == 0 || $attempt >= 20} {
      error "eco: scratch route failed: $message"
    }
    move_new_cells $blocked
  }
  foreach holder $::holders {
    odb::dbInst_destroy $holder
  }
  set ::holders {}

  set routes [def_routes $stem.routed.def]
  foreach name $names {
    if {![dict exists $routes $name]} {
      error "eco: $name is missing from the routed DEF"
    }
    encode_routes [$::block findNet $name] [dict get $routes $name]
  }
  puts "eco: wiring of [llength $names] nets taken from the scratch route"
}
set reroutes 0

# Each site that was tried keeps a locked copy of the cell until the route passes, so that no
# cell returns to it.
proc move_new_cells {names} {
  foreach name $names {
    set inst [find_inst $name]
    set holder [odb::dbInst_create $::block [$inst getMaster] eco_holder_[llength $::holders]]
    $holder setOrient [$inst getOrient]
    $holder setLocation {*}[$inst getLocation]
    $holder setPlacementStatus LOCKED
    lappend ::holders $holder
  }
  place_new
  puts "eco: [llength $names] new cells placed again: [join $names]"
}
set holders {}

# cells that a step added join the new ones, and their nets the rerouted ones
proc take_new {} {
  set taken {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::present $inst] && ![is_added $inst]} {
      lappend ::added $inst
      dict set ::new $inst 1
      lappend taken $inst
    }
  }
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend ::touched [$iterm getNet]
      }
    }
  }
  make_room $taken
  place_new
}

# Timing is repaired on the new cells alone: every other cell and net is held, and stays put.
proc hold_base {} {
  set ::held {}
  foreach inst [$::block getInsts] {
    if {[is_added $inst] || [is_fill $inst]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::held $inst
    }
  }
  set open [dict create]
  foreach net $::touched {
    if {![catch {$net getName}]} {
      dict set open $net 1
    }
  }
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set open [$iterm getNet] 1
      }
    }
  }
  set ::held_nets {}
  foreach net [$::block getNets] {
    if {![dict exists $open $net] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
      lappend ::held_nets $net
    }
  }
}

proc release_base {} {
  foreach inst [lsort -unique $::held] {
    $inst setDoNotTouch 0
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
}

set present [dict create]
foreach inst [$block getInsts] {
  dict set present $inst 1
}
make_room $added
place_new

# wide new nets buffered before they are routed
hold_base
estimate_parasitics -placement
repair_design
take_new
release_base
reroute
report_slack routed

# A base net that misses setup once new cells load it gives those loads a buffer of their own
# beside its driver, so that the base path sees about the load it had before. Under held wiring
# the new branches detour, so a net is isolated as soon as its driver has less slack than the
# base's worst path, or one of its pins is over its slew limit.
proc isolate_new_loads {} {
  set floor $::base_setup
  set steep [dict create]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      dict set steep $pin 1
    }
  }
  set new_loads [dict create]
  foreach inst $::added {
    if {[string match eco_isolation_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict lappend new_loads $net "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set count 0
  dict for {net pins} $new_loads {
    set driver {}
    set over 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
      if {[dict exists $steep "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]} {
        set over 1
      }
    }
    if {$driver eq {} || [is_added [$driver getInst]]} {
      continue
    }
    set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {[get_property $driver_pin slack_max] >= $floor && !$over} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    incr ::isolated
    incr count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pins] \
      -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] \
      -buffer_name eco_isolation_$::isolated -net_name eco_isolation_$::isolated
    lappend ::touched $net
  }
  puts "eco: $count base nets isolated from their new loads"
  return $count
}
set isolated 0
isolate_new_loads
take_new

hold_base
repair_timing -setup -skip_pin_swap -skip_cell_moves
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
take_new
release_base
reroute
report_slack repaired

# each route under held wiring can lengthen other new branches, so isolation is checked again
for {set round 1} {$round <= 3 && [isolate_new_loads] > 0} {incr round} {
  take_new
  reroute
  report_slack "isolated ($round)"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "eco: [llength $added] cells added in all"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
