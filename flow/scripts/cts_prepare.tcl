# the flow sources this inside a procedure
global bank_clocks

source $::env(FLOW_DIR)/scripts/eco_room.tcl

# clock wires are estimated on M5 (19 ohm/um) instead of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# The tree builder would give the banks a macro tree of their own, clocked far ahead of
# the registers. Their clock pins leave the clock net here and join the register tree
# once it is built. Partitions stay on the net, since their timing views carry their own
# tree's insertion delay, which the tree builder balances.
set bank_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || ![string match fakeram* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend bank_clocks [$inst getName]
  $pin disconnect
}
puts "cts: [llength $bank_clocks] bank clock pins taken off the clock net"
