# Registers named in ECO_ROOM_CELLS keep three free sites on their left and two on their
# right, about 15% of the row around them, so that a later patch can land beside them.
if {[info exists ::env(ECO_ROOM_CELLS)] && $::env(ECO_ROOM_CELLS) ne ""} {
  set room {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::env(ECO_ROOM_CELLS) {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend room [$inst getName]
        break
      }
    }
  }
  if {[llength $room] == 0} {
    error "no cell matches ECO_ROOM_CELLS"
  }
  set_placement_padding -instances [get_cells $room] -left 3 -right 2
  puts "eco room: [llength $room] cells padded"
}
