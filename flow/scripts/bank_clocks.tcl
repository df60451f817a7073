# the flow sources this inside a procedure
global bank_clocks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# registers of the fabric clock only, since the reference clock's land about 100 ps after its pin
proc register_latencies {} {
  set latencies {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master getType] ne "BLOCK" && $arrival < 1e6 && $arrival > -1e6} {
      lappend latencies $arrival
    }
  }
  return $latencies
}
set latencies [register_latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

# nets reached from the clock port through buffers alone
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![ungated $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set arrival [get_property [get_pins [$driver getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      lassign [$driver getLocation] x y
      lappend taps [list $net $arrival $x $y]
    }
  }
}

# Each bank is clocked about 50 ps before the registers that feed it, which meets its 50 ps
# input hold and lengthens the read path. A buffer beside its clock pin is fed from the
# tree net that brings the pin nearest that time. The nearest nets are ranked by their
# driver's arrival and 1 ps/um of wire, and the best few are timed on the pin.
set early 50.0
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach name $bank_clocks {
  set bank [$block findInst $name]
  set pin [$bank findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set side [expr {[$bank getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * 2 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  set local [odb::dbNet_create $block ${name}_clock]
  $local setSigType CLOCK
  [$buffer findITerm Y] connect $local
  $pin connect $local
  set input [$buffer findITerm A]

  set ranked {}
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    lappend ranked [list $net [expr {abs($mean - $early - 15.0 - $arrival - $distance)}]]
  }
  set best {}
  foreach entry [lrange [lsort -real -index 1 $ranked] 0 11] {
    set net [lindex $entry 0]
    $input connect $net
    estimate_parasitics -placement
    set error [expr {abs($mean - $early - [get_property [get_pins $name/clk] arrival_max_rise])}]
    $input disconnect
    if {$best eq {} || $error < [lindex $best 1]} {
      set best [list $net $error]
    }
  }
  $input connect [lindex $best 0]
  estimate_parasitics -placement
  puts [format "cts: %s from %s, %.1f ps before the mean register" $name [[lindex $best 0] getName] \
    [expr {$mean - [get_property [get_pins $name/clk] arrival_max_rise]}]]
}

global_connect
