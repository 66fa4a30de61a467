source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# the final wires, either as the closing check extracts them or by the router's own extraction
set corner $::env(CORNERS)
if {$::env(SLACK_EXTRACTION) eq "router"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/6_final_router_$corner.spef
  write_spef $spef
} else {
  set spef $::env(RESULTS_DIR)/6_final.spef
}
read_spef $spef
unset -nocomplain ::env(LAYOUT_SDC)
source [file join [file dirname [file normalize [info script]]] .. flow common constraints.tcl]

# worst slack of every endpoint, setup and hold
set table [open $::env(SLACK_TABLE) w]
foreach {kind name} {max setup min hold} {
  foreach path [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1] {
    puts $table [format "%s\t%.2f\t%s\t%s" $name [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}
close $table
