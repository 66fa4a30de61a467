source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# routed wires, extracted from this database as sign-off extracts them
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ROUTED_SPEF)
}

# The constraints are read after the wires, as sign-off reads them, so that the port budgets count from
# the register nearest the mean arrival at each corner.
source [file join [file dirname [file normalize [info script]]] constraints.tcl]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup is repaired in a session of the slow corner alone, where the repair reached 12.1 ps on the tile
# against 8.1 ps with both corners loaded. Hold is repaired with both corners loaded, so that it keeps
# the slow corner's setup above the setup margin. Repaired one corner a session, the two repairs took
# 9 to 12 ps from each other's ends in turn on the decoder inputs.
global_route -start_incremental
if {$::env(CORNERS) eq "slow"} {
  repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
}
repair_timing -hold -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  {*}$::env(ROUTED_HOLD_ARGS) -verbose
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

write_db $::env(RESULTS_DIR)/5_2_route.odb
write_def $::env(RESULTS_DIR)/5_2_route.def
