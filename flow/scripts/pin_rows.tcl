# the flow sources this inside a procedure
global pin_block pin_dbu pin_taken
set pin_block [ord::get_db_block]
set pin_dbu [$pin_block getDbUnitsPerMicron]
set pin_taken [dict create]

# bits of each named bus in ascending index, scalars as they are
proc bus_pins {args} {
  global pin_block
  set pins {}
  foreach base $args {
    set bits {}
    foreach bterm [$pin_block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list -1 $name]
      } elseif {[regexp "^${base}\\\[(\\d+)\\\]\$" $name -> index]} {
        lappend bits [list $index $name]
      }
    }
    if {[llength $bits] == 0} {
      error "no port named $base"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend pins [lindex $bit 1]
    }
  }
  return $pins
}

proc edge_tracks {layer edge from to} {
  global pin_block pin_dbu pin_taken
  set grid [$pin_block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    set coords [$grid getGridX]
  } else {
    set coords [$grid getGridY]
  }
  set low [expr {round($from * $pin_dbu)}]
  set high [expr {round($to * $pin_dbu)}]
  set free {}
  foreach coord $coords {
    if {$coord >= $low && $coord <= $high && ![dict exists $pin_taken $layer,$edge,$coord]} {
      lappend free $coord
    }
  }
  return $free
}

proc put_pin {name layer edge coord} {
  global pin_block pin_dbu pin_taken
  set die [$pin_block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double($pin_dbu)}]
  set depth 0.4
  set at [expr {$coord / double($pin_dbu)}]
  switch $edge {
    north { set location [list $at [expr {[$die yMax] / double($pin_dbu)}]]; set size [list $width $depth] }
    south { set location [list $at [expr {[$die yMin] / double($pin_dbu)}]]; set size [list $width $depth] }
    east  { set location [list [expr {[$die xMax] / double($pin_dbu)}] $at]; set size [list $depth $width] }
    west  { set location [list [expr {[$die xMin] / double($pin_dbu)}] $at]; set size [list $depth $width] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  dict set pin_taken $layer,$edge,$coord 1
}

# one pin on the free track nearest a point
proc place_pin_at {name layer edge at} {
  global pin_dbu
  set best {}
  foreach coord [edge_tracks $layer $edge [expr {$at - 2.0}] [expr {$at + 2.0}]] {
    set distance [expr {abs($coord - $at * $pin_dbu)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $coord $distance]
    }
  }
  if {$best eq {}} {
    error "no free $layer track for $name near $at"
  }
  put_pin $name $layer $edge [lindex $best 0]
}

# pins spread evenly over the free tracks of an edge segment, in list order
proc place_pin_row {pins layer edge from to} {
  set tracks [edge_tracks $layer $edge $from $to]
  set count [llength $pins]
  if {$count > [llength $tracks]} {
    error "$count pins do not fit on [llength $tracks] $layer tracks of the $edge edge from $from to $to"
  }
  set step [expr {double([llength $tracks]) / $count}]
  set index 0
  foreach pin $pins {
    put_pin $pin $layer $edge [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    incr index
  }
}

proc die_size {} {
  global pin_block pin_dbu
  set die [$pin_block getDieArea]
  return [list [expr {[$die dx] / double($pin_dbu)}] [expr {[$die dy] / double($pin_dbu)}]]
}
