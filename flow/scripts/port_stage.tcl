# The drivers of the ports in PORT_STAGE_OUTPUTS move beside their pins and take
# PORT_STAGE_CELL, so that the level above sees a strong driver right at the pin. The
# placer puts them beside the logic that feeds them, up to 120 um of wire from the pin,
# and that wire then sets the slew in the level's timing view. The wire from the logic to
# the driver is left to repair_design, which follows.
if {![info exists ::env(PORT_STAGE_OUTPUTS)] || $::env(PORT_STAGE_OUTPUTS) eq ""} {
  return
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set cell [[ord::get_db] findMaster $::env(PORT_STAGE_CELL)]
if {$cell eq "NULL"} {
  error "port stage: no cell $::env(PORT_STAGE_CELL)"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set name [$bterm getName]
  set wanted 0
  foreach pattern $::env(PORT_STAGE_OUTPUTS) {
    if {[string match $pattern $name]} {
      set wanted 1
    }
  }
  if {!$wanted} {
    continue
  }

  # the port buffer, which is the net's only other pin
  set net [$bterm getNet]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [llength [$net getITerms]] != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
    error "port stage: $name has no port buffer of its own"
  }

  # the row just inside the core next to the pin
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$cell getWidth] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$cell getWidth]))}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
  $driver swapMaster $cell
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  incr moved
}
if {$moved == 0} {
  error "port stage: no output matches PORT_STAGE_OUTPUTS"
}
puts "port stage: $moved port buffers moved beside their pins as $::env(PORT_STAGE_CELL)"
