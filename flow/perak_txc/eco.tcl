source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [file normalize [info script]]] .. common constraints.tcl]
source [file join [file dirname [file normalize [info script]]] .. common eco_edit.tcl]

remove_fillers
global_route -start_incremental

# any tile's registered overrun
set none {}
foreach half {0 1} {
  set pins {}
  foreach pin {A B C D} tile [expr {$half ? {4 5 6 7} : {0 1 2 3}}] {
    lappend pins $pin [eco_net [eco_inst "u_regs.overrun_q\[$tile\]\$_DFF_P_"] QN]
  }
  set net [eco_new_net eco_overrun_none_$half]
  eco_gate eco_overrun_none_$half AND4x1_ASAP7_75t_R $pins [list Y $net]
  lappend none $net
}
set overrun_any [eco_new_net eco_overrun_any]
eco_gate eco_overrun_any NAND2x1_ASAP7_75t_R [list A [lindex $none 0] B [lindex $none 1]] [list Y $overrun_any]

# The realign command's true output is the inverter on the command flop's QN, and it feeds only the read
# control. Its loads move to the OR with the overrun.
set command [eco_true [eco_inst "u_regs.realign_pulse\$_DFF_P_"] eco_realign_command]
set request [eco_new_net eco_realign_request]
foreach iterm [$command getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $request
  }
}
eco_touch $command
eco_gate eco_realign_request OR2x2_ASAP7_75t_R [list A $command B $overrun_any] [list Y $request]

puts "second revision: [llength $::eco_added] cells added, [llength $::eco_touched] nets touched"
global_connect

# new cells placed and routed
eco_legalize
eco_reroute
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
eco_extract 5_route_eco

# timing repair of the changed paths
eco_repair $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
filler_placement $::env(FILL_CELLS)
global_connect
eco_extract 5_route_eco
report_checks -path_delay max -through [get_pins u_eco_realign_request/Y] -format full_clock_expanded -digits 1
write_db $::env(RESULTS_DIR)/5_route.odb
