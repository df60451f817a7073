lassign $argv top out sdc boxes
lassign $argv top out sdc boxes resets
set files [lrange $argv 5 end]
file mkdir $out

set_thread_count 3

# slow corner libraries, macros last because the first file sets the units
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $libs/fakeram_256x128.lib $libs/fakeram7_128x64.lib]

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_128x64.lef]

# cells kept out
# DFFHQx4 has no scan twin, scan flops are swapped in after the floorplan, and every flop is RVT so that
# the bank-pin registers keep their hold margin at the fast corner
set_dont_use [list \
  *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQx4_* DFFLQ* SDF* DHLx* DLLx* \
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL \
  TIEHI*_ASAP7_75t_L TIEHI*_ASAP7_75t_SL TIELO*_ASAP7_75t_L TIELO*_ASAP7_75t_SL]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# wires as the platform sets them for layout
set_wire_rc -signal -resistance 0.0323151 -capacitance 0.173323

# design
set boxes [expr {$boxes eq "-" ? {} : [split $boxes ,]}]
set options {}
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl -top $top {*}$options $files
set_reset_inputs [split $resets ,]

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the estimate must not move the ports by
# the depth of a clock tree. A latency of zero makes it time them from the register edge.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages
write_hints $out/hints

# results
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 5 -group_path_count 5 > $out/paths.txt
report_estimate -path_count 5 > $out/estimate.txt
report_wns -max > $out/wns.txt
write_register_record $out/registers.txt
