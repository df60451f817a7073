# Registers of two interfaces are kept beside their pins, because each spends more than
# half the cycle outside: the AHB slave (510 ps) in the west band and the route port
# (380 ps) at the foot of the spine between slices 1 and 2.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [map_origin] map_x map_y

proc keep_in_region {name patterns x_low y_low x_high y_high} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "no cell matches $patterns for region $name"
  }
  puts "regions: $members cells in $name"
}

set west [expr {[$core xMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]
keep_in_region ahb_west u_ahb.* $west $map_y [expr {$west + 30.0}] $north

set spine_west [expr {[lindex [slice_origin 1] 0] + $slice_width}]
set spine_east [lindex [slice_origin 2] 0]
set south [expr {[$core yMin] / double($dbu)}]
keep_in_region route_port {u_sequencer.route_mask* u_sequencer.route_link* u_sequencer.route_valid*} $spine_west $south $spine_east [expr {$south + 60.0}]
