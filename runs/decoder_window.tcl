source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)
read_spef $::env(RESULTS_DIR)/6_final.spef
unset -nocomplain ::env(LAYOUT_SDC)
source [file join [file dirname [file normalize [info script]]] .. flow common constraints.tcl]

# Each decoder input's path at this corner: the port's arrival (reference register's clock and the
# budget), the data path behind the port, and the required time at the capture register.
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set table [open $::env(WINDOW_TABLE) w]
puts $table "corner\tport\tendpoint\tport_arrival\tdata_path\trequired\tslack"
foreach port [get_ports {dec_msg_*}] {
  set path [lindex [find_timing_paths -from $port -path_delay $kind] 0]
  if {$path eq ""} {
    error "no $kind path from [get_full_name $port]"
  }
  set points [get_property $path points]
  set start [get_property [lindex $points 0] arrival]
  set arrival [get_property $path arrival]
  puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $corner [get_full_name $port] \
    [get_full_name [get_property $path endpoint]] $start [expr {$arrival - $start}] \
    [get_property $path required] [get_property $path slack]]
}
close $table
puts "mean clock arrival $corner [mean_clock_arrival clk $corner]"
