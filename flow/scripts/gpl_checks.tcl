source $::env(FLOW_HOME)/scripts/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
