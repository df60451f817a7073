# block origins, shared by the macro and pin scripts
global layout_dbu slice_master map_master slice_width slice_height map_width map_height edge_space channel strip
set layout_dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set slice_master [[ord::get_db] findMaster lfe_slice]
set map_master [[ord::get_db] findMaster lfe_route_map]
set slice_width [expr {[$slice_master getWidth] / $layout_dbu}]
set slice_height [expr {[$slice_master getHeight] / $layout_dbu}]
set map_width [expr {[$map_master getWidth] / $layout_dbu}]
set map_height [expr {[$map_master getHeight] / $layout_dbu}]

set edge_space 10.0
set channel 12.0
set strip 5.0

proc slice_origin {index} {
  global edge_space slice_width channel strip
  return [list [expr {$edge_space + $index * ($slice_width + $channel)}] $strip]
}

proc map_origin {} {
  global slice_height channel strip map_width layout_dbu
  set die [[ord::get_db_block] getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $layout_dbu}]
  set pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / $layout_dbu}]
  set y [expr {floor(($strip + $slice_height + $channel) / $pitch) * $pitch}]
  return [list [expr {round(($centre - $map_width / 2.0) / 0.432) * 0.432}] $y]
}
