# Buffers of a routed level, by the step that placed them (from the instance name) and by
# the source that their tree serves: a port, a partition, or the unit of the register or
# gate that drives it, found through buffers and inverters.
foreach name {ODB OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "repair buffers: $name is not given"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]

set kinds {
  input* "port buffer"
  output* "port buffer"
  load_slew* "repair_design, slew and load"
  wire* "repair_design, wire length"
  max_length* "repair_design, wire length"
  rebuffer* "repair_timing, setup"
  split* "repair_timing, setup"
  hold* "repair_timing, hold"
  clkbuf* "clock tree"
  clkload* "clock tree"
  port_balance* "port balance"
  scan_en_* "enable tree"
  test_mode_* "enable tree"
  scan_out_buffer* "scan stitch"
  u_* "synthesis"
  _*_ "synthesis"
}

proc source_of {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return "port [regsub {\[[0-9]+\]$} [$bterm getName] {}]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst $driver
  }
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    return "partition [$inst getName]"
  }
  set names [list [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  foreach name $names {
    if {[regexp {^(u_[a-z_]+)} $name unit]} {
      return "unit $unit"
    }
  }
  return "unnamed gate"
}

set by_kind [dict create]
set by_source [dict create]
set by_pair [dict create]
set unknown 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    continue
  }
  set name [$inst getName]
  set kind ""
  foreach {pattern label} $kinds {
    if {[string match $pattern $name]} {
      set kind $label
      break
    }
  }
  if {$kind eq ""} {
    set kind "unknown ($name)"
    incr unknown
  }
  dict incr by_kind $kind
  if {$kind ne "clock tree" && $kind ne "port balance"} {
    set source [source_of $inst]
    dict incr by_source $source
    dict set by_pair $source $kind [expr {[dict exists $by_pair $source $kind] ? [dict get $by_pair $source $kind] + 1 : 1}]
  }
}

set output [open $::env(OUTPUT) w]
puts $output "buffers by step"
foreach pair [lsort -integer -decreasing -index 1 [lmap {key value} $by_kind {list $key $value}]] {
  puts $output [format "  %-34s %6d" {*}$pair]
}
puts $output "buffers by source, clock tree aside, and by step"
foreach pair [lsort -integer -decreasing -index 1 [lmap {key value} $by_source {list $key $value}]] {
  set steps [lmap {kind count} [dict get $by_pair [lindex $pair 0]] {list $kind $count}]
  set steps [join [lmap step [lsort -integer -decreasing -index 1 $steps] {join $step " "}] ", "]
  puts $output [format "  %-34s %6d  %s" {*}$pair $steps]
}
close $output
if {$unknown > 0} {
  puts "repair buffers: $unknown buffers of no known step"
  exit 1
}
