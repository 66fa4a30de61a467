source [file join [file dirname [file normalize [info script]]] .. common spares.tcl]

# The top's clusters carry an OR2 where the tile's carry an AND2.
set ::spare_mix [lreplace $::spare_mix [lsearch $::spare_mix AND2x2] [lsearch $::spare_mix AND2x2] OR2x2]

# clusters at the read control, the register block and the decoder interface
foreach unit {read_ctrl regs decoder_if} {
  set cluster($unit) [spare_cluster $unit [spare_unit_anchor u_$unit.*] $::spare_mix]
}
set clusters 3

# spare flops
# One each beside the register block and the read control, clocked from clk itself. A metal-only edit
# cannot move a clock pin, so a spare flop behind a clock gate or on reg_clk would serve no edit that
# needs a pulse of one clk cycle.
set clk_net [[$::spare_block findBTerm clk] getNet]
foreach unit {regs read_ctrl} {
  set anchor ""
  foreach inst [$::spare_block getInsts] {
    if {$anchor eq "" && [string match u_$unit.* [$inst getName]] && [[$inst getMaster] isSequential]} {
      set anchor [$inst getName]
    }
  }
  set tie [[[lindex $cluster($unit) end] findITerm L] getNet]
  set flop [spare_flop $unit $anchor $tie]
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $clk_net
}

# tile rows and the channels between them
set tiles {}
foreach inst [$::spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$::spare_block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_row [lsort -integer -index 0 [lsearch -all -inline -exact -index 1 $tiles [lindex [lsort -integer -index 1 $tiles] 0 1]]]
set north_row [lsort -integer -index 0 [lsearch -all -inline -exact -index 3 $tiles [lindex [lsort -integer -index 3 $tiles] end 3]]]
set spine_south [lindex $south_row 0 3]
set spine_north [lindex $north_row 0 1]

# spine: eight columns of three
set index 0
for {set row 0} {$row < 3} {incr row} {
  for {set column 0} {$column < 8} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / 8}]
    set y [expr {$spine_south + ($row + 0.5) * ($spine_north - $spine_south) / 3}]
    spare_cluster spine_$index [list [expr {int($x)}] [expr {int($y)}]] $::spare_mix
    incr index
    incr clusters
  }
}

# channels: two points in each gap between tiles, one in each edge channel
set index 0
foreach row [list $south_row $north_row] {
  lassign [lindex $row 0] west south
  set north [lindex $row 0 3]
  set gaps [list [list [$core xMin] $west 1]]
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    lappend gaps [list [lindex $left 2] [lindex $right 0] 2]
  }
  lappend gaps [list [lindex $row end 2] [$core xMax] 1]
  foreach gap $gaps {
    lassign $gap from to count
    for {set point 0} {$point < $count} {incr point} {
      set y [expr {$south + ($point + 1) * ($north - $south) / ($count + 1)}]
      spare_cluster channel_$index [list [expr {($from + $to) / 2}] [expr {int($y)}]] $::spare_mix
      incr index
      incr clusters
    }
  }
}

utl::info FLW 921 "$::spare_count spare cells in $clusters clusters"
