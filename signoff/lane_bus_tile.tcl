set verdict "TILE FRAME"
set corner $::env(CORNER)
set tile $::env(BLOCK)
set results [open [file join $::env(OUT) lane_bus_tile_$corner.txt] w]
source [file join [file dirname [info script]] views.tcl]

if {[llength $tile] != 1} { stop "one tile expected, not '$tile'" }

# cell views and libraries
foreach lef $::env(LEFS) {
  if {![file exists $lef]} { stop "$lef is missing" }
  read_lef $lef
}
foreach lib $::env(LIBS_$corner) {
  if {![file exists $lib]} { stop "$lib is missing" }
  read_liberty $lib
}

# tile alone, with its own parasitics and constraints
lassign [level_views $tile $corner] netlist spef source
if {![file exists $netlist]} { stop "no netlist of $tile ($netlist)" }
if {![file exists $spef]} { stop "no parasitics of $tile ($spef)" }
read_verilog $netlist
link_design $tile
read_spef $spef
say "parasitics of $tile: $source, $spef"

set sdc $::env(BLOCK_SDC)
if {![file exists $sdc]} { stop "no tile constraints $sdc" }
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { stop "$sdc: $message" }
set_propagated_clock [all_clocks]
foreach key [array names ::clock_arrival::chosen] {
  say "reference register of the port budgets: [lindex [split $key ,] 1]"
}

# Arrivals behind an input delay with a reference pin are missing until the whole design is timed,
# so the worst slacks are taken first.
say [format "worst slack of %s alone: setup %.3f ps, hold %.3f ps" $tile [worst_slack -max] [worst_slack -min]]

proc arrivals {pin} {
  set times {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set time [get_property $pin $property]
    if {![string is double -strict $time] || abs($time) == Inf} { stop "no $property at [get_full_name $pin] in $::tile alone" }
    lappend times [format %.4f $time]
  }
  return $times
}

# The port's driver sets the slew at the first cell, and it differs between the tile alone and the flat
# top, so the arrival is taken past that cell where it is a buffer or an inverter.
proc frame_pin {pin} {
  set cell [get_cells -of_objects $pin]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $inputs] == 1 && [llength $outputs] == 1} { return $outputs }
  return $pin
}

# first cells behind the clock and the lane bus inputs
set ports [get_ports {bus_in_data[*] bus_in_flags[*]}]
if {![llength $ports]} { stop "$tile has no lane bus input" }
set lines [list "tile $tile corner $corner"]
set count 0
foreach port [concat [get_ports clk] $ports] {
  set net [get_nets -quiet [get_full_name $port]]
  if {![llength $net]} { stop "no net named as the port [get_full_name $port]" }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads]} { stop "no cell on [get_full_name $port]" }
  if {$port in $ports} {
    foreach delay {max min} {
      set ends [find_timing_paths -from $port -path_delay $delay]
      if {![llength $ends]} { stop "no $delay path from [get_full_name $port] in $tile alone" }
      set clock [get_property [lindex $ends 0] startpoint_clock]
      if {$clock eq "" || [get_name $clock] ne "clk"} { stop "[get_full_name $port] is not timed from clk in $tile alone" }
    }
  }
  foreach pin $loads {
    set frame [frame_pin $pin]
    lappend lines [join [concat [list [get_full_name $port] [get_full_name $pin] [get_full_name $frame]] [arrivals $frame]]]
    incr count
  }
}

set file $::env(ARRIVALS)
set channel [open $file w]
puts $channel [join $lines \n]
close $channel
say "$verdict PASS: arrivals at the first $count cells behind clk and [llength $ports] lane bus inputs in $file ($tile $::env(MODE) $corner)"
