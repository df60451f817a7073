set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu)}]
set pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set north [expr {floor([$core yMax] / double($dbu) / $pitch) * $pitch}]

set reach {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set map $inst }
    fakeram7_128x64 {
      if {![regexp {([0-9]+)[^0-9]*$} [regsub {u_macro$} [$inst getName] {}] -> index]} {
        error "reachability bank [$inst getName] has no index in its name"
      }
      lappend reach [list $index $inst]
    }
  }
}
if {[llength $reach] != 3} {
  error "expected 3 reachability banks, found [llength $reach]"
}

# map bank at the west edge, pins east, flush north so that rows pass under it
set height [expr {[[$map getMaster] getHeight] / double($dbu)}]
place_macro -macro_name [$map getName] -location [list $west [expr {$north - $height}]] -orientation MY
$map setPlacementStatus FIRM

# Reachability banks are stacked at the east edge, pins west, bank 0 on top. They stand
# 20 M4 pitches apart, because a wire to a pin at the foot of one bank broke the M4
# spacing to the bank below where they abutted.
set top $north
set gap [expr {20 * $pitch}]
foreach bank [lsort -integer -index 0 $reach] {
  set inst [lindex $bank 1]
  set master [$inst getMaster]
  if {$top != $north} {
    set top [expr {$top - $gap}]
  }
  set top [expr {$top - [$master getHeight] / double($dbu)}]
  set x [expr {[$core xMax] / double($dbu) - [$master getWidth] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $top] -orientation R0
  $inst setPlacementStatus FIRM
}
