# netlist edits on a routed database, by instance and pin names

set ::eco_block [ord::get_db_block]
set ::eco_touched {}
set ::eco_added {}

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

# a register's true output: the inverter already on its QN, else a new one
proc eco_true {flop name} {
  set inverted [eco_net $flop QN]
  foreach iterm [$inverted getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INVx* [[$inst getMaster] getName]]} {
      return [eco_net $inst Y]
    }
  }
  set net [eco_new_net $name]
  eco_gate $name INVx1_ASAP7_75t_R [list A $inverted] [list Y $net]
  return $net
}

proc eco_touch {net} {
  if {[lsearch -exact $::eco_touched $net] < 0} {
    lappend ::eco_touched $net
  }
}

# A new cell (u_NAME) is placed at the middle of the cells that it connects, for the legalizer to settle.
proc eco_gate {name master pins output} {
  set inst [odb::dbInst_create $::eco_block [[ord::get_db] findMaster $master] u_$name]
  if {$inst eq "NULL"} {
    error "cell $name of $master not made"
  }
  set x 0
  set y 0
  set count 0
  foreach {pin net} [concat $pins $output] {
    [$inst findITerm $pin] connect $net
    eco_touch $net
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [$other isPlaced]} {
        set box [$other getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
  $inst setPlacementStatus PLACED
  lappend ::eco_added $inst
  return $inst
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
  $iterm disconnect
  set net [eco_new_net $name]
  $iterm connect $net
  eco_touch $old
  eco_touch $net
  return [list $old $net]
}

# Only the new cells move: every other cell is locked while the legalizer runs.
proc eco_legalize {} {
  set locked {}
  foreach inst [$::eco_block getInsts] {
    if {[lsearch -exact $::eco_added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc eco_reroute {} {
  foreach net $::eco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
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

# Timing repair on the routed design. The cells that the repair adds or resizes are legalized with every
# other cell locked, and the nets on their pins are routed again.
proc eco_repair {setup_margin hold_margin} {
  set before [dict create]
  foreach inst [$::eco_block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  # The repair runs only below its margin, because the router's hold repair also pads ends that meet
  # hold narrowly, which on the top's routed layout changed 706 cells where none missed.
  global_route -start_incremental
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
  }
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose
  }
  set changed {}
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial] && [$net getSigType] eq "SIGNAL"} {
          eco_touch $net
        }
      }
    }
  }
  puts "timing repair: [llength $changed] cells added or resized"
  set ::eco_added [concat $::eco_added $changed]
  eco_legalize
  eco_reroute
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
