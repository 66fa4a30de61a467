set verdict "LANE BUS"
set results [open [file join $::env(OUT) lane_bus_budget_$::env(CORNER).txt] w]
source [file join [file dirname [info script]] flat_design.tcl]

# tile instances
set tiles {}
foreach name $blocks {
  foreach instance [get_cells -quiet -filter "ref_name == $name" *] {
    dict set tiles [get_full_name $instance] {}
  }
}
if {![dict size $tiles]} { stop "$level holds no tile instance" }

# receiving tile's budget, as its own constraints give it
set tile_sdc $::env(BLOCK_SDC)
if {[catch {open $tile_sdc} channel]} { stop "no tile constraints $tile_sdc" }
set text [read $channel]
close $channel
if {![regexp -line {^set period ([0-9.]+)$} $text -> tile_period]} { stop "no period in $tile_sdc" }
if {![regexp -line {^set bus_in \[get_ports \{bus_in_data\[\*\] bus_in_flags\[\*\]\}\]$} $text]} {
  stop "no lane bus inputs (bus_in) in $tile_sdc"
}
if {![regexp -line {^set_input_delay \S+ -max \[expr \{(0\.[0-9]+) \* \$period\}\] \$bus_in$} $text -> fraction]} {
  stop "no fraction of the period in the -max input delay of bus_in in $tile_sdc"
}
if {![regexp -line {^set_input_delay \S+ -min ([0-9.]+) \$bus_in$} $text -> least]} {
  stop "no -min input delay of bus_in in $tile_sdc"
}
set period [get_property [get_clocks clk] period]
if {abs($period - $tile_period) > 0.001} { stop "clk is $period ps at $level and $tile_period ps in $tile_sdc" }
set most [expr {$fraction * $tile_period}]
say [format "budget of the lane bus inputs: -max %s of %s ps (%.1f ps) and -min %s ps from the mean clock arrival, in %s" \
  $fraction $tile_period $most $least $tile_sdc]

# Only the flops count, because the tile's own mean arrival leaves out macros (the SRAMs) and clock gates.
set means {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks clk]] {
  set tile [lindex [split [get_full_name $pin] /] 0]
  if {![dict exists $tiles $tile]} continue
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk"} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    stop "no clock arrival at [get_full_name $pin] ($early, $late)"
  }
  dict lappend means $tile [expr {($early + $late) / 2}]
}
foreach tile [dict keys $tiles] {
  if {![dict exists $means $tile]} { stop "clk reaches no flop of $tile" }
  set times [dict get $means $tile]
  dict set means $tile [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  say [format "%s mean clock arrival %.1f ps over %d flop clock pins" $tile [dict get $means $tile] [llength $times]]
}

proc arrival {pins side} {
  set found ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set time [get_property $pin arrival_${side}_$edge]
      if {![string is double -strict $time]} continue
      if {$found eq "" || ($side eq "max" ? $time > [lindex $found 0] : $time < [lindex $found 0])} {
        set found [list $time $pin $edge]
      }
    }
  }
  if {$found eq ""} { stop "no $side arrival at [join [lmap pin $pins {get_full_name $pin}] {, }]" }
  return $found
}

proc net_driver {net} {
  set pin [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$pin eq "" || ![get_property $pin is_hierarchical]} { return $pin }
  return [net_driver [get_nets -quiet [get_full_name $pin]]]
}

# The tile pin lies on a wire that the timer does not split, so the latest arrival is taken at the
# tile's own cells on the pin and the earliest at the cell that drives the net, both on the safe side.
set judged {}
foreach tile [dict keys $tiles] {
  set mean [dict get $means $tile]
  set latest ""
  set earliest ""
  set outside {latest 0 earliest 0}
  set pins [get_pins [list $tile/bus_in_data\[*\] $tile/bus_in_flags\[*\]]]
  foreach pin $pins {
    set inside [get_nets -quiet [get_full_name $pin]]
    set loads [expr {[llength $inside] ? [get_pins -of_objects $inside -filter "direction == input"] : ""}]
    if {![llength $loads]} { stop "no cell of $tile on [get_full_name $pin]" }
    set driver [net_driver [get_nets -of_objects $pin]]
    if {$driver eq ""} { stop "no driver of [get_full_name $pin]" }
    set late [arrival $loads max]
    set early [arrival [list $driver] min]
    if {[lindex $late 0] - $mean > $most} { dict incr outside latest }
    if {[lindex $early 0] - $mean < $least} { dict incr outside earliest }
    if {$latest eq "" || [lindex $late 0] > [lindex $latest 0]} { set latest [linsert $late 1 $pin] }
    if {$earliest eq "" || [lindex $early 0] < [lindex $earliest 0]} { set earliest [linsert $early 1 $pin] }
  }
  if {$latest eq ""} { stop "$tile has no lane bus input" }

  foreach {bound found budget} [list latest $latest $most earliest $earliest $least] {
    lassign $found time pin cell edge
    set offset [expr {$time - $mean}]
    set margin [expr {$bound eq "latest" ? $budget - $offset : $offset - $budget}]
    say [format "%s %s %.1f ps after the mean, budget %.1f ps, margin %.1f ps at %s (%s %s), %d of %d pins outside" \
      $tile $bound $offset $budget $margin [get_full_name $pin] [get_full_name $cell] $edge \
      [dict get $outside $bound] [llength $pins]]
    if {![dict exists $judged $bound] || $margin < [lindex [dict get $judged $bound] 0]} {
      dict set judged $bound [list $margin $pin $cell $edge]
    }
  }
}

# paths of the two worst pins
set report [file join $::env(OUT) lane_bus_budget_${corner}.rpt]
set delay {latest max earliest min}
file delete $report
foreach bound {latest earliest} {
  lassign [dict get $judged $bound] margin pin cell edge
  set through [list -through $pin -${edge}_through $cell]
  if {$bound eq "earliest"} { set through [list -${edge}_through $cell -through $pin] }
  report_checks -path_delay [dict get $delay $bound] {*}$through -format full_clock_expanded -fields {input_pins} -digits 1 >> $report
}
say "paths in $report"

set summary {}
set failed 0
foreach bound {latest earliest} {
  lassign [dict get $judged $bound] margin pin
  lappend summary [format "%s margin %.1f ps at %s" $bound $margin [get_full_name $pin]]
  if {$margin < 0} { set failed 1 }
}
set summary "[join $summary {, }] ($level $mode $corner)"
if {$failed} { stop $summary }
say "$verdict PASS: $summary"
