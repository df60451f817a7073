# Test enables (ENABLE_TREE_PORTS) get a planned buffer tree in place of the chain that
# repair leaves, which reached 18 levels and broke the slew limit at a few scan enables. Each
# partition pin gets a branch buffer of its own beside it. The other sinks are halved by
# place into groups of at most ENABLE_TREE_FANOUT under one leaf buffer each, and the leaves
# into groups of at most eight under one branch buffer each. The net from the port buffer
# to the branches is left to repair_design, which follows. The flow's constraints hold the
# enables constant, so repair would otherwise move loads between the tree's nets and size
# its buffers down, and the tree is kept as built.
if {![info exists ::env(ENABLE_TREE_PORTS)] || $::env(ENABLE_TREE_PORTS) eq ""} {
  return
}
# the flow sources this inside a procedure
global dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_cell BUFx4f_ASAP7_75t_R
set branch_cell BUFx12f_ASAP7_75t_R

proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend found [$inst getName]
      lappend found {*}[tree_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# halve a group of pins at the median of its wider side until each part has at most the
# given number of pins
proc clusters {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[pin_centre $iterm]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis 1
  if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
    set axis 2
  }
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [clusters [lrange $sorted $half end] $size]]
}

proc pin_names {iterms} {
  set names {}
  foreach iterm $iterms {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $names
}

proc add_buffer {cell iterms name} {
  global dbu
  lassign [centroid $iterms] x y
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [pin_names $iterms]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name $name -load_pins_on_diff_nets]
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

foreach port $::env(ENABLE_TREE_PORTS) {
  # the port buffer stays, and what repair left below it goes
  # inputs under case analysis get no port buffer from the flow, so one is put beside the pin
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - 1)) / double($dbu)}]
    set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - 1)) / double($dbu)}]
    insert_buffer -buffer_cell $leaf_cell -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name ${port}_input -net_name ${port}_input
    set loads [$net getITerms]
  }
  set port_buffer [[lindex $loads 0] getInst]
  set old [tree_buffers [[$port_buffer findITerm Y] getNet]]
  if {[llength $old] > 0} {
    remove_buffers {*}$old
  }
  set net [[$port_buffer findITerm Y] getNet]

  set partition_pins {}
  set cell_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      lappend partition_pins $iterm
    } else {
      lappend cell_pins $iterm
    }
  }

  set tree {}
  foreach iterm $partition_pins {
    lappend tree [add_buffer $branch_cell [list $iterm] ${port}_branch]
  }

  set leaves {}
  foreach group [clusters $cell_pins $::env(ENABLE_TREE_FANOUT)] {
    set leaf [add_buffer $leaf_cell $group ${port}_leaf]
    lappend tree $leaf
    lappend leaves [$leaf findITerm A]
  }
  foreach group [clusters $leaves 8] {
    lappend tree [add_buffer $branch_cell $group ${port}_branch]
  }
  set branches [expr {[llength $tree] - [llength $leaves]}]

  foreach inst $tree {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
  puts "enable tree: $port, [llength $old] buffers removed, [llength $cell_pins] cell pins under\
    [llength $leaves] leaves, [llength $partition_pins] partition pins, $branches branches"
}
