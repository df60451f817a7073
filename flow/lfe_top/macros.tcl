source $::env(FLOW_DIR)/lfe_top/layout.tcl
set block [ord::get_db_block]

# slices in a row on the south edge, route map unit centred above them
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    lfe_slice {
      if {![regexp {([0-9]+)$} $name -> index]} {
        error "slice $name has no index in its name"
      }
      place_macro -macro_name $name -location [slice_origin $index] -orientation R0
      $inst setPlacementStatus FIRM
    }
    lfe_route_map {
      # place_macro puts the block's M4 pins on tracks, which can lift it a pitch into the channel
      lassign [map_origin] x y
      set pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / $layout_dbu}]
      set highest [expr {round(($strip + $slice_height + $channel) * $layout_dbu)}]
      place_macro -macro_name $name -location [list $x $y] -orientation R0
      while {[lindex [$inst getLocation] 1] > $highest} {
        set y [expr {$y - $pitch}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation R0
      }
      $inst setPlacementStatus FIRM
    }
  }
}

source $::env(FLOW_DIR)/lfe_top/regions.tcl
