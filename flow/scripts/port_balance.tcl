# Port registers must be clocked near the mean arrival of their clock, since port budgets
# count from it. The tree builder left the AHB registers at the top's west edge about 50 ps
# early, on leaves of their own. Each leaf whose port registers arrive on average more than
# PORT_SKEW_TARGET ps early gets tree buffers added after its driver, one a round, until
# they are within the target or the next buffer would make its latest port register late.
# The enables in PORT_BALANCE_EXCLUDE reach every scan flop and mark no port path.
set port_balance_cell BUFx12f_ASAP7_75t_R
set target $::env(PORT_SKEW_TARGET)
set block [ord::get_db_block]

proc real_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# the tree net above a register: through a clock gate to the net that clocks the gate
proc leaf_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  return $net
}

# registers with a path to or from a port
set inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set excluded 0
  foreach pattern $::env(PORT_BALANCE_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {!$excluded} {
    lappend inputs $port
  }
}
set port_cells {}
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}

foreach clock [all_clocks] {
  set registers [real_registers $clock]
  if {[llength $registers] == 0} {
    continue
  }
  set mean [mean_arrival $registers]

  # port registers by leaf
  set leaves [dict create]
  foreach pin $registers {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_cells $name]} {
      set net [leaf_net [$block findInst $name]]
      dict lappend leaves [$net getName] $pin
    }
  }

  set added 0
  dict for {net_name pins} $leaves {
    for {set round 0} {$round < 4} {incr round} {
      set arrivals {}
      foreach pin $pins {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
      set early [expr {$mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {$early <= $target} {
        break
      }
      set net [$block findNet $net_name]
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      lassign [$driver getLocation] x y
      set buffer [insert_buffer -buffer_cell $port_balance_cell -net [get_nets $net_name] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name port_balance -net_name port_balance]
      set inst [$block findInst [get_full_name $buffer]]
      [[$inst findITerm Y] getNet] setSigType CLOCK
      estimate_parasitics -placement

      # undo a step that makes the latest port register late by more than the target
      set latest -1e9
      foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
      if {$latest - $mean > $target} {
        remove_buffers [$inst getName]
        estimate_parasitics -placement
        break
      }
      incr added
      set net_name [[[$inst findITerm Y] getNet] getName]
    }
  }
  set early_after 0
  set worst 0.0
  dict for {net_name pins} $leaves {
    foreach pin $pins {
      set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
  }
  puts [format "port balance: %s, %d buffers on %d leaves of port registers, worst %.1f ps from the mean %.1f" \
    [get_full_name $clock] $added [dict size $leaves] $worst $mean]
}
