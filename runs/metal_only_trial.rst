Trial of the metal-only second revision
=======================================

Release 1.1 makes the second revision by rewiring spare cells of the base layout.
Before the base was signed off, the whole edit (``flow/txc_tile/eco.tcl`` and ``flow/perak_txc/eco.tcl``, the make target of each level's edit stage) was run on each new base as a trial, and the spares and the layout's constraints were changed until the tile's edit met setup at the flag flops by more than 10 ps with no repair cell.
Slacks below are the edit's own report at the slow corner, on the flow's extraction, against the functional constraints alone.

Cause
-----

The tile's change joins each buffer's overrun rule into the two advance flags through an AOI22 (two buffers each) and an AND4 at each flag flop.
The rule is the sum output of a full adder, and in the base it drives only the gate at its overrun flop's D input.
Each adder sits beside its buffer's write-valid flop, and the adder of buffer 0 lies about 85 um (x 19 um, y 14 um) from the flag flops (x 104 um, y 42 um), while the buffer's overrun flop itself sits 55 um away from its adder.
A full adder drives a long wire slowly: its sum took 410 ps in the first trial, where the AOI22s were spares in the flag cluster, against about 80 ps in the base.

Trials
------

======  ===========================================================  ================  ===============
Trial   Base and mapping                                             Sum of buffer 0   Flag path slack
======  ===========================================================  ================  ===============
1       rule asked 150 ps early at its overrun flop, clusters at      410.4 ps          -196.8 ps
        the overrun flops, AOI22s in the flag cluster
2       as 1, each AOI22 at the cluster of one of its two buffers    250.1 ps          -19.2 ps
3       rule asked 230 ps early, clusters at the write-valid flops,  226.8 ps          +11.0 ps
        AOI22 the spare nearest the middle of its two adders and
        a flag flop
3a      as 3, the AOI22 beside buffer 0's adder                                        -53.1 ps
4       as 3, with the layout's load of 12 fF on each adder's sum    193.1 ps          +143.0 ps
        and the rule asked 150 ps early
======  ===========================================================  ================  ===============

In trials 1 to 3 the base met its margin by sizing the cells after the sum, because nothing in the base loaded the sum, and the rule's own path kept up to 107 ps of hold buffers on the write pointer.
Trial 3's margin of 230 ps therefore left the sum's arrival where it was (the AO21 before the adder at 669 ps in trials 2 and 3).
The layout's constraint now puts the load of the future wire on each adder's sum (``constraints/txc_tile.layout.sdc``), so that every repair in the layout sees the slow sum and speeds the whole rule path, the adder included (LVT from trial 4 on).
The flag path of trial 4, the development build at commit a7df506:

.. code-block:: text

    70.5  299.8 v g_buffer[0].u_deskew_buffer.write_entry[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    59.4  359.1 v hold4387/Y (HB2xp67_ASAP7_75t_R)
    55.5  414.7 v hold4388/Y (HB2xp67_ASAP7_75t_R)
    46.1  460.7 v hold4389/Y (BUFx4_ASAP7_75t_R)
    33.8  494.5 ^ _13703_/Y (INVx2_ASAP7_75t_L)
    43.1  537.7 ^ _23634_/Y (OA332x1_ASAP7_75t_L)
    25.0  562.7 ^ _23635_/Y (AO21x1_ASAP7_75t_L)
   193.1  755.7 v _23636_/SN (FAx1_ASAP7_75t_L)
   121.0  876.7 ^ spare_grid_5_2_aoi22x1/Y (AOI22x1_ASAP7_75t_L)
    71.8  948.5 ^ spare_flags_1_and4x2/Y (AND4x2_ASAP7_75t_L)
    0.4   948.9 ^ adv_ready_out[0]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
         1091.9   data required time
          143.0   slack (MET)

The shortest path into the flag flops through the edit met hold by 59.5 ps at the fast corner, so no repair cell was needed.
The top's edit (two AND4s, a NAND2 and an OR2 from the spares at the register block and the spine) met setup by 44.3 ps on the realign request, with no repair.

Spare mapping of trial 4:

.. code-block:: text

   write_near_0     spare_buffer_0_0_nand2x1   NAND2x1_ASAP7_75t_R    5.6 um from its cells
   write_near_1     spare_buffer_1_0_nand2x1   NAND2x1_ASAP7_75t_R    2.1 um from its cells
   write_near_2     spare_buffer_2_0_nand2x1   NAND2x1_ASAP7_75t_R    2.4 um from its cells
   write_near_3     spare_buffer_3_0_nand2x1   NAND2x1_ASAP7_75t_R    1.3 um from its cells
   ahead_none_low   spare_grid_5_2_aoi22x1     AOI22x1_ASAP7_75t_L   21.0 um from its cells
   ahead_none_high  spare_grid_7_2_aoi22x1     AOI22x1_ASAP7_75t_L    1.3 um from its cells
   status_none      spare_flags_6_nor2x1       NOR2x1_ASAP7_75t_R     0.0 um from its cells
   flag_gate_0      spare_flags_1_and4x2       AND4x2_ASAP7_75t_L    10.0 um from its cells
   flag_gate_1      spare_flags_0_and4x2       AND4x2_ASAP7_75t_L     8.5 um from its cells
   status_held      spare_flags_3_nand2x1      NAND2x1_ASAP7_75t_R    6.0 um from its cells
   status_keep      spare_flags_9_and2x2       AND2x2_ASAP7_75t_R     8.0 um from its cells

``make check-eco`` on the same build counted 11 spares used in the tile and 4 at the top (92 gates), with no cell added, removed, resized or moved at either level.

Cost in the base
----------------

The base tile's worst setup path in the flow's final report is a lane bus input into the lane select, through a hold buffer, and the repair after routing trades its setup against the fast corner's hold.
Runs of the same tile that differ only in the layout's constraints gave these figures at the final stage (flow's report, slow setup and fast hold):

=====================================================  =========  ========
Tile run                                               Setup      Hold
=====================================================  =========  ========
Release 1.0 (no spares)                                +10.5 ps   (sign-off +2.4 ps)
Spares, no layout constraint (build tileC)             +14.8 ps   +6.7 ps
Spares, load on the sums only (build tileD)            +8.6 ps    +1.9 ps
Spares, load and 150 ps margin (kept, trial 4)         +5.1 ps    +12.6 ps
=====================================================  =========  ========

The spread is that of one bus input path and its hold buffers, and no run gave both figures above 10 ps.
The edit was run on the kept layout only, which was kept for the edit's margin, and its hold margin is the best of the four, where the tile's hold was its thinnest figure in release 1.0.

Not done
--------

The edit's wires are routed on every layer the router chooses, so all routing layers of each level change (M1 to M6 in the tile, M1 to M7 at the top).
Holding the upper layers by routing the edit's nets alone as special wiring was not tried.
