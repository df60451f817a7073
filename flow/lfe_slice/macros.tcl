set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# residue banks by the index in their instance names
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
      error "residue bank [$inst getName] has no bank index in its name"
    }
    lappend banks [list $index $inst]
  }
}
if {[llength $banks] != 4} {
  error "expected 4 residue banks, found [llength $banks]"
}

set ram_width [expr {[[[lindex $banks 0 1] getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[[lindex $banks 0 1] getMaster] getHeight] / double($dbu)}]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu) - $ram_width}]
set south [expr {[$core yMin] / double($dbu)}]
set pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set north [expr {floor(([$core yMax] / double($dbu) - $ram_height) / $pitch) * $pitch}]

# banks 0 and 1 west with pins east, banks 2 and 3 east with pins west
foreach bank [lsort -integer -index 0 $banks] {
  lassign $bank index inst
  switch $index {
    0 { set location [list $west $south]; set orient MY }
    1 { set location [list $west $north]; set orient MY }
    2 { set location [list $east $south]; set orient R0 }
    3 { set location [list $east $north]; set orient R0 }
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orient
  $inst setPlacementStatus FIRM
}
