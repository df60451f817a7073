# Connectivity and placement of a routed level for scripts/top_buffers.py: one line a
# net (driver, loads, routed length) and one a cell (master, kind, centre).
foreach name {ODB OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "top nets: $name is not given"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

proc kind_of {master} {
  if {[$master getType] eq "BLOCK"} {
    return block
  }
  set name [$master getName]
  foreach {pattern kind} {BUF* buf INV* inv TAP* tap FILLER* fill DECAP* fill} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return cell
}

set cells [open $::env(OUTPUT)/cells.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind_of $master]
  if {$kind eq "fill" || $kind eq "tap"} {
    continue
  }
  set box [$inst getBBox]
  puts $cells [join [list [$inst getName] [$master getName] $kind \
    [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]] \t]
}
close $cells

set nets [open $::env(OUTPUT)/nets.tsv w]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set driver ""
  set loads {}
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    set pin [format "port:%s@%.2f,%.2f" [$bterm getName] [expr {$x / $units}] [expr {$y / $units}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pin [format "%s/%s@%.2f,%.2f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [expr {$x / $units}] [expr {$y / $units}]]
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } elseif {[$iterm isInputSignal]} {
      lappend loads $pin
    }
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / $units}]
  puts $nets [join [list [$net getName] $type $driver [join $loads " "] $length] \t]
}
close $nets
