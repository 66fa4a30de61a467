# timing model of one corner and the abstract, written from the latest saved stage
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# The model leaves out the port drivers and derates: write_timing_model would count the driver into every arc, and the top derates the model's arcs itself.
set source [open $::env(VIEW_SDC)]
set text [regsub -all -line {^\s*set_(driving_cell|timing_derate)\M.*$} [read $source] {}]
close $source
set copy $::env(OBJECTS_DIR)/views_$::env(CORNERS).sdc
set sink [open $copy w]
puts $sink $text
close $sink

set tree_built [expr {[string index $stage 0] >= 4}]
if {$tree_built} { set ::clock_tree_built 1 }
read_sdc $copy
if {$tree_built} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl
# The final wires come from the extraction that the stage made as sign-off extracts them; without them
# every arc of the model leaves out the wires.
if {[string index $stage 0] >= 5} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

set name $::env(DESIGN_NAME)
file mkdir $::env(VIEWS_DIR)
write_timing_model -corner $::env(CORNERS) -library_name ${name}_$::env(CORNERS) -cell_name $name \
  $::env(VIEWS_DIR)/${name}_$::env(CORNERS).lib
if {$::env(CORNERS) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$name.lef
}
