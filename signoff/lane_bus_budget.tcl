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

# arrivals of the tile alone, from the tile session of this corner
set file $::env(ARRIVALS)
if {[catch {open $file} channel]} { stop "no arrivals of the tile alone ($file)" }
set lines [split [string trimright [read $channel] \n] \n]
close $channel
if {![regexp {^tile (\S+) corner (\S+)$} [lindex $lines 0] -> name tile_corner]} { stop "$file: no title line" }
if {$name ni $blocks || $tile_corner ne $corner} { stop "$file holds $name at $tile_corner, not $blocks at $corner" }
set clock_loads {}
set bus_loads {}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set time {(-?[0-9]+\.[0-9]+)}
  if {![regexp "^(\\S+) (\\S+) (\\S+) $time $time $time $time\$" $line -> port load pin late_rise late_fall early_rise early_fall]} {
    stop "$file, line $number: unparsed ($line)"
  }
  set times [dict create pin $pin late_rise $late_rise late_fall $late_fall early_rise $early_rise early_fall $early_fall]
  if {$port eq "clk"} {
    dict set clock_loads $load $times
  } else {
    dict set bus_loads $port $load $times
  }
}
if {![dict size $clock_loads]} { stop "$file has no cell behind clk" }
if {![dict size $bus_loads]} { stop "$file has no lane bus input" }
say "arrivals of $name alone: [dict size $bus_loads] lane bus inputs and [dict size $clock_loads] first cells behind clk, from $file"

proc flat_time {pin property} {
  set time [get_property $pin $property]
  if {![string is double -strict $time] || abs($time) == Inf} { stop "no $property at [get_full_name $pin] in the flat top" }
  return $time
}

proc inside_loads {pin} {
  set net [get_nets -quiet [get_full_name $pin]]
  if {![llength $net]} { return {} }
  lsort [lmap load [get_pins -of_objects $net -filter "direction == input"] {get_full_name $load}]
}

# Flat timing credits the clock path that launch and capture share, which the tile's input delay never
# gets. The credit never lowers a margin, so it is read from the pin's worst flat path only where the
# margin without it could still be the tile's worst or a miss. A launch inside the same tile shares
# more than other capture registers would, so the credit is held to the shared path through the tile's
# first clock cells.
proc credited {check point edge arrival margin shared} {
  set delay [dict get {setup max hold min} $check]
  with_output_to_variable text [list report_checks -path_delay $delay -${edge}_through $point \
    -format full -fields {input_pins} -digits 4]
  set name [get_full_name $point]
  if {[string match "*No paths found*" $text]} { stop "no $delay path through $name ($edge)" }
  set on_path ""
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 3] eq $name && [lindex $words 2] in {^ v}} { set on_path [lindex $words 1] }
  }
  if {![string is double -strict $on_path]} { stop "no arrival at $name on its worst $delay path" }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
    stop "no reconvergence line on the worst $delay path through $name"
  }
  set credit [expr {max(0.0, min($check eq "setup" ? $credit : -$credit, $shared))}]
  set shift [expr {$check eq "setup" ? $arrival - $on_path : $on_path - $arrival}]
  list [expr {$margin + $shift + $credit}] $credit
}

# The tile's own clock counts from its first cells behind clk, so each tile's frame is shifted by the
# least early (setup) or the most late (hold) difference between the flat top and the tile alone there.
set judged {}
foreach tile [dict keys $tiles] {
  set clock_pins [inside_loads [get_pins $tile/clk]]
  if {$clock_pins ne [lsort [lmap pin [dict keys $clock_loads] {string cat $tile/ $pin}]]} {
    stop "cells behind $tile/clk differ from the tile alone ($clock_pins)"
  }
  set early_shift ""
  set late_shift ""
  set shared ""
  dict for {load times} $clock_loads {
    set flat [get_pins $tile/[dict get $times pin]]
    set flat_early [flat_time $flat arrival_min_rise]
    set flat_late [flat_time $flat arrival_max_rise]
    set early [expr {$flat_early - [dict get $times early_rise]}]
    set late [expr {$flat_late - [dict get $times late_rise]}]
    if {$early_shift eq "" || $early < $early_shift} { set early_shift $early }
    if {$late_shift eq "" || $late > $late_shift} { set late_shift $late }
    if {$shared eq "" || $flat_late - $flat_early < $shared} { set shared [expr {$flat_late - $flat_early}] }
  }
  say [format "%s clock shift from the tile alone: early %.1f ps, late %.1f ps, spread past its first clock cells %.1f ps" \
    $tile $early_shift $late_shift $shared]

  set entries {setup {} hold {}}
  set pins [get_pins [list $tile/bus_in_data\[*\] $tile/bus_in_flags\[*\]]]
  if {[llength $pins] != [dict size $bus_loads]} {
    stop "$tile has [llength $pins] lane bus inputs and the tile alone [dict size $bus_loads]"
  }
  foreach pin $pins {
    set port [lindex [split [get_full_name $pin] /] end]
    if {![dict exists $bus_loads $port]} { stop "$port of $tile is missing from $file" }
    set loads [dict get $bus_loads $port]
    if {[inside_loads $pin] ne [lsort [lmap load [dict keys $loads] {string cat $tile/ $load}]]} {
      stop "cells behind [get_full_name $pin] differ from the tile alone"
    }
    # margins in the tile's frame, without the credit
    dict for {load times} $loads {
      set flat [get_pins $tile/[dict get $times pin]]
      foreach edge {rise fall} {
        set late [flat_time $flat arrival_max_$edge]
        set early [flat_time $flat arrival_min_$edge]
        dict lappend entries setup [list [expr {$early_shift - ($late - [dict get $times late_$edge])}] $pin $flat $edge $late]
        dict lappend entries hold [list [expr {$early - [dict get $times early_$edge] - $late_shift}] $pin $flat $edge $early]
      }
    }
  }

  foreach check {setup hold} {
    set worst ""
    set misses {}
    set read 0
    foreach entry [lsort -real -index 0 [dict get $entries $check]] {
      lassign $entry margin pin load edge arrival
      if {$margin >= 0 && $worst ne "" && $margin >= [lindex $worst 0]} break
      lassign [credited $check $load $edge $arrival $margin $shared] with credit
      incr read
      if {$with < 0} { dict set misses [get_full_name $pin] 1 }
      if {$worst eq "" || $with < [lindex $worst 0]} { set worst [list $with $pin $load $edge $margin $credit] }
    }
    lassign $worst margin pin load edge bare credit
    say [format "%s %s margin %.1f ps at %s (%s %s), reconvergence credit %.1f ps (%.1f ps without), %d of %d pins outside, %d paths read" \
      $tile $check $margin [get_full_name $pin] [get_full_name $load] $edge $credit $bare [dict size $misses] [llength $pins] $read]
    if {![dict exists $judged $check] || $margin < [lindex [dict get $judged $check] 0]} {
      dict set judged $check $worst
    }
  }
}

# flat paths through the two worst pins
set report [file join $::env(OUT) lane_bus_budget_${corner}.rpt]
file delete $report
foreach {check delay} {setup max hold min} {
  lassign [dict get $judged $check] margin pin load edge
  report_checks -path_delay $delay -${edge}_through $load -format full_clock_expanded -fields {input_pins} -digits 1 >> $report
}
say "paths in $report"

set summary {}
set failed 0
foreach check {setup hold} {
  lassign [dict get $judged $check] margin pin
  lappend summary [format "%s margin %.1f ps at %s" $check $margin [get_full_name $pin]]
  if {$margin < 0} { set failed 1 }
}
set summary "[join $summary {, }] ($level $mode $corner)"
if {$failed} { stop $summary }
say "$verdict PASS: $summary"
