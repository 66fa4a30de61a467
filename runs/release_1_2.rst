Release 1.2
===========

Release build
-------------

Release 1.2 was built from a clean clone of main at commit f0e9f34 in an empty build folder (``/var/cache/perak_txc/release14``) by::

   make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS="-j 8 --release"

It started at 09:31; the layouts and views of both levels and both revisions were done by 09:53, the four sign-off runs had ended by 11:09, and the project's checks followed in the same make call.
Its four final DEFs are the same files by md5 as those of scratch build t15 (top, both revisions) and of the first build (tile, both revisions), and the top's rows of ``runs/signoff.csv`` were recorded from t15 before it (commit f0e9f34).

.. code-block:: text

   SIGNOFF PASS txc_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS txc_tile-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS perak_txc-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS perak_txc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==================  ========  =========  ===============  ========  =======  ========  ==============
Run                 Setup     Hold       Drop VDD / VSS   Power     Placed   Synth.    Cell area
                                                                    cells    cells
==================  ========  =========  ===============  ========  =======  ========  ==============
``txc_tile``        +11.6 ps  +8.4 ps    0.97% / 0.87%    48.74 mW  18,929   13,299    2,632.0 um2
``txc_tile-eco``    +11.6 ps  +8.4 ps    0.97% / 0.87%    48.83 mW  18,929   13,297    2,632.0 um2
``perak_txc``       +14.9 ps  +6.5 ps    1.38% / 1.38%    432.0 mW  44,966   18,241    6,333.0 um2
``perak_txc-eco``   +14.0 ps  +6.5 ps    1.38% / 1.38%    432.7 mW  44,966   18,312    6,333.0 um2
==================  ========  =========  ===============  ========  =======  ========  ==============

Against the first build, the top holds its own shares of the lane bus (45%) and of the advance flags (35%) from pin to pin in its layout from the clock tree on, its routed hold sessions read the specification's constraints only, and three decoder capture registers that the hold repair left below its 7 ps margin took SDFHx4 (``u_decoder_if.msg_data[83]``, ``[325]`` and ``[113]``: hold 5.7, 6.1 and 4.4 ps to 11.6, 11.7 and 8.4 ps; setup 41.6, 49.2 and 49.7 ps to 39.8, 46.9 and 47.6 ps, router's timer); the tile is the same (run record "The top's shares between the tiles").
The top has 3,078 placed cells fewer (2,894 buffers fewer and 162 hold cells more), and its setup margin is 0.9 ps smaller and its hold margin 0.7 ps larger at sign-off.
The tables of the 20 worst endpoints of each level and corner for this build are in ``runs/release_1_2_endpoints.rst`` (``make endpoint-tables`` on it). At the top's slow corner the closing check read 0.9 to 1.3 ps below sign-off on all 40 ends of the tables, where the first build's two agreed within 0.2 ps, and at the fast corner within 0.3 ps; the cause was not traced. The tile's tables are the first build's.

The project's checks on the release build (``make signoff``'s check stage, with sign-off's parasitics):

.. code-block:: text

   FLAT TIMING PASS at txc_tile: worst setup 11.6 ps (func slow), worst hold 8.4 ps (func fast)
   FLAT TIMING PASS at perak_txc: worst setup 35.0 ps (func slow), worst hold 7.1 ps (func fast)
   ADVANCE LOOP PASS: worst setup slack 80.8 ps at perak_txc (func slow), u_tile_5/adv_ready_out[1]$_DFF_P_ to u_tile_2/g_buffer[0].u_deskew_buffer.u_read_word_gate.u_icg/ENA
   SCAN SHIFT PASS: 40 chains of 763 to 1091 flops at perak_txc, 236 clock gates held disabled
   TARGETS PASS at perak_txc: SLVT share, channel width, pin edges met, clock reported
   VDD: 6.85 mV (0.98%) at load_slew25280 (339.0120, 67.2300)
   VSS: 6.16 mV (0.88%) at FILLER_245_6252 (338.7420, 67.5000)
   IR TOP CELLS PASS: worst drop at the top's own cells against 2.0% of 0.7 V
   chip: 92 gates (8 x 11 + 4), budget 100; 0 flops (8 x 0 + 0), budget 4
   ECO BUDGET PASS
   POWER BREAKDOWN PASS: perak_txc 432.02 mW, parts within 0.5%
   LANE BUS PASS: setup margin 64.9 ps at u_tile_7/bus_in_data[151], hold margin 102.8 ps at u_tile_0/bus_in_data[13] (perak_txc func slow)
   LANE BUS PASS: setup margin 291.2 ps at u_tile_5/bus_in_data[291], hold margin 57.2 ps at u_tile_0/bus_in_data[13] (perak_txc func fast)

The second revision gives the same verdicts: flat +34.9 / +7.1 ps, advance loop +80.8 ps, lane bus +64.9 ps (slow) and +56.6 ps hold (fast), own-cell drop 0.98% / 0.88%, power 432.72 mW; the tile's flat timing is +11.6 / +8.4 ps (second revision +12.2 / +8.5 ps), and the clock insertion checks pass at both corners in both revisions.
``make floorplan-final``, run on the same build afterwards from commit a229cf3 (its scan chain trace follows clock inverters too, see below), passes: 191 spares in 17 clusters in the tile, 473 in 43 clusters and 2 spare flops at the top, scan chains 32 to 39 of 1,090 or 1,091 flops.
Run from the release commit, the same check had stopped chain 32 at ``u_decoder_if.dec_lane_data0[273]``, whose scan hop the top's repair had buffered with a ``CKINVDCx16`` that the check did not take for an inverter (on scratch build t15, the same layout); the scan shift check, which simulates the chains through the cells, passed on it.
``make check-scan-shift`` and the other checks above ran in the release's own make call, which ended at 11:18 with no failed step in its log (its exit status was not kept).

First build
-----------

The first build of release 1.2 was made from a clean clone of main at commit 093ad4f in an empty build folder (``/var/cache/perak_txc/release13``) by::

   make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS="-j 8 --release"

It started at 04:20, the layouts and views of both levels and both revisions were done by 04:44, and the sign-off runs and the project's checks followed (the four sign-off runs had ended by 06:38).
The figures that the new layouts moved had been recorded before, on scratch build r13c, whose four final DEFs (both levels, both revisions) are the same files by md5 as the release build's, and committed (093ad4f).
The top's two power rows could not be recorded there, because r13c's tile runs had judged an older bench, so the top's power left the tiles out; they kept release 1.1's figures for the release run's ``record`` check (within its 2%) and were recorded from the release build afterwards (``signoff run --only power --record``: 431.8 mW and 432.5 mW).

.. code-block:: text

   SIGNOFF PASS txc_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS txc_tile-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS perak_txc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS perak_txc-eco: 31 passed; not applicable: antenna, rebuilt, faults

==================  ========  =========  ===============  ========  =======  ========  ==============
Run                 Setup     Hold       Drop VDD / VSS   Power     Placed   Synth.    Cell area
                                                                    cells    cells
==================  ========  =========  ===============  ========  =======  ========  ==============
``txc_tile``        +11.6 ps  +8.4 ps    0.97% / 0.87%    48.74 mW  18,929   13,299    2,632.0 um2
``txc_tile-eco``    +11.6 ps  +8.4 ps    0.97% / 0.87%    48.83 mW  18,929   13,297    2,632.0 um2
``perak_txc``       +15.8 ps  +5.8 ps    1.38% / 1.38%    431.8 mW  48,044   18,241    6,447.1 um2
``perak_txc-eco``   +15.8 ps  +6.0 ps    1.38% / 1.38%    432.5 mW  48,044   18,312    6,447.1 um2
==================  ========  =========  ===============  ========  =======  ========  ==============

The top's worst setup path is ``dec_msg_data0[215]`` into the decoder interface's register (slow corner), and its worst hold path ``dec_msg_data0[267]`` into the same register bank (fast corner).
Against release 1.1 the top's setup margin is 13.2 ps larger and its hold margin 0.5 ps smaller, the tile's setup margin 5.4 ps larger and its hold margin 8.3 ps smaller; all four are above the release's aim of 10 ps setup and 5 ps hold.

Flow timing against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's top met the routed repair's 12 ps setup margin in the flow and gave +2.6 ps at sign-off.
Three causes were found, in this order of size.

* **Extraction.** The router's own extraction (``extract_parasitics``) is an engine of its own, and it ignores the resistance that the kit gives each cut, which the technology LEF leaves out. Sign-off extracts with OpenROAD from the final DEF, with the cuts' resistance set. On the release build of 1.1 the router's extraction put the top's mean clock arrival at 482.8 ps against sign-off's 491.7 ps (slow corner), and timed the top's worst setup at 6.2 ps and its fast-corner hold at 11.4 ps, where sign-off gave 2.6 and 6.3 ps. The same layout timed by the router on sign-off's SPEF gave 2.4 and 6.8 ps (``tools/logs/extraction.txt``).
* **The last reroute.** The last repair session (slow corner) found 11.2 ps, repaired to its 12 ps margin and routed the changed nets again, and nothing timed the result before sign-off.
* **Hold cells placed one corner at a time.** Hold repair at the fast corner could not see the slow corner's setup and took 9 to 12 ps of it on the decoder inputs, which the next slow session took back from hold (section "Repair sessions").

The port budgets' reference register was not a cause on the critical ends: at the top both timers pick registers within 0.3 ps of each other once the wires are the same.
It is the cause of the few differences above 2 ps that remain on the tile's port paths (below).

The flow now extracts every routed layout with OpenROAD from the DEF, with the kit's via resistance (``flow/common/extract_routed.tcl``), and every routed report, repair and view reads that SPEF.
The routed stage of both levels ends with a closing check (``flow/common/closing.tcl``): the final wires are extracted, each corner is timed in a session of its own with the specification's constraints, the 20 worst setup and hold endpoints are written, and the stage repairs again, or stops after three rounds, while setup is under 10 ps or hold under 5 ps at either corner.

The tables of the 20 worst setup and hold endpoints of each level at each corner, by the router's extraction, by the closing check and by sign-off, for both releases, are in ``runs/release_1_2_endpoints.rst`` (made by ``make endpoint-tables`` and ``runs/endpoint_table.py``).
Their summary, in ps:

==========  ======  =====  ====================  ==================================
Level       Corner  Check  Release 1.1            Release 1.2
                           (router / sign-off)    (router / closing check / sign-off)
==========  ======  =====  ====================  ==================================
tile        slow    setup  5.1 / 6.2              9.6 / 11.6 / 11.6
tile        slow    hold   30.0 / 39.2            30.1 / 29.1 / 39.3
tile        fast    setup  95.6 / 107.0           86.4 / 86.8 / 99.2
tile        fast    hold   12.6 / 16.7            8.9 / 8.4 / 8.4
top         slow    setup  6.2 / 2.6              18.6 / 15.8 / 15.8
top         slow    hold   11.0 / 9.4             11.3 / 9.4 / 9.5
top         fast    setup  143.0 / 140.0          146.6 / 143.1 / 143.0
top         fast    hold   11.4 / 6.3             5.7 / 6.0 / 5.9
==========  ======  =====  ====================  ==================================

Each figure is the worst over every endpoint of the level at that corner.
In release 1.1 the router's extraction differed from sign-off by more than 2 ps on 10 to 20 of the 20 worst endpoints of each kind at the top, by up to 10.0 ps (fast hold); in release 1.2 the closing check differs by at most 0.2 ps on all 80 of the top's.

Every difference above 2 ps between the closing check and sign-off in release 1.2 lies on a tile port path with 39 ps or more of slack: ``adv_ready_out[0]`` and ``[1]`` (setup, fast corner, 12.4 and 9.5 ps apart) and four lane bus inputs (hold, 3.8 to 10.2 ps apart).
Both timers read the same SPEF and constraints there, and the path reports differ in two places.
The router's timer takes another register as the port budgets' reference (``u_lane_select.sel_data[9]`` at 111.2 ps against sign-off's ``g_buffer[1].u_deskew_buffer.write_data[9]`` at 131.2 ps, fast corner), because the sign-off command's helper procedures have a branch of their own for that timer, and it credits 7.6 ps of clock reconvergence between that register and the launching flop, which sign-off does not.
At the top the two timers agreed within 0.2 ps on all 80 endpoints of the tables.

Repair sessions
~~~~~~~~~~~~~~~

Three schemes of the repair after routing were tried on scratch builds with the new extraction, each judged by the closing check.

==========================================  ===============================  ===============================
Scheme (scratch build)                      Tile, closing check              Top, closing check
==========================================  ===============================  ===============================
One corner a session, as in release 1.1     +11.6 / +8.4 ps                  +13.5 / +7.1 ps
(r13a; top sessions slow, fast, slow,       (one more slow session)          (sign-off +12.8 / +7.0 ps)
fast, slow)
Both corners loaded for setup and hold      +8.3 / +14.2 ps after two        not reached
(r13b)                                      rounds, stopped
Setup at the slow corner alone, hold with   +11.6 / +8.4 ps                  +15.8 / +6.1 ps
both corners loaded (r13c, kept)                                             (sign-off +15.8 / +5.8 ps)
==========================================  ===============================  ===============================

With both corners loaded, the router's setup repair of the tile stopped at 8.1 ps on the lane bus inputs, where the slow corner alone reached 12.1 ps, so setup is repaired at the slow corner alone.
Hold repair with both corners loaded keeps the slow corner's setup above the 12 ps setup margin, and on the top it stopped at 6.1 ps on ``dec_msg_data0[267]``, whose setup it would otherwise have taken below that margin.
In r13a the first fast-corner session's hold cells left the slow corner's worst setup at 0.4 ps for the next slow session, and after that session's setup repair the fast corner's worst hold was -2.6 ps.

Cells by stage
~~~~~~~~~~~~~~

The stage reports now count buffers, inverters and hold cells by the step that inserted them (``flow/common/cell_counts.tcl``).
The top's 2,146 extra cells of release 1.1 against its first build (806 buffers and 1,344 inverters) were traced on both builds' databases of every stage:

=========================  ==========  ==========  ==========  ==============
Top stage                  Buffers     Inverters   Hold cells  Placed cells
=========================  ==========  ==========  ==========  ==============
Global placement           -183        +1,142      0           +981
Placement                  -90         +1,113      0           +1,029
Clock tree                 +707        +2,009      +986        +2,713
Global route               +1,432      +1,344      +735        +2,772
Final                      +806        +1,344      +109        +2,146
=========================  ==========  ==========  ==========  ==============

The timing-driven global placement added 975 cells, most of them inverters of its own repair (``rebuffer``), because the mended tile model gave the top's paths through the tiles 83 ps more clock-to-output (258.7 to 341.8 ps on average) and timing at placement stood at -297 ps against -113 ps.
The repair after the clock tree added 1,684 more, mainly hold buffers (3,515 against 2,529) for 1,051 hold misses against 737, behind a clock tree of 12 levels against 10 that follows the tile's later clock insertion.
The repair after global route then kept every buffer, which release 1.1 asked of it for the port buffers (design review R32), and the routed sessions took 626 hold buffers back.
The tile's databases were the same files in both builds.

In release 1.2 the counts are:

==========  ================  ==========  ==========  ==========  ============
Level       Stage             Buffers     Inverters   Hold cells  Placed cells
==========  ================  ==========  ==========  ==========  ============
tile        placement         1,799       2,782       2           16,288
tile        clock tree        3,914       2,772       1,942       18,391
tile        route and final   4,200       2,783       2,478       18,929
top         placement         14,596      13,431      0           41,229
top         clock tree        16,050      13,254      3,878       42,498
top         route and final   20,654      14,190      6,012       48,044
==========  ================  ==========  ==========  ==========  ============

Against release 1.1, the top has 1,022 cells fewer, 2,298 of them hold cells: the routed repair now pads hold only where the slow corner keeps its setup margin, and the tile's model with sign-off's extraction changed the top's placement little (41,229 against 41,180 placed cells).
The tile has one cell more.

Port windows
~~~~~~~~~~~~

The specification derives the decoder inputs' window at both corners (section "Timing closure").
The decoder paths are 1.5 to 2.4 times slower at the slow corner than at the fast one, and the narrowest windows still leave 19 ps at the fast corner for both margins, so the repair with both corners loaded gives both.
The capture registers and their hold cells are placed by the flow, not from the derivation.

The tile's lane bus budget is held against the flat top by ``make check-lane-bus`` (specification, section "Port budgets").

On release 1.1's layouts it passed with +6.1 ps at ``u_tile_5/bus_in_data[378]`` (slow corner, setup).
On this release's layouts it fails at one pin of 6,912:

.. code-block:: text

   u_tile_2 setup margin -14.7 ps at u_tile_2/bus_in_data[555] (u_tile_2/input836/Y rise), reconvergence credit 14.8 ps (-29.5 ps without), 1 of 864 pins outside, 4 paths read
   LANE BUS FAIL: setup margin -14.7 ps at u_tile_2/bus_in_data[555], hold margin 95.1 ps at u_tile_0/bus_in_data[21] (perak_txc func slow)
   LANE BUS PASS: setup margin 273.7 ps at u_tile_0/bus_in_flags[59], hold margin 53.0 ps at u_tile_0/bus_in_data[21] (perak_txc func fast)

The bit is launched in ``u_tile_5`` and crosses the spine to ``u_tile_2``, and the flat path meets setup by 40.0 ps, so the block works, but the top takes more than its share of the period on that pin.
The top's layout is timed against the tile's model, whose setup arcs at the lane bus inputs give the tile's real paths, not its budget, and the top's constraints hold nothing of their own for its share, so nothing in the flow keeps the top inside it.
Giving the top's layout that share as a constraint was not tried for the first build; it was tried afterwards and is in the release build (run record "The top's shares between the tiles").

Second revision
~~~~~~~~~~~~~~~

The edit that keeps the touched nets' wires and routes only the new connections on M1 to M4 is recorded in the run record "Second revision held above M4".
It held every layer from V4 up at both levels on release 1.1's layouts (frozen checks of both -eco sign-off runs passed, 7 masks a level against 11 and 13), and left three M2 spacing violations at this release's top, so this release keeps release 1.1's edit, which changes M1 to M6 and V1 to V5 in the tile and M1 to M7 and V1 to V6 at the top.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The lane bus check failed at one pin (section "Port windows"), so not every project check passed; the release build mends this.
* The second revision still changes every layer that each level routes on (section "Second revision").
* The closing check times with the layout tool's timer, which differs from sign-off's on the tile's port paths with much slack (section "Flow timing against sign-off").
* The decoder interface's capture registers are not placed from the derived window.
* The top's two power rows of the run table were recorded from the release build after the release run, because the recording build could not count the tiles' power; the release run's ``record`` check compared the new power with release 1.1's figures.
* The project's checks of the release build were also run with the same make targets into a second folder (``release13_pre``) while the release's own sign-off runs were still going. The release's own check stage then gave the same figures and ended on the base revision's lane bus check (``make`` exit 2), so the second revision's lane bus check comes from the second folder only (the same -14.7 ps).
