source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# final wires, one corner a session, with the specification's constraints only, as sign-off times them
set corner $::env(CORNERS)
read_spef $::env(ROUTED_SPEF)
unset -nocomplain ::env(LAYOUT_SDC)
source [file join [file dirname [file normalize [info script]]] constraints.tcl]

# worst endpoints
set report [open $::env(REPORTS_DIR)/5_2_closing_$corner.rpt w]
foreach {kind name} {max setup min hold} {
  set ends {}
  foreach path [find_timing_paths -path_delay $kind -group_path_count 20 -endpoint_path_count 1] {
    lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]]]
  }
  foreach end [lrange [lsort -real -index 0 $ends] 0 19] {
    lassign $end slack endpoint startpoint
    puts $report [format "%s %s %.1f %s %s" $corner $name $slack $endpoint $startpoint]
  }
}
close $report

# The stage goes on only when both slacks keep the closing margins; otherwise this corner is repaired
# again, or the stage stops.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set missed {}
if {$setup < $::env(CLOSING_SETUP_MARGIN)} { lappend missed setup }
if {$hold < $::env(CLOSING_HOLD_MARGIN)} { lappend missed hold }
set verdict [open $::env(REPORTS_DIR)/5_2_closing_$corner.verdict w]
puts $verdict [format "%s setup %.1f hold %.1f %s" $corner $setup $hold [expr {[llength $missed] ? "missed $missed" : "met"}]]
close $verdict
puts [format "closing %s: setup %.1f ps, hold %.1f ps (margins %s and %s)" $corner $setup $hold \
  $::env(CLOSING_SETUP_MARGIN) $::env(CLOSING_HOLD_MARGIN)]
