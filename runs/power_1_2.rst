Power at release 1.2
====================

Release 1.2 was built again from a clean clone of e0321a0, whose layout inputs are those of the release commit f0e9f34, into an empty folder (build ``base12``, ``make handoff NUM_CORES=8``).
Its routed repair swapped the same three decoder capture registers with the same slacks as the release build, and sign-off's power check (``signoff run ... --only power``) gave the release's figures: 48.741 mW for the tile on its own workload and 42.093 mW for the top's own cells.
The top counts each tile's own run once for each of its eight copies, so the block takes 432.0 mW.
``make power-table`` (``runs/power_table.py``) splits both runs by unit, cell class and kind, traces the hold and repair cells from the cell that drives them to the first cell that is not a buffer, and reads the toggle rate of the wide buses from the workload's activity.
Its output is ``runs/power_1_2.txt``.

Cells without a hierarchy of their own take the unit of the first register or block that their output reaches.
Clock buffers and inverters are the cells on the clock network from the ``clk`` port, clock gates the ICG cells, repair cells the buffers and inverters that the layout flow added (port buffers included), and hold cells the hold buffers and delay cells.

Workloads
---------

The tile's power comes from the tile bench's ``drift`` run (2,417 cycles, 2.28 us), in which the four lanes hunt for markers for about half of the run and are locked and deskewed for the rest.
The top's comes from the top bench's ``workload`` run (3,118 ns).
Its decoder message valids are high in 30% of the cycles, and the bench drives random data in the others.

=================  ======  ==========================
Bus                Bits    Toggles per bit and cycle
=================  ======  ==========================
Lane bus           800     0.381
Decoder lanes      800     0.204
Decoder messages   1,028   0.476
Mapper             1,028   0.122
=================  ======  ==========================

By level and class
------------------

===========================  =========  ========  =========
Part                         Tile       8 tiles   Top
===========================  =========  ========  =========
Registers                    4.060      32.48     8.310
Repair buffers, inverters    1.520      12.16     27.116
Clock tree                   1.622      12.98     3.240
Combinational logic          1.599      12.79     2.097
Hold cells                   0.465      3.72      1.318
Clock gates                  0.033      0.26      0.010
Logic and clock              9.299      74.39     42.093
SRAM model                   23.442     187.53    0
SRAM drop allowance          16.000     128.00    0
===========================  =========  ========  =========

All figures are in mW at the typical corner.
The block's logic and clock power is 116.49 mW: 59.7 mW internal, 56.8 mW switching and 0.07 mW leakage (``runs/power_1_2.txt``, block by cell class).
The SRAMs' 315.5 mW is the model's 187.5 mW and the 4 mW that sign-off adds to each macro for the drop analysis; both are estimates, since the kit's SRAM has a typical view only.

Items above 2 mW
----------------

Each item below is traced to its cause from the instance table and the activity.

Tile registers, 32.5 mW.
Every scan flop that is clocked takes 1.2 to 1.3 uW of internal power at its clock pin in every cycle, whether its data changes or not, against about 0.25 uW for a flop behind a closed clock gate.
Of the tile's 3,053 flops only the deskew buffer's slots and pack registers sit behind gates.
The lane lock's registers take 2.81 mW of a tile: the word window (400 flops, 0.90 mW) and the output word (0.22 mW) carry data, but the compare stage's 600 match flops (``partial_q``, 0.78 mW) change 0.006 times a cycle and are read only while hunting and at the predicted marker, and the unique-byte registers (192 flops, 0.24 mW) load once a marker period and did not change at all.
Small setting and status groups (period copies, lane numbers, slip, shift) add about 0.3 mW, each loaded through an enable in front of an always-clocked flop.

Lane bus repeaters at the top, 16.5 mW.
Each of the 864 lane bus nets runs from one tile's ``bus_out`` pin to the same ``bus_in`` pin of all eight tiles, and carries 10.5 repeaters on average (8,535 from the timing repair and 569 from the slew repair).
The repeaters' own internal power is 2.35 mW, and 14.2 mW is the switching of the nets that they drive: about 190 fF a bit, mostly wire, at 0.381 toggles a cycle.
Sizing the repeaters down can take back only their internal power and input pins, since the wire is set by the floorplan.

Tile clock trees, 13.0 mW.
Each tile's tree has 143 leaf buffers (1.36 mW) and 39 above them, and drives 3,053 flops through only 28 clock gates, so nearly every leaf toggles in every cycle.

Tile combinational logic, 12.8 mW.
The lane lock's compare logic takes 1.14 mW of a tile: the 25 comparators of six bytes each see the shifted word window, which changes with every word, locked or not.

Tile port buffers on the lane bus, 8.6 mW.
The layout flow puts a buffer on every input of the tile, and the 864 lane bus inputs toggle at the lane bus's rate; their buffers take 1.07 mW of each tile, 0.35 mW of it internal.
A trial tile without input buffers missed the closing check's hold margin (run record "Release 1.3 trials").

Tile hold cells, 3.7 mW.
2,478 hold cells a tile, placed by the repair after the clock tree with a hold margin of 20 ps against the closing check's 5 ps: 275 on the gearbox inputs, 320 on the lane bus inputs, and 877 between registers of the lane lock and of the deskew buffer.

Top registers, 8.3 mW.
The decoder capture registers (1,028 flops, 2.27 mW) and the gearbox feed registers (800 flops, 1.92 mW) load in every cycle, and their data toggles at about 0.5, valid or not.
The flow merge's 4,112 entry flops sit behind gates but take 1.57 mW, mostly at their data pins, which follow the decoder messages in every cycle.
Status copies loaded every cycle (``lane_id_q``, ``lane_locked_q``, the lane map's ``select_q``, 384 flops) take 0.47 mW and did not change.

Top clock tree, 3.2 mW: 633 buffers and inverters, with 12 clock gates.

Top gearbox path, 4.2 mW of repair cells and 0.49 mW of hold cells.
The gearbox pins on the west edge feed the feed registers in the spine (1,304 repeaters) and the feed registers feed the tiles (1,164 repeaters).
The 1,048 hold cells sit between the pins and the feed registers, whose inputs are timed from a minimum delay of 0 after the mean clock arrival.

Other top paths between 0.9 and 1.3 mW: tile read data to the decoder interface (1,374 repeaters), decoder interface to the flow merge (730), decoder message inputs (1,261 repeaters and 1,614 hold cells, 1.42 and 0.66 mW), and the mapper outputs (1,262 repeaters).

Clock-tree cells on data paths
------------------------------

The top's timing repair used 66 clock inverters (CKINVDCx14 to CKINVDCx20) as data repeaters, 53 of them on the lane bus, and synthesis mapped three inverters to CKINVDC cells.
One of them sat on a hop of scan chain 32 in the release build.
