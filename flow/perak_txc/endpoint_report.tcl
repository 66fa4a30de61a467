source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [file rootname [file tail $::env(STAGE_ODB)]]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set routed [expr {[string index $stage 0] >= 5}]
if {$routed} {
  read_spef $::env(RESULTS_DIR)/[expr {$stage eq "6_final" ? "6_final" : "5_2_route"}].spef
}
set tree_built [expr {[string index $stage 0] >= 4}]
if {$tree_built} { set ::clock_tree_built 1 }
read_sdc $::env(REPORT_SDC)
if {$tree_built} { set_propagated_clock [all_clocks] }
if {!$routed} { estimate_parasitics -placement }

# The first data pin names a path's source: a tile's output pin, a port or a register's output.
proc path_source {path_end} {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_clock]} { return [get_full_name $pin] }
  }
  return [get_full_name [get_property $path_end startpoint]]
}

proc path_kind {from to} {
  switch -glob -- "$from $to" {
    "u_tile_*/bus_out_* u_tile_*/bus_in_*" { return "lane bus, tile to tile" }
    "u_tile_*/adv_ready_out* *" { return "advance flags" }
    "* u_tile_*/adv_hold" { return "advance hold" }
    "gb_* *" { return "gearbox ports to feed register" }
    "* u_tile_*/gb_*" { return "gearbox feed to tiles" }
    "u_tile_*/rd_* *" { return "read data to decoder interface" }
    "* dec_lane_*" { return "decoder outputs" }
    "dec_msg_* *" { return "decoder inputs" }
    "* map_*" { return "mapper outputs" }
    "* scan_out*" { return "scan outputs" }
    "scan_in* *" { return "scan inputs" }
    "s_axil_* *" - "* s_axil_*" - "* irq" { return "AXI4-Lite ports" }
    "* u_tile_*/cfg_*" - "* u_tile_*/rst_n" { return "settings to tiles" }
    "u_tile_*/sts_* *" { return "tile status" }
  }
  return "top logic"
}

set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
set kinds {}
foreach path_end $ends {
  set from [path_source $path_end]
  set to [get_full_name [get_property $path_end endpoint]]
  set kind [path_kind $from $to]
  set slack [get_property $path_end slack]
  dict incr counts $kind
  if {![dict exists $kinds $kind] || $slack < [lindex [dict get $kinds $kind] 0]} {
    dict set kinds $kind [list $slack $from $to]
  }
}

puts "failing endpoints by kind, $stage, $::env(CORNERS) corner"
foreach kind [lsort [dict keys $kinds]] {
  lassign [dict get $kinds $kind] slack from to
  puts [format "%-32s %6d  worst %8.1f  %s -> %s" $kind [dict get $counts $kind] $slack $from $to]
}
puts "failing endpoints [llength $ends]"

# advance loop at the top: flags from every tile and the hold flop to every tile and the read control
puts "advance loop"
report_checks -path_delay max -through [get_pins u_tile_*/adv_ready_out*] -format end -group_path_count 16
report_checks -path_delay max -through [get_pins u_tile_*/adv_hold] -format end -group_path_count 8
report_checks -path_delay max -through [get_pins u_tile_*/adv_ready_out*] -fields {slew cap fanout} -digits 1
