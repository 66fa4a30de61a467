source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
unset -nocomplain ::env(LAYOUT_SDC)
source [file join [file dirname [file normalize [info script]]] .. common constraints.tcl]
source [file join [file dirname [file normalize [info script]]] .. common eco_edit.tcl]

# any tile's registered overrun
# The eight status registers lie up to 150 um from the register block, so each input is taken from the
# buffer of its register's output nearest the gate.
set none {}
foreach half {0 1} {
  set pins {}
  foreach pin {A B C D} tile [expr {$half ? {4 5 6 7} : {0 1 2 3}}] {
    lappend pins $pin [eco_net [eco_inst "u_regs.overrun_q\[$tile\]\$_DFF_P_"] QN]
  }
  set net [eco_new_net eco_overrun_none_$half]
  eco_spare overrun_none_$half AND4 $pins [list Y $net] [list [eco_inst "u_regs.realign_pulse\$_DFF_P_"]] {} 1
  lappend none $net
}
set overrun_any [eco_new_net eco_overrun_any]
eco_spare overrun_any NAND2 [list A [lindex $none 0] B [lindex $none 1]] [list Y $overrun_any] \
  [list [eco_inst "u_regs.realign_pulse\$_DFF_P_"]]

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
eco_spare realign_request OR2 [list A $command B $overrun_any] [list Y $request] \
  [list [eco_inst "u_regs.realign_pulse\$_DFF_P_"]]

# ID 0x54584302
# Revision bits 0 and 1 trade tie cells, so the revision reads 0x02 with no gate.
set one [eco_inst "u_regs.u_revision.g_bit\[0\].g_high.u_tie"]
set zero [eco_inst "u_regs.u_revision.g_bit\[1\].g_low.u_tie"]
set bit_0 [eco_net $one H]
set bit_1 [eco_net $zero L]
foreach {inst pin net} [list $one H $bit_0 $zero L $bit_1] {
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  [$inst findITerm $pin] disconnect
  eco_touch $net
}
[$one findITerm H] connect $bit_1
[$zero findITerm L] connect $bit_0

puts "second revision: [llength $::eco_used] spare cells used, [llength $::eco_touched] nets touched"

eco_route
eco_extract 5_route_eco
report_checks -path_delay max -to [get_pins u_read_ctrl.*/D] -through [get_nets eco_realign_request] \
  -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_nets eco_realign_request] -format full_clock_expanded -digits 1
write_db $::env(RESULTS_DIR)/5_route.odb
