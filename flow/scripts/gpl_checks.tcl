source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set report $::env(REPORTS_DIR)/gpl_checks.rpt
set failures 0

# every endpoint timed
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set text [read [open $report]]
if {[regexp -nocase {unconstrained|unclocked|no clock} $text]} {
  puts "gpl: unconstrained or unclocked endpoints, see $report"
  incr failures
}

# every constraint matched something when the netlist was read
set log [read [open $::env(LOG_DIR)/1_synth.log]]
foreach line [split $log "\n"] {
  if {[regexp {WARNING STA-\d+.*(not found|matches nothing|no match)} $line]} {
    puts "gpl: $line"
    incr failures
  }
}

# macros legal: placed, fixed, on the core and in R0 or MY
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$inst getOrient] ni {R0 MY}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "gpl: macro [$inst getName] is not placed legally ([$inst getOrient])"
    incr failures
  }
}

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "gpl: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr failures
    }
  }
}

if {$failures > 0} {
  error "gpl: $failures failures"
}
puts "gpl: checks pass"
