# gatesyn tools/synth.tcl TOP OUT_DIR SDC [NAME=VALUE ..] -- RTL_FILES..
set separator [lsearch -exact $argv --]
lassign [lrange $argv 0 2] top out_dir sdc
set parameters [lrange $argv 3 [expr {$separator - 1}]]
set rtl_files [lrange $argv [expr {$separator + 1}] end]
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# slow corner, low and regular thresholds
foreach vt {LVT RVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {$top eq "perak_txc" && [info exists ::env(TILE_LIB)] && [file exists $::env(TILE_LIB)]} {
  read_liberty $::env(TILE_LIB)
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# cells left to the layout or without a scan twin, and clock inverters kept off data paths
# DFFHQx4 is the only rising flop with a true output, and SDFH has QN alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG* CKINVDC*}

# registers as written
# Registers keep their names, their polarity and their twins, so that the layout's netlist pairs with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set options [list -top $top -blackbox fakeregfile_128x64 -ignore_assertions]
if {$top eq "perak_txc"} {
  lappend options -blackbox txc_tile
}
foreach parameter $parameters {
  lappend options -parameter $parameter
}
read_rtl {*}$options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc
# Port budgets count from the registers' mean clock arrival, so the tree's own latency is left out here.
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
