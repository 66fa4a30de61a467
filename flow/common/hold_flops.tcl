# Capture registers that miss the hold margin get a stronger scan flop of the same kind where that keeps
# setup: sourced by flow/common/routed_repair.tcl in its sessions with both corners, after the hold repair,
# for the registers that it left below its margin.
#
# On the top's routed decoder inputs, the hold repair left seven capture registers at 2.4 to 6.5 ps of hold
# (margin 7 ps) at the fast corner, with 42 to 59 ps of setup at the slow one, round after round: it added
# no cell there (scratch build t15; why it did not was not traced). Swapped from SDFHx1 to SDFHx4 (RVT),
# those registers gained 4.7 to 5.6 ps of hold and lost 1.5 to 2.3 ps of setup.
#
# HOLD_FLOP_CELL names the stronger flop. Every register below the hold margin that is one of HOLD_FLOP_FROM
# (names split by commas) is tried, and a swap is kept only where the register's worst hold slack rises and
# its worst setup slack stays at or above the lower of the setup margin and what it had.

namespace eval hold_flops {}

proc hold_flops::worst {instance property} {
  set worst ""
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[sta::is_clock $pin]} continue
    set slack [get_property $pin $property]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc hold_flops::upsize {hold_margin setup_margin} {
  set stronger $::env(HOLD_FLOP_CELL)
  set candidates {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set instance [[get_property $path endpoint] instance]
    if {[get_property $instance ref_name] in [split $::env(HOLD_FLOP_FROM) ,]} {
      dict set candidates [get_full_name $instance] $instance
    }
  }
  set kept 0
  set tried 0
  dict for {name instance} $candidates {
    set master [get_property $instance ref_name]
    set hold [hold_flops::worst $instance slack_min]
    set setup [hold_flops::worst $instance slack_max]
    replace_cell $instance $stronger
    incr tried
    set new_hold [hold_flops::worst $instance slack_min]
    set new_setup [hold_flops::worst $instance slack_max]
    if {$new_hold > $hold && $new_setup >= min($setup, $setup_margin)} {
      incr kept
      puts [format "hold flop %s: %s to %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
        $name $master $stronger $hold $new_hold $setup $new_setup]
    } else {
      replace_cell $instance $master
    }
  }
  puts "hold flops: $kept of $tried registers below the hold margin swapped to $stronger"
}
