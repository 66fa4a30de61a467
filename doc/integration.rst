Perak-TXC integration notes
===========================

Perak-TXC is handed to chip integration as one hard block, ``perak_txc``, which the chip instantiates once for each of its two 800GbE client ports.
Each copy is a rectangle of 514.080 x 237.600 um built in ASAP7 on M1 to M7, and contains its eight lane tiles (``txc_tile``) and 32 SRAMs already placed and routed.
The two copies share nothing, so each has its own clock, resets, register port and scan chains.
The block is built with ``SEARCH_OFFSETS`` at 25, so a lane locks by the end of the third complete marker period after its first valid word, which is less than 420 us at the standard period without valid gaps.

The ports, registers and their timing are specified in the interface description, and the port budgets, floorplan and power grid in the specification.
These notes cover what the chip needs beyond them.

Revisions
---------

The block ships in two revisions with the same outline, pins, registers and timing budgets.

===========  ==================  ====================================================================
Revision     Sign-off names      Overrun after the start
===========  ==================  ====================================================================
Base         ``perak_txc``,      sets EVENTS bit 5 and the tile's OVERRUN_TILES bit only
             ``txc_tile``
Second       ``perak_txc-eco``,  also stops the common advance in the overrun cycle and realigns all
             ``txc_tile-eco``    32 lanes
===========  ==================  ====================================================================

The second revision is the base revision's routed layout with a functional change of at most 100 gates and four flops across both levels, made by rewiring spare cells of the base in metal and via layers only.
Both revisions therefore share one set of base masks, and the base layers can be released before the line-card customer decides on the overrun handling.
The second revision changes M1 to M6 and V1 to V5 in the tile (11 masks) and M1 to M7 and V1 to V6 at the top (13 masks).
Every later change in metal only can use the spares that remain: 180 in each tile and 469 gates and two scan flops at the top (see the specification's "Spare cells").
To pick a revision, the chip takes that revision's GDS, netlists, Liberty and SPEF, and keeps its floorplan, since the LEF abstracts of the two revisions have the same outline, pins and blockages.
Software tells the revisions apart by bits 7:0 of the ID register, which read 0x01 in the base revision (ID 0x54584301) and 0x02 in the second (ID 0x54584302).

Hand-off views
--------------

The Makefile builds every view below from a clean checkout: ``make handoff`` for the base revision, in ``BUILD/perak_txc/views`` and ``BUILD/txc_tile/views``, and ``make handoff-eco`` for the second, in the ``eco_views`` folders beside them.
Each folder holds the same nine files, named after its level (``NAME`` is ``perak_txc`` or ``txc_tile``).

=======================  ========================================  =====================  ===============
File                     Contents                                  Corner                 Mode
=======================  ========================================  =====================  ===============
``NAME.gds``             merged layout, the tiles' GDS included    none                   none
                         in the top's
``NAME.lef``             abstract with pins, blockages and         none                   none
                         supply pins
``NAME_slow.lib``        timing model                              SS, 0.63 V, 100 C      ``func``
``NAME_fast.lib``        timing model                              FF, 0.77 V, 0 C        ``func``
``NAME_typical.lib``     timing model, for power                   TT, 0.70 V, 25 C       ``func``
``NAME.v``               routed netlist with scan chains and       all                    all
                         clock trees, the top holding eight
                         ``txc_tile`` instances
``NAME.spef``            parasitics of the routed layout           all (one RC set)       all
``NAME.func.sdc``        constraints of functional operation       all                    ``func``
``NAME.shift.sdc``       constraints of scan shift                 all                    ``shift``
=======================  ========================================  =====================  ===============

The kit has one set of extraction rules, so a single SPEF serves every corner; the slow and fast corners differ in their cell libraries only.
The timing models are written from the ``func`` constraints, and scan shift is timed on the netlist and SPEF with ``NAME.shift.sdc``.

The Liberty views are written one corner a session, from an SDC without a driving cell on the clock port, so that clock-to-output and hold arcs carry neither the other corner's delays nor the driving cell's.
They time the routed layout with its extracted wires. The views of release 1.0 left those wires out (design review R31), and the tile's arc from ``clk`` to ``adv_ready_out[0]`` read 59 ps low at the slow corner with no load, so they are not to be used.
A flat timing run of the top with the tiles' netlists and SPEF is part of sign-off, and the worst slack of the advance loop from that run is reported for each revision.

The second revision's frozen check holds the ports, pin shapes, pin order, outline, clock tree, placement and base layers (every cell, fill included, in its place) of the base layout at both levels, and every metal and via layer above those that the edit routes.
It does not compare the LEF abstracts or their blockages, so the release build's abstracts of the two revisions were compared with ``cmp`` and are equal at both levels.

Hand-off figures
----------------

All figures come from build ``r30`` (run record "Tile outline at 46%"): layouts made and signed off by ``make -j1 signoff NUM_CORES=8 SIGNOFF_FLAGS="-j 10 --record"`` from a clean clone at commit 2802246 in an empty build folder, with the project's checks of that run. No release build with the release bars has been made of this RTL.
A figure in parentheses is the second revision's.

==================================  =====================================  ===========================================
Figure                              Value                                  Run
==================================  =====================================  ===========================================
Sign-off, tile and top              SIGNOFF PASS in both revisions         the four sign-off runs
Outline, block                      514.080 x 237.600 um                   sign-off figures ``die_width_um``,
                                                                           ``die_height_um``
Outline, tile                       117.936 x 64.530 um                    sign-off figures ``die_width_um``,
                                                                           ``die_height_um``
Starting utilization, tile          46.0%                                  ``make check-targets LEVEL=txc_tile``
Flat timing, top with the tiles     setup +18.9 ps (+18.9 ps), hold        ``make check-flat-timing LEVEL=perak_txc``
                                    +7.1 ps (+7.1 ps), between registers
Advance-loop slack (flat, slow)     +74.8 ps (+70.7 ps)                    ``make check-advance-loop LEVEL=perak_txc``
Gates and flops of the change       92 gates (8 x 11 + 4), no flop         ``make check-eco``
Cells added / moved / resized       none at either level (0 and 0)         ``make check-eco``, ``frozen``
Masks changed by the revision       tile M1 to M6, V1 to V5; top M1 to     ``frozen`` of the -eco runs
                                    M7, V1 to V6
Placed cells, tile                  20,656, spares included                sign-off figure ``placed_cells``
Placed cells, top's own             48,805, spares included                sign-off figure ``placed_cells``
Placed cells, block                 214,053 against about 194,000          ``make power-breakdown LEVEL=perak_txc``
Cells after synthesis, block        140,770, tile 15,219 and top 19,018    ``make power-breakdown LEVEL=perak_txc``
==================================  =====================================  ===========================================

Power
~~~~~

The power is that of the top's workload run at the typical corner (TT, 0.70 V, 25 C), with each tile counted at its own sign-off run's power.
Each SRAM counts at its Liberty power plus the specification's 4 mW, and every SRAM figure rests on the SRAM's typical-only model, so it is an estimate.

===========================  =======  ==================  ==================
Part                         Count    Base                Second revision
===========================  =======  ==================  ==================
SRAMs, Liberty model         32       187.5 mW            187.6 mW
SRAMs, drop allowance        32       128.0 mW            128.0 mW
Tiles' logic                 8        54.9 mW             55.5 mW
Tiles' clock network         8        11.4 mW             11.5 mW
Top's own logic              1        37.8 mW             37.8 mW
Top's own clock network      1        2.8 mW              2.8 mW
Block (estimate)                      422.5 mW            423.1 mW
===========================  =======  ==================  ==================

These come from ``make power-breakdown LEVEL=perak_txc`` (``REVISION=eco``) on the top's sign-off runs of build ``r30``; the allowance is the 4 mW that sign-off adds to each macro's model power for the drop analysis, and the split of the SRAM figure follows ``make power-table`` on release 1.2's layouts (run record "Power at release 1.2").

Clock insertion
~~~~~~~~~~~~~~~

The chip balances its clock tree against the arrival at the block's registers.
The arrivals below run from the ``clk`` pin to the clock pin of every register of the block, the tiles' included, in the flat routed design without on-chip variation (base revision).

===========  =======  ==========  ===================  ==================  =======
Clock        Corner   Registers   Least insertion      Most insertion      Skew
===========  =======  ==========  ===================  ==================  =======
``clk``      slow     34,339      424 ps               497 ps              73 ps
``clk``      fast     34,339      237 ps               290 ps              53 ps
``reg_clk``  slow     138         429 ps               479 ps              50 ps
``reg_clk``  fast     138         241 ps               268 ps              27 ps
===========  =======  ==========  ===================  ==================  =======

The 64 SRAM clock pins see 428 to 470 ps at the slow corner and 245 to 277 ps at the fast one.
The skew includes the spread between early and late arrival at one pin (up to 37 ps), which the chip's own analysis takes back as reconvergence pessimism.
These come from ``make check-clock-insertion LEVEL=perak_txc``, which reads sign-off's extraction.

Static drop
~~~~~~~~~~~

=================================  ======================  =====================================
Part                               Drop                    Run
=================================  ======================  =====================================
Inside a tile, from its M6 pins    0.97% VDD, 0.87% VSS    sign-off of ``txc_tile`` (-eco alike)
Top, from its M7 pins              1.24% VDD and VSS       sign-off of ``perak_txc`` (-eco alike)
Top's own cells                    0.63% VDD, 0.75% VSS    ``make check-ir-top``
=================================  ======================  =====================================

The block's drop counts from its M7 supply pins, 51 VDD and 50 VSS straps of 0.544 um that run over the whole die at a pitch of 10.668 um, each fed along its whole length in the analysis.
The chip must therefore join every strap from its own grid above, with vias along the strap's length, and its own drop down to the straps adds to the block's 3% budget.

Clocks
------

=============  ==========  ======================================================================
Input          Frequency   Requirement
=============  ==========  ======================================================================
``clk``        1.0625 GHz  the 26.5625 Gb/s lane rate over 25, the clock that launches the gearbox data
``reg_phase``  531.25 MHz  1 in each ``clk`` cycle that ends on a rising edge of the chip's divided
               pattern     clock, 0 in the other (waveform in the specification, "Clocks and resets")
=============  ==========  ======================================================================

The block makes its register clock ``reg_clk`` from ``clk`` with a clock-gate cell enabled by ``reg_phase``, so the AXI4-Lite port runs at half the rate of ``clk`` and in phase with the chip's own divided clock.
The AXI4-Lite master must be clocked by that divided clock, and its edges must be balanced with ``clk`` at the block's clock pin, because the 850 ps port budget assumes no skew between them.
``reg_phase`` comes from the chip's clock unit as a registered ``clk``-domain signal with 470 ps of the period outside the block.

In ``shift``, ``clk`` runs at 100 MHz and ``test_mode`` makes every clock gate pass every edge, so ``reg_clk`` equals ``clk``, while ``reg_phase`` still gates the command pulses.

Resets
------

``rst_n`` resets the ``clk`` domain and ``s_axil_aresetn`` the register domain.
Both are synchronous and active low, and each must come from a register clocked by its own clock (``clk`` for ``rst_n``, the divided clock for ``s_axil_aresetn``).
A low pulse of one cycle of that clock is enough.
The two resets may be asserted alone or together, in any order, and need no sequence.
What each does alone, and when each port accepts transfers again, is given in the interface description.

Settings
--------

Software writes MARKER_PERIOD, LOCK_CFG and SKEW_WINDOW while the lanes hunt or before a REALIGN.
A lane locked at one period keeps its lock across a change of MARKER_PERIOD while its markers follow the new period, and the offsets that the decoders receive take the new period's drift from the next start, so a REALIGN after the write is needed for them.
A reset of the register domain returns MARKER_PERIOD to its reset value, and the lanes keep their lock only if software writes the period back before each lane's second marker after the reset; otherwise they lock and align again within about four marker periods of the write.

Ports and edges
---------------

=================================  =====  ==========================================
Interface                          Edge   Neighbour
=================================  =====  ==========================================
``gb_*``                           west   SerDes gearbox
``dec_lane_*``, ``dec_msg_*``      north  the two RS(544,514) decoders
``map_*``                          east   ODUflex mapper
``s_axil_*``, ``irq``              south  register bus and interrupt controller
``clk``, ``rst_n``, ``reg_phase``  south  clock unit and reset controller
``test_mode``, ``scan_*``          south  test controller
=================================  =====  ==========================================

The order of the pins along each edge is that of the LEF abstract.
Every input goes to a register (or, for ``reg_phase``, the register clock gate) and every output comes from a flop, so each budget is the share of the period that the chip may use between its own register and the pin.
The decoder budgets of 612 ps each way assume that the decoders leave their ends unregistered.
The decoder ports on the north edge are reached over the north row of tiles on M7, and the chip must keep M7 above the block free of its own routing.

Scan
----

=========  =====  =============================================================
Port       Width  Use
=========  =====  =============================================================
test_mode  1      1 for the whole of a scan test, 0 in functional operation
scan_en    1      1 while shifting, 0 in capture cycles and in functional use
scan_in    40     chain inputs
scan_out   40     chain outputs
=========  =====  =============================================================

Chains 0 to 31 are the tiles' chains, chain ``4k + c`` being chain ``c`` of tile ``k``, and chains 32 to 39 are the top's own.
Every clock gate in the block is an instantiated ICG cell with its test enable on ``test_mode``, and synthesis infers none, so ``test_mode`` alone opens every gate, the register clock gate included.
Every flop is on a chain, and the chains are stitched by location after placement, so their lengths are those of the routed netlist.
The ASAP7 scan flop takes its scan input to an inverting output, so every chain inverts its data once per flop.
A pattern must carry the parity of its chain's length.

Shift runs at up to 100 MHz.
Capture is not a separate mode.
It must run at the shift frequency, because ``test_mode`` makes the register clock run at the rate of ``clk``, and the functional timing covers it only there.
In ``func`` the scan outputs switch with their last flop and take the 470 ps budget of the other south pins.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, both on the top's M7 straps over the whole die.
The chip connects its grid to these straps from above.
The static drop limit of 3% of the supply is measured from those straps to every cell, shared as 2% in the top's grid and 1% inside each tile.
The chip's own drop down to the straps comes on top and is outside this budget.
Each of the 32 SRAMs is taken at 4 mW.

Estimates
---------

The SRAM is the kit's ``fakeregfile_128x64``, for which the kit ships a LEF abstract and a typical Liberty view and no layout.
Every figure that rests on it is therefore an estimate:

- its read and write timing at the slow and fast corners, which the constraints derate from the typical view by 10%,
- the SRAM's share of the power and of the static drop, which rests on the 4 mW taken for each SRAM,
- DRC and LVS around the SRAMs, which see only the abstract, because the GDS holds an empty cell for each SRAM.

A chip that uses a characterised memory in its place must repeat the timing of the SRAM paths, the drop and the physical checks around the macro.
