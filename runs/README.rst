Layout runs
===========

One row for each layout run that reached a stage worth recording.
Slacks are in picoseconds at the slow corner (setup) and over both corners (hold), from the flow's own report of that stage; up to release 1.1 with the router's own extraction, and from release 1.2 on with the closing check's, which is sign-off's (run record "Release 1.2").
Overflow is counted in tracks at global routing, and the DRC count is the router's.
Area is the standard-cell and macro area in square microns, and utilization is over the core.
Each run is made by the make target named in its row, and a figure in parentheses is the second revision's. Runs 1 to 13 were made in one build folder while the scripts changed, before the commits that hold them; the builds rel and final started from an empty folder with the committed scripts (run record "Release builds from a clean folder").

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Target
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Util.
   * - 1
     - tile
     - ``synth-tile``
     - synthesis
     - 2
     -
     -
     -
     -
     - 3,047
     -
   * - 3
     - tile
     - ``place-tile``
     - placement
     - 25.9
     - 0
     - -6.3 (no tree)
     -
     -
     - 3,495
     - 52%
   * - 5
     - tile
     - ``cts-tile``
     - clock tree
     - 1.2
     - 0
     - 10.0
     -
     -
     - 3,673
     - 55%
   * - 6
     - tile
     - ``route-tile``
     - detailed route
     -
     -
     -
     - 0
     - 314
     -
     -
   * - 7
     - tile
     - ``route-tile``
     - detailed route
     - 5.3
     - 0
     - -8.2
     - 0
     - 0
     - 3,750
     - 56%
   * - 9
     - top
     - ``place-top``
     - placement
     - -495.4
     - -473,860
     - 0.8
     -
     -
     - 63,750
     - 55%
   * - 10
     - top
     - ``spine-top``
     - global route
     -
     -
     -
     - 15,919
     -
     -
     -
   * - 11
     - top
     - ``spine-top``
     - global route
     -
     -
     -
     - 17,963
     -
     -
     -
   * - 12
     - top
     - ``spine-top``
     - clock tree, global route
     - -151.7
     - -44,380
     - 2.3
     - 440
     -
     - 63,447
     - 55%
   * - 13
     - tile
     - ``route-tile``
     - detailed route
     - 16.6
     - 0
     - -10.3
     - 0
     - 0
     -
     - 57%
   * - rel
     - tile
     - ``handoff BUILD=build/rel``
     - final
     - 10.2
     - 0
     - 9.3
     - 3
     - 0
     - 
     - 56%
   * - rel
     - top
     - ``handoff BUILD=build/rel``
     - final
     - 0.1
     - 0
     - 5.4
     - 215
     - 0
     - 
     - 55%
   * - final
     - tile
     - ``handoff BUILD=build/final``
     - final
     - 10.5
     - 0
     - 1.5
     - 
     - 0
     - 
     - 56%
   * - final
     - top
     - ``handoff BUILD=build/final``
     - final
     - 10.3
     - 0
     - -9.3
     - 
     - 0
     - 
     - 55%
   * - final
     - top
     - ``views-top BUILD=build/final``
     - final
     - 10.8
     - 0
     - 12.1
     - 
     - 0
     - 
     - 55%
   * - eco
     - tile
     - ``finish-tile-eco BUILD=build/final``
     - final, second revision
     - 9.2
     - 0
     - 2.0
     -
     - 0
     -
     - 56%

   * - eco
     - top
     - ``finish-top-eco BUILD=build/final``
     - final, second revision
     - 11.7
     - 0
     - 12.1
     -
     - 0
     -
     - 55%

   * - clean
     - tile
     - ``signoff BUILD=build/clean``
     - final, both revisions
     - 10.5 (9.2)
     - 0
     - 1.5 (2.0)
     -
     - 0
     -
     - 56%

   * - clean
     - top
     - ``signoff BUILD=build/clean``
     - final, both revisions
     - 10.8 (11.7)
     - 0
     - 12.1 (12.1)
     -
     - 0
     -
     - 55%

   * - grid
     - top
     - ``cts-top`` and the flow's global route stage (new M7 grid, commit 3c4857b)
     - global route
     - -49.6 (repair's 10 ps margin)
     - -190.6
     -
     - 76
     -
     -
     - 55%

   * - 1.0
     - tile
     - ``signoff`` (release, commit f25d7b2)
     - final, both revisions
     - 10.5 (9.2)
     - 0
     - 1.5 (2.0)
     -
     - 0
     - 3,781
     - 57%

   * - 1.0
     - top
     - ``signoff`` (release, commit f25d7b2)
     - final, both revisions
     - 15.8 (16.2)
     - 0
     - 12.1 (12.0)
     -
     - 0
     - 63,177
     - 55%

   * - trial
     - tile
     - second revision's edit on bases with spares (run record "Trial of the metal-only second revision")
     - flag flops after the edit
     - -196.8 to +143.0
     -
     - +59.5
     -
     - 0
     -
     -

   * - 1.1
     - tile
     - ``signoff`` (release bars, commit d5d067d)
     - final, both revisions
     - 5.1 (5.1)
     - 0
     - 12.6 (14.1)
     -
     - 0
     - 3,756
     - 57%

   * - 1.1
     - top
     - ``signoff`` (release bars, commit d5d067d; second revision at ef978cd)
     - final, both revisions
     - 14.2 (14.8)
     - 0
     - 11.5 (11.7)
     -
     - 0
     - 62,725
     - 55%

   * - held
     - tile
     - ``handoff-eco`` on a copy of the release 1.1 build (run record "Second revision held above M4")
     - final, second revision
     - (5.1)
     - (0)
     - (12.9)
     -
     - (0)
     - 3,756
     - 57%

   * - held
     - top
     - ``handoff-eco`` on a copy of the release 1.1 build (run record "Second revision held above M4")
     - final, second revision
     - (-4.4)
     - (-4.4)
     - (11.0)
     -
     - (0)
     - 62,861
     - 55%

   * - r13a
     - tile
     - ``handoff`` (scratch; repair one corner a session, closing check)
     - final
     - 11.6
     - 0
     - 8.4
     -
     - 0
     - 3,790
     - 57%

   * - r13a
     - top
     - ``handoff`` (scratch; sessions slow, fast, slow, fast, slow, closing check)
     - final
     - 13.5
     - 0
     - 7.1
     -
     - 0
     -
     - 55%

   * - r13b
     - tile
     - ``handoff`` (scratch; setup and hold repair with both corners loaded)
     - closing check, round 2, stopped
     - 8.3
     -
     - 14.2
     -
     -
     -
     -

   * - r13c
     - tile
     - ``handoff handoff-eco`` (scratch; setup at the slow corner, hold with both corners loaded)
     - final, both revisions
     - 11.6 (12.2)
     - 0
     - 8.4 (8.5)
     -
     - 0
     - 3,790
     - 57%

   * - r13c
     - top
     - ``handoff handoff-eco`` (scratch; sessions slow, both, slow, both)
     - final, both revisions
     - 15.8 (15.8)
     - 0
     - 6.1 (6.7)
     -
     - 0
     - 63,013
     - 55%

   * - t14
     - top
     - ``finish-top`` (scratch; lane bus share from the placement on)
     - closing check, round 4, stopped
     - 11.8
     -
     - 1.7
     -
     -
     -
     -

   * - t15
     - top
     - ``finish-top`` (scratch; lane bus share from the clock tree on, hold flop swap)
     - final
     - 12.6
     - 0
     - 7.1
     -
     - 0
     -
     -

   * - t15
     - top
     - ``finish-top signoff-layouts`` (scratch; lane bus and advance flag shares)
     - final, both revisions
     - 13.9
     - 0
     - 6.5
     -
     - 0
     - 62,898
     - 54%

   * - p1
     - top
     - ``views-top`` (scratch; release 1.3 top RTL on release 1.2's tile, run record "Top power in release 1.3")
     - final
     - 12.9
     - 0
     - 6.0
     -
     - 0
     - 63,059
     - 55%

   * - t2
     - tile
     - ``views-tile`` (scratch; hold margin 8 ps after the tree, release 1.2 RTL, run record "Release 1.3 trials")
     - final
     - 12.0
     - 0
     - 12.9
     -
     - 0
     - 3,741
     - 56%

   * - i2
     - tile
     - ``views-tile`` (scratch; release 1.3 tile RTL with the setting gate)
     - final
     - 13.2
     - 0
     - 8.6
     -
     - 0
     - 3,770
     - 57%

   * - i4
     - top
     - ``views-top`` (scratch; release 1.3 top RTL on i2's tile)
     - final
     - 11.5
     - 0
     - 5.8
     -
     - 0
     - 63,061
     - 55%

   * - i5
     - tile
     - ``views-tile`` (scratch; release 1.3 tile RTL)
     - final
     - 13.6
     - 0
     - 7.9
     -
     - 0
     - 3,739
     - 56%

   * - i5
     - top
     - ``views-top handoff-eco`` (scratch; second revision read a wrong ID, run record "Release 1.3 trials")
     - final, both revisions
     - 11.8
     - 0
     - 7.1
     -
     - 0
     - 63,084
     - 55%

   * - r26
     - tile
     - ``signoff-layouts`` (clean clone of 6cf90ec; closing check stopped at fast hold +2.5 ps, run record "Marker period changes and the relock")
     - route, closing round 4
     - 10.1
     -
     - 2.5
     -
     - 0
     -
     -

   * - r26b
     - tile
     - ``signoff-layouts`` (empty folder, clean clone of 887a33d)
     - final, both revisions
     - 11.5
     - 0
     - 6.8
     -
     - 0
     - 3,983
     - 60%

   * - r26b
     - top
     - ``signoff-layouts`` (empty folder, clean clone of 887a33d)
     - final, both revisions
     - 12.2
     - 0
     - 6.9
     -
     - 0
     - 62,812
     - 54%

   * - r30
     - tile
     - ``signoff`` (empty folder, clean clone of 4411759; outline 117.936 x 64.530 um, run record "Tile outline at 46%")
     - route, closing round 1
     - 15.5
     -
     - 7.1
     -
     - 0
     -
     -

   * - r30
     - top
     - ``signoff`` (same folder, 4411759; outline 514.08 x 237.60 um; closing check stopped at slow setup +2.3 ps)
     - route, closing round 4
     - 2.3
     -
     - 5.7
     -
     - 0
     -
     -

   * - r30
     - tile
     - ``signoff`` (same folder, clean clone of 2802246; route stage made again, same closing)
     - final, both revisions
     - 15.5
     - 0
     - 7.1
     -
     - 0
     - 4,044
     - 56%

   * - r30
     - top
     - ``signoff`` (same folder, 2802246, with the routed repair's port step)
     - final, both revisions
     - 11.4
     - 0
     - 5.5
     -
     - 0
     - 67,774
     - 56%

Buffers, inverters and hold cells by stage
------------------------------------------

The stage reports count them with ``flow/common/cell_counts.tcl`` (release 1.1's databases were counted with the same script afterwards), and the run record "Release 1.2", section "Cells by stage", names the step that adds them.
Placed cells are counted as sign-off counts them, tie cells included and tap, fill and decap cells left out.

=======  =====  ===============  =======  =========  ==========  ======
Build    Level  Stage            Buffers  Inverters  Hold cells  Placed
=======  =====  ===============  =======  =========  ==========  ======
1.1 a    top    placement        14,613   12,331     0           40,151
1.1 a    top    clock tree       14,495   11,743     2,529       39,454
1.1 a    top    global route     18,636   12,717     5,922       44,641
1.1 a    top    final            20,915   12,717     8,201       46,920
1.1      top    placement        14,523   13,444     0           41,180
1.1      top    clock tree       15,202   13,752     3,515       42,167
1.1      top    global route     20,068   14,061     6,657       47,413
1.1      top    final            21,721   14,061     8,310       49,066
1.2 a    top    placement        14,596   13,431     0           41,229
1.2 a    top    clock tree       16,050   13,254     3,878       42,498
1.2 a    top    final            20,654   14,190     6,012       48,044
1.2      top    placement        14,596   13,431     0           41,229
1.2      top    clock tree       14,726   14,008     3,685       41,931
1.2      top    final            17,760   13,943     6,174       44,966
1.1      tile   placement        1,799    2,782      2           16,288
1.1      tile   clock tree       3,914    2,772      1,942       18,391
1.1      tile   global route     4,186    2,783      2,214       18,674
1.1      tile   final            4,114    2,783      2,481       18,928
1.2      tile   placement        1,799    2,782      2           16,288
1.2      tile   clock tree       3,914    2,772      1,942       18,391
1.2      tile   final            4,200    2,783      2,478       18,929
=======  =====  ===============  =======  =========  ==========  ======

"1.1 a" is release 1.1's first build (commit d5d067d) and "1.1" its release build (70792d3); the tile was the same in both.
"1.2 a" is release 1.2's first build (093ad4f) and "1.2" its release build (f0e9f34); the tile and the top's placement were the same in both, and the release build's top holds its shares between the tiles from the clock tree on (run record "The top's shares between the tiles").
Release 1.2's figures are those of the release builds (the stage reports of place, clock tree and final; global route has no report of its own).
