# Each revision bit keeps one tie cell on one net, so that a revision in metal only can re-tie the bit.
# The tie repair of the floorplan would give every load of a tie net a tie cell of its own, and the
# read mux of release 1.3 takes bit 1 on two pins of one gate; re-tying only the first tie cell then
# left the second pin low, and the second revision read 0x54584300.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match {u_regs.u_revision.*} [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
