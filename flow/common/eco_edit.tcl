# netlist edits on a routed database, by instance and pin names

set ::eco_block [ord::get_db_block]
set ::eco_touched {}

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
      $iterm disconnect
      eco_touch $old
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

# The copy of a net nearest a cell: the output of a buffer, or of a pair of inverters, down the net's
# repeater tree, or the net itself where it has no such copy. A register's output that crosses the die
# reaches the change through the copy nearest it. The register's own net is never tapped where a copy
# exists, because the scan flop drives it weakly: on scratch build int6 the edit's wire on
# u_regs.overrun_q[2]'s own output, whose repair had used a pair of inverters, took its slew to 0.358 ns,
# over the 0.32 ns limit.
proc eco_tap {net inst} {
  lassign [eco_center [list $inst]] x y
  set best $net
  set best_distance ""
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set flip $inverted
      } elseif {[regexp {^INV} $master]} {
        set flip [expr {!$inverted}]
      } else {
        continue
      }
      set copy [eco_net $load Y]
      lappend queue [list $copy $flip]
      if {$flip} continue
      lassign [eco_center [list $load]] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  return $best
}

# The edit's wires only: every net that it touched is routed again and the rest are left as they are.
proc eco_route {} {
  global_route -start_incremental
  eco_reroute
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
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
  $iterm disconnect
  set net [eco_new_net $name]
  $iterm connect $net
  eco_touch $old
  eco_touch $net
  return [list $old $net]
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
