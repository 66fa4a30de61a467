set db [ord::get_db]
if {$db eq "NULL" || [$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
  error "cell_counts: no database is loaded (read_db first)"
}
set block [[$db getChip] getBlock]

# Synthesis names start with an underscore or carry the hierarchy. Every other name is cut before its
# first digit, which leaves the prefix of the step that made the cell (rebuffer, hold, clkbuf_leaf).
proc cell_prefix {name} {
  if {[regexp {^[_\\]|[./]} $name]} {
    return netlist
  }
  regexp {^[^0-9]*} $name prefix
  set prefix [string trimright $prefix _]
  if {$prefix eq ""} {
    return netlist
  }
  return $prefix
}

set counts [dict create standard_cells 0 placed_cells 0 buffers 0 inverters 0 clock_inverters 0 \
  hold_cells 0 delay_cells 0 macros 0 tap_cells 0 fill_cells 0 decap_cells 0]
set breakdown [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]

  # physical cells and tiles, which sign-off leaves out of its placed count
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    dict incr counts tap_cells
    continue
  }
  if {$type eq "CORE_SPACER"} {
    dict incr counts [expr {[string match DECAP* $master_name] ? "decap_cells" : "fill_cells"}]
    continue
  }

  dict incr counts standard_cells
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    dict incr counts placed_cells
  }

  set name [$inst getName]
  if {[string match HB* $master_name]} {
    dict incr counts delay_cells
  }
  if {[string match HB* $master_name] || [string match hold* $name]} {
    dict incr counts hold_cells
  }

  switch -glob -- $master_name {
    BUF* { set class buffers }
    INV* { set class inverters }
    CKINV* { set class clock_inverters }
    default { continue }
  }
  dict incr counts $class
  dict incr breakdown $class.[cell_prefix $name]
}

dict for {key value} $counts {
  puts "$key $value"
}
foreach key [lsort [dict keys $breakdown]] {
  puts "$key [dict get $breakdown $key]"
}
