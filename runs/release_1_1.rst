Release 1.1
===========

Release 1.1 was built from a clean clone of main at commit 70792d3 in an empty build folder by::

   make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS="-j 8 --release"

The run took 1 hour 38 minutes (22:53 to 00:31; the layouts and views of both levels and both revisions were done by 23:03), and every step ran in it: synthesis, layouts, views, the four sign-off runs with the release bars, and the project's checks.
The figures that the new top layout moved (placed cells, cell area, wire length, slack and power) had been recorded before, on a scratch build (fixB) whose top's final DEF of both revisions and netlist, and the tile's slow view, are the same files by checksum as the release build's (section "Timing models without wires"), and committed (6410f95).
The second revision's power row kept the first build's figure (436.6 mW), because the recording run on the scratch build could not take the tile's own run; the release run's ``record`` check compared 433.6 mW with it, within its 2%.
This record replaces the first build of release 1.1 (d5d067d, section "First build"), whose top failed the project's flat timing.

.. code-block:: text

   SIGNOFF PASS txc_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS txc_tile-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS perak_txc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS perak_txc-eco: 31 passed; not applicable: antenna, rebuilt, faults

==================  ========  =========  ===============  ========  =======  ========  ==============
Run                 Setup     Hold       Drop VDD / VSS   Power     Placed   Synth.    Cell area
                                                                    cells    cells
==================  ========  =========  ===============  ========  =======  ========  ==============
``txc_tile``        +6.2 ps   +16.7 ps   0.97% / 0.87%    48.74 mW  18,928   13,299    2,632.1 um2
``txc_tile-eco``    +6.2 ps   +16.8 ps   0.97% / 0.87%    48.82 mW  18,928   13,297    2,632.1 um2
``perak_txc``       +2.6 ps   +6.3 ps    1.38% / 1.38%    432.9 mW  49,066   18,270    6,563.4 um2
``perak_txc-eco``   +2.6 ps   +6.3 ps    1.38% / 1.38%    433.6 mW  49,066   18,306    6,563.4 um2
==================  ========  =========  ===============  ========  =======  ========  ==============

The top's worst setup path is ``dec_msg_data1[135]`` into the decoder interface's register (slow corner), and its worst hold path ``gb_data[585]`` into the feed register (fast corner).

Against release 1.0 (run record "Release 1.0"):

==========================  ======================  ======================
Figure                      Release 1.0             Release 1.1
==========================  ======================  ======================
Tile setup / hold           +11.4 / +2.4 ps         +6.2 / +16.7 ps
Tile second revision        +11.7 / +2.4 ps         +6.2 / +16.8 ps
Top setup / hold            +13.6 / +8.5 ps         +2.6 / +6.3 ps
Top second revision         +14.1 / +8.5 ps         +2.6 / +6.3 ps
Advance loop (flat)         +48.8 / +48.7 ps        +50.2 / +48.5 ps
Static drop, tile / top     0.97% / 1.38%           0.97% / 1.38%
Power                       435.9 mW                432.9 mW
Placed cells, block         197,008                 200,490
Second revision             94 gates, 17 cells      92 gates, no cell
                            added, 8 resized        added or resized
==========================  ======================  ======================

The tile's setup margin is 5.2 ps smaller and its hold margin 14.3 ps larger, on the lane bus inputs into the lane select in both figures.
The repair after routing trades the two on those inputs, and none of the layouts tried for this release gave both above 10 ps (run record "Trial of the metal-only second revision", section Cost in the base).
The top's setup and hold margins are 11.0 ps and 2.2 ps smaller, on the decoder inputs and the gearbox feed; the top is now laid out and signed off against the tile's model with its wires, and the section "Timing models without wires" gives the trial that traded the decoder inputs' setup against their hold.
Release 1.0's figures for the top were timed against the tile's model without wires (design review R31).

Timing models without wires
---------------------------

The first build of this release (d5d067d, below) failed the top's flat timing on the advance flags by 35.6 ps, while the top's sign-off with the tile's Liberty view met the same path by 76.7 ps.
The tile's routed database was then timed in three sessions of the layout tool on the first build's tile (the same tile layout as the release build's) (slow corner, the view's constraints, no derate):

====================================================  =================================
Session                                               ``clk`` to ``adv_ready_out[0]``,
                                                      no load, no clock slew
====================================================  =================================
The routed layout with the flow's SPEF read           291.0 ps (report), 291.4 ps (model)
The view script's steps (extraction, no SPEF read)    242.0 ps at 10 fF (report), 232.3 ps (model)
The view script with the extraction written and read  291.4 ps (model)
====================================================  =================================

Without the SPEF, the timer saw no wire at all: the clock tree reached the flag flop after 150.0 ps instead of 202.1 ps, and the wire delays along the path were 0.
The view script extracted the wires but never handed them to the timer, which every other stage does through a SPEF file (the tools' notes, section Layout), so every arc of both levels' views, in release 1.0 as well, left out the wires (design review R31).
Commit d59152b writes the extraction to SPEF and reads it back in the view script, and takes out the top's 30% late derate on the tile's model (cf74a8f), whose only reason was the low arcs.

A first rebuild at d59152b, from a clean clone in an empty folder, met the top's flat checks with sign-off's extraction (advance loop +85.1 ps, flat setup +78.2 ps and hold +10.0 ps), but failed the top's sign-off on ``electrical``: the repair after global route had taken the port buffer of ``dec_msg_valid0`` out (it stood after the clock tree and was gone after global route).
Commit c63bbc7 turns buffer removal off in the top's repair after global route, as the repairs after placement and after detailed routing already do (design review R32).
A scratch build (fixB) of the top from the same tile met ``electrical``, ``slack``, ``corners`` and ``parasitics`` of the top's sign-off: setup +2.6 ps (``dec_msg_data1[135]`` into the decoder interface, slow corner) and hold +6.3 ps (``gb_data[585]`` into the feed register, fast corner).

The top's setup margin at sign-off is 11 ps below release 1.0's, on the decoder inputs, whose setup at the slow corner and hold at the fast corner share one window.
The repair after routing met its 12 ps setup margin on the flow's extraction in every slow session of fixB, and after the last detailed route sign-off's extraction gave the worst decoder input +2.6 ps.
A trial with that margin at 20 ps (scratch build fixC, run with 12 threads where the release runs 8) gave setup +12.6 ps and hold +1.1 ps (``dec_msg_data0[338]``, fast corner), so the setup it won came out of the decoder inputs' hold, and the 12 ps margin was kept.
The layout of fixB has 2,146 more cells than the first build's top (806 buffers and 1,344 inverters more), laid out against the tile's arcs with wires; which repair step put them in was not traced.

Second revision
---------------

``make check-eco`` on the release build:

.. code-block:: text

   tile: 41639 cells, 191 spares, 11 spares used, 0 added, 0 removed, 0 resized, 0 moved, 3 other cells rewired
   top: 266027 cells, 475 spares, 4 spares used, 0 added, 0 removed, 0 resized, 0 moved, 4 other cells rewired
   chip: 92 gates (8 x 11 + 4), budget 100; 0 flops (8 x 0 + 0), budget 4
   ECO BUDGET PASS

The counts of cells include fill and tap cells, and the top's spares include its two spare flops.
The other rewired cells are those whose nets the edit cut (three in the tile, the ID's two tie cells and two realign loads at the top).
The ``[frozen]`` check of each second revision kept ports, pins, pin order, outline, clock tree, placement and ``base_layers``, with ``cells_added``, ``cells_moved`` and ``cells_resized`` all 0.
The edit rerouted 36 nets in the tile and 17 at the top.
It changes M1 to M6 and V1 to V5 in the tile (6 metal and 5 via masks) and M1 to M7 and V1 to V6 at the top (7 metal and 6 via masks), and the layers above stay as in the base.
The LEF abstracts of the two revisions are equal at both levels (``cmp``).
At the top the edit took ``spare_regs_4_and4x1``, ``spare_spine_4_4_and4x1``, ``spare_regs_0_nand2x1`` and ``spare_regs_5_or2x2``, and its realign request met setup by 6.8 ps on the flow's extraction (the edit's own report).

Spare cells
-----------

The floorplan and scan check on the release build's final layouts (``make floorplan-final BUILD=...``, run on the release build after it finished):

.. code-block:: text

   utilization 56.9% of 6658.3 um2, 56.7% without the spare cells
   spare cells 191 in 17 clusters, spare flops 0
   utilization 54.6% of 115550.6 um2, 54.6% without the spare cells
   spare cells 473 in 43 clusters, spare flops 2
   spare cluster read_ctrl: 0.9 um from its registers
   spare cluster regs: 0.9 um from its registers
   spare cluster decoder_if: 0.5 um from its registers
   floorplan and scan targets met

The tile's starting utilization, measured before the spares, is 46.4% (``make check-targets LEVEL=txc_tile``).
The top's 473 spare gates and 2 flops are 0.97% of its 49,066 placed cells.
The check fails on a copy of the tile's final DEF with one spare of the flag cluster moved to (10, 10) um (``spare spare_flags_14_tielox1 lies 8.8 um from its cluster's centre`` and four more; first build).

Mutants and coverage
--------------------

Both levels cover every line and branch.
The tile catches 29 of 30 mutants and 20 of 20 control ones, and its survivor is the reset value of a fetch entry, which changes no output (the start always loads it):

.. code-block:: text

   note: survivor 12 (all): rtl/txc_deskew_buffer.sv:176: bit 7 of the value after 'fetch_entry <= capture_word[ADDR_BITS+1:1];' inverted in 'fetch_entry <= '0;'

The top catches 29 of 30 and 20 of 20, and two more mutants were proved to change no output; its survivor is an SRAM read enable held high (design review R19):

.. code-block:: text

   note: survivor 14 (all): rtl/sram/txc_sram_1r1w_128x64.sv:13: u_tile_5.g_buffer[2].u_deskew_buffer.u_sram.rd_en stuck at 1

The project's checks
--------------------

=====================================  ===================================  ===================================
Check, sign-off's extraction           Base                                 Second revision
=====================================  ===================================  ===================================
Flat timing, tile                      setup +7.0 ps, hold +14.4 ps         setup +6.8 ps, hold +12.9 ps
Flat timing, top with the tiles        setup +43.0 ps, hold +10.1 ps        setup +29.8 ps, hold +10.1 ps
Advance loop (flat, func, slow)        +50.2 ps                             +48.5 ps
Advance loop shares inside the tile    receiving 9.8 ps, driving 36.7 ps    receiving 8.1 ps, driving 36.5 ps
Scan shift                             40 chains of 763 to 1,091 flops      the same
Targets                                met at both levels                   met at both levels
Top's own cells, static drop           VDD 0.86%, VSS 0.86%                 VDD 0.86%, VSS 0.86%
Clock insertion, ``clk``, slow         445 to 519 ps, skew 74 ps            445 to 519 ps, skew 73 ps
Power breakdown                        432.92 mW, parts within 0.5%         433.62 mW, parts within 0.5%
Change budget                                                               92 gates (8 x 11 + 4), no flop
=====================================  ===================================  ===================================

.. code-block:: text

   ADVANCE LOOP PASS: worst setup slack 50.2 ps at perak_txc (func slow), u_tile_7/adv_ready_out[0]$_DFF_P_ to u_tile_0/g_buffer[1].u_deskew_buffer.u_read_word_gate.u_icg/ENA
   FLAT TIMING PASS at perak_txc: worst setup 43.0 ps (func slow), worst hold 10.1 ps (func fast)
   ADVANCE LOOP PASS: worst setup slack 48.5 ps at perak_txc (func slow), u_tile_7/adv_ready_out[0]$_DFF_P_ to u_tile_0/g_buffer[1].u_deskew_buffer.u_read_word_gate.u_icg/ENA
   FLAT TIMING PASS at perak_txc: worst setup 29.8 ps (func slow), worst hold 10.1 ps (func fast)

The flat runs leave the top's port paths to sign-off, as before, because the port budgets count from a mean clock arrival that there takes in the tiles' registers too; the flat run reports a worst port hold of -1.2 ps at the top (slow corner), and sign-off, which judges the ports, passes them.

First build
-----------

The first build of release 1.1 was made from a clean clone of main at commit d5d067d in an empty build folder by::

   make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS="-j 8 --release"

A first call with ``--record`` beside ``--release`` stopped before any check, because the command compares a release with the committed record and writes a record only in a run of its own.
The figures that the new layouts moved (placed cells, cell area and ``eco_cells_changed``) were therefore recorded first by runs of ``placement``, ``frozen``, ``goals`` and ``bench`` with ``--record`` on the same build, and committed (d5d067d), and the release run followed on that commit.
The layouts of both levels and both revisions took about 25 minutes in the first call, and no layout step ran again in the release run.

Three runs passed with the release bars at d5d067d.
The top's second revision failed ``electrical`` there: the metal-only edit took ``u_regs.overrun_q[0]``'s own output, whose register lies 150 um from the spare AND4, and three pins on that net reached 0.367 ns of slew at the slow corner (limit 0.32 ns).
Commit ef978cd takes each such input from the buffer of the register's output nearest the spare.
In the same build folder, ``make handoff-eco eco-designs`` at ef978cd ran the tile's edit again, which gave the same routed database, so its finish, views and sign-off stand, and made the top's second revision again.
The top's second revision was then signed off alone with the release bars (``signoff run signoff/perak_txc-eco.toml -D build=build -j 10 --release``).
Nothing that the base runs and the tile's second revision read changed between d5d067d and ef978cd.

.. code-block:: text

   SIGNOFF PASS txc_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS txc_tile-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS perak_txc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS perak_txc-eco: 31 passed; not applicable: antenna, rebuilt, faults  (at ef978cd)

==================  ========  =========  ===============  ========  =======  ========  ==============
Run                 Setup     Hold       Drop VDD / VSS   Power     Placed   Synth.    Cell area
                                                                    cells    cells
==================  ========  =========  ===============  ========  =======  ========  ==============
``txc_tile``        +6.2 ps   +16.7 ps   0.97% / 0.87%    48.74 mW  18,928   13,299    2,632.1 um2
``txc_tile-eco``    +6.2 ps   +16.8 ps   0.97% / 0.87%    48.82 mW  18,928   13,297    2,632.1 um2
``perak_txc``       +13.9 ps  +8.7 ps    1.38% / 1.38%    432.3 mW  46,920   18,264    6,427.5 um2
``perak_txc-eco``   +14.1 ps  +8.8 ps    1.38% / 1.38%    433.0 mW  46,920   18,313    6,427.5 um2
==================  ========  =========  ===============  ========  =======  ========  ==============

Against release 1.0 (run record "Release 1.0"):

==========================  ======================  ======================
Figure                      Release 1.0             Release 1.1
==========================  ======================  ======================
Tile setup / hold           +11.4 / +2.4 ps         +6.2 / +16.7 ps
Tile second revision        +11.7 / +2.4 ps         +6.2 / +16.8 ps
Top setup / hold            +13.6 / +8.5 ps         +13.9 / +8.7 ps
Top second revision         +14.1 / +8.5 ps         +14.1 / +8.8 ps
Advance loop (flat)         +48.8 / +48.7 ps        -35.6 / -37.2 ps
Static drop, tile / top     0.97% / 1.38%           0.97% / 1.38%
Power                       435.9 mW                432.3 mW
Placed cells, block         197,008                 198,344
Second revision             94 gates, 17 cells      92 gates, no cell
                            added, 8 resized        added or resized
==========================  ======================  ======================

The tile's setup margin is 5.2 ps smaller and its hold margin 14.3 ps larger, on the lane bus inputs into the lane select in both figures.
The repair after routing trades the two on those inputs, and none of the layouts tried for this release gave both above 10 ps (run record "Trial of the metal-only second revision", section Cost in the base).


Its project's checks failed the top's flat timing:


=====================================  ===================================  ===================================
Check, sign-off's extraction           Base                                 Second revision
=====================================  ===================================  ===================================
Flat timing, tile                      setup +7.0 ps, hold +14.4 ps         setup +6.8 ps, hold +12.9 ps
Flat timing, top with the tiles        **setup -35.6 ps**, hold +9.1 ps     **setup -37.2 ps**, hold +9.1 ps
Advance loop (flat, func, slow)        **-35.6 ps**                         **-37.2 ps**
Advance loop shares inside the tile    receiving 9.8 ps, driving 36.7 ps    receiving 8.1 ps, driving 36.5 ps
Scan shift                             40 chains of 763 to 1,091 flops      the same
Targets                                met at both levels                   met at both levels
Top's own cells, static drop           VDD 0.80%, VSS 0.68%                 VDD 0.80%, VSS 0.68%
Change budget                                                               92 gates (8 x 11 + 4), no flop
=====================================  ===================================  ===================================

The top's flat timing fails on the advance flags from ``u_tile_6`` into the read-word clock gates of ``u_tile_0`` (-35.6 ps) and ``u_tile_2`` (-24.1 ps).
The top's own sign-off times the same path with the tile's Liberty view and finds 76.7 ps to spare at ``u_tile_0``'s pin.
The view gives 266.9 ps (with the 5% late derate) from ``clk`` to ``adv_ready_out[0]`` at the top's load, while the flat design reaches the output buffer of the same pin 328 ps after the tile's clock pin.
The tile's own timing of that path (its netlist, the flow's parasitics and the view's constraints, no derate) gives 302.7 ps at a 10 fF load, and the view's table gives 214 to 271 ps at its lightest load, less than the tile's clock tree (202 ps) and its flag flop (55 ps) take alone.
The top's layout, laid out against the view, spent 435 ps of wire and six inverters and buffers on the way from ``u_tile_6`` to ``u_tile_0``, against a share of 35% (329 ps).
Release 1.0 met the advance loop flat by 48.8 ps with the same kind of view, so the view's optimism was hidden by margin there.
Commit cf74a8f lays out the top with the tile's model timed 30% late in the layout's own constraints, the ratio of 328 ps to 254 ps.
On that layout (scratch build fixA, made from this release's tile and the new top), the flat checks on the flow's extraction gave:

.. code-block:: text

   into u_tile_0: 51.4 ps, u_tile_6/adv_ready_out[1]$_DFF_P_ to u_tile_0/g_buffer[1].u_deskew_buffer.u_read_word_gate.u_icg/ENA
   into u_tile_2: 53.7 ps, u_tile_5/adv_ready_out[1]$_DFF_P_ to u_tile_2/g_buffer[1].u_deskew_buffer.u_read_word_gate.u_icg/ENA
   ADVANCE LOOP PASS: worst setup slack 51.1 ps at perak_txc (func slow), u_tile_0/adv_ready_out[0]$_DFF_P_ to u_tile_7/g_buffer[1].u_deskew_buffer.u_read_word_gate.u_icg/ENA
   FLAT TIMING PASS at perak_txc: worst setup 24.8 ps (func slow), worst hold 12.0 ps (func fast)

Its sign-off with the release bars did not finish before that session ended, and the derate was then taken out for the cause found in section "Timing models without wires".
