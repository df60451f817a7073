# Wiring of the regular nets of a DEF, as a dict from net name to paths. A path is its layer,
# whether it is tapered, and its items: {P x y ?ext?}, {V via} and {R dx1 dy1 dx2 dy2}.
proc def_routes {file} {
  set handle [open $file]
  set routes [dict create]
  set inside 0
  set entry ""
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    append entry " " $line
    if {[string index [string trimright $line] end] eq ";"} {
      set tokens [regexp -all -inline {\S+} $entry]
      dict set routes [lindex $tokens 1] [parse_routing $tokens]
      set entry ""
    }
  }
  close $handle
  return $routes
}

proc parse_routing {tokens} {
  set start [lsearch -exact $tokens ROUTED]
  if {$start < 0} {
    return {}
  }
  set paths {}
  set path {}
  set x 0
  set y 0
  set count [llength $tokens]
  for {set i $start} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    switch -exact -- $token {
      ROUTED - NEW {
        if {$path ne {}} {
          lappend paths $path
        }
        incr i
        set path [list [lindex $tokens $i] 0 {}]
        if {[lindex $tokens $i+1] eq "TAPER"} {
          lset path 1 1
          incr i
        }
      }
      ( {
        set end [lsearch -exact -start $i $tokens )]
        set values [lrange $tokens $i+1 $end-1]
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        set point [list P $x $y]
        if {[llength $values] == 3} {
          lappend point [lindex $values 2]
        }
        lset path 2 end+1 $point
        set i $end
      }
      RECT {
        lset path 2 end+1 [list R {*}[lrange $tokens $i+2 $i+5]]
        incr i 6
      }
      ; - + {
        break
      }
      VIRTUAL - MASK - TAPERRULE - STYLE {
        error "eco: DEF wiring with $token is not read"
      }
      default {
        lset path 2 end+1 [list V $token]
      }
    }
  }
  if {$path ne {}} {
    lappend paths $path
  }
  return $paths
}

proc find_via {block name} {
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return [list block $via]
  }
  set via [[[$block getDb] getTech] findVia $name]
  if {$via eq "NULL"} {
    error "eco: no via $name"
  }
  return [list tech $via]
}

proc path_width {net layer tapered} {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && !$tapered} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [$layer_rule getWidth]
    }
  }
  return [$layer getWidth]
}

# the net's wire, rebuilt from its paths
proc encode_routes {net paths} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$paths eq {}} {
    return
  }
  set rule [$net getNonDefaultRule]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    lassign $path layer_name tapered items
    set layer [$tech findLayer $layer_name]
    if {$rule ne "NULL" && !$tapered && [$rule getLayerRule $layer] ne "NULL"} {
      $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    } else {
      $encoder newPath $layer ROUTED
    }
    foreach item $items {
      switch [lindex $item 0] {
        P {
          $encoder addPoint {*}[lrange $item 1 end]
        }
        V {
          lassign [find_via $block [lindex $item 1]] kind via
          if {$kind eq "block"} {
            $encoder addVia $via
          } else {
            $encoder addTechVia $via
          }
        }
        R {
          $encoder addRect {*}[lrange $item 1 end]
        }
      }
    }
  }
  $encoder end
}

# The net becomes special, its paths special wires, so that the router keeps to them and moves
# nothing of it. A regular wire runs half its width past each end unless the point says otherwise.
proc special_routes {net paths} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
  if {$paths eq {}} {
    return
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach path $paths {
    lassign $path layer_name tapered items
    set layer [$tech findLayer $layer_name]
    set previous {}
    foreach item $items {
      switch [lindex $item 0] {
        P {
          set width [path_width $net $layer $tapered]
          set half [expr {$width / 2}]
          set point [lrange $item 1 end]
          if {[llength $point] == 2} {
            lappend point $half
          }
          if {$previous ne {}} {
            lassign $previous x1 y1 ext1
            lassign $point x2 y2 ext2
            if {$x1 > $x2 || $y1 > $y2} {
              lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
            }
            if {$y1 == $y2} {
              odb::dbSBox_create $swire $layer [expr {$x1 - $ext1}] [expr {$y1 - $half}] \
                [expr {$x2 + $ext2}] [expr {$y2 + $half}] NONE
            } else {
              odb::dbSBox_create $swire $layer [expr {$x1 - $half}] [expr {$y1 - $ext1}] \
                [expr {$x2 + $half}] [expr {$y2 + $ext2}] NONE
            }
          }
          set previous $point
        }
        V {
          lassign [find_via $block [lindex $item 1]] kind via
          lassign $previous x y
          odb::dbSBox_create $swire $via $x $y NONE
          if {[[$via getBottomLayer] getName] eq [$layer getName]} {
            set layer [$via getTopLayer]
          } else {
            set layer [$via getBottomLayer]
          }
          set previous [list $x $y [expr {[path_width $net $layer $tapered] / 2}]]
        }
        R {
          lassign [lrange $item 1 end] dx1 dy1 dx2 dy2
          lassign $previous x y
          odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
            [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
        }
      }
    }
  }
}
