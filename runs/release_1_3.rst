Release 1.3
===========

Release 1.3 lowers the block's logic and clock power with the same function, outlines and targets.
Its power work started from the release 1.2 layouts' sign-off power runs (run record "Power at release 1.2"), and each change was judged on a layout of its own (run record "Release 1.3 trials").

Changes
-------

=================================================  ==========================================================  =====================
Change                                             Cause                                                       Commits
=================================================  ==========================================================  =====================
Lane lock compare registers behind a gate          600 match flops a tile clocked every cycle, read only       db9c8b1, e6ec1cb
that opens while hunting, at the predicted         while hunting and at the predicted marker
marker and before an evaluation; unique-byte
registers behind gates of their own
Deskew fill, capture and fetch pointers behind     pointers loaded through an enable in front of an            8bacc6d, f538320
gates                                              always-clocked flop
Decoder words held at 0 while their valid is       idle decoder data toggling the marker compare, the wires    960ada0
low                                                to the merge and the merge entries in 70% of the cycles
Tile status copies, lane selects and the           518 flops clocked every cycle whose values rarely change    e8a4679, a6249a7
register block's event inputs and counters
behind gates
Tile hold margin after the clock tree 8 ps         every hold path padded to 20 ps where the closing check     8bb3613
(was 20 ps)                                        asks 5 ps
Power recovery after the tile's global route       cells sized for slack that their paths no longer need       8bb3613
Clock inverters barred from synthesis and          69 CKINVDC cells as data repeaters at the top, one of them  2d94ab5
repair                                             on a scan hop
Spare flops on ``clk`` itself                      review finding S5                                           2cd6afb
=================================================  ==========================================================  =====================

Every port stays cycle-exact against release 1.2: ``make lockstep`` and ``make lockstep REVISION=eco`` on the release's RTL pass every run with no differing bit, and the self-test fails on both one-cycle changes (``runs/lockstep_1_3.txt``).
The logic that the second revision rewires is untouched, and the ``eco/`` patches apply to the new RTL with offsets only.
