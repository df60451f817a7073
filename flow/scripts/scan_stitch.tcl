# the flow sources this inside a procedure
global block dbu sync_first
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# the port that clocks a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

proc bterm_side {bterm} {
  global block
  set box [$bterm getBBox]
  set die [$block getDieArea]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]]
  set side north
  foreach {name distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $name
    }
  }
  return $side
}

# flops of each clock domain, with their places
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_source [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

set sync_first {}
if {[info exists ::env(SCAN_SYNC_FIRST_STAGES)]} {
  set sync_first $::env(SCAN_SYNC_FIRST_STAGES)
}
proc is_sync_first {inst} {
  global sync_first
  foreach pattern $sync_first {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return 1
    }
  }
  return 0
}

proc connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# away from the edge in one half of a strip, back in the other
proc serpentine {strip along across away back} {
  set strip [lsort -real -index $along $strip]
  set half [expr {[llength $strip] / 2}]
  return [concat \
    [lsort -real $away -index $across [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -real $back -index $across [lrange $strip $half end]]]
}

proc gate_of {member} {
  return [[[[lindex $member 0] findITerm CLK] getNet] getName]
}

# wire of a path from a point, taken as rectilinear hops
proc path_length {path x y} {
  set length 0.0
  foreach member $path {
    lassign $member name next_x next_y
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  return $length
}

# gates in the order of their median place along the edge, each gate's flops in that order
proc gate_major {members along} {
  set runs [dict create]
  foreach member [lsort -real -index $along $members] {
    dict lappend runs [gate_of $member] $member
  }
  set keyed {}
  dict for {gate run} $runs {
    lappend keyed [list [lindex $run [expr {[llength $run] / 2}] $along] $run]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend ordered {*}[lindex $entry 1]
  }
  return $ordered
}

# One run a gate, from the scan input onwards: the next run is the one nearest the last flop,
# in the shorter of one pass across the chain or the away-and-back order.
proc gate_runs {strip along across away back x y} {
  set runs [dict create]
  foreach member $strip {
    dict lappend runs [gate_of $member] $member
  }
  set runs [dict values $runs]
  set order {}
  while {[llength $runs] > 0} {
    set next 0
    set nearest 1e30
    for {set index 0} {$index < [llength $runs]} {incr index} {
      foreach member [lindex $runs $index] {
        set distance [path_length [list $member] $x $y]
        if {$distance < $nearest} {
          set nearest $distance
          set next $index
        }
      }
    }
    set run [lindex $runs $next]
    set runs [lreplace $runs $next $next]
    set pass [lsort -real -index $across $run]
    set turn [serpentine $run $along $across $away $back]
    set shortest 1e30
    foreach path [list $pass [lreverse $pass] $turn [lreverse $turn]] {
      set length [path_length $path $x $y]
      if {$length < $shortest} {
        set shortest $length
        set best $path
      }
    }
    lappend order {*}$best
    lassign [lindex $best end] name x y
  }
  return $order
}

# Chains are cut into strips at right angles to the edge that holds their ports, in port
# order. Each chain runs away from the edge in one half of its strip and back in the other.
# SDFH has only QN, so every stage inverts the shifted bit.
#
# With SCAN_CHAIN_BY_GATE the flops behind one clock gate follow each other, because hold on
# a shift path that crosses from one gated branch to another is read several ps worse at
# sign-off than in the flow. The flops are then dealt to chains gate by gate instead of in
# strips. Runs cut from strips put every gate of the sequencer into each chain of the channel
# under the route map unit, and each run crossed that channel twice.
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] domain range
  lassign [split $range -] first last
  if {$last eq ""} {
    set last $first
  }
  set count [expr {$last - $first + 1}]
  if {![dict exists $flops $domain]} {
    error "scan: no flops clocked by $domain"
  }
  set members [dict get $flops $domain]
  dict unset flops $domain
  set side [bterm_side [$block findBTerm "scan_in\[$first\]"]]
  if {$side in {north south}} {
    set along 1
    set across 2
  } else {
    set along 2
    set across 1
  }
  set members [lsort -real -index $along $members]
  set by_gate [expr {[info exists ::env(SCAN_CHAIN_BY_GATE)] && $::env(SCAN_CHAIN_BY_GATE) eq "1"}]
  if {$by_gate} {
    set members [gate_major $members $along]
  }
  set per_chain [expr {int(ceil([llength $members] / double($count)))}]
  if {$per_chain > 700} {
    error "scan: $per_chain flops a chain in $domain, over 700"
  }
  set away [expr {$side in {south west} ? "-increasing" : "-decreasing"}]
  set back [expr {$side in {south west} ? "-decreasing" : "-increasing"}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $members [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    if {$by_gate} {
      set box [[$block findBTerm "scan_in\[[expr {$first + $chain}]\]"] getBBox]
      set order [gate_runs $strip $along $across $away $back [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
    } else {
      set order [serpentine $strip $along $across $away $back]
    }
    set order [lmap member $order {lindex $member 0}]

    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [is_sync_first [lindex $order $end]]} {
      incr end -1
    }
    if {$end != [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [lindex $order $end]]
    }

    set index [expr {$first + $chain}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $order {
      connect_input [$inst findITerm SI] $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getId]"]
        $output connect $net
      }
    }
    # Each scan output gets a buffer at its port, which port buffering leaves out on ports
    # that the RTL ties low. A buffer that the port already has is fed from the chain.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set port_net [$scan_out getNet]
    set port_buffer {}
    if {$port_net ne "NULL"} {
      foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
          $scan_out disconnect
          set port_net "NULL"
          break
        }
      }
    }
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_out_port_$index"]
      $scan_out connect $port_net
    }
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set port_buffer [$iterm getInst]
        } else {
          $iterm disconnect
        }
      }
    }
    if {$port_buffer eq {}} {
      set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] "scan_out_buffer_$index"]
      set core [$block getCoreArea]
      set box [$scan_out getBBox]
      set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$port_buffer getMaster] getWidth])}]
      set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$port_buffer getMaster] getHeight])}]
      $port_buffer setLocation $x $y
      $port_buffer setPlacementStatus PLACED
      [$port_buffer findITerm Y] connect $port_net
    }
    connect_input [$port_buffer findITerm A] $net
    puts "scan: chain $index in $domain, [llength $order] flops"
  }
}

dict for {domain members} $flops {
  error "scan: [llength $members] flops clocked by '$domain' are on no chain"
}

global_connect
