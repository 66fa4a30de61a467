# One decoder capture register of a routed top, timed with both corners loaded as the routed hold sessions
# time it: as routed, as SDFHx1, and as SDFHx1 behind one BUFx2 hold buffer (the new nets carry no wire).
# BUILD names the build folder, FLOP the register.
set platform $::env(PLATFORM_DIR)/lib/NLDM
set build $::env(BUILD)
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {R L} {
    foreach lib [glob $platform/asap7sc7p5t_*_${vt}VT_${tag}_*] { read_liberty -corner $corner $lib }
  }
  read_liberty -corner $corner $build/txc_tile/views/txc_tile_$corner.lib
}
set results $build/perak_txc/results/asap7/perak_txc/base
read_db $results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} { read_spef -corner $corner $results/6_final.spef }
set ::clock_tree_built 1
read_sdc constraints/perak_txc.func.sdc
set_propagated_clock [all_clocks]

set flop $::env(FLOP)
set pin "$flop/D"
proc show {label} {
  set d [get_pins $::pin]
  puts [format "%-24s setup %6.1f ps (slow)  hold %6.1f ps (fast)" $label [get_property $d slack_max] [get_property $d slack_min]]
}

show "as routed"
replace_cell [get_cells $flop] SDFHx1_ASAP7_75t_R
show "SDFHx1"
set net [get_nets -of_objects [get_pins $pin]]
insert_buffer -net [get_full_name $net] -load_pins [get_pins $pin] -buffer_cell BUFx2_ASAP7_75t_R \
  -buffer_name probe_hold -net_name probe_net
show "SDFHx1 and one BUFx2"
