# openroad -exit signoff/check_floorplan.tcl, with LEVEL (txc_tile or perak_txc), DEF, LEFS and CONFIG in the environment
set level $::env(LEVEL)
set failures {}
proc fail {text} { lappend ::failures $text }

# flow settings
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config

# targets
# The top's chains end in the middle channel beside the clock pin, where the nearest free flops stand
# about 40 um up from the south edge.
set targets [dict create \
  txc_tile [dict create top_layer M6 utilization {46 62} chain_end 20 chains {0 1 2 3} macro fakeregfile_128x64 macro_count 4 \
    sides {{*} top} spare_cells 191 spare_clusters 17 spare_flops 0 \
    anchors {buffer_0 {g_buffer*0*.u_deskew_buffer.write_valid$_DFF_P_} buffer_1 {g_buffer*1*.u_deskew_buffer.write_valid$_DFF_P_}
      buffer_2 {g_buffer*2*.u_deskew_buffer.write_valid$_DFF_P_} buffer_3 {g_buffer*3*.u_deskew_buffer.write_valid$_DFF_P_}
      flags {adv_ready_out*$_DFF_P_}}] \
  perak_txc [dict create top_layer M7 utilization {0 100} chain_end 80 chains {32 33 34 35 36 37 38 39} macro txc_tile macro_count 8 \
    sides {{gb_*} left {dec_*} top {map_*} right {*} bottom} channel 12.0 spare_cells 473 spare_clusters 43 spare_flops 2 \
    anchors {read_ctrl {u_read_ctrl.*} regs {u_regs.*} decoder_if {u_decoder_if.*}}]]
# A cluster's cells lie within this distance of their centre, and an anchored cluster's centre within
# twice it of the registers that it serves.
set spare_radius 8.0
set target [dict get $targets $level]

# routing layers
if {[dict get $settings MAX_ROUTING_LAYER] ne [dict get $target top_layer]} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not [dict get $target top_layer]"
}
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2"} {
  fail "MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER], not M2"
}

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
proc um {value} { ord::dbu_to_microns $value }

# outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {[dict exists $settings CORE_AREA]} {
  set configured [lmap value [dict get $settings CORE_AREA] {format %.3f $value}]
  set placed [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.3f [um $value]}]
  if {$configured ne $placed} { fail "core $placed is not the configured $configured" }
}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign [dict get $target utilization] low high
puts [format "utilization %.1f%% of %.1f um2, %.1f%% without the spare cells" $utilization $core_area \
  [expr {100.0 * ($cell_area - $spare_area) / $core_area}]]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% lies outside %s%% to %s%%" $utilization $low $high]
}

# pin sides and layers
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { fail "pin $name lies on [[$box getTechLayer] getName]" }
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[$box yMax] == [$die yMax]} {
        set side top
      } elseif {[$box yMin] == [$die yMin]} {
        set side bottom
      } elseif {[$box xMin] == [$die xMin]} {
        set side left
      } elseif {[$box xMax] == [$die xMax]} {
        set side right
      } else {
        set side inside
      }
      foreach {pattern wanted} [dict get $target sides] {
        if {[string match $pattern $name]} break
      }
      if {$side ne $wanted} { fail "pin $name lies on the $side edge, not $wanted" }
    }
  }
}

# macros and their keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [dict get $target macro]} { lappend macros $inst }
}
if {[llength $macros] != [dict get $target macro_count]} {
  fail "[llength $macros] macros [dict get $target macro], not [dict get $target macro_count]"
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
if {$level eq "txc_tile"} {
  # two mirrored pairs upright on the south edge, each facing the logic between its SRAMs
  foreach inst $macros wanted {MY R0 MY R0} {
    if {[$inst getOrient] ne $wanted} { fail "SRAM [$inst getName] is [$inst getOrient], not $wanted" }
    if {[[$inst getBBox] yMin] != [$core yMin]} { fail "SRAM [$inst getName] is not on the south edge" }
  }
  set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * [$tech getDbUnitsPerMicron])}]
  set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * [$tech getDbUnitsPerMicron])}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax] && [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
        fail "row [$row getName] enters the keep-out of [$macro getName]"
      }
    }
  }
} else {
  # two rows of four, the south row upright and the north row mirrored, channels no wider than the limit
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach inst $macros {
    set wanted [expr {[[$inst getBBox] yMin] < $middle ? "R0" : "MX"}]
    if {[$inst getOrient] ne $wanted} { fail "tile [$inst getName] is [$inst getOrient], not $wanted" }
  }
  set limit [expr {round([dict get $target channel] * [$tech getDbUnitsPerMicron])}]
  foreach row {south north} {
    set members [lmap inst $macros {expr {([[$inst getBBox] yMin] < $middle) == ($row eq "south") ? $inst : [continue]}}]
    if {[llength $members] != 4} { fail "$row row holds [llength $members] tiles" ; continue }
    set edge [$die xMin]
    foreach inst $members {
      if {[[$inst getBBox] xMin] - $edge > $limit} { fail "channel west of [$inst getName] is wider than [dict get $target channel] um" }
      set edge [[$inst getBBox] xMax]
    }
    if {[$die xMax] - $edge > $limit} { fail "channel at the east end of the $row row is wider than [dict get $target channel] um" }
  }
}

# scan chains, followed through buffers and inverters from each scan input to its scan output; the repair
# may buffer a long scan hop with clock inverters (CKINVDC), as on release 1.2's top (chain 32)
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend found {*}[chain_loads [$out getNet]] }
      }
    } elseif {[[$inst getMaster] isBlock]} {
      lappend found [list block $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
  }
  return $found
}

set chained {}
set lengths {}
foreach index [dict get $target chains] {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} { fail "no port scan_in\[$index\]"; continue }
  set net [$bterm getNet]
  set length 0
  unset -nocomplain port
  set last ""
  while 1 {
    set loads [chain_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    if {[llength $flops] == 0} {
      set port ""
      foreach load [lsearch -all -inline -index 0 $loads port] {
        if {[[lindex $load 1] getName] eq "scan_out\[$index\]"} { set port [lindex $load 1] }
      }
      if {$port eq ""} { fail "chain $index stops after $length flops, at [expr {$last eq "" ? "its input" : [$last getName]}]" }
      break
    }
    if {[llength $flops] > 1} { fail "chain $index forks after $length flops"; break }
    set flop [lindex $flops 0 1]
    if {[dict exists $chained $flop]} { fail "chain $index runs through [$flop getName] twice"; break }
    dict set chained $flop $index
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
  if {$last ne "" && [info exists port] && $port ne ""} {
    set distance [um [expr {abs([[$last getBBox] xMin] - [[$port getBBox] xMin]) + abs([[$last getBBox] yMin] - [[$port getBBox] yMin])}]]
    puts [format "chain %d: %d flops, last flop %.1f um from its pin" $index $length $distance]
    if {$distance > [dict get $target chain_end]} { fail "chain $index ends [format %.1f $distance] um from its pin" }
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $chained $inst]} { fail "scan flop [$inst getName] is on no chain" }
  }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  fail "chain lengths $lengths differ by more than two"
}
puts "scan flops $flops, chains $lengths"

# spare cells: count, one mix a cluster, compact clusters beside their anchors
set clusters {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_(\d+)_\w+$} [$inst getName] -> cluster index]} {
    if {[string match spare_*_flop [$inst getName]]} { incr spare_flops }
    continue
  }
  dict lappend clusters $cluster $inst
}
set spare_cells [tcl::mathop::+ 0 {*}[lmap {cluster cells} $clusters {llength $cells}]]
puts "spare cells $spare_cells in [dict size $clusters] clusters, spare flops $spare_flops"
foreach key {spare_cells spare_clusters spare_flops} value [list $spare_cells [dict size $clusters] $spare_flops] {
  if {$value != [dict get $target $key]} { fail "$key $value, not [dict get $target $key]" }
}
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}
dict for {cluster cells} $clusters {
  set kinds [lsort [lmap inst $cells {regsub {x[0-9p]+_.*$} [[$inst getMaster] getName] {}}]]
  foreach kind {AOI22 AND4 BUF INV NAND2 NOR2 OAI22 TIEHI TIELO} {
    if {$kind ni $kinds} { fail "spare cluster $cluster has no $kind" }
  }
  if {"AND2" ni $kinds && "OR2" ni $kinds} { fail "spare cluster $cluster has neither AND2 nor OR2" }
  lassign [centre $cells] x y
  foreach inst $cells {
    lassign [centre [list $inst]] cell_x cell_y
    set distance [um [expr {round(abs($cell_x - $x) + abs($cell_y - $y))}]]
    if {$distance > $spare_radius} { fail [format "spare %s lies %.1f um from its cluster's centre" [$inst getName] $distance] }
  }
}
dict for {cluster pattern} [dict get $target anchors] {
  if {![dict exists $clusters $cluster]} { fail "no spare cluster $cluster"; continue }
  set anchors {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential] && ![string match spare_* [$inst getName]]} {
      lappend anchors $inst
    }
  }
  if {![llength $anchors]} { fail "spare cluster $cluster: no registers match $pattern"; continue }
  lassign [centre $anchors] anchor_x anchor_y
  lassign [centre [dict get $clusters $cluster]] x y
  set distance [um [expr {round(abs($anchor_x - $x) + abs($anchor_y - $y))}]]
  puts [format "spare cluster %s: %.1f um from its registers" $cluster $distance]
  if {$distance > 2 * $spare_radius} { fail [format "spare cluster %s lies %.1f um from its registers" $cluster $distance] }
}

# Spare flops stay on an ungated clk leaf, because a metal-only edit cannot move a clock pin. The clock is
# followed up from each spare flop through buffers and inverters; a clock gate on the way fails.
proc clock_source {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [clock_source [$input getNet]] }
      }
    }
    return [list gate [$inst getName] $master]
  }
  if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
  return [list none]
}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { fail "spare flop [$inst getName] has no clock"; continue }
  set source [clock_source [$clock getNet]]
  puts "spare flop [$inst getName]: leaf [[$clock getNet] getName], clock from [lrange $source 0 1]"
  if {[lindex $source 0] ne "port" || [lindex $source 1] ne "clk"} {
    fail "spare flop [$inst getName] is clocked from [lrange $source 1 end], not straight from clk"
  }
}

# Clock inverters stay off data paths: the flow keeps them out of synthesis and repair, and none is
# in the clock tree.
set clock_inverters [lmap inst [$block getInsts] {
  expr {[string match CKINVDC* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
puts "clock inverters [llength $clock_inverters]"
if {[llength $clock_inverters]} {
  fail "[llength $clock_inverters] clock inverters (CKINVDC) on data paths, such as [lindex $clock_inverters 0]"
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "floorplan and scan targets met"
