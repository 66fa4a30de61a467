source [file join [file dirname [file normalize [info script]]] .. common spares.tcl]

# The tile's AOI22 is LVT, because the second revision joins two buffers' overrun rules in one.
set ::spare_mix [lreplace $::spare_mix [lsearch $::spare_mix AOI22x1] [lsearch $::spare_mix AOI22x1] AOI22x1_ASAP7_75t_L]

# one cluster at each buffer's write-valid flop
# The buffer's overrun rule is worked out beside that flop, while the overrun flop itself can lie tens of
# um away, nearer the status logic.
foreach lane {0 1 2 3} {
  spare_cluster buffer_$lane [spare_anchor "g_buffer\[$lane\].u_deskew_buffer.write_valid\$_DFF_P_"] $::spare_mix
}

# flag cluster
# It holds the gates that force the advance flags low and those of the held status, the flag gates in
# LVT, and sits between the two flag flops.
set flags {}
foreach flag {0 1} {
  lappend flags [spare_anchor "adv_ready_out\[$flag\]\$_DFF_P_"]
}
lassign $flags first second
set middle [list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] [expr {([lindex $first 1] + [lindex $second 1]) / 2}]]
spare_cluster flags $middle {
  AND4x2_ASAP7_75t_L AND4x2_ASAP7_75t_L AOI22x1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 OAI22x1 AND2x2 AND2x2
  INVx1 INVx1 BUFx2 TIEHIx1 TIELOx1
}

# the rest on a regular pattern over the logic
set index 0
foreach point [spare_grid 4 3 1.08] {
  spare_cluster grid_$index $point $::spare_mix
  incr index
}

utl::info FLW 920 "$::spare_count spare cells in [expr {$index + 5}] clusters"
