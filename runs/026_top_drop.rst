.. ===========================================================================
.. 026_top_drop.rst
.. Top static drop: dense M8 over the slices, fed to the pins by M7 pairs
.. ===========================================================================

==================================================
Run 026: Top Static Drop, Dense M8 and M7 Pairs
==================================================

1 Run
=====

Runs 024 and 025 left 2.92% of static drop on VSS at the top, against its
share of 2.5%, at the middle of slices 0 and 4 (VDD 2.41%). Run 024 named
the cause: over a slice only the M8 straps between the pin pairs, 1.8 um in
every 10.8 um for each net, carry the slice's current east-west from the
VSS pad columns, 25 um away, to the slice's middle line, and the M8 landings
of the stacks from M9 to the pins keep M8 out of the pin bands.

This variant takes those stacks out and feeds the pins from M8 through M7:

- M8 straps 1.62 um wide, VDD and VSS in turn every 2.7 um, 1.08 um apart,
  over the pin bands as well as between them: 1.62 um in every 5.4 um for
  each net, 1.8 times the width of before. The top's own M8 straps take the
  same pitch.
- M7 pairs, 0.6 um wide and 0.4 um apart as before, every two M9 pitches
  (12.888 um): 11 pairs over each slice, one either side of its middle line.
  Each strap joins every pin and M8 strap of its net over the slice.
- No stack from M9 to the slice pins. M9, the pads and their sources are
  unchanged (143 VDD and 138 VSS pads, 323 and 304 sources on M9).

The top was built by the whole top flow, floorplan to routing, on the
slice layout of the release run before it, in a scratch copy of commit
4e51447 with the grid change of commit 71662c5 (whose grid stage has the
same geometry; only its comments differ). It was judged with the drop check
alone, ``signoff run signoff/wdu_top.toml -j 3 --only ir --out
build/signoff/ir_m8``, on the routed top, in 1,893 seconds. The check draws
each slice at the 80.73 mW of its own run, so every drop figure here is an
estimate on the typical-only SRAM data.

2 Result
========

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1893 s
           fail pending/*: nothing fails under the pending row wdu_top:ir: remove the row
   drop/VDD  pass  1.855 % (at most 2.5), 13 mV at u_slice2 (385.047, 347.847)
   drop/VSS  pass  1.8881 % (at most 2.5), 13.2 mV at u_slice4 (75.735, 124.497)

Both rails are within the share. The check failed only on its pending item,
since signoff/pending still held the drop rows; commit 71662c5 removes them.

The drop at each slice's middle, from the check's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, is listed below against run 024's kept variant.

===== ============== ============== ============== ==============
Slice VDD, run 024   VSS, run 024   VDD, run 026   VSS, run 026
===== ============== ============== ============== ==============
0     1.69%          2.92%          1.55%          1.87%
1     1.87%          2.54%          1.62%          1.63%
2     2.41%          2.25%          1.85%          1.49%
3     2.29%          2.38%          1.79%          1.56%
4     1.64%          2.81%          1.49%          1.89%
5     1.82%          2.45%          1.56%          1.65%
6     2.40%          2.17%          1.81%          1.50%
7     2.28%          2.29%          1.73%          1.58%
===== ============== ============== ============== ==============

The worst cell outside the slices reads 1.24% on VDD and 1.77% on VSS
(1.84% and 2.36% in run 024). VSS at slices 0 and 4 gained most, 1.05 and
0.92 points, as the east-west M8 path was the cause named for them.

3 Layout
========

The routing stage left no router violation and no overflowed gcell, with
379,588 um of wire and 416,258 fill cells. Its own estimate of setup slack
at SS is +33.4 ps, with hold +12.3 ps at FF and +42.3 ps at SS (run 024's
kept variant: +16.5 ps and +10.5 ps). The eleven M7 pairs take 1.6 um of
every 12.888 um of the M7 tracks over a slice, and the top's north-south
wires over the slices still routed.

``runs/026_top_grid.png`` shows the supply shapes from M6 to M9 at slice
0's middle line, x 66 to 86 um and y 340 to 356 um (``make image-grid-top``):
the M9 pairs north-south, the M8 straps east-west over and between the
slice's M6 pin pairs, and the M7 pair either side of the middle.

.. image:: 026_top_grid.png

4 Deck Check of Clips
=====================

The deck's own run on the whole top takes about 96 minutes, so the new grid
was first checked on six clips of the top's GDS, cut with KLayout and run
through the kit's KLayout deck, and compared with the same clips of the
layout of commit 4e51447: slice 0's middle line and its west side, the gap
between slices 0 and 1, the top's rows below slice 0, slice 4's middle line
and the gap east of slice 3. Each clip is 14 to 22 um on a side. The upper
layers' markers that only the new clips hold are V7.W.1 (6), V7.M7.EN.1 (1),
V5.W.1 (2), M5.W.1 (1), and more V8.W.1 (176 against 114). Each lies in a
via or strap that the clip's edge cut through, as their narrow shapes show,
and none lies inside a clip. V7.M8.AUX.2 and V6.M7.AUX.2, which the sign-off
command does not judge, changed with the number of vias. The whole deck run
on the new grid is that of the release run.

5 Whole Run
===========

The release run 027, on commit 71662c5, built the same routed top (its DEF
has the same SHA-256, 3640cc7a...) and ran every check on it: the drop
figures above, setup +36.0 ps at SS and hold +12.2 ps at FF from the
sign-off command's slack check, and the same 990 M4.W.3 markers as before
from the whole deck, with no other judged rule.
