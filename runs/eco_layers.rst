Second revision held above M4
=============================

The second revision's edit now keeps the wire of every net that it touches and adds only the new connections, on M1 to M4 and V1 to V3.
Every layer from V4 up is the base layout's at both levels, and sign-off's frozen check holds V4 to V9 and M5 to M9 in both -eco configurations.
The logic of the edit is unchanged: the same spare cells take the same inputs and drive the same loads.

Cause
-----

The edit scripts of release 1.1 destroyed the wire of each net that the edit touched and let the router route those nets again.
The router took them over every layer it had, moved neighbouring wires out of the way, and so changed M1 to M6 and V1 to V5 in the tile and M1 to M7 and V1 to V6 at the top.
Only the layers that a level never uses could be frozen.

How the edit is routed now
--------------------------

Where a pin leaves a net, only its stub is cut: the wire from that pin back to the first branch or remaining pin, and never beyond M4 or V3.
Where the cut stops at a V4 via, the stub leaves an open end, which is where the new wire joins.
In the tile the nets that fed the two flag flops (``_03817_`` and ``_03821_``) have one each, and every other cut ends at a branch.
The top's realign request keeps the net and wire that the inverter drove to the read control, and the OR takes the inverter's place as its driver, so only the inverter's stub is cut.
The top's ``check-eco`` therefore counts 3 other cells rewired (the inverter and the two revision tie cells), where release 1.1 moved the two read-control pins to a new net and counted 4.

The new connections are routed in a second session of the layout tool that reads the edited design as DEF.
Every other net becomes special wiring there, and so does the kept wire of each touched net, so that the router can neither move nor take apart any of it.
The new pins of a touched net move to a stand-in net whose only other pin is the kept metal at one point: the open end where there is one, else the point of the kept wire from M2 to M4 nearest the new pins.
The kept wire is special wiring of that stand-in net, and the metal of every net with a non-default rule is blocked out by the rule's extra spacing (section "Cause of the M2 violations on release 1.2").
Routing is limited to M2 to M4 in that session, and the new wire is then spliced onto the kept wire at that point.
The main session checks the whole layout against the rules, checks each touched net point by point (every pin reached, one piece, no loose end), and stops on any violation or fault.

Trials on the way, each on the tile:

============================================================  ==================================================
Routing of the new connections                                Result
============================================================  ==================================================
Touched nets left routed, top routing layer M4                nets with wire above M4 were routed again whole
Touched nets left routed, their own layers M2 to M4 only      new wire on M5 and M6 for ``_13423_``, and the
                                                              kept M5 wire of ``_03821_`` shortened
Touched nets left routed, blockages over M5 and M6            the kept M5 and M6 wire routed again below them,
                                                              and 10,419 shorts of the held wiring with them
Kept wire above M4 as special wiring of its own net           no connection for the router, and a spare's pin
                                                              shut in by its own tie net's via
Stand-in net with all kept metal from M2 to M4 as its pin     wire drawn over the pin's pieces, and 71 wiring
                                                              faults once spliced
Stand-in net with the kept metal at one point as its pin      4 wiring faults where the router stopped inside
                                                              the kept metal, and none with the joins below
============================================================  ==================================================

The layout tool's wiring check counts wires that only touch as a fault, so the joint must be a point of both wires.
Where the router stopped inside the kept metal, a join of a few nanometres within that metal is added, and the loose end beyond it is taken off.
Letting the router mend those faults over the whole layout was tried as well, and it moved M5 and M6 wires of nets that the edit does not touch.

Run
---

The run was made on a copy of the release 1.1 build (build h_eco), in which only the second revision's stages ran again::

   make handoff-eco eco-designs NUM_CORES=4

.. code-block:: text

   spare_flags_tie: stubs cut back from 87 to 62 wire elements, 0 open ends left
   _03821_: stubs cut back from 24 to 18 wire elements, 1 open ends left
   second revision: 29 nets wired with 563 new wire elements up to M4

   _17894_: stubs cut back from 11 to 7 wire elements, 0 open ends left
   second revision: 15 nets wired with 232 new wire elements up to M4

The rule check over the whole layout found no violation at either level, and the point-by-point check of the touched nets no fault.
The same point-by-point check finds no fault in any net of either base layout.
The build's edit stages ran with the first commit of these scripts; the scripts as committed last, whose changes are the two checks, an option of the scratch route and an unused helper, were run again on the same base layouts in a scratch variant, and their DEF equals the build's at both levels.

Against the base layout the edit adds and removes these wire elements (segments and patches by layer, vias by name):

=========  ============================================  ============================================
Level      Added                                         Removed with the stubs
=========  ============================================  ============================================
tile       M2 76, M3 126, M4 83, VIA12 45, VIA23 82,     M2 27, M3 8, M4 3, VIA12 34, VIA23 9,
           VIA34 157                                     VIA34 4
top        M2 34, M3 51, M4 33, VIA12 19, VIA23 39,      M2 8, M3 3, M4 1, VIA12 15, VIA23 3
           VIA34 58
=========  ============================================  ============================================

No wire is drawn on M1, but the new V1 vias land on M1 pins, so M1 changes too.

=============  =======================================  =======================================
Level          Release 1.1 (touched nets routed again)  This edit
=============  =======================================  =======================================
``txc_tile``   M1 to M6, V1 to V5 (11 masks)            M1 to M4, V1 to V3 (7 masks)
``perak_txc``  M1 to M7, V1 to V6 (13 masks)            M1 to M4, V1 to V3 (7 masks)
=============  =======================================  =======================================

Sign-off
--------

Each run was made from the clone on build h_eco, into the folder where ``make signoff-eco`` puts it, so that the top's run reads the tile's report::

   signoff run signoff/txc_tile-eco.toml -j 4 --out BUILD/signoff/txc_tile-eco
   signoff run signoff/perak_txc-eco.toml -j 4 --out BUILD/signoff/perak_txc-eco

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 94 s
   SIGNOFF PASS txc_tile-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       18 of 18 items passed, 293 s
   PASS  routing      6 of 6 items passed, 2549 s
   PASS  drc          3 of 3 items passed, 6737 s
   SIGNOFF PASS perak_txc-eco: 31 passed; not applicable: antenna, rebuilt, faults

Both frozen checks held ``base_layers`` and each of V4, M5, V5, M6, V6, M7, V7, M8, V8, M9 and V9 with 0 changes, and counted 36 nets rerouted in the tile and 17 at the top.
Runs with ``--only`` before them (folders ``so_tile_eco_part`` and ``so_top_eco_part``) had passed the same frozen, routing and timing checks; their goals check stopped only because those runs measured no placement figures.

==============================================  ======================  ======================
Figure                                          Release 1.1             This edit
==============================================  ======================  ======================
Tile sign-off setup / hold                      +6.2 / +16.8 ps         +6.2 / +16.7 ps
Top sign-off setup / hold                       +2.6 / +6.3 ps          +2.6 / +6.3 ps
Top power on the workload                       433.6 mW                433.6 mW
Top flat timing, setup / hold                   +29.8 / +10.1 ps        +20.3 / +10.1 ps
Tile flat timing, setup / hold                  +6.8 / +12.9 ps         +6.8 / +13.9 ps
Advance loop (flat, slow)                       +48.5 ps                +50.0 ps
``make check-eco``                              92 gates, no flop       92 gates, no flop
==============================================  ======================  ======================

The flat figures come from ``make check-flat-timing`` and ``make check-advance-loop`` with ``REVISION=eco`` on the same build, after the top's sign-off had written its parasitics.
``make check-eco`` counted 11 spares used in each tile and 4 at the top, and no cell added, removed, resized or moved at either level.

Cost in timing
--------------

The new wire is longer than a route of the whole net would be, because it starts where the kept wire ends.
The tile's flag path through the edit met setup by +143.0 ps in release 1.1's edit report and meets it by +60.5 ps now (slow corner, the flow's extraction).
At the top, the kept wire of the tapped overrun status (``load_slew24960``) ends 9.5 um from its AND4, and that branch is new wire on M4.
The path from ``u_regs.overrun_q[2]`` through the realign request into ``u_read_ctrl.window[8]`` lost 8.6 ps in the edit's report, from +4.2 ps to -4.4 ps, and the top's final report at the slow corner now shows that path at -4.4 ps.
With sign-off's extraction the same path meets setup by 20.3 ps in the flat timing check (29.8 ps in release 1.1), and sign-off's own timing passes.
The project's flat timing check, run before sign-off had written the top's parasitics, took the flow's extraction and failed on this path by 4.4 ps.

The project's scan shift and target checks passed for the top's second revision on the same build (``make check-scan-shift check-targets LEVEL=perak_txc REVISION=eco``: 40 chains, SLVT share 0.0%, channels 10.08 um).

Not done
--------

The new connections have no fallback above M4: where one cannot be routed on M2 to M4, the edit stops on the rule check or the splice, and the configurations' layers would have to change with it.
A net that loses a pin and gains none keeps any open end that its stub left above M4; no net of this edit is such a net.
The run above was made on release 1.1's base layouts; the next section gives the same scripts on release 1.2's.
The tile's scan shift and target checks were not run for the second revision.

On the layouts of release 1.2
-----------------------------

The same scripts were run on the base layouts of release 1.2 (scratch build r13c, ``make handoff-eco eco-designs``), which the new closing flow had made.
The tile's edit wired its 29 nets with 564 new wire elements and passed its rule check and its joint-by-joint check.
The top's edit wired its 15 nets with 231 new wire elements, and its rule check stopped the stage:

.. code-block:: text

   [INFO DRT-9903] check_drc: 3 violations.
   violation type: Lef58EolKeepOut   srcs: net:net5564 net:net6275   on Layer M2
   violation type: Lef58EolKeepOut   srcs: net:net5564 net:net6275   on Layer M2
   violation type: Metal Spacing     srcs: net:net5564 net:net6275   bbox = (263.0390, 81.0360) - (263.0470, 81.0540) on Layer M2

The release could not wait for a fix, so the edit scripts of release 1.1 were put back (commit 9179753), and release 1.2's second revision changes the same layers as release 1.1's.
Whether the violation lies at a splice or in the scratch session's own route was not traced.

Cause of the M2 violations on release 1.2
-----------------------------------------

The base layouts of release 1.2's first build (commit 093ad4f) were built again in scratch build h_eco_093 with ``make handoff NUM_CORES=3``.
The closing checks gave the figures of scratch build r13c (tile setup +11.6 ps and hold +8.4 ps, top setup +15.8 ps), and the nets have the same names.
The trial's edit scripts (commit 616677f, whose wire script differs from the one committed with this fix only by a procedure that no step calls) were then run on those layouts, and the top's rule check stopped on the same three violations:

.. code-block:: text

   second revision: 15 nets wired with 231 new wire elements up to M4
   [INFO DRT-9903] check_drc: 3 violations.
   violation type: Lef58EolKeepOut  srcs: net:net5564 net:net6275  bbox = (263.0390, 81.0360) - (263.0470, 81.0360) on Layer M2
   violation type: Lef58EolKeepOut  srcs: net:net5564 net:net6275  bbox = (263.0390, 81.0540) - (263.0470, 81.0540) on Layer M2
   violation type: Metal Spacing    srcs: net:net5564 net:net6275  bbox = (263.0390, 81.0360) - (263.0470, 81.0540) on Layer M2

The fault lies in the scratch session's own route, not at a splice.
``net6275`` is the copy of a tile's overrun status (buffer ``rebuffer6275``) that the edit taps for input D of ``spare_spine_4_4_and4x1``.
Its kept wire has a short M2 jog on the track at y = 81.045 um between two VIA23s, at x = 263.097 um (M3 going south) and x = 263.133 um (M3 going north).
The joint was the jog's east end, so the stand-in's pin was the jog's M2, from x = 263.088 to 263.147 um.
The rest of the kept wire, both VIA23s' cuts and M3 included, was held as special wiring of ``net6275``, which the router treats as another net than the stand-in.
With both M3 tracks over the pin taken, the router ran M2 west off the pin and went up at the next M3 track with a VIA23 at (263.061, 81.045).
That via's M2 reaches x = 263.047 um, and ``net5564``'s VIA23 at (263.025, 81.045) on the same track ends at x = 263.039 um.
The gap of 8 nm is below both M2's spacing (18 nm) and its line-end keep-out (25 nm).
The scratch session's report lists the same marker against the stand-in (``net5564`` and ``eco_stand_in_8``), and its router gave up with 35 violations, naming the place as hemmed in:

.. code-block:: text

   6 at ( 263.04 81.04 ) - ( 263.14 81.05 ): pins or wires hemmed in by obstructions or supply wires
   [WARNING DRT-9910] 35 violations are left after 25 rounds; this layout does not close.

The other markers of that report lie between a stand-in and the held metal of its own net, which the splice joins into one net, so only this one reached the main session's check.

Fix of the scratch route
------------------------

The kept wire is now held as special wiring of the stand-in net itself, and its own net keeps its pins with no wire.
The router then takes the kept vias beside the joint as the new wire's own metal.
On the same base, ``net6275``'s new wire leaves the kept VIA23 at x = 263.097 um on M3 to the north, and the splice drops its copy of that via.

With that change alone, the top's rule check found no violation but warned that metal lay inside the non-default spacing of ``clknet_9_4__f_clk``.
The new M4 wire of ``net6275`` at y = 81.372 um ran 24 nm from that clock net's M4 near x = 269.2 um, where its rule (``CTS_NDR_0``) asks 48 nm.
The router keeps only the layer's spacing to special wiring, so the scratch session now also places a blockage over every held shape of a net with a non-default rule, grown by the rule's extra spacing on that layer.
The tile's rule check had warned in the same way of ``clknet_leaf_1_clk`` on every run before this change, and it no longer does.

Figures from the edit stages on scratch build h_eco_093 (the edit's own report at the slow corner, on the flow's extraction):

===============================================  ==============  ==================  ==================
Figure                                           Trial scripts   Kept wire on the    With clock
                                                                 stand-in            spacing (kept)
===============================================  ==============  ==================  ==================
Top rule check                                   3 violations    0                   0
Tile rule check                                  0               0                   0
Non-default spacing warnings, tile / top         1 / 0           1 / 1               0 / 0
New wire elements, tile / top                    564 / 231       556 / 245           560 / 267
Touched nets with a wiring fault, tile / top     0 / not run     0 / 0               0 / 0
Tile flag path to ``adv_ready_out[0]``           +98.6 ps        +37.5 ps            +37.4 ps
Top realign path to ``u_read_ctrl.window[8]``    not run         +125.9 ps           +126.8 ps
===============================================  ==============  ==================  ==================

The tile's flag path lost 61.2 ps because the sum of buffer 0's adder (``_13423_``) now has 8.19 fF instead of 6.13 fF in the edit's extraction.
Its wire is as long as before (51.7 um against 52.0 um, on M3 and M4), but the new part runs as a staircase over other tracks.
The path still meets setup by more than the 10 ps that the spare mapping was chosen for, but the sum's slew does not meet sign-off (below).

Sign-off's frozen and routing checks were run on scratch build h_eco_093 after ``make handoff-eco eco-designs NUM_CORES=3``::

   signoff run signoff/txc_tile-eco.toml --only frozen,routing -D build=build -j 3 --out build/signoff/txc_tile-eco_part
   signoff run signoff/perak_txc-eco.toml --only frozen,routing -D build=build -j 3 --out build/signoff/perak_txc-eco_part

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 84 s
   PASS  routing      6 of 6 items passed, 154 s
   SIGNOFF PARTIAL txc_tile-eco (not signed off): 2 passed

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 299 s
   PASS  routing      6 of 6 items passed, 1084 s
   SIGNOFF PARTIAL perak_txc-eco (not signed off): 2 passed

Both frozen checks held ``base_layers`` and each layer from V4 to V9 and M5 to M9 with 0 changes, and counted 36 nets rerouted in the tile and 17 at the top.
Both routing checks found 0 rule violations, 0 shorts and 0 open nets.

The tile's full -eco sign-off was then run on the same build, into the folder where ``make signoff-eco`` puts it, and failed on the slew of two pins at the slow corner:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 518 s
           fail slew/func/SS: 2 pins over; worst spare_grid_5_2_aoi22x1/A1 0.347 ns (at most 0.32), _23637_/D 0.3463 ns (at most 0.32)
   SIGNOFF FAIL txc_tile-eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults

Both pins are loads of ``_13423_``, the adder sum whose capacitance rose from 6.13 to 8.19 fF with the new route.
Every other check passed, with setup +13.0 ps, hold +8.4 ps, 48.829 mW and 0 cells added or moved.
Whether the trial's route of ``_13423_`` (6.13 fF) would meet the slew limit on this build was not run.

Not done on release 1.2's first build
-------------------------------------

The tile's slew on ``_13423_`` is open, so the tile's second revision is not signed off on this build.
The top's full -eco sign-off was not run, nor were the project's checks of the second revision (``make check-eco``, flat timing, advance loop, scan shift and targets).
The edit was run on release 1.2's first build only, not on the base layouts of the later release build.
The run table and the README still describe release 1.2 with release 1.1's edit routing.
The scratch session does not stop on its own router's markers, because most of them lie between a stand-in and the held metal of its own net.
The main session's rule check over the whole layout is the check that counts.
