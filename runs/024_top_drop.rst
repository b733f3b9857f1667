.. ===========================================================================
.. 024_top_drop.rst
.. Top static drop: the east gap and the M7 straps at the slice middles
.. ===========================================================================

====================================================
Run 024: Top Static Drop, East Gap and Middle Straps
====================================================

1 Run
=====

Run 022 measured 2.90% of static drop on VDD and 5.11% on VSS at the top,
against its share of 2.5% (specification, section 15). Each change below was
built by the whole top flow, floorplan to routing, and judged with the drop
check alone, ``signoff run signoff/wdu_top.toml --only ir`` with its own
``--out``, on the routed top. The check draws each slice at the 80.73 mW of
its own run, so every figure here is an estimate on the typical-only SRAM
data. Each check took 21 to 25 minutes on three or four jobs.

The per-slice figures are the drop at the point where the check draws the
slice's current, the middle of its M6 supply pins. They were read from the
check's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``.

2 Variants
==========

=== ========================================================= ========= ========= ============================
No. Change                                                    VDD       VSS       Kept
=== ========================================================= ========= ========= ============================
0   Run 022 as routed                                         2.90%     5.11%     baseline
1   No rows in the east gap between slice 3 and the notch     2.90%     3.18%     yes (commit ae93edb)
2   As 1, M8 straps 1.98 um wide instead of 1.8               2.83%     3.26%     no: 4 V8 cut spacing
                                                                                  markers of the router
3   As 2, slice M6 pins drawn 0.576 um wide in a scratch LEF  2.83%     3.26%     no: the same figures
4   As 1, a pair of M7 straps down each slice's middle        2.41%     2.92%     yes
=== ========================================================= ========= ========= ============================

**Variant 1.** Beside the upper row, the core left a gap of 3.78 um between
slice 3's halo and the notch's vertical edge. Only the VDD strap of the last
M9 pair crosses it, and pdngen gave it no VSS strap on M8 ("Remaining
channel" in the grid stage's log of run 022). The cells there drew VSS along
their rails from the gap's north end. The floorplan stage now cuts the rows
in any such gap narrower than a pair of M9 straps, and the warning is gone.
The worst VSS point moved to the middle of slice 0.

**Variants 2 and 3.** Wider M8 straps gained 0.07% on VDD and lost 0.08% on
VSS, and left router markers. Pins twice as wide in the slice's LEF gave
figures equal to four digits, so the check does not take the pin's width
from the LEF. A slice rebuild with wider M6 straps, the next step named in
run 022, would therefore not move the top's figure. A scratch slice with
0.576 um straps was routed clean and passed its drop check, but its run was
stopped once variant 3 had given its figures.

**Variant 4.** In variant 1 the current of a pin reached its middle along
1.2 to 1.9 um of the thin pin from the nearest stacks: 2.36 mA on that piece
of the VDD pin at slice 6 (``ir/VDD.current.csv``). Each slice grid now
holds a pair of M7 straps, 0.6 um wide and 0.4 um apart, either side of the
slice's middle line. Each strap joins every pin and every M8 strap of its
net over the slice, so the current reaches the middle within 0.8 um.

3 Drop by Slice
===============

The drop at each slice's middle is listed below for variants 1 and 4.

===== =========== =========== =========== ===========
Slice VDD, var. 1 VSS, var. 1 VDD, var. 4 VSS, var. 4
===== =========== =========== =========== ===========
0     2.18%       3.18%       1.69%       2.92%
1     2.38%       2.80%       1.87%       2.54%
2     2.90%       2.51%       2.41%       2.25%
3     2.77%       2.64%       2.29%       2.38%
4     2.16%       3.08%       1.64%       2.81%
5     2.36%       2.72%       1.82%       2.45%
6     2.90%       2.45%       2.40%       2.17%
7     2.77%       2.57%       2.28%       2.29%
===== =========== =========== =========== ===========

The worst cell outside the slices reads 1.84% on VDD and 2.36% on VSS in
variant 4.

4 Cause of the VSS Miss
=======================

The VDD and VSS pads stand half a pitch apart on their 50 um grids
(section 15.2). The middle of slices 0 and 4 lies under a VDD pad column and
25 um from the nearest VSS pad columns, so their VDD figure is the best of
all slices and their VSS figure the worst. Over a slice only the M8 straps
in the bands between the pin pairs, 1.8 um every 10.8 um for each net, carry
that current east-west. They are kept out of the pin bands by the M8
landings of the stacks from the M9 straps to the pins.

The next step is denser M8 over the slices: M7 straps under every M9 pair
could take the place of those stacks, so that M8 straps may also run over
the pin bands. That changes the top's M7, which carries its signals over the
slices, and was not tried.

5 Deck Check of the M7 Straps
=============================

The deck's own run on the top takes about 96 minutes, so the M7 straps were
first checked on a 14 x 16 um clip around slice 6's middle, cut from the
top's GDS with and without them, by the kit's KLayout deck. The two clips
differed only in V6.M7.AUX.2 and V7.M8.AUX.2, rules that stock blocks break
too and that the sign-off command does not judge. The top's whole sign-off
run is recorded in run 025.

6 Timing
========

The M7 straps took some of the top's vertical tracks over the slices. The
routing stage's own estimate of setup slack at SS fell from +41.0 ps
(variant 1) to +16.5 ps, with hold at +10.5 ps at FF and no router
violation. The sign-off command's slack check alone (``--only
slack,electrical``) then gave setup +19.2 ps at SS and hold +11.5 ps at FF,
and every electrical item passed. Flat timing on that run's netlist and
parasitics (``make flat-timing`` with ``FLAT_TOP_RUN`` set to its folder)
gave setup +15.5 ps at SS, hold +29.8 ps at SS and +11.3 ps at FF, and the
slices' registers 1.6 ps ahead of the top's at SS, with 101 boundary hold
buffers (estimates). The whole runs are recorded in run 025.
