# spare gate clusters for changes in metal only

set ::spare_block [ord::get_db_block]
set ::spare_mix {NAND2x1 NOR2x1 AOI22x1 OAI22x1 AND4x1 AND2x2 INVx1 INVx1 BUFx2 TIEHIx1 TIELOx1}
set ::spare_count 0

proc spare_master {name} {
  if {![string match *_ASAP7_* $name]} {
    set name ${name}_ASAP7_75t_R
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc spare_anchor {name} {
  set inst [$::spare_block findInst $name]
  if {$inst eq "NULL"} {
    error "no anchor $name"
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The cells go in a block of four columns around the point, for the legalizer to settle. Every input is
# tied to the cluster's own TIELO and every output stays open.
proc spare_cluster {name point masters} {
  lassign $point x y
  set row [[[lindex [$::spare_block getRows] 0] getSite] getHeight]
  set tie_net [odb::dbNet_create $::spare_block spare_${name}_tie]
  $tie_net setSigType SIGNAL
  set tie_made 0
  set index 0
  set cells {}
  foreach name_master $masters {
    set master [spare_master $name_master]
    set kind [string tolower [lindex [split [$master getName] _] 0]]
    set inst [odb::dbInst_create $::spare_block $master spare_${name}_${index}_$kind]
    set column [expr {$index % 4}]
    set level [expr {$index / 4}]
    $inst setLocation [expr {$x + ($column - 2) * 4 * $row}] [expr {$y + ($level - 1) * $row}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      } elseif {!$tie_made && [string match TIELO* [$master getName]] && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
        set tie_made 1
      }
    }
    $inst setDoNotTouch 1
    lappend cells $inst
    incr index
  }
  if {!$tie_made} {
    error "cluster $name has no TIELO for its inputs"
  }
  $tie_net setDoNotTouch 1
  incr ::spare_count [llength $cells]
  return $cells
}

# Points of a regular grid over the core. A point over a macro moves sideways to the nearer free edge of
# its halo, so that the count stays what the floorplan asks for.
proc spare_grid {columns rows halo} {
  set core [$::spare_block getCoreArea]
  set halo [ord::microns_to_dbu $halo]
  set boxes {}
  foreach inst [$::spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
      set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
      foreach box $boxes {
        lassign $box west south east north
        if {$x > $west && $x < $east && $y > $south && $y < $north} {
          set x [expr {$x - $west < $east - $x ? $west : $east}]
          if {$x <= [$core xMin] || $x >= [$core xMax]} {
            set x [expr {$x == $west ? $east : $west}]
          }
        }
      }
      lappend points [list [expr {int($x)}] [expr {int($y)}]]
    }
  }
  return $points
}

# Spare flops are scan flops with D tied, clocked from the anchor's own clock net so that the tree builder
# takes them as sinks, and left free of dont_touch. The chains are stitched after them.
proc spare_flop {name anchor tie_net} {
  set source [$::spare_block findInst $anchor]
  set clock [[$source findITerm CLK] getNet]
  set inst [odb::dbInst_create $::spare_block [spare_master SDFHx1] spare_${name}_flop]
  set box [$source getBBox]
  $inst setLocation [$box xMin] [expr {[$box yMin] + [[$source getMaster] getHeight]}]
  $inst setPlacementStatus PLACED
  [$inst findITerm CLK] connect $clock
  $tie_net setDoNotTouch 0
  [$inst findITerm D] connect $tie_net
  $tie_net setDoNotTouch 1
  [$inst findITerm SE] connect [[$::spare_block findBTerm scan_en] getNet]
  [$inst findITerm QN] connect [odb::dbNet_create $::spare_block spare_${name}_flop_q]
  incr ::spare_count
  return $inst
}

# the centre of a unit's registers
proc spare_unit_anchor {pattern} {
  set x 0
  set y 0
  set count 0
  foreach inst [$::spare_block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      set box [$inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "no registers match $pattern"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
