# netlist edits on a routed database, by instance and pin names

set ::eco_flow_dir [file dirname [file normalize [info script]]]
source $::eco_flow_dir/eco_wires.tcl

set ::eco_block [ord::get_db_block]
set ::eco_touched {}
set ::eco_cuts {}

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc eco_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driving cell"
}

# a register's true output: the inverter already on its QN, else a spare one beside the register
proc eco_true {flop name} {
  set inverted [eco_net $flop QN]
  foreach iterm [$inverted getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INVx* [[$inst getMaster] getName]]} {
      return [eco_net $inst Y]
    }
  }
  set net [eco_new_net $name]
  eco_spare $name INV [list A $inverted] [list Y $net] [list $flop]
  return $net
}

# spare cells whose inputs are all still on their cluster's tie net
proc eco_spare_function {master} {
  regexp {^(.*?)x[0-9p]+_} [$master getName] -> function
  return $function
}

proc eco_free_spares {function clusters} {
  set free {}
  foreach inst [$::eco_block getInsts] {
    if {[lsearch -exact $::eco_used $inst] >= 0} continue
    if {![string match spare_* [$inst getName]]} continue
    set member [expr {$clusters eq {}}]
    foreach cluster $clusters {
      if {[string match spare_${cluster}_* [$inst getName]]} {
        set member 1
      }
    }
    if {!$member} continue
    if {[eco_spare_function [$inst getMaster]] ne $function} continue
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match spare_*_tie [[$iterm getNet] getName]]} {
        set tied 0
      }
    }
    if {$tied} {
      lappend free $inst
    }
  }
  return $free
}

proc eco_center {objects} {
  set x 0
  set y 0
  foreach object $objects {
    set box [$object getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $objects]}] [expr {$y / [llength $objects]}]]
}

# A gate of the change is the free spare of its function nearest to the given cells, in the named
# clusters if any are given. Only its pins are rewired: its inputs leave the tie net and its output,
# open until now, drives the new net.
set ::eco_used {}

proc eco_spare {name function pins output near {clusters {}} {tap 0}} {
  lassign [eco_center $near] x y
  set best ""
  foreach inst [eco_free_spares $function $clusters] {
    lassign [eco_center [list $inst]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $function for $name"
  }
  $best setDoNotTouch 0
  if {$tap} {
    set pins [concat {*}[lmap {pin net} $pins {list $pin [eco_tap $net $best]}]]
  }
  foreach {pin net} [concat $pins $output] {
    set iterm [$best findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      eco_disconnect $iterm
    }
    $iterm connect $net
    eco_touch $net
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [string match spare_*_tie [[$iterm getNet] getName]]} {
      error "$name leaves [$best getName]/[[$iterm getMTerm] getName] tied"
    }
  }
  $best setDoNotTouch 1
  lappend ::eco_used $best
  puts [format "%-28s %-32s %-26s %5.1f um from its cells" $name [$best getName] [[$best getMaster] getName] \
    [expr {[ord::dbu_to_microns $best_distance]}]]
  return $best
}

# The copy of a net nearest a cell: the net itself or the output of a buffer that it feeds, down its
# buffer tree. A register's output that crosses the die reaches the change through the buffer nearest it.
proc eco_tap {net inst} {
  lassign [eco_center [list $inst]] x y
  lassign [eco_center [list [[eco_driver $net] getInst]]] source_x source_y
  set best $net
  set best_distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$load getMaster] getName]]} continue
      set copy [eco_net $load Y]
      lappend queue $copy
      lassign [eco_center [list $load]] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  return $best
}

# The edit's wires: every touched net keeps its wire less the stubs to the pins that left it, and only its
# new pins are wired to it, on the layers up to top_layer. The router moves other nets' wires to make way,
# whatever their dont_touch or wire type, and takes a kept wire apart once it has joined it, so the new wire
# is routed in a scratch session on the DEF, where every other net and every kept wire is special wiring.
proc eco_route {top_layer} {
  set tech [[ord::get_db] getTech]
  set level [[$tech findLayer $top_layer] getRoutingLevel]
  set jobs {}
  foreach net $::eco_touched {
    set name [$net getName]
    set cut_boxes {}
    foreach cut $::eco_cuts {
      lassign $cut cut_net iterm
      if {$cut_net eq $net && [$iterm getNet] ne $net} {
        lappend cut_boxes {*}[eco_pin_boxes $iterm]
      }
    }
    set elements [eco_wire_elements $net]
    set ends {}
    if {[llength $cut_boxes]} {
      set count [llength $elements]
      lassign [eco_trim $elements $cut_boxes [eco_net_pin_boxes $net] $level] elements ends
      eco_wire_write $net $elements
      puts "$name: stubs cut back from $count to [llength $elements] wire elements, [llength $ends] open ends left"
    }
    set held($name) $elements

    # new pins, which no point of the kept wire reaches
    set points {}
    foreach element $elements {
      lappend points {*}[eco_element_points $element]
    }
    set added {}
    foreach iterm [$net getITerms] {
      set reached 0
      foreach point $points {
        if {[eco_point_in $point [eco_pin_boxes $iterm]]} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        lappend added [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    if {![llength $added]} {
      if {[llength $ends]} {
        puts "$name: no new pin, so [llength $ends] open ends of the kept wire stay"
      }
      continue
    }

    # The new wire joins an open end that a stub left, else a point of the kept wire from M2 to top_layer,
    # the one nearest the new pins. It is offered as a pin of the metal at that point on its layer alone,
    # because the router wires pieces of one pin to each other.
    set candidates $ends
    if {![llength $candidates]} {
      foreach point [lsort -unique $points] {
        set layer [$tech findLayer [lindex $point 0]]
        if {[$layer getRoutingLevel] > 1 && [$layer getRoutingLevel] <= $level} {
          lappend candidates $point
        }
      }
    }
    if {[llength $elements] && ![llength $candidates]} {
      error "$name: the kept wire has no point between M2 and $top_layer to join"
    }
    set x 0
    set y 0
    foreach pin $added {
      lassign [eco_center [list [[$::eco_block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]]] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $added]}]
    set y [expr {$y / [llength $added]}]
    set joint ""
    foreach point $candidates {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$joint eq "" || $distance < $best} {
        set joint $point
        set best $distance
      }
    }
    set attach {}
    foreach element $elements {
      if {[lsearch -exact [eco_element_points $element] $joint] >= 0 || [eco_on_segment $joint $element]} {
        foreach box [eco_element_boxes $element] {
          if {[lindex $box 0] eq [lindex $joint 0]} {
            lappend attach $box
          }
        }
      }
    }
    lappend jobs [list $name $added $attach]
  }

  set scratch $::env(OBJECTS_DIR)/eco_scratch
  file delete -force $scratch
  file mkdir $scratch
  write_def $scratch/edit.def
  set file [open $scratch/nets.tcl w]
  puts $file $jobs
  close $file
  set ::env(ECO_SCRATCH) $scratch
  set ::env(ECO_TOP_LAYER) $top_layer
  exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) -no_splash $::eco_flow_dir/eco_scratch.tcl \
    > $::env(LOG_DIR)/5_eco_scratch.log 2>@1

  set file [open $scratch/wires.tcl]
  set routed [read $file]
  close $file
  set added_count 0
  foreach {name elements} $routed {
    set net [$::eco_block findNet $name]
    if {[llength $held($name)]} {
      lassign [eco_splice $held($name) $elements [eco_net_pin_boxes $net]] kept elements
    } else {
      set kept {}
    }
    foreach element $elements {
      if {[eco_element_level $element] > $level} {
        error "$name: the new wire goes above $top_layer at {$element}"
      }
    }
    eco_wire_write $net [concat $kept $elements]
    incr added_count [llength $elements]
  }
  puts "second revision: [llength $jobs] nets wired with $added_count new wire elements up to $top_layer"

  # whole layout against the rules, and the edit's nets point by point
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  drt::check_drc -output_file $report
  if {[file size $report]} {
    error "the edit's wiring breaks the rules, see $report"
  }
  set faults {}
  foreach net $::eco_touched {
    lappend faults {*}[eco_wire_faults $net]
  }
  if {[llength $faults]} {
    error "the edit's wiring has [llength $faults] faults:\n[join $faults \n]"
  }
  puts "second revision: wiring of [llength $::eco_touched] nets checked, no fault"
}

proc eco_disconnect {iterm} {
  set net [$iterm getNet]
  lappend ::eco_cuts [list $net $iterm]
  $iterm disconnect
  eco_touch $net
}

proc eco_touch {net} {
  if {[lsearch -exact $::eco_touched $net] < 0} {
    lappend ::eco_touched $net
  }
}

proc eco_new_net {name} {
  set net [odb::dbNet_create $::eco_block $name]
  if {$net eq "NULL"} {
    error "net $name not made"
  }
  return $net
}

# a new gate between a pin and the net that now drives it; returns the gate's own input net
proc eco_cut {inst pin name} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  eco_disconnect $iterm
  set net [eco_new_net $name]
  $iterm connect $net
  eco_touch $net
  return [list $old $net]
}

proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
