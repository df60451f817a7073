foreach name {ODB SDC LIBS OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock tree: $name is not given"
    exit 1
  }
}

foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# extracted parasitics where the level is routed, estimated ones after the tree
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Latest arrivals of the rising clock at register clock pins, from each clock's source pin. The
# banks are clocked early on purpose and clock gates are no sinks, so both are left out. Macros
# are found by their LEF class, since the banks' timing views carry no macro flag.
set partitions {}
if {[info exists ::env(PARTITIONS)]} {
  set partitions $::env(PARTITIONS)
}
set output [open $::env(OUTPUT) w]
set found 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[[$inst getMaster] getType] eq "BLOCK" || [string match ICG* $master]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  incr found
  puts $output [format "registers %s %d %.1f %.1f" $name [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# registers on paths from and to each group of ports in PORT_GROUPS, given as name=pattern,pattern
if {[info exists ::env(PORT_GROUPS)]} {
  foreach group $::env(PORT_GROUPS) {
    lassign [split $group =] group_name patterns
    set inputs {}
    set outputs {}
    foreach pattern [split $patterns ,] {
      foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] eq "input"} {
          lappend inputs $port
        } else {
          lappend outputs $port
        }
      }
    }
    if {[llength $inputs] + [llength $outputs] == 0} {
      puts "clock tree: no port matches the group $group"
      exit 1
    }
    set cells {}
    if {[llength $inputs] > 0} {
      lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
    }
    if {[llength $outputs] > 0} {
      lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
    }
    set arrivals {}
    foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
      set pin [get_pins -quiet $cell/CLK]
      if {$pin eq "" || [string match ICG* [get_property [get_cells $cell] ref_name]]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {abs($arrival) < 1e6} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      puts "clock tree: no register on the paths of the port group $group_name"
      exit 1
    }
    puts $output [format "ports %s %d %.1f %.1f" $group_name [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# clock pins of the partitions placed in this level
foreach instance [get_cells -quiet *] {
  if {[get_property $instance ref_name] ni $partitions} {
    continue
  }
  set pin [get_pins [get_full_name $instance]/clk]
  puts $output [format "partition %s %s %.1f" [get_full_name $instance] [get_property $instance ref_name] \
    [get_property $pin arrival_max_rise]]
}
close $output

if {$found == 0} {
  puts "clock tree: no register has a clock arrival"
  exit 1
}
