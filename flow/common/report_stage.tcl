source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [file rootname [file tail $::env(STAGE_ODB)]]
read_db $::env(RESULTS_DIR)/$stage.odb

source $::env(PLATFORM_DIR)/setRC.tcl

# wires as extracted for the closing check or the views
set routed [expr {[string index $stage 0] >= 5}]
if {$routed} {
  read_spef $::env(RESULTS_DIR)/[expr {$stage eq "6_final" ? "6_final" : "5_2_route"}].spef
}

# The project's constraints are read as sign-off reads them, one corner a session and after the
# extracted wires. Behind the tree the port budgets count from the registers' mean clock arrival,
# and the register taken as the reference depends on the wires.
set tree_built [expr {[string index $stage 0] >= 4}]
if {$tree_built} { set ::clock_tree_built 1 }
read_sdc $::env(REPORT_SDC)
if {$tree_built} { set_propagated_clock [all_clocks] }
if {!$routed} { estimate_parasitics -placement }

# timing
puts "stage $stage, [file tail $::env(REPORT_SDC)], $::env(CORNERS) corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1

# area and thresholds
report_design_area
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
  dict incr counts $vt
}
set total [tcl::mathop::+ {*}[dict values $counts]]
foreach vt {L R SL} {
  set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
  puts [format "cells %s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
}
puts "cells total $total"

# buffers, inverters and hold cells, by the step that inserted them
source [file join [file dirname [file normalize [info script]]] cell_counts.tcl]
