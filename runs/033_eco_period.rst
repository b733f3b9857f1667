.. ===========================================================================
.. 033_eco_period.rst
.. Second release run of release 1.3, stopped on the ECO slice's period
.. ===========================================================================

===========================================
Run 033: ECO Slice Period at the Top
===========================================

Run 033 was a clean ``make signoff SIGNOFF_JOBS=7 SIGNOFF_TOP_JOBS=14
SIGNOFF_RECORD=--record`` of commit 2acc74c, started at 09:21:26 from an
empty build folder, with the slice rows of run 032. Three of the four
configurations passed. The top with the ECO slices failed its slack check,
and the run was stopped during that top's run, before the own checks. Its
figures are not recorded.

1 Results
=========

The verdicts and the sign-off command's own timing figures are listed
below.

================ ============================ ============ ==========
Configuration    Verdict                      Setup, SS    Hold, FF
================ ============================ ============ ==========
wdu_slice        SIGNOFF PASS, 28 checks      +41.2 ps     +10.4 ps
wdu_slice_eco    SIGNOFF PASS, 29 checks      +5.5 ps      +10.5 ps
wdu_top          SIGNOFF PASS, 29 checks      +50.8 ps     +11.7 ps
wdu_top_eco      slack failed, run stopped    not finished not finished
================ ============================ ============ ==========

The slice drop was 0.35% on VDD and 0.37% on VSS, and the parity ECO
changed 0.668% of the slice's instances.

.. code-block:: text

   FAIL  slack  44 of 45 items passed
     fail min_period/func/SS: -0.004665 ns (at least 0), u_slice0/clk;
     8 of 8 endpoints miss

2 Cause and fix
===============

The ECO slice's worst path ran from the write packer's read pointer to the
beat skid, through no ECO cell, with +5.5 ps at SS, where the slice before
the ECO had +60.6 ps on the same endpoint. The ECO added loads to start nets
of that path, and its repair kept every start net whole, so it could not
buffer them. The ECO slice's timing view, written with the layout tool's
extraction, then gave the top a minimum period 4.7 ps over the 1 ns clock
at each slice clock pin.

The ECO's repair may now buffer the start nets that take new loads. Laid
out again on the same routed slice, the ECO added 206 cells, 42 of them
buffers, and the slice's slack check alone gave +42.0 ps of setup at SS and
+10.5 ps of hold at FF. No release run of all four configurations has
been made with the fix yet.

3 Not run
=========

The own checks of run 033 did not run: flat timing, scan shift, the chain
trace, the four-state runs, the floorplan checks and the ECO's count and
equivalence. Its slice clock insertion, 262.0 ps at SS against the target
of 300 ps within 30 ps, is listed in signoff/pending. The floorplan check
of the top placed from the same commit, run alone, found 2 cells 97.4 um
from a spare group against 90 um, also listed there. The pictures
033_spares_slice.png and 033_spares_top.png show both routed levels of this
run with the spare groups boxed.
