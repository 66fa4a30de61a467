foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH)/edit.def
source [file join [file dirname [file normalize [info script]]] eco_wires.tcl]

set file [open $::env(ECO_SCRATCH)/nets.tcl]
set jobs [read $file]
close $file
foreach job $jobs {
  set routed([lindex $job 0]) 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# every other net held as special wiring
# The router keeps no non-default spacing to special wiring, so a clock net's metal is also blocked out
# to the width of its rule's extra spacing.
set shape [odb::dbShape]
set held 0
set blocked 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists routed([$net getName])]} continue
  array unset extra
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    foreach layer_rule [$rule getLayerRules] {
      set layer [$layer_rule getLayer]
      set extra([$layer getName]) [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
        foreach box [$via getBoxes] {
          lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach box $boxes {
        lassign $box layer xlo ylo xhi yhi
        if {$layer eq "NULL" || ![info exists extra([$layer getName])] || $extra([$layer getName]) <= 0} continue
        set margin $extra([$layer getName])
        odb::dbObstruction_create $block $layer [expr {$xlo - $margin}] [expr {$ylo - $margin}] \
          [expr {$xhi + $margin}] [expr {$yhi + $margin}]
        incr blocked
      }
    }
    odb::delete_dbWireShapeItr $shapes
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}

# A kept wire is held too, and the metal where new wire may join it becomes the pin of a stand-in net,
# which takes over the net's new pins. The kept wire is held as the stand-in's own special wiring. Held
# as its own net's, the kept vias beside the joint were another net's metal to the router, which then
# left the pin along M2 and put its via at a neighbour's line end.
set stand_ins 0
foreach job $jobs {
  lassign $job name added attach
  set net [$block findNet $name]
  set wired($name) $net
  if {[$net getWire] eq "NULL"} continue
  incr stand_ins
  set stand_in [odb::dbNet_create $block eco_stand_in_$stand_ins]
  set swire [odb::dbSWire_create $stand_in ROUTED]
  foreach element [eco_wire_elements $net] {
    foreach box [eco_element_boxes $element] {
      if {[lsearch -exact $attach $box] >= 0} continue
      lassign $box layer xlo ylo xhi yhi
      odb::dbSBox_create $swire [$tech findLayer $layer] $xlo $ylo $xhi $yhi NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  set bterm [odb::dbBTerm_create $stand_in eco_stand_in_$stand_ins]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  foreach box $attach {
    lassign $box layer xlo ylo xhi yhi
    odb::dbBox_create $bpin [$tech findLayer $layer] $xlo $ylo $xhi $yhi
  }
  $bpin setPlacementStatus PLACED
  foreach pin $added {
    lassign $pin instance_name pin_name
    set iterm [[$block findInst $instance_name] findITerm $pin_name]
    $iterm disconnect
    $iterm connect $stand_in
  }
  set wired($name) $stand_in
}
puts "$held nets held, $blocked blockages for non-default spacing, [llength $jobs] routed, $stand_ins of them through stand-ins"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route
detailed_route -output_drc $::env(ECO_SCRATCH)/route_drc.rpt

set file [open $::env(ECO_SCRATCH)/wires.tcl w]
foreach job $jobs {
  set name [lindex $job 0]
  puts $file [list $name [eco_wire_elements $wired($name)]]
}
close $file
