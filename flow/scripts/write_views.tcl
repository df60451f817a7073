read_db $::env(ODB)
set platform $::env(PLATFORM_DIR)
set corner [dict get {slow SS typical TT fast FF} $::env(CORNER)]
foreach vt {RVT LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2201*.lib* \
                     $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $file
  }
}
# banks have one typical view; partitions placed in the top have a view a corner
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "BLOCK" || [info exists macros($master)]} {
    continue
  }
  set macros($master) 1
  if {[string match fake* $master]} {
    read_liberty $platform/lib/NLDM/$master.lib
  } else {
    read_liberty $::env(FLOW_BUILD)/$master/${master}_$::env(CORNER).lib
  }
}

# no driving cell in this SDC, or every arc would carry the port's driver
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set name $::env(LEVEL)
write_timing_model -library_name ${name}_$::env(CORNER) $::env(VIEWS)/${name}_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$name.lef
}
