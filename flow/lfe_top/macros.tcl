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
      place_macro -macro_name $name -location [map_origin] -orientation R0
      $inst setPlacementStatus FIRM
    }
  }
}

source $::env(FLOW_DIR)/lfe_top/regions.tcl
