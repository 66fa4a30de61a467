Top power in release 1.3
========================

The top's own cells took 42.093 mW on the top bench's workload run in release 1.2's sign-off power run.
The two causes below were fixed in the top's RTL, and the top was laid out again on release 1.2's tile (build p1, ``make views-top`` at commit 40d0faf).
Sign-off's power check on build p1 gives 39.366 mW, 2.727 mW (6.5%) less.

Cause
-----

The decoders drive their message ports with data that toggles at 0.476 per bit and cycle, and their valids are 1 in only 30% of the workload's cycles.
The entry registers behind the ports load every cycle, as they must, and passed every idle word on to the marker compare, about 730 repeaters to the flow merge, and the D pins of the merge's 4,112 entry flops.
The entries sit behind clock gates, but each D toggle still costs internal power.

The tiles' lock and lane-number copies in the spine (224 flops), the lane map's selects (160), and the register block's lane event inputs and counters (134) were loaded in every cycle, although in steady traffic their values do not change.

Fix
---

The entry register's word is ANDed with its registered valid (commit 2fad792).
The register itself stays a plain flop behind the port.
Each group of status flops got a clock gate through ``txc_clock_gate`` whose enable covers every change and is 1 while reset is asserted (commits 1ea7e17 and 40d0faf).
The enables are a differing bit of the tile's report for the status copies, a valid probe while neither armed nor aligned for the selects, a differing lane flag for the event inputs, and a clear, a nonzero error total or a tally event for the counters.
The overrun flops, the realign pulse and the advance were not touched, and the second revision's patches apply unchanged.

Results
-------

Figures are sign-off power on the workload at the typical corner, release 1.2's run against build p1's, summed by register group from the per-instance report.

===============================================  ======  =========  ==========
Group or unit                                     Flops   1.2 (mW)   p1 (mW)
===============================================  ======  =========  ==========
merge entry flops                                 4,112   1.567      0.865
flow merge, whole unit                                    3.822      2.009
marker removal, both flows                                0.182      0.078
decoder interface repair buffers                          2.685      2.443
decoder entry registers                           1,028   2.273      2.412
tile status copies                                224     0.274      0.002
lane selects                                      160     0.196      0.008
register block event inputs and counters          134     0.173      0.000
clock tree                                                3.240      2.696
hold cells                                                1.318      1.655
top's own cells                                           42.093     39.366
===============================================  ======  =========  ==========

The entry registers rose because they now drive the AND gates as well.
The hold cells rose on the input paths from the gearbox and decoder ports to their first registers (0.494 to 0.605 mW and 0.660 to 0.922 mW), which the RTL did not change, so this is taken as the spread of the hold repair between layouts.

Timing
------

The flow's closing check of build p1 gives:

.. code-block:: text

   slow setup 12.9 hold 9.6 met
   fast setup 144.2 hold 6.0 met

The worst ends are still the decoder ports, and the first internal end is the merge count behind the marker compare at +16.0 ps.
Sign-off's timing checks (corners, parasitics, slack) on build p1 give the top +13.2 ps setup and +7.1 ps hold, against +14.9 ps and +6.5 ps for release 1.2's release build.
The advance loop check on sign-off's parasitics of build p1 passes with +82.5 ps (release 1.2 +80.8 ps).

What was run
------------

On the RTL of commit 40d0faf, every run of the top bench, the tile bench, the review tests and the five-offset tests pass, and so does the four-state check.
Sign-off's function checks pass with mutants at 96.7% (29 of 30, the survivor a stuck SRAM read enable in the tile) and 100% in control logic (20 of 20), and line and branch coverage at 100%.
The second revision's patches apply unchanged, and its bench passes in sign-off's bench check.
On build p1 sign-off's equivalence check passes (with ``scan_en`` at 0), the floorplan and scan check and the scan shift simulation pass, and both spare flops are on an ungated ``clk`` leaf (``clknet_leaf_77_clk``).

The lockstep comparison of the base revision (``make lockstep`` at d7a6cf2 against f0e9f34) passes on all 25 runs, with no differing output bit in any cycle.
The second revision's lockstep run (``make lockstep REVISION=eco``) was stopped from outside during its first build and has not been run to the end.
Build p1 keeps release 1.2's tile, and the second revision was not laid out on it.
