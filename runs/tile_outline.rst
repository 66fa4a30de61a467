Tile outline at 46%
===================

The mended lane locks of build ``r26b`` (run record "Marker period changes and the relock") left the tile's floorplan at 49.9% starting utilization against the specification's 46%, because the tile kept the outline of the first RTL freeze (117.936 x 59.670 um), which the die area goal of the tile's limits held at 7,038 um2.
The die area goals now follow the mended RTL at 46% (7,750 um2 for the tile and 123,500 um2 for the top), and both levels were laid out again with new outlines, in both revisions, from an empty build folder (build ``r30``) and signed off.

Outline
-------

The floorplan of build ``r26b`` held 3,324 um2 of instances (2,200 um2 of cells with their scan flops, and four SRAMs of 281 um2) in a core of 115.776 x 57.51 um (6,658 um2).
At 46% that area needs 7,226 um2 of core, so the tile keeps its width of 117.936 um, which the 1,300 pins of its spine edge need, and takes 231 rows of 0.27 um: a core of 115.776 x 62.37 um (7,221 um2) and a die of 117.936 x 64.53 um (7,610 um2), with the 2.16 um above the core at the pin edge as before (commit 4411759).
The tile's floorplan of build ``r30`` reads 46.03% (``floorplan__design__instance__utilization`` 0.460347; ``make check-targets LEVEL=txc_tile``).

The top keeps its width of 514.08 um, its channels (10.08 um between tiles, 6.048 um and 6.21 um at the die edges) and the 96.12 um spine, and grows by the two tile rows' 4.86 um each: 514.08 x 237.60 um (122,145 um2).
The tile sites, the soft blockages beside the tile rows, the pins and the M7 straps follow the tile's size in the floorplan scripts, so nothing else changed.

The first top layout
--------------------

The first layout of ``r30`` (commit 4411759) routed the tile, whose closing check met both margins in its first round (slow setup +15.5 ps, fast hold +7.1 ps), and stopped the top after four closing rounds:

::

    closing round 1: slow setup 2.7 hold 7.9 missed setup
    closing round 2: slow setup 2.6 hold 7.9 missed setup
    closing round 3: slow setup 2.9 hold 8.4 missed setup
    closing round 4: slow setup 2.3 hold 7.7 missed setup

Below the 12 ps margin of the routed repair stood 41 ends, all on the decoder interface: 31 decoder outputs (``dec_lane_data0`` and ``dec_lane_data1``) and 10 decoder capture registers (``u_decoder_if.msg_capture``), between +2.3 and +12 ps.
Each of these paths runs from the spine across the north tile row to the north die edge, about 76 um of M7, which the taller tiles lengthened by 4.86 um.
The worst, ``dec_lane_data0[378]``, left its register at 506 ps of clock insertion, 75 ps after the port budget's reference register, and spent 100 ps in the register, 41 ps in an INVx2 and 74 ps in the port's BUFx2, which drove 19.1 fF of wire and load from the channel between the first two tiles.

The setup repair of each slow-corner session stopped on another end: an advance flag crossing into ``u_tile_2/adv_ready_in[14]``, held to the layout's own share of 35% of the period, at -2.2 to -2.9 ps.
From there it judged further changes not worth their area and took its buffering steps back, so the decoder ends kept their cells round after round.
The router's own settings for going on past such an end were tried on that database and changed nothing.

A stronger repeater on those paths gains what they need: on the stopped database, ``dec_lane_data0[378]`` rose from +2.3 to +20.2 ps with its port buffer at BUFx3, with the routed wires kept.
The routed repair of the slow corner now ends with ``flow/common/port_drivers.tcl`` (commit 0f00852): for each path that starts or ends at a port and lies below the setup margin, it tries each buffer and inverter on the path at the stronger drives of its family and threshold voltage, and keeps the change that brings the end to the margin with the least added area, or else the one that gains most, as long as no other end behind the same net falls below the margin.
On the stopped database it brought all 41 ends to +12.0 ps or more with 42 changes, most of them BUFx2 to BUFx3 or INVx1 to INVx2.

Build r30
---------

``make -j1 signoff NUM_CORES=8 SIGNOFF_FLAGS="-j 10 --record"`` on a clean clone of commit 2802246, whose build folder held only the stages that the first layout had finished (every stage before the top's route, whose inputs are unchanged by commit 0f00852), made both levels and both revisions and signed them off.
The four sign-off runs took ``--record``, since the figures that the record check compares (core and die area, wire length) moved with the outlines; they ran one after another, because the two streams of ``make -j2 signoff`` would write the same record file.

The tile's route stage ran again, for its new stage list, and met both margins in its first closing round as before, so none of its repair sessions ran.
The top's routed repair changed 47 repeaters on 44 port paths in its first slow session and 7 in its second, and its closing check met both margins in the second round:

::

    closing round 1: slow setup -2.9 hold 8.3 missed setup
    closing round 1: fast setup 132.3 hold 5.7 met
    closing round 2: slow setup 11.4 hold 7.6 met
    closing round 2: fast setup 132.1 hold 5.5 met

The top's hold sessions swapped one decoder capture register to SDFHx4 (``flow/common/hold_flops.tcl``).

Sign-off of ``r30``
-------------------

The four runs, one after another from 07:06 to 08:20:

::

    SIGNOFF PASS txc_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS perak_txc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS txc_tile-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS perak_txc-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``lock`` reads no locked copy from a build outside the project's checkout; ``signoff lock`` passes in the project itself.
A first pass of the same command, with ``make -j2`` and without ``--record``, had failed both tile runs on ``record`` alone (``core_area_um2`` 7,220.9 against 6,658.3 recorded, ``die_area_um2`` 7,610.4 against 7,037.2, ``wire_length_um`` 134,798 against 140,124), with every other check passed.

The project's checks of the same command, both revisions:

::

    FLAT TIMING PASS at txc_tile: worst setup 15.5 ps (func slow), worst hold 7.1 ps (func fast)
    FLAT TIMING PASS at perak_txc: worst setup 18.9 ps (func slow), worst hold 7.1 ps (func fast)
    ADVANCE LOOP PASS: worst setup slack 74.8 ps at perak_txc (func slow), u_read_ctrl.adv_hold$_DFFE_PP_ to u_tile_5/g_buffer[1].u_deskew_buffer.u_read_word_gate.u_icg/ENA
    ADVANCE LOOP PASS: worst setup slack 70.7 ps at perak_txc (func slow), ... (second revision)
    met starting utilization: 46.0% in the floorplan before placement, target 46%
    met channel width: widest 10.08 um (west of a north tile) among 8 tiles, limit 12 um
    met pin edges: 193 south, 1844 north, 832 west, 1032 east
    VDD: 4.38 mV (0.63%) at rebuffer16342 (193.1580, 165.5100)
    VSS: 5.28 mV (0.75%) at rebuffer28232 (339.2010, 72.3600)
    chip: 92 gates (8 x 11 + 4), budget 100; 0 flops (8 x 0 + 0), budget 4
    LANE BUS PASS: setup margin 65.7 ps at u_tile_5/bus_in_flags[22], hold margin 112.3 ps at u_tile_0/bus_in_data[66] (perak_txc func slow)
    LANE BUS PASS: setup margin 282.0 ps at u_tile_5/bus_in_flags[22], hold margin 63.5 ps at u_tile_0/bus_in_data[62] (perak_txc func fast)

``make check-eco`` found no cell added, removed, resized or moved at either level (11 spares used in each tile and 4 at the top), and ``make floorplan-final`` passed on the final layouts (no clock inverter, the two spare flops on ``clk`` leaves).
The tile's flat timing of the second revision reads +15.4 ps and +8.3 ps; every other line above reads the same in both revisions.

=================================  =========================  =========================
Figure                             Base                       Second revision
=================================  =========================  =========================
Tile setup / hold (sign-off)       +17.8 / +8.2 ps            +17.9 / +8.2 ps
Top setup / hold (sign-off)        +12.6 / +5.4 ps            +12.6 / +5.4 ps
Top flat setup / hold              +18.9 / +7.1 ps            +18.9 / +7.1 ps
Advance loop (flat, slow)          +74.8 ps                   +70.7 ps
Lane bus margin, setup / hold      +65.7 / +63.5 ps           +65.7 / +63.5 ps
Power, top workload                422.46 mW                  423.09 mW
Logic and clock                    106.93 mW                  107.52 mW
Static drop, tile / top            0.97% / 1.24%              0.97% / 1.24%
Placed cells, tile / top           20,656 / 48,805            20,656 / 48,805
Cells added / moved                0 / 0                      0 / 0
=================================  =========================  =========================

The layouts rebuild exactly: a second clean clone of 2802246 in another empty folder, ``make signoff-layouts NUM_CORES=4`` (build ``clean30``), gave final DEFs of both levels and both revisions and the top's final netlist equal by md5 to those of ``r30``; the tile's GDS differs, as the merge writes a new file at every call.
CI (``.ci/run``) on a clean clone of 2802246 with an empty HOME passed 6 of 6 steps in 16 min 25 s.

Power against release 1.3's aim
-------------------------------

The logic and clock power of ``r30`` is 106.93 mW (107.52 mW in the second revision), over release 1.3's aim of 104.8 mW (105.4 mW) by 2.1 mW; build ``r26b`` read 104.49 mW (105.07 mW).
Each tile's logic and clock rose by 0.18 mW (8.30 against 8.12 mW) and the top's own by 1.05 mW (40.55 against 39.50 mW) (``make power-breakdown LEVEL=perak_txc``).

To compare the stages, ``r26b``'s layouts were made again on this machine from a clean clone of commit 17fd0fe (``make handoff NUM_CORES=8``, build ``r26c``); its closing checks (tile +11.5 / +6.8 ps, top +12.2 / +6.9 ps) and placed cells equal ``r26b``'s.
The counts of ``flow/common/cell_counts.tcl`` in the stage reports:

=======  =====  ===========  =======  =========  ==========  ======
Build    Level  Stage        Buffers  Inverters  Hold cells  Placed
=======  =====  ===========  =======  =========  ==========  ======
r26c     top    placement    13,455   14,692     0           42,820
r26c     top    clock tree   14,204   15,183     4,584       44,066
r26c     top    final        16,545   15,181     6,446       46,408
r30      top    placement    12,286   15,543     0           42,500
r30      top    clock tree   13,117   15,941     3,492       43,748
r30      top    final        17,534   16,579     5,201       48,805
r26c     tile   placement    1,757    3,177      6           18,277
r26c     tile   clock tree   2,870    3,173      932         19,457
r26c     tile   final        2,766    3,201      1,830       20,518
r30      tile   placement    1,847    3,137      15          17,937
r30      tile   clock tree   3,078    3,161      1,065       19,663
r30      tile   final        2,900    3,173      2,056       20,656
=======  =====  ===========  =======  =========  ==========  ======

The top's final layout holds 7,404 repair buffers and 12,032 repair inverters (``rebuffer``) against 4,866 and 10,579 in ``r26c``, and 1,245 fewer hold cells.
The setup repair after the clock tree ended at -32.2 ps, at ``u_tile_2/adv_ready_in[14]`` against the layout's share (``r26c``: +13.1 ps), and the repair after global route inserted 2,694 buffers and ended at -83.2 ps at ``u_tile_0/bus_in_data[756]`` (``r26c``: none inserted, -83.6 ps at ``u_tile_5/adv_ready_in[4]``).
The crossings that those repairs chase have the same length in both outlines, since the spine and the tiles' pin edges did not move against each other; why the taller outline left them shorter of their shares was not traced, and no layout was tried against the miss in this build.
The tile's 0.18 mW more comes with 138 more placed cells and 226 more hold cells (2,056 against 1,830), and was not traced further.
