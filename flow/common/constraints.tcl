# Port budgets count from the mean clock arrival of the tree as it stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {[info exists ::env(LAYOUT_SDC)] && $::env(LAYOUT_SDC) ne ""} {
  read_sdc $::env(LAYOUT_SDC)
}
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
