source $::env(FLOW_DIR)/scripts/pin_rows.tcl

lassign [die_size] width height
set ram [[ord::get_db] findMaster fakeram_256x128]
set ram_width [expr {[$ram getWidth] / double($pin_dbu)}]
set halo $::env(MACRO_ROWS_HALO_X)
set core [$pin_block getCoreArea]
set channel_west [expr {[$core xMin] / double($pin_dbu) + $ram_width + $halo}]
set channel_east [expr {[$core xMax] / double($pin_dbu) - $ram_width - $halo}]
set centre [expr {$width / 2.0}]

# queue manager ports under the channel, in the order of the top's strip
place_pin_row [bus_pins enq_valid enq_ready enq_cell enq_mask \
                        deq_valid deq_ready deq_cell deq_mask \
                        ret_valid ret_ready ret_cell ret_link ret_mask] \
  M5 south $channel_west $channel_east

# clock at the north-edge centre
place_pin_at clk M5 north $centre
place_pin_at scan_en M5 north [expr {$centre + 1.0}]
place_pin_at rst_n M5 north [expr {$centre - 1.0}]

# each chain runs down and back up its own strip of the channel, so both ends sit above it
set chains [llength [bus_pins scan_in]]
set strip [expr {($channel_east - $channel_west) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set middle [expr {$channel_west + ($chain + 0.5) * $strip}]
  place_pin_at "scan_in\[$chain\]" M5 north [expr {$middle - 0.5}]
  place_pin_at "scan_out\[$chain\]" M5 north [expr {$middle + 0.5}]
}

# plan in, status out
set masks [bus_pins plan_write_mask]
place_pin_row [concat [lrange $masks 0 63] [bus_pins plan_write_link plan_write_group plan_write] \
                      plan_load route_hold plan_close] \
  M5 north 1.0 [expr {$centre - 0.3}]
place_pin_row [concat init_done sweep_done enq_quiet drained [lrange $masks 64 127]] \
  M5 north [expr {$centre + 0.3}] [expr {$width - 1.0}]
