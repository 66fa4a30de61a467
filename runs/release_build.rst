Release builds from a clean folder
==================================

The layouts of runs 1 to 27 were made step by step in one build folder while the scripts changed.
Three builds then started from an empty folder with ``make handoff`` and the committed scripts, so that every figure below rebuilds from the tree.

``build/rel`` (commit 1ce6a4f without its test-mode change) took both levels from synthesis to the top's merged GDS in 5 minutes on 8 threads.
All of the project's checks passed on it, but the tile failed sign-off's electrical check: 29 clock gates' test pins saw 0.3707 ns of slew against 0.32, behind the single BUFx2 on ``test_mode``.
A BUFx6f there cleared it (13 of 13 electrical items in ``build/signoff/rel2_tile_timing``).

``build/final`` (commit da34835) then failed hold at the top: the flow's own final report read -9.3 ps at the fast corner on ``dec_msg_data0[8]``.
The routed repair ran in one session with both corners loaded, and such a session counts the port budgets from one reference register for both corners, so it saw the decoder inputs' hold about 12 ps too kindly.
Its earlier blanket margin of 18 ps had covered that on other layouts, but padded the decoder inputs with up to three hold buffers (127 ps at the slow corner on ``dec_msg_data0[355]``) and left them short of setup.

The top's repair after routing now runs outside the router's session, one corner a session (slow, fast, slow, fast, slow), with the constraints read after the extracted wires as sign-off reads them, and hold padded only where it misses.
Commit d9669c4 rebuilt the top in ``build/final`` on the same tile:

======================  ================  ================
Top, flow's report      Before (da34835)  After (d9669c4)
======================  ================  ================
Setup, func slow        +10.3 ps          +10.8 ps
Hold, func fast         -9.3 ps           +12.1 ps
Hold, shift fast        -8.2 ps           +11.9 ps
======================  ================  ================

On that build the tile gave SIGNOFF PASS (``signoff run signoff/txc_tile.toml -D build=build/final``), and the project's checks passed at both levels: flat timing of the top +9.1 ps setup and +12.1 ps hold, the advance loop +47.6 ps, all 40 scan chains flushed, and the targets met.

Both revisions from an empty folder
-----------------------------------

``build/clean`` was made from an empty folder at commit 13949ba by ``make handoff handoff-eco eco-designs BUILD=build/clean NUM_CORES=6`` (both levels, both revisions, 10 minutes on 6 threads beside a sign-off run), and signed off from commit 979779b by ``make signoff BUILD=build/clean NUM_CORES=6 SIGNOFF_FLAGS="-j 8 --record"``.
Its stage reports and sign-off figures equal those of ``build/final``.

That run stopped at the top's base revision, whose check ``levels`` failed::

   FAIL  levels       0 of 1 items passed, 0 s
           fail txc_tile: no run of its own has judged this GDS; see 'signoff help levels'

Two faults met there.
The top's configuration named no report of the tile's own run, and sign-off looks for it under ``build/signoff`` unless the macro names it, while ``make signoff`` writes under the build folder.
The stock finish also merges the GDS again at every call, and ``make signoff`` had called it once more, so the tile's GDS (judged by its run) and the copy in its views (placed in the top) differed in their time stamps.
The top's configurations now name the tile's report (``report`` of the macro), the finish runs only when the routed layout changed, and the views' GDS follows the merged GDS.
After ``make views-tile views-top BUILD=build/clean`` had copied the GDS again and merged the top's, the remaining runs were made with the Makefile's commands: the top's base revision, both levels' second revision and the project's checks.
Without the tile's run, the top had also passed its static drop, because the tile's current was left out (42.2 mW in place of 433 mW).

=================  ============  ========  ========  ==========================
Sign-off run       Verdict       Setup     Hold      Other
=================  ============  ========  ========  ==========================
``txc_tile``       PASS (27)     +11.4 ps  +2.4 ps   drop 0.97%, 48.9 mW
``perak_txc``      OPEN (28)     +3.1 ps   +8.5 ps   drop 3.79% (tool), 433 mW
``txc_tile-eco``   PASS (29)     +11.7 ps  +2.4 ps   11 cells changed
``perak_txc-eco``  OPEN (29)     +2.3 ps   +9.1 ps   drop 3.79% (tool), 4 cells
=================  ============  ========  ========  ==========================

The project's checks passed at both levels and in both revisions: flat timing of the top +9.1 ps setup and +12.1 ps hold in both, the advance loop +47.6 ps (base) and +47.2 ps (second revision), all 40 scan chains flushed, the targets met, the top's own cells within 0.88% (VDD) and 0.82% (VSS), and the second revision's 92 gates and no flop against 100 and four.

