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

# The queue-manager handshakes are gated with the synchronized reset. The slice's side has
# about 160 ps left after its own output budget, the reset's side a whole cycle, so each
# gate is kept beside its port. The boxes are small because the placer keeps every other
# cell out of a region, and the strip holds the port buffers.
set strip_top [expr {$strip - $::env(MACRO_ROWS_HALO_Y)}]
for {set slice 0} {$slice < 4} {incr slice} {
  set slice_west [lindex [slice_origin $slice] 0]
  foreach port {enq_ready deq_ready ret_valid} {
    set pin [lindex [[$slice_master findMTerm $port] getMPins] 0]
    set pin_x [expr {$slice_west + ([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0 / $dbu}]
    set gates {}
    foreach iterm [[[$block findBTerm qm${slice}_$port] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend gates [[$iterm getInst] getName]
      }
    }
    keep_in_region qm${slice}_$port $gates [expr {$pin_x - 1.5}] $south [expr {$pin_x + 1.5}] $strip_top
  }
}
