Design review
=============

The plan of Perak-TXC was reviewed against the statement of work before design work began, by working concrete cases through it and recomputing its budgets.
Every finding below was shown with a failing case, and the plan was changed as the fix column states.
Runs written as ``test=NAME`` are runs of the top testbench, tile runs are runs of the tile testbench, and ``make model`` runs the Murphi models of the deskew messages and the advance pipeline.
A run marked as to be run does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The standard period carries 2,785,280 bits a lane, which is 111,411 words and 5 bits, so each marker starts 5 bits later in its word than the one before. A lock that expects the next match at the same offset never locks at the standard period. Lanes that set their slips in different periods stay 5 bits apart after the word deskew, and every codeword of the flow fails. A bench period of whole words hides both faults.
     - serious
     - The marker period is held in bits (reset value 2,785,280). Each marker is predicted at the last one's position plus the period, with a carry into the next word, and the deskew arm makes all 32 lanes set their slips in one marker period.
     - ``test=lock_drift``, ``test=lock_flat``, ``test=skew``, tile runs ``drift`` and ``standard``, ``make model``
   * - R2
     - An entry holds two words, so on about half of the lanes the marker is the second word of its entry. A start at the captured entry leaves those lanes 25 bits out of line, and it is right only when all 32 markers share a half.
     - serious
     - The buffer captures the word address of the marker (entry and half), and the start loads each read pointer from it.
     - ``test=skew`` (markers in both halves, checked word by word against the reference model), ``make model``
   * - R3
     - About 1,800 wires cross the spine west of the second tile column. A 72 um spine has 1,944 tracks on M4 and M6, which the router derates to about 1,460, so about 330 wires overflow. Its east end also had 972 pin slots for 1,032 mapper pins.
     - serious
     - Through wires may use at most 75% of the M4 and M6 tracks. The spine is therefore 96 um high and the die about 514 x 244 um, to be derived again from the first synthesis and the first global route.
     - first global route of the top, with its overflow and congestion map (run record "Top congestion" in ``runs/``)
   * - R4
     - A clock gate that synthesis infers has its test enable tied low. In shift its enable then decodes from shifted data, its registers miss shift edges, and every bit behind them in the chain is corrupted.
     - serious
     - Every clock gate is instantiated through ``txc_clock_gate`` with its test enable on ``test_mode``, and synthesis infers none.
     - ``make check-scan-shift`` (every chain flushed with every clock gate's functional enable held low), which fails on ``tests/cases/scan_gate_tied.v``
   * - R5
     - The flags are registered two cycles before the buffers move, but the write path (bus, select register, write) showed each write only one cycle ahead. The second revision could then not stop the advance in the overrun cycle within its four flops.
     - serious
     - Each lane writes through a pack register and a write register, so every write is known two cycles before it reaches the SRAM. The overrun cycle is the cycle of the SRAM write.
     - ``make model`` (both revisions), ``test=overrun``, tile run ``drift`` (overrun while held)
   * - R6
     - A one-cycle marker error or overrun pulse that falls between two register clock edges is never seen, so half of such events are lost. A command held for a register clock cycle lasts two ``clk`` cycles and can swallow an event.
     - moderate
     - Counters and sticky status bits are kept in the ``clk`` domain and read as levels. Each command reaches the datapath as one ``clk`` cycle pulse aligned to ``reg_phase``.
     - ``test=events`` (errors in adjacent cycles on both register phases, counted exactly), ``test=phases`` (single flipped marker bits on every lane, counted exactly up to the counter's saturation)
   * - R7
     - With one advance copy a tile, each copy drives about 400 registers. Three buffer levels then leave about 15 ps of the receiving tile's share of the period, with no room for the second revision's gates.
     - moderate
     - Each lane and the read-data register have their own copy, fed from buffered flag pins. The flags get 20% of the period in the driving tile, 35% at the top and 45% in the receiving tile, and the second revision forces the flags at the D input of the flag flops.
     - ``make check-advance-loop`` in flat timing after routing, for both revisions (``REVISION=eco``), ``make model`` (every copy equal in every cycle)
   * - R8
     - Each SRAM entry stored a marker flag for each word, but ``rd_data`` carried none. The decoder sideband had no source, and nothing checked the alignment after the start.
     - moderate
     - Each tile sends ``rd_marker`` (one bit a lane). The top compares the 32 flags of every word sent and counts disagreements.
     - ``test=events``, in which a ``MARKER_PERIOD`` write lands while one period's markers are still arriving, so the lanes take the new period in different periods and their flags disagree (``MARKER_DISAGREE`` and ``DISAGREE_COUNT`` checked). The same run sees no disagreement while single markers are spoiled, and ``test=realign`` sees none after its realigns around a marker.
   * - R9
     - A 130 x 76 um tile at 46% leaves 3,421 um2 for 22,000 cells, 0.155 um2 a cell against about 0.09 um2 for typical cells, so the tile would be placed at about 37%.
     - moderate
     - The first outline is 118 x 68 um and is set again from the first synthesis.
     - ``make ci-floorplan`` (floorplan targets in CI)
   * - R10
     - Five search offsets stepped by five bits each period move with the 5-bit drift, so a marker outside the first group of offsets is never found (20 of 25 start phases).
     - moderate
     - The search classes each position by its place in the marker period and steps through the classes once a period, so all 25 offsets relative to the drifting marker are covered within ``ceil(25 / SEARCH_OFFSETS)`` periods for every legal period (a multiple of 340 bits) at 5, 6 and 20 to 25 offsets. At 9, 13 and 14 offsets a drifting period can take two periods more; the build uses 25, and the specification lists the limit.
     - ``make test-search5`` (``SEARCH_OFFSETS`` 5 at a drifting and a steady period, every start phase)
   * - R11
     - If ``scan_en`` and ``test_mode`` are registered at the tile edge, they become chain data in shift, and every scan enable in the tile follows the shifted pattern.
     - minor
     - ``clk``, ``scan_en``, ``test_mode`` and ``scan_in`` are buffered at the tile edge, not registered.
     - ``make check-scan-shift LEVEL=txc_tile`` (every tile chain)
   * - R12
     - The last flop of each chain switches in ``func``, and ``scan_out`` had a budget only in ``shift``.
     - minor
     - In ``func`` the scan ports take the 470 ps budget of the other south pins, and each chain ends at a flop next to its pin.
     - ``func`` constraints of both levels, checked by the sign-off constraint and slack checks

The first review found the following sound: the rate of 2.94 blocks a cycle, the buffer depth of 256 words against 192 words of skew and about 15 words of handshake, the bus and tile pin counts, the port budgets of 425, 612, 376 and 850 ps, the SRAM read and setup times with a 10% derate, and the split of the static drop into 1% in the tile and 2% at the top.

A second review of the plan, by reading and without runs, raised four more cases, R13 to R16.
Each held for the plan as written, and each is answered in the design or the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - The plan sets no time limit on a deskew attempt. If lane A's marker comes at cycle 0 of each period and lane B's at cycle 150, and the lanes are armed at cycle 10, B captures at 150 and A a period later. A read control that waits for all 32 captures arms again at about P + 10 and fails the same way every period, so traffic never starts.
     - serious
     - The read control arms only after ``SKEW_WINDOW`` cycles without a marker on the bus, and an attempt ends ``SKEW_WINDOW`` cycles after its first capture. The next arm then falls in the gap, and ALIGNED follows within two marker periods. The design already did both; the specification now states the end of an attempt and the bound.
     - ``make test-review``: ``deskew_late_lock`` (the early lanes lock last, on their marker) and ``deskew_realign`` (a realign 10 cycles after the early lanes' marker). The first fails on a read control without the timeout (``tests/cases/read_ctrl_no_window_timeout.patch``).
   * - R14
     - In the second revision a predicted overrun forces a tile's flags low for one cycle. An entry holds two words, so the next cycle has no write and no prediction, and the flags rise again while the realign is still on its way through the status register, the top and the tile's input register. All 32 buffers then advance, and overwritten data reaches the decoders as valid.
     - serious
     - The flags stay low from the cycle before the write until the tile registers the realign, through the rule judged in that cycle and in the write cycle, the buffer's overrun flop and ``sts_overrun``, which the second revision holds until the realign. This adds gates only, so no tile flop is added.
     - second revision's bench: ``test=overrun`` (no valid decoder word from the overrun to the next start, then a realign and checked traffic) and tile runs ``drift`` and ``flat`` (flags low from the write cycle to the registered realign, with and without later writes); ``make model`` (no copy advances between an overrun and its realign), which fails with the one-cycle forcing (``tests/cases/advance_overrun_hold.txt``)
   * - R15
     - The plan says that ``reg_phase`` marks the register clock edges, but not whether it is 1 in the cycle before the edge or the cycle after it. A clock unit that raises it with its divided clock puts ``reg_clk`` 941 ps off the AXI4-Lite master's clock, and an input that arrives at 850 ps then has 91 ps. A bench that uses the block's own reading passes.
     - moderate
     - The specification gives a waveform: ``reg_phase`` is 1 in the ``clk`` cycle that ends on a rising edge of the divided clock, and it drives the clock gate's enable with no register in between.
     - ``make test-review``: ``reg_phase`` (an independent clock unit and a master at 850 ps, every ``reg_clk`` edge checked against the divided clock), and the same test with the late clock unit, which must fail
   * - R16
     - The plan's clocking section says that synthesis infers no clock gates, and its scan section says that it infers them where an enable holds a register group. An inferred gate on the marker period register stays closed in shift, so the flops behind it in the chain never pass data.
     - moderate
     - The design follows the clocking section, as R4 does: synthesis may not use any ICG cell, and every gate is instantiated through ``txc_clock_gate`` with its test enable on ``test_mode``.
     - ``make check-scan-shift`` at both levels, as for R4

A reading of the released layouts and their records raised nine more cases, R17 to R25, which were worked with the runs named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - The top's M7 straps over the tiles continued the spine's pattern from the die's origin at a pitch of 10.8 um, which does not divide the tile pitch of 128.016 um. Each tile column saw its straps at another phase, and the sign-off drop analysis, which draws each pin's share of a tile's current at the tile's centre, read 21.2 to 26.5 mV by column (3.79% against 2%).
     - serious
     - The M7 grid is drawn in the tile's frame: the pitch is the tile pitch over twelve (10.668 um), with a VSS and VDD pair on each tile's centre line. Every tile now reads the same 1.38%, and the tile's current spread along its pins drops 1.8 mV by hand calculation.
     - ``ir`` of the top's sign-off runs in both revisions; run record "Static drop at the top"
   * - R18
     - No check of the project judged the voltage that the top delivers to the tiles' pins: ``make check-ir-top`` judges the top's own cells only, and the tile's own run feeds its pins along their whole length.
     - moderate
     - The record of R17 gives the drop at the tiles' pins from the sign-off run's own files and the hand calculation beside it. With every tile alike, the sign-off figure at the tiles (9.68 mV) is the top's worst point.
     - run record "Static drop at the top"
   * - R19
     - A mutant that holds an SRAM read enable high survived. The bench skipped its check that ``dec_lane_data{f}`` holds the last word in cycles whose valid is 0 while it relaxed other decoder checks.
     - minor
     - Every run judges ``dec_lane_data{f}``, ``dec_lane_sync{f}``, ``dec_lane_offset{f}`` and ``map_data`` in every cycle. The mutant still changes no output, because a prefetch slot takes the SRAM's output only in the cycle after a fetch it asked for; it is listed as a survivor.
     - every top bench run (a decoder word changed while valid is 0 fails ``test=workload`` and ``test=events``)
   * - R20
     - A mutant that leaves a deskew buffer armed after its capture survived, because no run gave a lane a second marker within one attempt.
     - moderate
     - ``test=realign`` holds one lane 60 words with a window of 120 words, so that it meets its next marker within the attempt and must keep its first capture, once with logical lane 0 and once with lane 31.
     - ``test=realign`` (the mutant gives codeword errors on flow 1)
   * - R21
     - A mutant of one lock-window bit survived, because no run put a marker at the edge of the lock window.
     - moderate
     - ``test=reset_clk`` holds every lane across a ``clk`` reset just after its marker word; a lane must lock at the second marker after the reset and not at the first.
     - ``test=reset_clk`` (the mutant reads LANE_LOCKED 0x00000001 after the first marker)
   * - R22
     - Four lines were never reached: a REALIGN while the read control waits, and the high-byte step of the single-event counters.
     - minor
     - ``test=conflict`` sends a REALIGN while the read control waits, which must start nothing, and ``test=realign`` drives DESKEW_FAIL_COUNT to 270 and reads it as it passes 255.
     - coverage of the top's sign-off runs (every line and branch); each check fails on a copy with the fault
   * - R23
     - The integration notes listed a SPEF "for each corner", while the build hands over one SPEF, since the kit has one set of extraction rules.
     - minor
     - The notes list every view by file, level, corner and mode, with one SPEF for all corners.
     - integration notes, "Hand-off views"
   * - R24
     - The layout build restarted a stage when an input was newer than its result, so every new checkout rebuilt the whole layout, and a change of the top's grid script restarted nothing, because the script was on no stage's list.
     - moderate
     - Each step keeps the checksum of the files and settings it reads beside its result and restarts only when that changes, and a step that gives the same bytes ends the rebuild there.
     - the tool notes' build section; a touched build folder resumes with no step run
   * - R25
     - Both revisions read ID 0x54584301, so software cannot tell whether an overrun after the start stops the advance.
     - moderate
     - Bits 7:0 of ID carry the revision: 0x01 in the base and 0x02 in the second revision, through the RTL patch and two gates in the top's layout edit (94 gates in all against 100).
     - both revisions' benches (ID at reset and after a write); ``rtl`` of the second revision's top sign-off; ``make check-eco``
   * - S1
     - Release 1.1, the second revision in metal only. In release 1.0 the tile's overrun rule reached its overrun flop at 940.9 ps against the flag flop's 1,101.5 ps, and the first edit missed the flags by 131 ps until seven base cells were resized. With spares no base cell may be resized, spread spares lie about 20 um away, and 88 of the 100 gates go to the tile's 11, so the tile has no room for a repair cell.
     - serious
     - A flag cluster between the flag flops holds the flag forcing's gates (both AND4s in LVT) and the held status gates. The layout flow alone puts the load of the edit's wire (12 fF) on each buffer's rule and asks the rule 150 ps early at its overrun flop (``constraints/txc_tile.layout.sdc``). The whole edit ran as a trial on each base before sign-off until the tile met the flags with more than 10 ps and no repair cell.
     - run record "Trial of the metal-only second revision" (+143.0 ps at the flags, hold +59.5 ps, no repair); the tile's second-revision sign-off slack; ``make check-eco`` (every used spare a gate)
   * - S2
     - Spare flops: a dont_touch spare flop stops the tree builder, an unchained scan flop fails the floorplan and scan-shift checks, a tile flop counts eight times against four, and a top spare flop joined to a leaf in the revision adds a sink to the frozen clock tree.
     - serious
     - No spare flop in the tile. Two at the top, beside the register block and the read control, with D tied, clocked from the leaf of the registers beside them, stitched into a chain in the base, and free of dont_touch.
     - ``make floorplan-final`` (two spare flops, every scan flop on a chain); ``make check-scan-shift``; ``clock_tree`` of the top's second-revision ``[frozen]`` check; ``rtl`` and ``equiv`` of the top's sign-off
   * - S3
     - The plan held "every supply strap layer" in the second revision, but M1 and M2 carry the rails and every cell pin with its first via, so connecting any spare pin breaks that item.
     - moderate
     - ``[frozen]`` of each second-revision run keeps ``base_layers`` and lists in ``layers`` exactly the layers that the edit leaves untouched. The grid is held by the grid and drop checks, and the edit routes only the nets that it touched.
     - ``frozen`` of both second-revision runs (``base_layers`` and every listed layer); the masks changed are counted in the run record of release 1.1
   * - S4
     - Synthesis folded the ID decode into bit 0 only, so bit 1 of 0x54584301 had no ID term, no re-tie could set it, and spares would cost three gates in a budget that S1 leaves at 4 to 8.
     - moderate
     - Each bit of ID[7:0] comes from a tie cell in a wrapper (``txc_id_tie``), an RTL change after the freeze made for this finding. The base still reads 0x54584301, and the second revision swaps the tie cells of bits 0 and 1.
     - both revisions' benches (ID at reset and after a write); ``equiv`` and ``rtl`` of both top runs; ``make check-eco`` (no gate for the ID)
   * - R26
     - The top's design description did not list the wrapper's file, so sign-off's RTL read of the top failed.
     - moderate
     - The file is listed, and the second revision's description is written from it.
     - ``design`` and ``rtl`` of both top runs
   * - R27
     - The tile's buffer clusters were anchored at the buffers' overrun flops, but the rule is worked out beside the write-valid flop, up to 55 um from the overrun flop, so the edit's AOI22s were far from the adders that drive them.
     - moderate
     - Each buffer's cluster sits at its write-valid flop, and each AOI22 of the edit is the spare nearest the middle of its two adders and a flag flop.
     - run record "Trial of the metal-only second revision" (trials 2 and 3); ``make ci-floorplan`` (each buffer cluster within 16 um of its write-valid flop)
   * - R28
     - The second revision's bench patch no longer applied after the tile bench gained its test-mode check, so the second revision could not be built.
     - moderate
     - Both patches were made again on the new sources, with the overrun hold in ``flat`` ahead of the test-mode check.
     - ``bench`` of both second-revision runs
   * - R29
     - Four tile mutants survived (a clock gate's test enable, a fetch entry's reset value, one lock partial bit and the capture condition of ``armed``), and counter saturation at 0xFFFF and the exact count of DESKEW_FAIL_COUNT were untested.
     - moderate
     - Tile runs ``marker_bits`` and ``recapture`` and the test-mode check in ``flat`` catch three of the four. The fetch entry's reset value is never used, because the start always loads the entry, and the bench says so. ``make test-review`` saturates ALIGN_COUNT and DESKEW_FAIL_COUNT from counts forced a few events below 0xFFFF, and ``test=realign`` predicts DESKEW_FAIL_COUNT exactly.
     - ``mutants`` of the tile's sign-off (29 of 30, 20 of 20 control); ``make test-review`` (a wrapping counter fails it); ``test=realign`` (a read control that counts each failure twice fails it)
   * - R30
     - The tile's timing model gives 214 to 271 ps from ``clk`` to ``adv_ready_out`` at light loads, less than its clock tree and flag flop take alone, while the flat design gives 328 ps. The top, laid out and signed off against the model, misses the advance loop flat by 35.6 ps from ``u_tile_6`` into ``u_tile_0`` in release 1.1 (+48.8 ps in release 1.0).
     - serious
     - A first fix timed the model's arcs 30% late in the top's layout constraints (commit cf74a8f). The cause was then found in the model itself (R31); with the model mended the derate was taken out again (commit d59152b).
     - ``make check-flat-timing`` and ``make check-advance-loop`` at the top (both failed on the first release 1.1 build and pass on the release build, README)
   * - R31
     - Every arc of both levels' timing models left out the wires. The view script extracted the routed layout, but the timer sees an extraction only when it is written to SPEF and read back, which every other stage does. The tile's view gave 232.3 ps from ``clk`` to ``adv_ready_out[0]`` at no load (slow corner), where the tile's own timing of the same path gives 291.4 ps. Release 1.0's views carry the same fault.
     - serious
     - The view script writes the extraction to SPEF and reads it (commit d59152b); the tile's view then gives 291.4 ps for that arc, as the tile's own timing does (run record "Release 1.1", section "Timing models without wires").
     - ``make check-flat-timing`` and ``make check-advance-loop`` at the top, which time the tiles' netlists with their own parasitics and failed against the top laid out on the faulty model
   * - R32
     - With the mended model, the top's repair after global route took the port buffer of ``dec_msg_valid0`` out to win setup, and sign-off's port-buffer check failed at the top.
     - moderate
     - The top's hook before global route turns buffer removal off for that stage's repair, as the repairs after placement and after detailed routing already do (commit c63bbc7).
     - ``electrical`` (``port_buffers``) of the top's sign-off runs
   * - R33
     - The flow closed timing on the router's own extraction, which leaves the vias without resistance and timed the top's clock 9 ps early against sign-off's extraction, and nothing timed the wires of the last reroute. Release 1.1's top met its 12 ps routed margin in the flow and gave +2.6 ps setup at sign-off, its fast hold 11.4 ps in the flow and 6.3 ps at sign-off.
     - serious
     - Routed wires come from OpenROAD's extraction of the DEF with the kit's via resistance, as sign-off extracts them. A closing check times the final wires one corner a session with the specification's constraints, and the stage repairs again or stops while setup is under 10 ps or hold under 5 ps.
     - the closing check of both levels (``5_2_closing_*`` reports) and the run record "Release 1.2", section "Flow timing against sign-off" (20 worst endpoints of each level and corner by the flow and by sign-off)
   * - R34
     - The decoder inputs' setup at the slow corner and hold at the fast corner share one window, and the repair after routing, one corner a session, took 9 to 12 ps from one side each time it mended the other.
     - moderate
     - The specification derives the window at both corners (section "Timing closure"). Setup is repaired at the slow corner alone and hold with both corners loaded, so that a hold cell goes in only where the slow corner keeps its setup margin. The capture registers and their hold cells are placed by the flow, not from the derivation.
     - top sign-off, ``slack`` (setup and hold), and ``runs/decoder_window.tcl`` on the release build
   * - R35
     - The tile's budget on the lane bus inputs was never held against the arrivals that the flat top gives, so a top layout could break it while both levels pass their own sign-off.
     - moderate
     - ``make check-lane-bus`` compares, per tile and pin, the flat top's arrivals with the tile's own constraints in the tile's frame at both corners, and ``make signoff`` runs it for both revisions (specification, section "Port budgets"). It passed on release 1.1's layouts (+6.1 ps) and failed on release 1.2's first build at one pin of 6,912, ``u_tile_2/bus_in_data[555]`` driven from ``u_tile_5``, by 14.7 ps at the slow corner, while the flat path met setup by 40.0 ps; R37 holds the top's share.
     - ``make check-lane-bus LEVEL=perak_txc`` (both revisions) on the release build; a tile constraint file without the lane bus input delays fails it
   * - R36
     - The second revision's edit destroyed and rerouted every net that it touched, and the router moved neighbouring wires on every layer, so the revision changed 11 masks of the tile and 13 of the top, and ``[frozen] layers`` could hold only layers that a level never uses.
     - moderate
     - An edit that keeps the touched nets' wires, cuts only the stubs to pins that leave them, and routes the new connections on M2 to M4 in a session where every other wire is fixed, held every layer from V4 up on release 1.1's layouts (7 masks a level). On release 1.2's top it left three M2 spacing violations, so release 1.2 keeps release 1.1's edit and layers, and the item stays open.
     - run record "Second revision held above M4" (``frozen`` of both -eco sign-off runs on a copy of the release 1.1 build; the rule check of the top's edit on scratch build r13c); ``frozen`` of the release 1.2 -eco runs with release 1.1's layers
   * - R37
     - The top's layout was timed only against the tile's model, whose arcs at ``bus_in_*`` and ``adv_ready_in`` give the tile's real input paths, so a crossing between two tiles could take more than the top's share wherever the receiving tile had room; on release 1.2's first build 444 of the 6,912 lane bus inputs were reached in more than the top's 45% and the lane bus check failed at one pin.
     - serious
     - The top's layout constraints hold each crossing to the top's share from pin to pin, 45% of the period on the lane bus and 35% on the advance flags, with the receiving model's checks on those inputs left out in the layout flow only; the specification derives why a crossing that keeps its share keeps the receiving tile's budget (section "Port budgets"). The shares are repaired from the clock tree on, because placing against them moved the decoder capture registers.
     - ``make check-lane-bus``, ``check-advance-loop`` and ``check-flat-timing`` (``LEVEL=perak_txc``, both revisions) on the release build; run record "The top's shares between the tiles"
   * - R38
     - On the top's routed decoder inputs the hold repair left capture registers a few ps under its hold margin at the fast corner, round after round, though they had 42 to 59 ps of setup at the slow corner, and the closing check then stopped the stage.
     - moderate
     - Where the hold repair leaves a register below its margin, the routed hold session swaps it from SDFHx1 to SDFHx4 (RVT, same function and scan pins) and keeps the swap only where hold rises and setup keeps its margin (``flow/common/hold_flops.tcl``). The hold repair's only move there is a buffer, and the smallest one that the flow allows (BUFx2) takes 26.4 ps of setup at the slow corner for 12.0 ps of hold at the fast one (``runs/hold_buffer_probe.tcl`` on ``u_decoder_if.msg_data[83]`` of release 1.2's layout). With 29.6 ps of setup above the 12 ps margin and the repair's own allowance for the new wire, no buffer fits, while the larger flop gives 4.5 ps of hold for 0.1 ps of setup. That is the written reason for the swap.
     - the closing check of the top (``5_2_closing_*``) and the top's sign-off ``slack`` on the release build; run record "The top's shares between the tiles"
   * - S5
     - Release 1.3 builds the clock tree again and gates leaves with low coverage. A spare scan flop on a leaf beside the read control or the register block could end up behind a new gate (or on ``reg_clk``), where a later edit that uses it as a one-cycle pulse holds 0 while the gate is closed, and a metal-only edit cannot move a clock pin.
     - moderate
     - The two spare scan flops stay on an ungated ``clk`` leaf, named in the specification (section "Spare cells"). No new gate touches them.
     - the floorplan check (``make floorplan-final``: each spare flop's leaf, and a failure for a gate on its clock), seen to fail on ``tests/cases/floorplan_gated_spare.def``; scan shift simulation of the new base
   * - S6
     - At five search offsets each lane's window steps through five offset groups, one a marker period. A counter that stopped at lock and resumed at lock loss would move relock and deskew by up to four marker periods against release 1.2, and the sign-off bench, built at 25 offsets, would still pass. Gating output slot registers while a slot's valid is low changes port bits that the bench ignores.
     - serious
     - State kept for later keeps running, and only datapaths stop. The interface specification states where a port value is undefined. The release 1.2 and 1.3 RTL run in lockstep over every bench run, the review tests and the five-offset tests, comparing every output bit in every cycle.
     - ``make lockstep`` and ``make lockstep REVISION=eco``, recorded for the release build, and seen to fail on a one-cycle change (``make lockstep-selftest``)
   * - S7
     - Placement has ideal clocks and no hold repair, so clock network power, gating coverage and hold cells do not show there, and a new gate on registers fed by the advance loses the gated subtree's insertion delay from the loop's share after the tree is built.
     - moderate
     - Logic changes are judged at placement, clock gating and hold changes after the clock tree and the hold repair, with the flat advance loop timed.
     - run record "Release 1.3 trials" (power and closing slack after routing for each trial); ``make check-advance-loop`` on the release build
   * - S8
     - The edit uses 92 of its 100 gates. Gating the overrun flop with the write valid would need one more gate in each tile for the revision's early overrun, which brings the edit to 100, and a patch written against release 1.2's RTL might no longer apply.
     - moderate
     - The logic that the edit rewires (each buffer's overrun and write-valid flops, the advance flags and their forcing gates, ``sts_overrun``) is left out of the power changes. The ``eco/`` patches are applied to the new RTL, and the edit is made on the new base.
     - ``make check-eco`` and the two second-revision sign-off runs on the release build
   * - S9
     - The second revision's logic and clock power is 117.1 mW, so 10% lower is 105.4 mW, while the plan asked 104.8 mW of both revisions, so 105.2 mW met one reading and missed the other.
     - minor
     - The aim is 104.8 mW for the base and 105.4 mW for the second revision.
     - ``make power-breakdown`` of both revisions on the release build
   * - S10
     - Sign-off adds 4 mW to each macro's model power, so 128 mW of the 315.5 mW SRAM figure is the drop analysis's allowance on top of the model's 187.5 mW.
     - minor
     - The model's part and the allowance are reported apart, and neither is part of the aim.
     - ``make power-table`` (run record "Power at release 1.2"); the power table of the integration notes on the release build
   * - R39
     - Release 1.3's read mux took revision bit 1 on two pins of one gate. The floorplan's tie repair gave the second pin a tie cell of its own, the second revision re-tied only the first, and its top read the ID 0x54584300 in the workload run on the final netlist (scratch build int5).
     - serious
     - The revision tie cells and their nets are kept as they are through the tie repair (``flow/perak_txc/revision_ties.tcl``), so that each bit stays one net from one tie cell.
     - the second revision's bench and power runs on the final netlist (sign-off of ``perak_txc-eco``); run record "Release 1.3 trials"
   * - R40
     - A clock gate on the tile's setting registers, with an enable that compared the setting pins with their copies, changed ``adv_ready_out`` and ``rd_data`` against release 1.2 from cycle 1,181 of the tile run ``drift``, while the tile bench passed.
     - serious
     - The setting registers load in every cycle again; the deskew pointers' gates, which pass the same comparison, stay. Why the gate changed the ports was not traced.
     - ``make lockstep`` (both revisions, ``runs/lockstep_1_3.txt``)
   * - R41
     - State derived from MARKER_PERIOD did not follow a change of it. A candidate of the reset value kept its prediction for 111,400 cycles after MARKER_PERIOD = 1,700 was written; locked lanes armed at their old-period prediction after MARKER_PERIOD and REALIGN; a register reset across the lanes' markers left them locked and unflagged for 111,000 cycles; and the offset accumulator kept a drift of the reset value or of a half-finished reduction until the next start.
     - serious
     - A change of the period drops a candidate and restarts the search. A locked lane moves its next marker to the new period when that brings it earlier, and otherwise checks it where it is as a probe, carrying the difference to the next change; a failed probe drops the lock. The read control reduces the period from each change, arms only on a finished reduction and takes the drift at the arm.
     - ``test=period_candidate``, ``test=period_realign``, ``test=reset_reg_marker``, ``test=reset_reg_offset``, ``test=reset_reg_late``, the five-offset case of ``make test-period``
   * - R42
     - At 25 offsets the compare registers that loaded at a predicted marker held its shift, which the reduce stage added to a match of the unshifted window, so a lane that failed a check or a candidate on a marker 100 to 171 bits after the predicted word's start was predicted off and locked only at the third marker after it.
     - moderate
     - At 25 offsets a match's offset is its index alone. The specification states from which word the lane compares again.
     - ``test=relock_check``, ``test=relock_candidate``
   * - R43
     - The four-state simulation was called by no target of sign-off or CI, and its stimulus carried no markers, so no lane locked and every valid, sync and offset output stayed at its reset value.
     - moderate
     - The four-state check drives marked lanes to lock, alignment, a REALIGN and mapper traffic, with floors on what it sees, and ``make signoff`` and CI run it for both revisions.
     - ``make sim-xcheck``, ``sim-xcheck-eco``, ``sim-xcheck-selftest``
