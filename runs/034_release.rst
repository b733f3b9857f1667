.. ===========================================================================
.. 034_release.rst
.. Release run of release 1.3, every configuration and own check
.. ===========================================================================

==============================================
Run 034: Release 1.3
==============================================

Run 034 was a clean ``make signoff SIGNOFF_JOBS=5 SIGNOFF_TOP_JOBS=10
SIGNOFF_RECORD=--record`` of commit 0d8ff6a, from an empty build folder in
a clean clone, started at 13:14:19 and ended at 15:24:30 (130 min). All
four configurations gave SIGNOFF PASS, and every own check passed. The
release holds the slice and top RTL of commit 23a85bb, the parity ECO's
buffering of loaded start nets (5be2d33), and two flow changes that this
run was the first to lay out.

1 Changes
=========

Spare groups in narrow strips (559f861). In run 033 the top's tile between
the west edge and slice 4 held only the camera input buffers in the 4 um
strip beside the slice. The strip is narrower than a group, so the group
stood in the channel above the slice, 97.4 um from ``rebuffer405`` against
the 90 um limit. A group whose cells, placed one by one on the nearest free
sites, stand more than 10 um nearer its point than its nearest one-row span
is now placed so. Only that group of the top moved, to (2.3, 148.0), and
the slice's placement from the same netlist is byte-identical.

Slice clock insertion (0d8ff6a). The tree stage estimated 289.7 ps at SS
in run 033, and the routed tree clocked the port registers at 262.0 ps,
38 ps under the 300 ps target of specification section 16.1. The stage
now aims its estimate 28 ps over the target (``CTS_ROUTED_OFFSET``) and
adds two root buffers (estimate 314.4 ps). The routed port registers'
mean arrival at SS is now 296.2 ps (sign-off clock check), and the hand-off
gives every register within 286.0 to 322.7 ps, mean 297.8 ps.

2 Results
=========

The verdicts and the sign-off command's timing figures are listed below.
Every figure rests on the SRAMs' typical-only data and is an estimate.

================ ============================ ============ ==========
Configuration    Verdict                      Setup, SS    Hold, FF
================ ============================ ============ ==========
wdu_slice        SIGNOFF PASS, 28 checks      +30.1 ps     +10.6 ps
wdu_slice_eco    SIGNOFF PASS, 29 checks      +29.8 ps     +10.5 ps
wdu_top          SIGNOFF PASS, 29 checks      +30.2 ps     +15.8 ps
wdu_top_eco      SIGNOFF PASS, 29 checks      +30.2 ps     +15.8 ps
================ ============================ ============ ==========

The further figures of the run are listed below.

=================================== ==========================================
Figure                              Run 034
=================================== ==========================================
Slice logic cells, after the ECO    29,911 and 30,116 routed (no fill, decap or tap)
Top logic cells                     23,029 routed (no fill, decap or tap)
Parity ECO share                    0.681% (205 cells changed, limit 3%)
Slice drop, VDD and VSS             0.379%, 0.385%, the same after the ECO
Top drop, VDD and VSS               1.859%, 1.890%; 1.862%, 1.893% with the ECO slices
Power, slice and top                80.85 mW, 658.8 mW
Flat setup SS, hold SS, hold FF     +29.74, +35.73, +10.62 ps
Flat with the ECO slices            +29.52, +35.77, +10.30 ps
Register arrival, top less slices   -5.61 ps at SS, -5.37 ps at FF
Slice spares                        286 in 26 groups, worst cell 26.4 um (at most 40)
Top spares                          330 in 30 groups, worst cell 86.8 um (at most 90)
Mutants caught, slice               29 of 30 and 19 of 20
Mutants caught, top                 26 of 30 and 16 of 20
=================================== ==========================================

The own checks gave the lines below.

.. code-block:: text

   Floorplan: 27 of 27 checks passed
   Top floorplan: 24 of 24 checks passed
   Scan chains: PASS, 18 chains, 55780 of 55780 scan flops on them
   Scan shift: PASS, 18 chains
   FOURSTATE PASS wdu_top: 12 control outputs and every clock gate enable
   known on 45921 cycles from reset
   EQUIVALENCE PASS wdu_slice
   changed                 205  0.69% of the start instances, limit 3.00%
   ECO COUNT PASS

3 After the Run
===============

Commit 04aeb46 changes only the top bench and signoff/pending. It adds the
camstop variant ``next``, which catches the raw distributor's surviving
mutant of the run's draw. The function checks of that commit (``signoff
run --only design,bench,coverage,mutants``, 4 jobs) passed for wdu_top and
wdu_top_eco, each with 27 of 30 and 16 of 20 mutants caught from the same
draw as in run 034, 99.1% of lines and 98.4% of branches.
Survivor 9 is caught, and survivors 5, 12, 21, 91, 96, 97 and 102 remain,
each listed in signoff/pending. The layouts of run 034 do not depend on the
bench.

Three further cases of the mended faults came after the run, as top bench
runs outside the sign-off run list (``make bench-extra``, also part of
``make ci``). Each passes on release 1.3. Each failed on the RTL of release
1.2 (commit 4dd1575), in a Verilator build of the same bench, with the
lines below.

=============== ================================== ==============================================
Run             Case                               Release 1.2
=============== ================================== ==============================================
skip_watchdog   FRAME_ROWS 64, camera 1 skips      eye 1 aborted 64,683 cycles after its skipped
                frame 1, Vb 3,000, W 30,500        frame start, over D + L + W = 1,096 + 0 + 30,500
linkhold        FRAME_ROWS 32, both eyes' links    no stream sent 2 rows of camera frame 2 in
                held for 2W from row 22            117,440 cycles after the aborts
eyelead         FRAME_ROWS 160, vertical step 0.8, stream 0 pixel (0, 64) wrong, after a
                eye 1's source 32 rows lower       45,949-cycle pause
=============== ================================== ==============================================

On release 1.3 the skipped frame's abort came 31,683 cycles after its start
(D 1,096, W 30,500), and the settings of 2,000 with 29,500 and 4,000 with
31,500 passed as well. The case of a display link that joins lines with a
32-row buffer at FRAME_ROWS 192 was not run. A first model of such a link
never held a strip, since the strips did not lead by 32 rows with the lead
test's mesh, and the bench's raw row store (128 rows) cannot check frames
of 192 rows.

The hand-off views were built from the layouts of run 034 with ``make
handoff HANDOFF_TOP_RUN=034``, and every hand-off check passed. The pin order
was written again from the routed top (no pin moved).

The pictures 034_spares_slice.png and 034_spares_top.png show both routed
levels with the spare groups boxed.
