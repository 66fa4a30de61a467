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
# The sessions with both corners repair hold alone, and the hold repair keeps every setup slack of the
# session above the setup margin: where the layout's own constraints left any end below it (the top's
# lane bus crossings at 8.0 ps of their 45% share, scratch build t14), it mended no hold miss at all
# (u_decoder_if.msg_data[327] stayed at +1.8 ps). With HOLD_SESSION_SDC = func (the top's flow sets it), these
# sessions read the specification's constraints only, as the closing check does.
if {[llength $::env(CORNERS)] > 1 && [info exists ::env(HOLD_SESSION_SDC)] && $::env(HOLD_SESSION_SDC) eq "func"} {
  unset -nocomplain ::env(LAYOUT_SDC)
}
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
  # port paths that the setup repair left below its margin take a stronger repeater
  source [file join [file dirname [file normalize [info script]]] port_drivers.tcl]
  port_drivers::upsize $::env(ROUTED_SETUP_MARGIN)
}
repair_timing -hold -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  {*}$::env(ROUTED_HOLD_ARGS) -verbose
# what the hold repair left below its margin, with both corners loaded
if {[llength $::env(CORNERS)] > 1 && [info exists ::env(HOLD_FLOP_CELL)] && $::env(HOLD_FLOP_CELL) ne ""} {
  source [file join [file dirname [file normalize [info script]]] hold_flops.tcl]
  hold_flops::upsize $::env(ROUTED_HOLD_MARGIN) $::env(ROUTED_SETUP_MARGIN)
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

write_db $::env(RESULTS_DIR)/5_2_route.odb
write_def $::env(RESULTS_DIR)/5_2_route.def
