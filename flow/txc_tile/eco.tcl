source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
# The edit is timed by the functional constraints alone, without the layout's margin on the overrun rule.
unset -nocomplain ::env(LAYOUT_SDC)
source [file join [file dirname [file normalize [info script]]] .. common constraints.tcl]
source [file join [file dirname [file normalize [info script]]] .. common eco_edit.tcl]

# overrun rule of each lane for a write in this cycle or the next
# The buffer's rule (backlog bit 7) is the full adder's sum at its overrun flop's D gate. It arrives
# late in the cycle, so it enters the last gates before the flag flops.
set ahead {}
foreach lane {0 1 2 3} {
  set prefix "g_buffer\[$lane\].u_deskew_buffer"
  set judge [eco_net [eco_inst "$prefix.overrun\$_DFF_P_"] D]
  set backlog ""
  foreach iterm [[[eco_driver $judge] getInst] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      set source [eco_driver $net]
      if {[string match FAx1_* [[[$source getInst] getMaster] getName]] && [[$source getMTerm] getName] eq "SN"} {
        set backlog $net
        set rule($lane) [$source getInst]
      }
    }
  }
  if {$backlog eq ""} {
    error "lane $lane: no backlog sum at the overrun flop"
  }
  set pack_idle [eco_net [eco_inst "$prefix.pack_valid\$_DFF_P_"] QN]
  set write_idle [eco_net [eco_inst "$prefix.write_valid\$_DFF_P_"] QN]
  set write_near [eco_new_net eco_write_near_$lane]
  eco_spare write_near_$lane NAND2 [list A $pack_idle B $write_idle] [list Y $write_near] \
    [list [eco_inst "$prefix.pack_valid\$_DFF_P_"] [eco_inst "$prefix.write_valid\$_DFF_P_"]]
  lappend ahead $backlog $write_near
}
set flags [list [eco_inst "adv_ready_out\[0\]\$_DFF_P_"] [eco_inst "adv_ready_out\[1\]\$_DFF_P_"]]

set ahead_none_low [eco_new_net eco_ahead_none_low]
set ahead_none_high [eco_new_net eco_ahead_none_high]
# The rules come from full adders, too weak to drive the way to the flag flops, so each pair's gate is the
# spare nearest the middle of its two adders and the flags.
eco_spare ahead_none_low AOI22 \
  [list A1 [lindex $ahead 0] A2 [lindex $ahead 1] B1 [lindex $ahead 2] B2 [lindex $ahead 3]] [list Y $ahead_none_low] \
  [list $rule(0) $rule(1) [lindex $flags 0]]
eco_spare ahead_none_high AOI22 \
  [list A1 [lindex $ahead 4] A2 [lindex $ahead 5] B1 [lindex $ahead 6] B2 [lindex $ahead 7]] [list Y $ahead_none_high] \
  [list $rule(2) $rule(3) [lindex $flags 0]]

# overrun flops and held status
set status [eco_inst "sts_overrun\$_DFF_P_"]
set status_next [eco_net $status D]
set status_true [eco_true $status eco_status_true]
set status_none [eco_new_net eco_status_none]
eco_spare status_none NOR2 [list A $status_next B $status_true] [list Y $status_none] $flags flags

# both advance flags forced low at their D inputs
foreach flag {0 1} {
  lassign [eco_cut [eco_inst "adv_ready_out\[$flag\]\$_DFF_P_"] D eco_flag_next_$flag] ready forced
  eco_spare flag_gate_$flag AND4 \
    [list A $ready B $ahead_none_low C $ahead_none_high D $status_none] [list Y $forced] [lindex $flags $flag] flags
}

# status held until the registered realign
# The status flop's D gate is NOR(reset, no lane overrun); its no-overrun input gets the held status too.
set status_gate [[eco_driver $status_next] getInst]
set clear ""
foreach pin {A B} {
  set source [[eco_driver [eco_net $status_gate $pin]] getInst]
  if {[string match AND4* [[$source getMaster] getName]]} {
    set clear $pin
  }
}
if {$clear eq ""} {
  error "no lane-overrun input at the status flop's D gate"
}
set realign_low [eco_net [eco_inst "realign_q\$_DFF_P_"] QN]
lassign [eco_cut $status_gate $clear eco_status_keep_low] none_overrun keep_low
set held_low [eco_new_net eco_status_held_low]
eco_spare status_held NAND2 [list A $status_true B $realign_low] [list Y $held_low] [list $status] flags
eco_spare status_keep AND2 [list A $none_overrun B $held_low] [list Y $keep_low] [list $status] flags

puts "second revision: [llength $::eco_used] spare cells used, [llength $::eco_touched] nets touched"

eco_route
eco_extract 5_route_eco
foreach endpoint {adv_ready_out* sts_overrun*} {
  report_checks -path_delay max -to [get_pins $endpoint/D] -format full_clock_expanded -digits 1
  report_checks -path_delay min -to [get_pins $endpoint/D] -format full_clock_expanded -digits 1
}
write_db $::env(RESULTS_DIR)/5_route.odb
