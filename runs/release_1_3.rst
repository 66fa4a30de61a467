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

Power
-----

On scratch build ``int5`` (run record "Release 1.3 trials"), whose tile is the release's, the block's logic and clock power is 101.0 mW against 116.5 mW in release 1.2 (``runs/power_1_3_int5.txt`` against ``runs/power_1_2.txt``), below the base's aim of 104.8 mW:

===========================  =============  =============
Part (block, mW)             Release 1.2    int5
===========================  =============  =============
Registers                    40.79          30.74
Repair buffers, inverters    39.27          38.67
Clock trees                  16.21          12.46
Combinational logic          14.89          14.75
Hold cells                   5.04           3.99
Clock gates                  0.28           0.39
Logic and clock              116.49         100.99
===========================  =============  =============

The tile's registers fell from 4.06 to 2.97 mW and its clock tree from 1.62 to 1.21 mW, most of it in the lane lock's compare registers, which are now clocked in the hunt and in three cycles of each marker period.
The top's own cells fell from 42.09 to 39.66 mW.
The second revision's power was not measured on a working layout: int5's second revision of the top read a wrong ID (design review R39), and its fix is laid out in scratch build ``int6``.

Open
----

The release build has not been made.
The top's rows of ``runs/signoff.csv`` need a full sign-off run of the new top, because the top's power figure counts the tiles' own runs only in a full run (a run of the power check alone gave the top's own 39.663 mW), and the second revision's power and sign-off have not been run on a layout that carries the tie fix.
