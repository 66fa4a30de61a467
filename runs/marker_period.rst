Marker period changes and the relock
====================================

State that the lane locks and the read control derive from ``MARKER_PERIOD`` did not follow a change of it, and a lane that failed a check or a candidate at 25 offsets relocked two markers late.
Both were mended in the RTL (commits 6cf90ec and 887a33d), the four-state check was given marked traffic and made part of ``make signoff`` and CI, and both levels were laid out again and signed off in both revisions from an empty build folder (build ``r26b``).

Causes and fixes
----------------

A candidate kept the prediction of the period under which it matched, so a candidate of the reset value (2,785,280 bits) stayed unconfirmed for one reset-value period after ``MARKER_PERIOD = 1,700`` was written, and at 25 offsets ``period_load`` had no effect at all.
A change of the period now drops a candidate and restarts the search.

A locked lane predicted each marker at the last one plus the period in force at that marker, and nothing revised a pending prediction.
After ``MARKER_PERIOD`` and REALIGN the arm set every slip at the old period's prediction, and a register reset that spanned the lanes' markers left each lock predicting 2,785,280 bits on while STATUS read aligned.
A first mend moved every pending prediction by each change (commit 6cf90ec).
It failed the new run ``reset_reg_marker``: the reset moved the next marker 2,785,280 bits on, that marker passed unchecked and unflagged while the block stayed aligned ("no sync on the word where the marker group starts"), and the lanes lost lock only at the write back.
The rule now in the RTL (887a33d) moves a pending marker only when the change brings it earlier, and otherwise checks it where it was predicted, as a probe, and carries the difference to the next change, so a period written back before the marker leaves the prediction exactly as it was.
A probe that fails its check drops the lock at once, which is what a REALIGN after a real change of the client's period needs, and an armed lane never sets its slip at a probe.

The read control reduced the live period to the drift ``d`` one bit a cycle and added whatever the reduction held to the offset of every group, so a group read during a reset, or during the reduction after a write, kept a wrong offset until the next start.
The reduction now restarts at each change of the period, the arm waits for it, and ``d`` is taken at the arm.
A change of the period while the block is aligned therefore changes the offsets only from the next start, which the interface now states.

At 25 offsets the compare registers that loaded at a predicted marker held its shift, and the reduce stage added that shift to a match of the unshifted window.
A relock after a failed check or candidate on a marker 100 to 171 bits after the predicted word's start was therefore predicted off.
At 25 offsets a match's offset is now its index alone.

The kept difference, its adders and the probe stages of the four lane locks, and the change of the period registered at the tile's setting pins, cost 1,912 cells after synthesis in each tile (15,219 against 13,307 in scratch build ``int5``), and the tile's placed cells rose from 18,479 to 20,518.

Tests
-----

Each new run fails on the RTL before the mends and passes after them (``make test-period``, four-state simulator, 55 s; the first line of each failure below).
They run outside sign-off's bench, whose design check takes at most 12 runs, and count in sign-off's coverage and mutants as an extra bench of the top.

=====================  ==============================================================================================
Run                    Before the mends
=====================  ==============================================================================================
``period_candidate``   LANE_LOCKED reads 0x00000000 after the second marker that followed the period write
``period_realign``     flow 0: codeword 0 of period 5 differs in 504 symbols on all 16 lanes
``reset_reg_marker``   flow 0: no sync on the word where the marker group starts at bit 5
``reset_reg_offset``   flow 0: first sync after a start has offset 4, not 0
``reset_reg_late``     EVENTS reads 0x00 without LOCK_LOST after a marker passed at the reset period
``relock_check``       LANE_LOCKED reads 0xfefdfbf7 after marker 7, lanes 0x01020408 were shifted
``relock_candidate``   LANE_LOCKED reads 0xfffdfbf7 after marker 4, lanes 0x00020408 were shifted
tile, five offsets     period 1700, phase 0: no lock by the bound of 7 periods (20 of 20 lanes)
=====================  ==============================================================================================

Checks that changed: the review bench's saturation run brings the decoder models' epoch numbers together before the alignment after the period is written back (commit 895ec04), since with the lanes' flags apart the two flows can see a different number of sync words.
No other existing check changed, and all twelve top runs, six tile runs, the review runs, the five-offset search and the four-state check pass on the mended RTL.

The four-state check now drives 32 marked lanes at ``N = 8`` with skew, valid gaps and a REALIGN, and sees 3,265 decoder words, 31 with sync, and 8,908 mapper blocks in 3,830 cycles with no unknown control output (both revisions); its self-test fails on an unknown gearbox valid.

Lockstep against release 1.2
----------------------------

``make lockstep`` and ``make lockstep REVISION=eco`` on the mended RTL (``runs/lockstep_period.txt``) show no differing bit in 22 of the 25 runs of the base and 21 of the 24 runs of the second revision.
The three that differ are the runs that write ``MARKER_PERIOD`` while the lanes are locked, and each first differs after that write: ``events`` and the review run ``saturation`` in ``dec_lane_offset{f}`` only (the drift now stays that of the arm), and ``realign`` from cycle 5,953, six cycles after ``realign_sweep`` writes a period of 1,020 bits, when most lanes' moved marker has already passed and they lose lock at once.

Layout
------

The layout of commit 6cf90ec (build ``r26``) stopped at the tile's closing check after three rounds, at fast hold +2.5 ps on ``u_lane_select.sel_data[67]`` from ``bus_in_data[192]``: the hold repair added no cell there, since the register's mux takes every lane's bus pin.
The tile's hold sessions now swap such a register to SDFHx4 as the top's do (tools commit b76d6c0); on ``r26`` six lane select registers were swapped and the closing check met both margins.

Build ``r26b`` was made in an empty folder from a clean clone of 887a33d (committed first as da5f86d, whose message was reworded afterwards with the tree unchanged; be58d1f was ca0dfa6 in the same way) (``make signoff-layouts NUM_CORES=8``, 02:00 to 02:38).
The commits after it up to be58d1f change benches, documents and the sign-off configuration only, and ``make signoff-layouts`` on be58d1f ran no layout stage (it copied the second revision's sources again, whose bench had changed).

=========================  ====================  ====================
Closing check              Tile                  Top
=========================  ====================  ====================
Slow corner setup          +11.5 ps (round 2)    +12.2 ps (round 1)
Fast corner hold           +6.8 ps               +6.9 ps
=========================  ====================  ====================

Sign-off of ``r26b``
--------------------

The four runs were made with ``--record`` from a checkout of be58d1f (base in the build's own clone, second revision in a second clone that links the same build folder), 02:41 to 04:27:

::

    SIGNOFF PASS txc_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS txc_tile-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS perak_txc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS perak_txc-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    PASS  mutants      2 of 2 items passed, 4177 s
            note: survivor 103 (control): rtl/txc_lane_lock.sv:366: u_tile_3.g_lock[3].u_lane_lock.window_new inverted in 'window_new && probe_age[3]'

``lock`` reads no locked copy from a build outside the project's checkout; ``signoff lock`` passes in the project itself.
Survivor 103 keeps one lane from dropping its lock at a failed probe. ``test=period_realign`` now bounds the alignment after the write and its failed attempts (commit fc97695) and fails with that lane's ``probe_ready`` forced to 0, and a mutants-only sign-off run of the top on commit c76c5cc (a clean clone, ``--only mutants``) caught it; only survivor 14, the SRAM read enable held high (design review R19), remains.

=================================  =========================  =========================
Figure                             Base                       Second revision
=================================  =========================  =========================
Tile setup / hold (sign-off)       +11.7 / +8.6 ps            +11.7 / +8.6 ps
Top setup / hold (sign-off)        +12.1 / +6.7 ps            +12.1 / +6.7 ps
Top flat setup / hold              +12.2 / +7.1 ps            +12.2 / +7.1 ps
Advance loop (flat, slow)          +104.0 ps                  +103.9 ps
Lane bus margin, setup / hold      +77.5 / +57.3 ps           +77.5 / +57.3 ps
Power, top workload                420.03 mW                  420.65 mW
Logic and clock                    104.49 mW                  105.07 mW
Static drop, tile / top            0.97% / 1.35%              0.97% / 1.35%
Placed cells, tile / top           20,518 / 46,408            20,518 / 46,408
=================================  =========================  =========================

The project's checks on ``r26b`` (``make checks``, ``check-ir-top``, ``check-eco``, ``check-clock-insertion``, ``power-breakdown``, ``check-lane-bus`` for both revisions, and ``make floorplan-final``) all pass except ``check-targets`` of the tile:

::

    MISSED starting utilization: 49.9% in the floorplan before placement, target 46%

The tile's outline is held by the die area goal of its limits (7,038 um2), so the row stands in ``signoff/pending``.

Not run: a release build with the release bars, and the period runs on the second revision's bench.
