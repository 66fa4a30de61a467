# A net's wire as a list of elements, each alone a path of the wire:
#   segment LAYER X1 Y1 EXT1 X2 Y2 EXT2   (EXT empty for the layer's default extension)
#   via NAME X Y
#   rect LAYER X Y DX1 DY1 DX2 DY2
proc eco_wire_elements {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set elements {}
  set layer ""
  set point {}
  array set junction {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set point {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
      set point $junction([$decoder getJunctionValue])
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        set next [concat [$decoder getPoint] {{}}]
      } else {
        set next [$decoder getPoint_ext]
      }
      if {[llength $point]} {
        lappend elements [concat segment [$layer getName] $point $next]
      }
      set point $next
      set junction([$decoder getJunctionId]) $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend elements [concat via [$via getName] [lrange $point 0 1]]
      if {[[$via getBottomLayer] getName] eq [$layer getName]} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
      set junction([$decoder getJunctionId]) $point
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend elements [concat rect [$layer getName] [lrange $point 0 1] [$decoder getRect]]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_RULE} {
      error "[$net getName]: the wire holds a design via or a non-default rule, which the edit does not copy"
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $elements
}

proc eco_wire_write {net elements} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {![llength $elements]} {
    return
  }
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach element $elements {
    switch [lindex $element 0] {
      segment {
        lassign $element kind layer x1 y1 ext1 x2 y2 ext2
        $encoder newPath [$tech findLayer $layer] ROUTED
        foreach x [list $x1 $x2] y [list $y1 $y2] ext [list $ext1 $ext2] {
          if {$ext eq ""} {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $ext
          }
        }
      }
      via {
        lassign $element kind name x y
        set via [$tech findVia $name]
        $encoder newPath [$via getBottomLayer] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
      }
      rect {
        lassign $element kind layer x y dx1 dy1 dx2 dy2
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# metal of an element, as {LAYER XLO YLO XHI YHI} boxes
proc eco_element_boxes {element} {
  set tech [[ord::get_db] getTech]
  switch [lindex $element 0] {
    segment {
      lassign $element kind layer x1 y1 ext1 x2 y2 ext2
      set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
      foreach name {ext1 ext2} {
        if {[set $name] eq ""} {
          set $name $half
        }
      }
      set low [expr {$x1 < $x2 || ($x1 == $x2 && $y1 < $y2)}]
      set start [expr {$low ? $ext1 : $ext2}]
      set end [expr {$low ? $ext2 : $ext1}]
      if {$y1 == $y2} {
        return [list [list $layer [expr {min($x1, $x2) - $start}] [expr {$y1 - $half}] \
          [expr {max($x1, $x2) + $end}] [expr {$y1 + $half}]]]
      }
      return [list [list $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $start}] \
        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $end}]]]
    }
    via {
      lassign $element kind name x y
      set boxes {}
      foreach box [[$tech findVia $name] getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      return $boxes
    }
    rect {
      lassign $element kind layer x y dx1 dy1 dx2 dy2
      return [list [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
    }
  }
}

# the highest routing level that an element draws on, a via counting as its upper layer
proc eco_element_level {element} {
  set tech [[ord::get_db] getTech]
  if {[lindex $element 0] eq "via"} {
    return [[[$tech findVia [lindex $element 1]] getTopLayer] getRoutingLevel]
  }
  return [[$tech findLayer [lindex $element 1]] getRoutingLevel]
}

proc eco_pin_boxes {iterm} {
  set transform [[$iterm getInst] getTransform]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} continue
      set rect [$box getBox]
      $transform apply $rect
      lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc eco_net_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes {*}[eco_pin_boxes $iterm]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# points of an element, as {LAYER X Y}: the ends of a segment, a via on both its layers, a patch's anchor
proc eco_element_points {element} {
  if {[lindex $element 0] eq "via"} {
    lassign $element kind name x y
    set via [[[ord::get_db] getTech] findVia $name]
    return [list [list [[$via getBottomLayer] getName] $x $y] [list [[$via getTopLayer] getName] $x $y]]
  }
  if {[lindex $element 0] eq "rect"} {
    return [list [lrange $element 1 3]]
  }
  lassign $element kind layer x1 y1 ext1 x2 y2 ext2
  return [list [list $layer $x1 $y1] [list $layer $x2 $y2]]
}

proc eco_on_segment {point element} {
  lassign $element kind layer x1 y1 ext1 x2 y2 ext2
  lassign $point point_layer x y
  if {$kind ne "segment" || $point_layer ne $layer} {
    return 0
  }
  if {$x1 == $x2 && $x == $x1} {
    return [expr {$y >= min($y1, $y2) && $y <= max($y1, $y2)}]
  }
  if {$y1 == $y2 && $y == $y1} {
    return [expr {$x >= min($x1, $x2) && $x <= max($x1, $x2)}]
  }
  return 0
}

proc eco_point_in {point boxes} {
  lassign $point layer x y
  foreach box $boxes {
    lassign $box box_layer xlo ylo xhi yhi
    if {$box_layer eq $layer && $x >= $xlo && $x <= $xhi && $y >= $ylo && $y <= $yhi} {
      return 1
    }
  }
  return 0
}

# The wire as a graph whose nodes are points and whose edges are vias and the pieces of segments between
# the points on them. Each edge is {ELEMENT_INDEX A B}; a patch hangs on its anchor and is no edge.
proc eco_wire_edges {elements} {
  set points {}
  foreach element $elements {
    lappend points {*}[eco_element_points $element]
  }
  set points [lsort -unique $points]
  set edges {}
  set index 0
  foreach element $elements {
    switch [lindex $element 0] {
      via {
        lappend edges [concat $index [eco_element_points $element]]
      }
      segment {
        lassign $element kind layer x1 y1 ext1 x2 y2 ext2
        set along {}
        foreach point $points {
          if {[eco_on_segment $point $element]} {
            lappend along [list [expr {abs([lindex $point 1] - $x1) + abs([lindex $point 2] - $y1)}] $point]
          }
        }
        set along [lsort -integer -index 0 -unique $along]
        for {set i 1} {$i < [llength $along]} {incr i} {
          lappend edges [list $index [lindex $along $i-1 1] [lindex $along $i 1]]
        }
      }
    }
    incr index
  }
  return $edges
}

# elements again from the live edges, a segment cut into the runs of its live pieces
proc eco_wire_rebuild {elements edges live_name} {
  upvar $live_name live
  set result {}
  set index 0
  foreach element $elements {
    set pieces {}
    for {set e 0} {$e < [llength $edges]} {incr e} {
      if {[lindex $edges $e 0] == $index} {
        lappend pieces $e
      }
    }
    switch [lindex $element 0] {
      via {
        if {$live([lindex $pieces 0])} {
          lappend result $element
        }
      }
      rect {
        set anchor [lindex [eco_element_points $element] 0]
        for {set e 0} {$e < [llength $edges]} {incr e} {
          if {$live($e) && [lsearch -exact [lrange [lindex $edges $e] 1 2] $anchor] >= 0} {
            lappend result $element
            break
          }
        }
      }
      segment {
        set whole 1
        foreach e $pieces {
          if {!$live($e)} {
            set whole 0
          }
        }
        if {$whole} {
          lappend result $element
          incr index
          continue
        }
        lassign $element kind layer x1 y1 ext1 x2 y2 ext2
        set run {}
        foreach e [concat $pieces -1] {
          if {$e >= 0 && $live($e)} {
            if {![llength $run]} {
              set run [lindex $edges $e 1]
            }
            set run_end [lindex $edges $e 2]
            continue
          }
          if {[llength $run]} {
            lassign $run - ax ay
            lassign $run_end - bx by
            set ext_a [expr {$ax == $x1 && $ay == $y1 ? $ext1 : ($ax == $x2 && $ay == $y2 ? $ext2 : "")}]
            set ext_b [expr {$bx == $x1 && $by == $y1 ? $ext1 : ($bx == $x2 && $by == $y2 ? $ext2 : "")}]
            lappend result [list segment $layer $ax $ay $ext_a $bx $by $ext_b]
            set run {}
          }
        }
      }
    }
    incr index
  }
  return $result
}

proc eco_edge_level {elements edge} {
  return [eco_element_level [lindex $elements [lindex $edge 0]]]
}

# The stub to a pin that left the net: from the pin back to the first branch or remaining pin, on the
# levels up to top_level only. Returns the elements kept and the open ends that the stubs left, where an
# edge above top_level stopped the cut.
proc eco_trim {elements cut_boxes pin_boxes top_level} {
  set edges [eco_wire_edges $elements]
  set count [llength $edges]
  for {set e 0} {$e < $count} {incr e} {
    set live($e) 1
    foreach node [lrange [lindex $edges $e] 1 2] {
      lappend at($node) $e
    }
  }
  set queue {}
  foreach node [array names at] {
    if {[eco_point_in $node $cut_boxes]} {
      lappend queue $node
    }
  }
  set ends {}
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[eco_point_in $node $pin_boxes]} continue
    set around {}
    foreach e $at($node) {
      if {$live($e)} {
        lappend around $e
      }
    }
    if {[llength $around] != 1} continue
    set e [lindex $around 0]
    if {[eco_edge_level $elements [lindex $edges $e]] > $top_level} {
      lappend ends $node
      continue
    }
    set live($e) 0
    lassign [lindex $edges $e] - a b
    lappend queue [expr {$a eq $node ? $b : $a}]
  }
  return [list [eco_wire_rebuild $elements $edges live] [lsort -unique $ends]]
}

# Splices the routed wire of a net onto its kept wire: pieces that lie on the kept wire go, the new wire
# meets the kept wire at a point, with a short join where the router stopped inside the kept metal, and
# loose ends of the new wire go. Returns the kept and the new elements; a kept segment may be split at
# the joint.
proc eco_splice {held routed pin_boxes} {
  set boxes {}
  foreach element $held {
    lappend boxes {*}[eco_element_boxes $element]
  }

  # pieces already there
  set added {}
  foreach element $routed {
    if {[lindex $element 0] eq "via" && [lsearch -exact $held $element] >= 0} continue
    if {[lindex $element 0] eq "rect" && [eco_inside [eco_element_boxes $element] $boxes]} continue
    if {[lindex $element 0] eq "segment"} {
      lappend added {*}[eco_segment_less $element $held]
      continue
    }
    lappend added $element
  }

  # joint
  set held_points {}
  foreach element $held {
    lappend held_points {*}[eco_element_points $element]
  }
  set added_points {}
  foreach element $added {
    lappend added_points {*}[eco_element_points $element]
  }
  set joint ""
  foreach point $added_points {
    if {[lsearch -exact $held_points $point] >= 0} {
      set joint $point
      break
    }
    foreach element $held {
      if {[eco_on_segment $point $element]} {
        set joint $point
      }
    }
  }
  if {$joint eq ""} {
    foreach point $held_points {
      foreach element $added {
        if {[eco_on_segment $point $element]} {
          set joint $point
        }
      }
    }
  }
  if {$joint eq ""} {
    set best ""
    foreach point $added_points {
      if {![eco_point_in $point $boxes]} continue
      foreach target [eco_nearest_on $point $held] {
        lassign $point layer x y
        lassign $target - target_x target_y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set joint $target
          set from $point
        }
      }
    }
    if {$joint eq ""} {
      error "the new wire does not reach the kept wire"
    }
    lassign $from layer x y
    lassign $joint - target_x target_y
    foreach corner [list [list $layer $target_x $y] [list $layer $x $target_y]] {
      set legs {}
      foreach {a b} [list $from $corner $corner $joint] {
        if {$a ne $b} {
          lappend legs [list segment $layer {*}[lrange $a 1 2] {} {*}[lrange $b 1 2] {}]
        }
      }
      set metal $boxes
      foreach element $added {
        lappend metal {*}[eco_element_boxes $element]
      }
      set fits 1
      foreach leg $legs {
        if {![eco_inside [eco_element_boxes $leg] $metal]} {
          set fits 0
        }
      }
      if {$fits} break
    }
    if {!$fits} {
      error "no join from {$from} to {$joint} within the metal"
    }
    lappend added {*}$legs
  }
  set split {}
  foreach element $held {
    if {[eco_on_segment $joint $element] && [lsearch -exact [eco_element_points $element] $joint] < 0} {
      lassign $element kind layer x1 y1 ext1 x2 y2 ext2
      lassign $joint - x y
      lappend split [list segment $layer $x1 $y1 $ext1 $x $y {}] [list segment $layer $x $y {} $x2 $y2 $ext2]
    } else {
      lappend split $element
    }
  }
  set held $split

  # loose ends of the new wire
  set all [concat $held $added]
  set edges [eco_wire_edges $all]
  set first [llength $held]
  for {set e 0} {$e < [llength $edges]} {incr e} {
    set live($e) 1
    foreach node [lrange [lindex $edges $e] 1 2] {
      lappend at($node) $e
    }
  }
  set queue [array names at]
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[eco_point_in $node $pin_boxes]} continue
    set around {}
    foreach e $at($node) {
      if {$live($e)} {
        lappend around $e
      }
    }
    if {[llength $around] != 1 || [lindex $edges [lindex $around 0] 0] < $first} continue
    set e [lindex $around 0]
    set live($e) 0
    lassign [lindex $edges $e] - a b
    lappend queue [expr {$a eq $node ? $b : $a}]
  }
  set all [eco_wire_rebuild $all $edges live]
  return [list [lrange $all 0 [expr {[llength $held] - 1}]] [lrange $all [llength $held] end]]
}

# every box covered by the others together
proc eco_inside {boxes others} {
  foreach box $boxes {
    lassign $box layer xlo ylo xhi yhi
    set near {}
    set xs [list $xlo $xhi]
    set ys [list $ylo $yhi]
    foreach other $others {
      lassign $other other_layer other_xlo other_ylo other_xhi other_yhi
      if {$layer ne $other_layer || $other_xhi < $xlo || $other_xlo > $xhi || $other_yhi < $ylo || $other_ylo > $yhi} continue
      lappend near $other
      lappend xs [expr {max($xlo, $other_xlo)}] [expr {min($xhi, $other_xhi)}]
      lappend ys [expr {max($ylo, $other_ylo)}] [expr {min($yhi, $other_yhi)}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
      set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
      for {set j 1} {$j < [llength $ys]} {incr j} {
        set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
        if {![eco_point_in [list $layer $x $y] $near]} {
          return 0
        }
      }
    }
  }
  return 1
}

# a segment less the stretches where kept segments on its line lie, as the runs that stay
proc eco_segment_less {element held} {
  lassign $element kind layer x1 y1 ext1 x2 y2 ext2
  set vertical [expr {$x1 == $x2 && $y1 != $y2}]
  set low [expr {$vertical ? min($y1, $y2) : min($x1, $x2)}]
  set high [expr {$vertical ? max($y1, $y2) : max($x1, $x2)}]
  set runs [list [list $low $high]]
  foreach other $held {
    lassign $other other_kind other_layer ox1 oy1 - ox2 oy2
    if {$other_kind ne "segment" || $other_layer ne $layer} continue
    if {$vertical && !($ox1 == $x1 && $ox2 == $x1)} continue
    if {!$vertical && !($oy1 == $y1 && $oy2 == $y1)} continue
    set other_low [expr {$vertical ? min($oy1, $oy2) : min($ox1, $ox2)}]
    set other_high [expr {$vertical ? max($oy1, $oy2) : max($ox1, $ox2)}]
    set next {}
    foreach run $runs {
      lassign $run a b
      if {$other_high <= $a || $other_low >= $b} {
        lappend next $run
        continue
      }
      if {$a < $other_low} {
        lappend next [list $a $other_low]
      }
      if {$other_high < $b} {
        lappend next [list $other_high $b]
      }
    }
    set runs $next
  }
  if {$runs eq [list [list $low $high]]} {
    return [list $element]
  }
  set result {}
  foreach run $runs {
    lassign $run a b
    if {$vertical} {
      lappend result [list segment $layer $x1 $a {} $x1 $b {}]
    } else {
      lappend result [list segment $layer $a $y1 {} $b $y1 {}]
    }
  }
  return $result
}

# the points of the kept wire's centre lines on a point's layer nearest to it, one for each element
proc eco_nearest_on {point held} {
  lassign $point layer x y
  set targets {}
  foreach element $held {
    foreach own [eco_element_points $element] {
      if {[lindex $own 0] eq $layer && [lindex $element 0] ne "rect"} {
        lappend targets $own
      }
    }
    if {[lindex $element 0] eq "segment" && [lindex $element 1] eq $layer} {
      lassign $element kind - x1 y1 - x2 y2
      lappend targets [list $layer [expr {min(max($x, min($x1, $x2)), max($x1, $x2))}] \
        [expr {min(max($y, min($y1, $y2)), max($y1, $y2))}]]
    }
  }
  return $targets
}

# Faults of a net's wiring by its points: a pin that no point reaches, wire in more than one piece, and a
# loose end that reaches no pin.
proc eco_wire_faults {net} {
  set elements [eco_wire_elements $net]
  set edges [eco_wire_edges $elements]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [eco_pin_boxes $iterm]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins $boxes
  }
  if {![llength $edges]} {
    return [expr {[llength $pins] > 1 ? [list "[$net getName]: no wire"] : {}}]
  }
  foreach edge $edges {
    lassign $edge - a b
    foreach node [list $a $b] {
      if {![info exists root($node)]} {
        set root($node) $node
        set degree($node) 0
      }
      incr degree($node)
    }
    set a [eco_root root $a]
    set b [eco_root root $b]
    set root($a) $b
  }
  set faults {}
  set all_pins [concat {*}$pins]
  foreach node [array names degree] {
    if {$degree($node) == 1 && ![eco_point_in $node $all_pins]} {
      lappend faults "[$net getName]: loose end at {$node}"
    }
  }
  set pieces {}
  foreach node [array names root] {
    lappend pieces [eco_root root $node]
  }
  if {[llength [lsort -unique $pieces]] > 1} {
    lappend faults "[$net getName]: wire in [llength [lsort -unique $pieces]] pieces"
  }
  foreach boxes $pins {
    set reached 0
    foreach node [array names root] {
      if {[eco_point_in $node $boxes]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend faults "[$net getName]: a pin at {[lindex $boxes 0]} is not reached"
    }
  }
  return $faults
}

proc eco_root {root_name node} {
  upvar $root_name root
  while {$root($node) ne $node} {
    set node $root($node)
  }
  return $node
}
