source $::env(FLOW_DIR)/scripts/pin_rows.tcl
source $::env(FLOW_DIR)/lfe_top/layout.tcl

lassign [die_size] width height
set centre [expr {$width / 2.0}]
lassign [map_origin] map_x map_y

# pin x of a slice port, from the block's own pin
proc slice_pin_x {port} {
  global slice_master layout_dbu
  set box [[lindex [[$slice_master findMTerm $port] getMPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $layout_dbu}]
}

# queue manager ports straight under their slice's pins
set qm_ports [bus_pins qm0_enq_valid qm0_enq_ready qm0_enq_cell qm0_enq_mask \
                       qm0_deq_valid qm0_deq_ready qm0_deq_cell qm0_deq_mask \
                       qm0_ret_valid qm0_ret_ready qm0_ret_cell qm0_ret_link qm0_ret_mask]
for {set slice 0} {$slice < 4} {incr slice} {
  set slice_x [lindex [slice_origin $slice] 0]
  foreach port $qm_ports {
    set inner [string range $port 4 end]
    place_pin_at "qm${slice}_$inner" M5 south [expr {$slice_x + [slice_pin_x $inner]}]
  }
}

# route port, load stream, clock and reset in the channel between slices 1 and 2
set spine [expr {[lindex [slice_origin 2] 0] - $channel / 2.0}]
place_pin_at clk M5 south $spine
place_pin_at rst_n M5 south [expr {$spine + 0.5}]
place_pin_row [bus_pins qm_route_mask] M7 south [expr {$spine - 5.5}] [expr {$spine + 5.5}]
place_pin_row [bus_pins qm_route_valid qm_route_ready qm_route_link load_valid load_group load_bucket] \
  M5 south [expr {$spine - 5.5}] [expr {$spine + 5.5}]

# link-down inputs and the reference clock on the north edge
place_pin_at ref_clk M5 north $centre
place_pin_at ref_rst_n M5 north [expr {$centre + 0.5}]
set links [bus_pins link_down]
place_pin_row [lrange $links 0 95] M5 north $edge_space [expr {$map_x - $channel}]
place_pin_row [lrange $links 96 191] M5 north [expr {$map_x + $map_width + $channel}] [expr {$width - $edge_space}]

# AHB-Lite on the west edge of the band beside the route map unit
place_pin_row [bus_pins ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready \
                        ahb_hreadyout ahb_hresp ahb_hrdata] \
  M4 west $map_y [expr {$map_y + $map_height}]

# scan and test on the east edge; the top's own chains in the band, the slices' below
set scan_in [bus_pins scan_in]
set scan_out [bus_pins scan_out]
place_pin_row [list test_mode scan_en] M4 east [expr {$map_y - 6.0}] [expr {$map_y - 2.0}]
set own [expr {[llength $scan_in] - 56}]
set band [expr {($map_height - 2.0) / $own}]
for {set chain 0} {$chain < $own} {incr chain} {
  set middle [expr {$map_y + 1.0 + ($chain + 0.5) * $band}]
  place_pin_at [lindex $scan_in [expr {56 + $chain}]] M4 east [expr {$middle - 0.5}]
  place_pin_at [lindex $scan_out [expr {56 + $chain}]] M4 east [expr {$middle + 0.5}]
}
set partition_scan {}
for {set chain 0} {$chain < 56} {incr chain} {
  lappend partition_scan [lindex $scan_in $chain] [lindex $scan_out $chain]
}
place_pin_row $partition_scan M4 east [expr {$strip + 2.0}] [expr {$strip + $slice_height - 2.0}]
