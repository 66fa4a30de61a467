Release 1.1
===========

Release 1.1 was built from a clean clone of main at commit d5d067d in an empty build folder by::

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

Second revision
---------------

``make check-eco`` on the release build:

.. code-block:: text

   tile: 41639 cells, 191 spares, 11 spares used, 0 added, 0 removed, 0 resized, 0 moved, 3 other cells rewired
   top: 262324 cells, 475 spares, 4 spares used, 0 added, 0 removed, 0 resized, 0 moved, 4 other cells rewired
   chip: 92 gates (8 x 11 + 4), budget 100; 0 flops (8 x 0 + 0), budget 4
   ECO BUDGET PASS

The counts of cells include fill and tap cells, and the top's spares include its two spare flops.
The other rewired cells are those whose nets the edit cut (three in the tile, the ID's two tie cells and two realign loads at the top).
The ``[frozen]`` check of each second revision kept ports, pins, pin order, outline, clock tree, placement and ``base_layers``, with ``cells_added``, ``cells_moved`` and ``cells_resized`` all 0.
The edit rerouted 36 nets in the tile and 18 at the top.
It changes M1 to M6 and V1 to V5 in the tile (6 metal and 5 via masks) and M1 to M7 and V1 to V6 at the top (7 metal and 6 via masks), and the layers above stay as in the base.
The LEF abstracts of the two revisions are equal at both levels (``cmp``).

Spare cells
-----------

The floorplan and scan check on the release build's final layouts (``make floorplan-final``):

.. code-block:: text

   utilization 56.9% of 6658.3 um2, 56.7% without the spare cells
   spare cells 191 in 17 clusters, spare flops 0
   utilization 54.5% of 115550.6 um2, 54.5% without the spare cells
   spare cells 473 in 43 clusters, spare flops 2
   spare cluster read_ctrl: 1.0 um from its registers
   spare cluster regs: 1.0 um from its registers
   spare cluster decoder_if: 0.6 um from its registers
   floorplan and scan targets met

The tile's starting utilization, measured before the spares, is 46.4% (``make check-targets LEVEL=txc_tile``).
The check fails on a copy of the tile's final DEF with one spare of the flag cluster moved to (10, 10) um (``spare spare_flags_14_tielox1 lies 8.8 um from its cluster's centre`` and four more).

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

Its sign-off with the release bars had not finished when this record was written.
