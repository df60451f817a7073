source $::env(FLOW_DIR)/scripts/pin_rows.tcl

lassign [die_size] width height
set centre [expr {$width / 2.0}]
set map [[ord::get_db] findMaster fakeram_256x128]
set map_bottom [expr {$height - 1.08 - [$map getHeight] / double($pin_dbu) - $::env(MACRO_ROWS_HALO_Y)}]

# clock, reset and load stream at the south centre, where the top's spine arrives
place_pin_at clk M5 south $centre
place_pin_row [bus_pins rst_n load_valid load_group load_bucket] M5 south [expr {$centre - 4.0}] [expr {$centre + 4.0}]

# plan results south, toward the slices
set masks [bus_pins plan_beat_mask]
place_pin_row [concat [bus_pins stranded plan_valid plan_more plan_beat plan_beat_group plan_beat_link] \
                      [lrange $masks 0 63]] \
  M5 south 1.0 [expr {$centre - 4.0}]
place_pin_row [lrange $masks 64 127] M5 south [expr {$centre + 4.0}] [expr {$width - 1.0}]

# link state and plan request north, under the top's capture and sequencer
place_pin_row [bus_pins plan_start plan_replan plan_links link_up] M5 north 1.0 [expr {$width - 1.0}]

# table port west, under the map bank
place_pin_row [bus_pins tbl_valid tbl_write tbl_region tbl_row tbl_word tbl_wdata tbl_done tbl_rdata] \
  M4 west 1.5 $map_bottom

# chains are bands from south to north, each with its ends at the east edge
place_pin_at scan_en M6 east [expr {$height / 2.0}]
set chains [llength [bus_pins scan_in]]
set band [expr {($height - 2.0) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set middle [expr {1.0 + ($chain + 0.5) * $band}]
  place_pin_at "scan_in\[$chain\]" M6 east [expr {$middle - 0.5}]
  place_pin_at "scan_out\[$chain\]" M6 east [expr {$middle + 0.5}]
}
