The top's shares between the tiles
==================================

Release 1.2's first build (commit 093ad4f, build ``release13``) failed the project's lane bus check at one pin: ``u_tile_2/bus_in_data[555]``, launched in ``u_tile_5``, arrived 14.7 ps past the receiving tile's own budget at the slow corner, while its flat path met setup by 40.0 ps (specification, section "Port budgets").
This record gives the trials that led to the top's layout constraints for its own shares and to the hold flop swap, in the order they were run, each on a copy of that build in which only the stages that the change reached ran again.
Every figure names its scratch build; the figures of the release itself are in the run record "Release 1.2".

The cause
---------

The top was laid out and signed off only against the tile's timing model, whose setup arcs at ``bus_in_*`` give the tile's real input paths.
A crossing could therefore take more than the top's 45% of the period wherever the receiving tile's own path had room, and nothing held it.
Timed pin to pin on the first build's final layout (the router's timer, its final extraction, slow corner), 444 of the 6,912 lane bus inputs were reached in more than 423.5 ps, up to 502.5 ps (``u_tile_7`` to ``u_tile_0/bus_in_data[751]``); the failing pin's crossing took 484.5 ps.

How the share is written
------------------------

A ``set_max_delay`` to a model's input pin keeps the model's setup check there: the router's timer then adds the receiving tile's clock latency and the model's setup time to the required time (663.2 ps for 423.5 ps asked, on the failing pin), which is not the share.
With the model's setup and hold checks on those inputs left out (``set_disable_timing`` from ``clk``) and the paths started at the driving tile's pins (``-from``), each crossing is timed from pin to pin against the share, and the timer cuts every other path through those output pins there (STA-3441); the lane bus and advance flag outputs drive nothing else.
These constraints are in ``constraints/perak_txc.layout.sdc``, which only the layout flow reads; sign-off, the views and the flow's closing check read the specification's constraints with the model's checks.

Trials
------

===========================  ==========================================================  =================================================
Scratch build                Change                                                      Result
===========================  ==========================================================  =================================================
t14                          lane bus share (45%) from the placement on                  crossings 8.0 ps inside the share after routing;
                                                                                         the closing check missed fast hold at 1.7 ps
                                                                                         (``u_decoder_if.msg_data[327]``) in all rounds
t14, route stage again       hold sessions read the specification's constraints only     fast hold 0.9, then 0.1 ps (decoder inputs); stopped
t15                          share from the clock tree on, placement as the first build  fast hold 2.3 ps (``u_decoder_if.msg_data[99]``)
                                                                                         in every round; stopped
t15, route stage again       registers left below the hold margin swapped to SDFHx4      closing met in round 1 (slow 12.6 / 9.6 ps, fast
                             after the hold repair                                       hold 7.1 ps); advance loop -4.8 ps (flat)
t15, from the clock tree     advance flag share (35%) as well                            closing met in round 1 (slow 13.9 / 9.3 ps, fast
                                                                                         hold 6.5 ps); lane bus +64.9 ps, advance loop
                                                                                         +80.8 ps, flat top +35.0 / +7.1 ps
===========================  ==========================================================  =================================================

The figures of the last row come from ``make check-lane-bus``, ``check-advance-loop`` and ``check-flat-timing`` (``LEVEL=perak_txc``) on the flow's final extraction of t15, since sign-off had not run on it.

Notes on the trials:

* t14: placed against the share, the top's placement changed, and with it the decoder capture registers and their clock arrivals.
  The hold repair with both corners loaded then added no cell at all: the layout's crossings stood at 8.0 ps, under the 12 ps setup margin, and with ``-setup_margin 0`` the same repair added four cells and took the worst of those ends from 1.8 to 4.1 ps (the router's timer on t14's routed database).
  So the sessions that repair hold alone read the specification's constraints only, as the closing check does.
* t14 and t15: the registers that the hold repair left below its margin had 42 to 59 ps of setup at the slow corner, yet it added no cell at them round after round; why was not traced.
  On the first build's top, three decoder capture registers swapped from SDFHx1 to SDFHx4 (RVT) gained 3.0 to 5.2 ps of hold at the fast corner for 0.9 to 2.3 ps of setup at the slow one, and swapped to SDFHx1 in LVT they gained 9.9 to 12.5 ps of setup for 2.2 to 3.2 ps of hold (the router's timer on the final extraction).
  ``flow/common/hold_flops.tcl`` makes the first swap where the hold repair has left a register below its margin and setup keeps its margin. Run before the hold repair, it swapped 563 registers in the first hold session; run after it, 7 (t15) and 3 (the last row).
* t15: with the lane bus share alone, the advance flags lost the room that they had had: the flat advance loop missed by 4.8 ps from ``u_tile_0`` into ``u_tile_7``, whose crossing took 411.5 ps against the top's 35% share of 329.4 ps, while the router's timer, through the tile's model, gave it more than 12 ps of slack. The advance flags got their share as well.
* The last row's top has 44,966 placed cells (first build 48,044), 17,760 buffers (20,654) and 6,174 hold cells (6,012), from the flow's final report.
