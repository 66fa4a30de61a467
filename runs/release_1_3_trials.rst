Release 1.3 trials
==================

The trials below were run on release 1.2's RTL and layouts (build ``base12``, run record "Power at release 1.2"), each in a copy of that build folder with one change, so that the change alone moves the figures.
Tile trials ran the tile from its floorplan to its views at 4 threads (about 8 minutes), then sign-off's power check on the tile's workload.
Top trials ran the top's layout again on release 1.2's tile views.
Power is the tile's own sign-off figure (release 1.2: 48.741 mW, of which 9.299 mW logic and clock), and timing the closing check's final verdict.

Tile
----

=====  ==============================================  =========  ==============  ===========  =============
Trial  Change                                          Power mW   Closing setup   Hold cells   Result
                                                                  / hold ps
=====  ==============================================  =========  ==============  ===========  =============
t1     no buffer on the tile's inputs                  not run    10.2 / 3.2      not counted  failed
t2     hold padded to 8 ps after the tree (was 20)     48.572     12.0 / 12.9     1,896        kept
t3     t2, and slack given back after global route     48.420     12.9 / 12.9     1,825        kept
=====  ==============================================  =========  ==============  ===========  =============

t1 left out the port buffers on the tile's inputs (``BUFFER_PORTS_ARGS = -outputs``), which take 1.07 mW of a tile on the lane bus.
The closing check then missed its hold margin at one lane bus input after four rounds (``bus_in_data[680]`` into ``u_lane_select.sel_data[80]``, +3.2 ps at the fast corner), where the routed repair had no cell between the pin and the lane select to pad, so the trial was stopped there and its power was not measured.

t2 lowered the hold margin of the repair after the clock tree from 20 ps to 8 ps.
The 20 ps margin padded every path far beyond the closing check's 5 ps, and the routed repair sessions and the closing check hold the final margin in any case.
Hold cells fell from 2,478 to 1,896 and their power from 0.465 to 0.283 mW; the gearbox and lane bus inputs keep most of theirs (272 and 177), while the padding between registers of the lane lock and the deskew buffer fell from 877 to 581 cells.
The routed tile held 12.9 ps of hold at the fast corner, against 8.4 ps in release 1.2.

t3 adds a power recovery after the repair on global routes (``flow/common/power_recovery.tcl``): cells whose paths keep the 10 ps setup margin are sized down or moved to a higher threshold voltage.
On the tile it resized 1,167 cells (706 down, 229 to a higher threshold voltage) and took 0.4% of the cell area.

The tile's RTL changes were then laid out with the flow of t3 (hold margin 8 ps and the recovery after global route), each from synthesis in a build of its own:

=====  ==============================================  =========  ==============  ===========  =============
Trial  RTL                                             Power mW   Closing setup   Hold cells   Result
                                                                  / hold ps
=====  ==============================================  =========  ==============  ===========  =============
r1     lane lock compare and unique-byte gates         47.500     10.1 / 6.7      not counted  old flow
r2     r1, deskew pointers and setting registers       not run    12.3 / 2.2      not counted  old flow,
                                                                                               failed
i1     r1                                              not run    6.8 / 9.1       not counted  failed
i2     r2                                              47.031     13.2 / 8.6      2,272        kept
=====  ==============================================  =========  ==============  ===========  =============

r1 and r2 ran with release 1.2's tile flow (hold margin 20 ps, no recovery).
r2 stopped at the closing check's hold margin on ``bus_in_data[682]`` into ``u_lane_select.sel_data[7]`` (+2.2 ps at the fast corner), and i1 at its setup margin on ``bus_in_data[182]`` into ``u_lane_select.sel_data[82]`` (+6.8 ps at the slow corner), each after four rounds.
The lane select's inputs are the tile's narrowest window: 70% of the period is spent before the pin at the slow corner, none at the fast corner, and the 32-to-1 select and the hold cells lie between.
Three layouts of five closed there, and which ones did was not traced to a cause beyond the placement of those inputs.
i2's RTL and flow are those of the release; the tile build is repeatable, so the release's tile is i2's layout.
i2's tile takes 7.589 mW of logic and clock power against 9.299 mW in release 1.2 (18.4% lower).

Top
---

T1 set the stock flow's ``RECOVER_POWER`` at the top.
The stock step stopped on its power report, which needs a scene when several corners are loaded (STA-0103).

T2 ran the same recovery as the tile's t3 after the top's repair on global routes.
It changed no cell: at that stage the top is timed with its shares between the tiles, its worst setup slack was -76 ps on the lane bus, and the routed sessions close those paths later.

T3 gave slack back in the top's routed setup sessions instead, with the routed setup margin of 12 ps.
It resized 10,551 cells (6,828 down, 2,889 to a higher threshold voltage, 0.4% of the cell area), and the closing check then missed setup: 5.8 ps after the first round and 1.6 ps after the second, where the flow's repair could not win back what the recovery had given away on the lane bus and decoder paths.
The run was stopped there.

T4 repeated T3 with a recovery margin of 25 ps.
The recovery changed no cell, and the run was stopped, since it would have been release 1.2's layout again.

The top keeps release 1.2's repair without a power recovery.

Release candidates
------------------

Both levels were then laid out together on the tile of i2, from commits that differ from the release commit in documents only.

=====  ==============================================  ==============  ==============  =============
Build  Top RTL                                         Top's own mW    Closing setup   Result
                                                                       / hold ps
=====  ==============================================  ==============  ==============  =============
i3     release 1.2's                                   not run         11.8 / 4.5      failed
i4     decoder isolation and status gates              39.167          11.5 / 5.8      kept
=====  ==============================================  ==============  ==============  =============

i3 missed the closing check's hold margin on decoder capture registers of flow 1 (``dec_msg_data1[408]`` into ``u_decoder_if.msg_data[922]``, +4.5 ps at the fast corner) through four rounds.
Its routed hold sessions found no register below their own 7 ps margin there, so neither the hold repair nor the flop swap acted: the session that loads both corners timed those inputs more than 2.5 ps better than the closing check, which loads the fast corner alone.
Why the two differ there was not traced; the check of the specification's constraints in one session a corner is the one that sign-off repeats.
i4 met both margins in the first round: the top's own cells take 39.167 mW (release 1.2: 42.093 mW), with 46,912 placed cells (44,966) because of the 1,028 gates that hold the decoder words at 0 between valid words.

The lockstep comparison of i4's RTL then failed in the tile run ``drift``: from cycle 1,181 on, ``adv_ready_out`` and ``rd_data`` left release 1.2's, while the tile bench still passed.
Run on the tile alone, the RTL without the setting registers' gate passed the same comparison, and with the deskew pointers' gates alone it passed as well, so the setting registers went back to a plain load in every cycle (commit f538320); why their gate changed the ports was not traced.
i5 is that RTL, laid out again at both levels (``make views-tile``, ``views-top`` and ``handoff-eco`` at 8 threads):

=====  ==============================================  ==============  ==============  =============
Build  Level                                           Power mW        Closing setup   Placed cells
                                                                       / hold ps
=====  ==============================================  ==============  ==============  =============
i5     tile                                            47.109          13.6 / 7.9      18,479
i5     top                                             see below       11.8 / 7.1      see below
=====  ==============================================  ==============  ==============  =============

i5's tile passed sign-off in both revisions (``txc_tile`` 28 checks and ``txc_tile-eco`` 29, with ``--record``): setup +13.6 ps and hold +8.2 ps (second revision +11.9 ps and +9.1 ps), 47.109 mW (47.187 mW).
Its top met the closing check at +11.8 ps and +7.1 ps, and its partial sign-off gave setup +11.5 ps and hold +7.0 ps and its own cells 39.663 mW, with 46,367 placed cells and 7,176 hold cells.

Its second revision failed: the workload run on the top's final netlist read the ID 0x54584300, where the second revision must read 0x54584302.
Release 1.3's read mux takes revision bit 1 on two pins of one AO32 (``_23829_``, pins A2 and A3), and the floorplan's tie repair had given pin A3 a tie cell of its own (``_23829__23845``), so the second revision's re-tie of the bit's own tie cell reached A2 alone.
Release 1.2's mux took each revision bit on one pin, so its re-tie reached the whole bit.
The revision tie cells and their nets are now kept through the tie repair (``flow/perak_txc/revision_ties.tcl``, design review R39); on the top's synthesized database the tie repair then left the bit's net with its three pins, where it had split it before.
i6 is i5 with that fix, laid out again at the top from its floorplan.

i6 met the closing check at +12.1 ps setup and +7.1 ps hold, with 47,612 placed cells and 7,206 hold cells at the top; its tile is i5's (the same DEFs by md5 in both revisions).
Its second revision's sign-off (``perak_txc-eco``, full run) then failed ``electrical`` on slew at the slow corner in 4 pins: ``spare_regs_4_and4x1/C`` 0.363 ns and ``rebuffer6693/A`` 0.358 ns against 0.32 ns.
The edit had tapped ``u_regs.overrun_q[2]`` on the scan flop's own output, which was nearer the spare than any buffer copy of it, and the new wire loaded that weak driver; the edit now takes a copy of the net wherever one exists (``eco_tap``).
A first version followed buffers only and changed nothing, because the top's repair had copied that output through a pair of inverters (INVx2 and INVx6); the second follows pairs of inverters too, and the edit then took ``spare_regs_4_and4x1/C`` from the INVx6's output.
i6's second revision was made again with it; its tile's second revision is the same DEF by md5.
