# The routed wires of EXTRACT_DEF, extracted as sign-off extracts them, into EXTRACT_SPEF
# The router's own extraction timed the top's clock 9 ps early and its decoder inputs 4 ps late against
# sign-off's, so this runs in OpenROAD from the DEF, with the cuts given the kit's via resistance, which
# the technology LEF leaves out.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set source [open $::env(PLATFORM_DIR)/setRC.tcl]
set settings [read $source]
close $source
set cuts 0
foreach {line via kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  error "no via resistance in the platform's RC settings"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
