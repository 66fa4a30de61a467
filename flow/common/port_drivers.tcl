# Port paths below the setup margin get a stronger repeater where that gains setup: sourced by
# flow/common/routed_repair.tcl in its sessions of the slow corner alone, after the setup repair.
#
# The top's decoder ports lie on the north die edge, a tile row and the edge channel away from the decoder
# interface's registers in the spine, so each of these paths ends or starts on a wire of about 76 um whose
# repeater stands in the channel between two tiles. With the taller tiles of the 46% outline, 31 decoder
# outputs and 10 decoder capture registers stayed between +2.3 and +12 ps of slow setup after the setup
# repair, round after round (build r30, first layout), while that repair stopped on an advance flag crossing
# held to the layout's own share. One size step of an output's repeater (BUFx2 to BUFx3) gained 18 ps there.
#
# For each port path below the margin, every buffer and inverter on it is tried at each stronger drive of
# its own family and threshold voltage that the flow allows. Of the single changes that bring the end to
# the margin, the one that adds the least area is kept; where none does, the one that gains the end most,
# if it gains at least 0.5 ps. A change counts only if it leaves every other end behind the net that feeds
# the cell at or above the lower of the setup margin and what it had. This repeats up to four times an end.

namespace eval port_drivers {}

proc port_drivers::allowed {cell} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $cell]} { return 0 }
  }
  return 1
}

# stronger cells of the repeater's family (BUF or INV) and threshold voltage, by area
proc port_drivers::stronger {master} {
  if {![regexp {^(BUF|INV)x[0-9p]+f?_(ASAP7_75t_[A-Z]+)$} $master -> family vt]} { return {} }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set cells {}
  foreach cell [get_lib_cells */${family}x*_$vt] {
    set name [get_property $cell name]
    if {$name eq $master || ![port_drivers::allowed $name]} continue
    if {![regexp "^${family}x\[0-9p\]+f?_$vt\$" $name]} continue
    set cell_area [get_property $cell area]
    if {$cell_area > $area} { lappend cells [list $cell_area $name] }
  }
  return [lmap entry [lsort -real -index 0 -unique $cells] {lindex $entry 1}]
}

proc port_drivers::end_slack {pin} {
  set slack [get_property $pin slack_max]
  expr {[string is double -strict $slack] ? $slack : 1e9}
}

# the repeaters on the end's worst path, with their input pins
proc port_drivers::repeaters {end} {
  set path [lindex [find_timing_paths -path_delay max -to $end -group_path_count 1] 0]
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "input"} continue
    set instance [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV)x} [get_property $instance ref_name]]} {
      lappend found [list $instance $pin]
    }
  }
  return $found
}

# load pins of the net into the given input pin, other than that pin
proc port_drivers::side_pins {pin} {
  set net [get_nets -of_objects $pin]
  set sides {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_full_name $load] ne [get_full_name $pin]} { lappend sides $load }
  }
  return $sides
}

proc port_drivers::upsize {setup_margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $start is_port] || [get_property $end is_port]} { lappend ends $end }
  }
  set changed 0
  foreach end $ends {
    set name [get_full_name $end]
    set first [port_drivers::end_slack $end]
    for {set step 0} {$step < 4} {incr step} {
      set before [port_drivers::end_slack $end]
      if {$before >= $setup_margin} break
      set best {}
      set best_slack [expr {$before + 0.5}]
      set least {}
      set least_area 1e9
      foreach entry [port_drivers::repeaters $end] {
        lassign $entry instance pin
        set master [get_property $instance ref_name]
        set area [get_property [lindex [get_lib_cells */$master] 0] area]
        set sides [port_drivers::side_pins $pin]
        set side_before [lmap side $sides {port_drivers::end_slack $side}]
        foreach cell [port_drivers::stronger $master] {
          replace_cell $instance $cell
          set slack [port_drivers::end_slack $end]
          set keeps 1
          foreach side $sides side_slack $side_before {
            if {[port_drivers::end_slack $side] < min($side_slack, $setup_margin)} { set keeps 0 }
          }
          set added [expr {[get_property [lindex [get_lib_cells */$cell] 0] area] - $area}]
          if {$keeps && $slack >= $setup_margin && $added < $least_area} {
            set least [list $instance $cell]
            set least_area $added
          }
          if {$keeps && $slack > $best_slack} {
            set best [list $instance $cell]
            set best_slack $slack
          }
        }
        replace_cell $instance $master
      }
      if {[llength $least]} { set best $least }
      if {![llength $best]} break
      lassign $best instance cell
      set master [get_property $instance ref_name]
      replace_cell $instance $cell
      incr changed
      puts [format "port driver %s: %s to %s for %s, %.1f to %.1f ps" [get_full_name $instance] $master $cell \
        $name $before [port_drivers::end_slack $end]]
    }
    puts [format "port path %s: %.1f to %.1f ps" $name $first [port_drivers::end_slack $end]]
  }
  puts "port drivers: $changed repeaters changed on [llength $ends] port paths below the setup margin"
}
