.. ===========================================================================
.. 035_release.rst
.. Release run of release 1.4, every configuration and own check
.. ===========================================================================

==============================================
Run 035: Release 1.4
==============================================

Run 035 was a clean ``make signoff SIGNOFF_JOBS=5 SIGNOFF_TOP_JOBS=10
SIGNOFF_RECORD=--record`` of commit bfa16c3, from an empty build folder in
a clean clone, started at 20:52:45 and ended at 23:19:09 (146 min). All
four configurations gave SIGNOFF PASS, and every own check passed but the
top floorplan check's spare group count, so the run exited with 2. The
release changes the top's frame sequencer alone. The slice's RTL and flow
are those of run 034, and its layouts came out byte-identical in every
figure that the sign-off command reports.

1 Changes
=========

A frame that both cameras skip. At FRAME_ROWS 64 a mesh frame fits in the
three mesh rows that a slice holds, so no mesh point waits between frames.
Release 1.3 counted busy slices between frames only while the eye's camera
was a frame behind the other, and a frame that both cameras skip moves
neither frame number. Neither eye was aborted, and both paired every later
camera frame with the mesh frame before its own.

The frame sequencer now keeps, for each eye, the cycles since its camera's
last frame start and the period between its last two starts with no abort
between them. Between frames, with the slices busy or full, the watchdog
also counts once the camera is more than the period plus WATCHDOG past its
last start, and a counted skip moves that start on by one period
(specification, section 10.4). Long blankings raise no abort, since each
start comes within one period of the one before. The change adds 1,199
cells to the top's synthesized netlist (13,653 in run 034, 14,852 now).

The top bench's camstop variant ``bothskip`` takes the case: both cameras
send every frame on a common period T = 61,440 + Vb except the skipped one,
and mesh frame f goes out whole at frame f's due cycle. The sign-off run
list skips frame 2 (``+skipped=2``). The runs below were made with the
simulator on commit 53b4886's bench.

============================== =============== ==========================================
Run                            RTL             Result
============================== =============== ==========================================
+skipped=2, W 24,000,          release 1.3     STATUS bit 16 not set by cycle 292,788,
Vb 36,000                                      when frame 3 was due, and every stream
                                               gives camera frame 3 with mesh frame 2
+skipped=2, W 24,000,          release 1.4     BENCH PASS, both eyes aborted by 47,764
Vb 36,000                                      cycles after frame 2 was due (2W 48,000)
+skipped=2, W 30,000,          release 1.4     BENCH PASS
Vb 52,000
+skipped=3, W 24,000,          release 1.4     BENCH PASS
Vb 26,000
+skipped=1, W 24,000,          both            BENCH FAIL, 35 errors, the listed miss of
Vb 36,000                                      ``make bench-misses``
============================== =============== ==========================================

The abort cycles are those at which the bench's STATUS poll first saw the
bit, so they are upper bounds. ``+skipped=1`` skips frame 1, the
first frame period after a core reset. Up to the cycle in which frame 2
starts, that input is the same as a camera whose first blanking lasts two
periods, with mesh frame 1 three rows ahead, which must raise no abort. The
only difference is whether mesh frame 2 arrives in the same cycle as the
camera's start or later. No period is known before a camera's second start,
so the case is not recovered, and section 6 lists it. The mend also brings
a new case that is not recovered: a period that grows by 2W - F or more
from one frame to the next is taken for a skip (section 6).

2 Results
=========

The verdicts and the sign-off command's timing figures are listed below.
Every figure rests on the SRAMs' typical-only data and is an estimate.

================ ============================ ============ ==========
Configuration    Verdict                      Setup, SS    Hold, FF
================ ============================ ============ ==========
wdu_slice        SIGNOFF PASS, 28 checks      +30.1 ps     +10.6 ps
wdu_slice_eco    SIGNOFF PASS, 29 checks      +29.8 ps     +10.5 ps
wdu_top          SIGNOFF PASS, 29 checks      +31.9 ps     +13.3 ps
wdu_top_eco      SIGNOFF PASS, 29 checks      +31.9 ps     +13.3 ps
================ ============================ ============ ==========

The further figures of the run are listed below.

=================================== ==========================================
Figure                              Run 035
=================================== ==========================================
Slice logic cells, after the ECO    29,911 and 30,116 routed (no fill, decap or tap)
Top logic cells                     14,852 synthesized, 23,571 placed
Parity ECO share                    0.69% (205 cells changed, limit 3%)
Slice drop, VDD and VSS             0.379%, 0.385%, the same after the ECO
Top drop, VDD and VSS               1.859%, 1.891%; 1.862%, 1.893% with the ECO slices
Power, slice and top                80.85 mW, 659.0 mW
Flat setup SS, hold SS, hold FF     +29.74, +35.73, +8.50 ps
Flat with the ECO slices            +29.52, +35.77, +8.99 ps
Register arrival, top less slices   -4.63 ps at SS, -1.20 ps at FF
Slice spares                        286 in 26 groups, worst cell 26.4 um (at most 40)
Top spares                          352 in 32 groups, worst cell 82.6 um (at most 90)
Mutants caught, slice               29 of 30 and 19 of 20
Mutants caught, top                 27 of 30 and 16 of 20
=================================== ==========================================

The own checks gave the lines below.

.. code-block:: text

   Floorplan: 27 of 27 checks passed
   FAIL  spare groups           32 groups, SPARE_GROUPS 30, group 30 not
         planned; group 31 not planned
   FAIL  spare mix              11 faults, such as AND2x2_ASAP7_75t_R 32 of 30
   Top floorplan: 22 of 24 checks passed
   Scan chains: PASS, 18 chains, 55982 of 55982 scan flops on them
   Scan shift: PASS, 18 chains
   FOURSTATE PASS wdu_top: 12 control outputs and every clock gate enable
   known on 45921 cycles from reset
   EQUIVALENCE PASS wdu_slice
   changed                 205  0.69% of the start instances, limit 3.00%
   ECO COUNT PASS

The top's 1,199 new cells filled two more tiles of the spare stage, which
made 32 groups. Only the floorplan check reads SPARE_GROUPS, which still
gave the 30 of run 034. Commit 53d112b sets it to 32. ``make
floorplan-check-top`` on run 035's placed top, read as it stands, then
gave the lines below.

.. code-block:: text

   PASS  spare groups           32 groups, SPARE_GROUPS 32
   PASS  spare mix              11 spares in order and a TIELOx1_ASAP7_75t_R
         in each group, 384 cells of 11 masters as planned
   PASS  spare distance         19057 cells, worst 82.6 um (output4447 from
         group 16), at most 90
   Top floorplan: 24 of 24 checks passed

Flat hold at FF fell from +10.62 ps in run 034 to +8.50 ps. The top's own
hold at FF fell from +15.8 to +13.3 ps, and its setup at SS rose from +30.2
to +31.9 ps.

3 Document Corrections
======================

Section 10.4 said that the count of an eye whose camera skips frame k
starts no later than D + L after the other camera's start of that frame.
It starts only once the eye's slices hold the first two rows of the next
mesh frame, and row 1 of both eyes (2 x 121 points) can still be due at the
later last pixel. The mesh distributor's lanes take a point every other
cycle, which gives 484 cycles, and a slice takes 47 more from its last
point of row 1 to its busy flag at the sequencer (46 of them measured, from
cycle 66,007 to 66,053). The new term M is 531 cycles, D is the later of
both eyes' figures, and the upper bound is 2W < T - D - L - M. A copy of
the top bench that prints the sequencer's abort start (not committed) gave
the delays below, at FRAME_ROWS 64 with Vb 3,000, camera 1 skipping frame 1
and the running eye's points first in each mesh row. Each is below M + 2.

============================== ======== ======= ==============================
Run                            W        D       Abort less start + D + W
============================== ======== ======= ==============================
Seeds 1 to 4, every ready high 20,000   1,096   4
                               to 24,000
Stream 0 slowed                22,000   6,598   271
Stream 0 slowed, late columns  22,000   6,598   381
Stream 3 slowed, late columns  22,000   7,258   210
Stream 4 slowed, late columns  22,000   6,834   156
============================== ======== ======= ==============================

Section 7 said that the first pixel at the top ports leaves within 20
cycles of the camera beat that completes its raw strip's last needed row.
When that beat is also an overlap beat of the next strip and the next
slice is already sending pixels, the fork waits until both lanes take it,
and the next slice's gathers can hold back its ring writes and so its raw
port. The same bench copy, with a worst-case mesh whose bands 1 and 2 step
1.25 rows and whose source rows rise by 2 rows a strip, gave 73 first
pixels at 20 cycles, 3 at 21, 1 at 22 and 3 at 23 over ten seeds. The
stock worst-case mesh gave 96 of 96 at 20. The section now gives up to 3
cycles more, as the most seen, and says that the figure is not derived for
every legal mesh.

4 After the Run
===============

The bench variant ``bothskip`` (53b4886) and the documents came after the
run, and the layouts do not depend on them. The function checks of commit
fc441c4 (``signoff run --only lock,design,bench,mutants,coverage``, 4 jobs)
passed for wdu_top and wdu_top_eco, with the bench's 15 and 16 runs, 27 of
30 and 16 of 20 mutants caught from the same draw as in run 034, 99.1% of
lines, and 98.3% and 98.1% of branches. The survivors are 5, 12 (13 in
wdu_top_eco), 21, 91, 96, 97 and 102, each listed in signoff/pending.

Commit 072e2a4 moves the bench's pairing check of bothskip and lastband
into one function, with the same messages. The top's run list (design and
bench, 15 of 15) and ``make bench-extra`` pass on it, and bothskip
``+skipped=2`` still fails on release 1.3's RTL with 35 errors. Its
mutants and coverage were not run again.

The hand-off views were built from the layouts of run 035 with ``make
handoff HANDOFF_TOP_RUN=035``, and every hand-off check passed. With the
removal of clock pessimism, the hand-off SDCs give the top's port hold at FF
+6.4 ps against the project's +18.7 ps, since the removal credit now
reaches the worst port paths. The pin order was written again from the
routed top, and no pin moved.

A second clean ``make signoff`` of commit 53d112b, in another clean clone,
was stopped during the top's sign-off, after both slices gave SIGNOFF PASS
(28 and 29 checks) and the top had passed its bench, power, gate-level,
drop and routing checks. Its routed DEFs of the slice, the ECO slice and the
top and its top GDS were byte-identical to run 035's (SHA-256 beginning
d529bb5d, 8202f03e, 507fcc1d and 96369022), so the raised spare count
changed no layout. Its top floorplan check did not run.

The pictures 035_spares_slice.png and 035_spares_top.png show both routed
levels with the spare groups boxed.

