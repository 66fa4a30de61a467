source [file join [file dirname [file normalize [info script]]] .. common pins.tcl]
source [file join [file dirname [file normalize [info script]]] tile_sites.tcl]

# The pins are spread evenly over their stretch of edge, so that the registers behind them line up
# underneath; packed pins crowd the strips between the tiles and the die edge.
lassign $::env(EDGE_CHANNEL) edge_x edge_y
set tile_height [ord::dbu_to_microns [[[ord::get_db] findMaster txc_tile] getHeight]]
set spine_south [expr {$edge_y + $tile_height}]
set spine_north [expr {$spine_south + $::env(SPINE_HEIGHT)}]
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set middle [expr {$die_width / 2}]
set corner 2.0

# gearbox, west, on the spine
set gearbox [lane_pins [llength [get_ports {gb_valid[*]}]] {gb_data 25 gb_valid 1}]
pins_spread left $spine_south $spine_north $gearbox {M4 M6}

# decoders, north, flow 0 over the west half; M7 alone crosses the tiles
set decoders {}
foreach flow {0 1} begin [list $corner $middle] end [list $middle [expr {$die_width - $corner}]] {
  set names [lane_pins 16 [list dec_lane_data$flow 25]]
  lappend names dec_lane_valid$flow dec_lane_sync$flow {*}[lane_pins 1 [list dec_lane_offset$flow 5]]
  lappend names {*}[lane_pins 1 [list dec_msg_data$flow 514]] dec_msg_valid$flow
  pins_spread top $begin $end $names M7
  lappend decoders {*}$names
}

# mapper, east, on the spine
set mapper [lane_pins 4 {map_data 257 map_valid 1}]
pins_spread right $spine_south $spine_north $mapper {M4 M6}

# registers, clock, reset, test and scan, south
# Each tile's chains leave the die straight under the tile's own scan pins, which lie near its east corner, and
# reach them over the south row on M7. Spread along the edge, a north tile's scan wire ran up to 500 um.
set south [other_pins [list $gearbox $decoders $mapper]]
set master [[ord::get_db] findMaster txc_tile]
set tile_chains 0
foreach mterm [$master getMTerms] {
  if {[string match {scan_in\[*} [$mterm getName]]} { incr tile_chains }
}
set targets {}
foreach site [tile_sites] {
  lassign $site name tile_x
  set tile [regsub {^.*_} $name {}]
  foreach port {scan_in scan_out} {
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
      set box [[$master findMTerm "$port\[$chain\]"] getBBox]
      set x [expr {$tile_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set top_port "$port\[[expr {$tile * $tile_chains + $chain}]\]"
      lappend targets [list $x $top_port]
      set south [lsearch -all -inline -exact -not $south $top_port]
    }
  }
}

# The clock enters at the middle of the south edge, in the channel between the second and third tile
# columns, so that its trunk runs up to the middle of the spine. The register clock gate's phase input
# stands beside it, because that gate sits at the root of the register clock. The other south pins are
# spread over the middle half, where the register block and the resets sit in the spine.
set tile_width [ord::dbu_to_microns [$master getWidth]]
set clock_x [expr {$edge_x + 2 * $tile_width + 1.5 * $::env(TILE_CHANNEL)}]
lappend targets [list $clock_x clk] [list [expr {$clock_x + 0.768}] reg_phase]
set south [lsearch -all -inline -exact -not [lsearch -all -inline -exact -not $south clk] reg_phase]

# The top's own chains begin under their strips of the spine, since they are stitched in strips of flops
# from west to east, and end beside the clock, where the register block's flops stand in the middle
# channel next to the south pins. Under their strips the nearest flop was up to 86 um away.
set top_chains [lsort -dictionary [lsearch -all -inline -glob $south {scan_out\[*}]]
set index 0
foreach name $top_chains {
  set in_port [string map {scan_out scan_in} $name]
  lappend targets [list [expr {$die_width * ($index + 0.5) / [llength $top_chains]}] $in_port]
  lappend targets [list [expr {$clock_x - 1.0}] $name]
  set south [lsearch -all -inline -exact -not [lsearch -all -inline -exact -not $south $name] $in_port]
  incr index
}
set begin [expr {$die_width / 4}]
set step [expr {($die_width / 2) / [llength $south]}]
set index 0
foreach name $south {
  lappend targets [list [expr {$begin + ($index + 0.5) * $step}] $name]
  incr index
}
set pitch 0.768
set targets [lsort -real -index 0 $targets]
set placed {}
set last [expr {$corner - $pitch}]
foreach target $targets {
  set x [expr {max([lindex $target 0], $last + $pitch)}]
  lappend placed [list $x [lindex $target 1]]
  set last $x
}
set next [expr {$die_width - $corner + $pitch}]
foreach target [lreverse $placed] {
  set x [expr {min([lindex $target 0], $next - $pitch)}]
  place_pin -pin_name [lindex $target 1] -layer M7 -location [list $x 0] -force_to_die_boundary
  set next $x
}

# revision tie cells, before the floorplan's tie repair
source [file join [file dirname [file normalize [info script]]] revision_ties.tcl]
