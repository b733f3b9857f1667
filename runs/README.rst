.. ===========================================================================
.. README.rst
.. Table of synthesis and layout runs
.. ===========================================================================

====
Runs
====

1 Table of Runs
===============

Each run that decided something has a record in this folder. The runs are
listed below with their main figures. Timing is setup at SS with the 5%
derates and 30 ps of uncertainty, with ideal clocks after global placement.

===== ============================== =========== ================== ========= ========= ====== ====== ===============================
Run   Netlist                        Cells       Die (um)           WNS (ps)  TNS (ps)  SLVT   Util   Record
===== ============================== =========== ================== ========= ========= ====== ====== ===============================
001   Slice stand-in, 2,965 flops    10,163      131.112 x 195.750  +34.9     0         6.3%   53.7%  001_scratch_flow.rst
002   Slice RTL, first bodies        35,643      147.690 x 220.590  -208.7    -699.3    3.4%   54.9%  002_slice_first_place.rst
003   Top RTL, slices as boxes       13,238      no layout          n/a       n/a       1.3%   n/a    003_top_reset_constraints.rst
004   Slice RTL, M2 to M6 set        27,462      142.830 x 213.300  -202.5    -513.8    4.2%   54.6%  004_slice_place.rst
005   Slice RTL, 8 cache columns     26,842      142.722 x 213.030  +15.0     0.0       7.2%   54.6%  005_slice_place.rst
006   Top RTL, slices as views       19,627      948.240 x 474.120  -510.3    -7,379.5  14.3%  2.5%   006_top_place.rst
007   Slice RTL, routed, 4 DRC       30,366      142.830 x 213.300  +24.4     0.0       n/a    55.8%  007_slice_route.rst
008   Slice RTL, routed, clean       n/a         142.830 x 213.300  +20.2     0.0       n/a    n/a    008_slice_route.rst
009   Slice of run 008, sign-off     30,178      142.830 x 213.300  +39.3     0.0       n/a    55.5%  009_slice_signoff.rst
010   Slice RTL, routed, sign-off    30,028      142.830 x 213.300  +38.6     0.0       n/a    55.5%  010_slice_signoff.rst
011   Slice placed, scan shift       27,066      n/a                n/a       n/a       n/a    n/a    011_slice_scan_shift.rst
012   Slice RTL, mesh edge straps    30,090      142.830 x 213.300  +35.1     0.0       n/a    55.5%  012_slice_ir.rst
013   Top and slices, flat timing    261,340     n/a                +30.6     0.0       n/a    n/a    013_flat_timing.rst
014   Top placed, scan chains        n/a         n/a                n/a       n/a       n/a    n/a    014_chains.rst
015   Both levels, four-state reset  n/a         n/a                n/a       n/a       n/a    n/a    015_fourstate.rst
016   Top placed, floorplan check    n/a         n/a                n/a       n/a       n/a    n/a    016_top_floorplan_check.rst
017   Top RTL, routed, 0 DRC         20,280      949.320 x 474.660  -3.2      -3.2      14.5%  n/a    017_top_route.rst
018   Top of run 017, sign-off       20,280      949.320 x 474.660  +25.1     0.0       14.5%  n/a    018_top_signoff.rst
019   Top bench, camera stop runs    n/a         n/a                n/a       n/a       n/a    n/a    019_camstop.rst
020   Slice of run 012, parity ECO   30,285      142.830 x 213.300  +35.0     0.0       n/a    55.7%  020_slice_eco.rst
021   Top grids, drop check alone    n/a         949.320 x 474.660  n/a       n/a       n/a    n/a    021_top_grid.rst
022   Top RTL, routed, sign-off      21,447      949.320 x 474.660  +11.2     0.0       13.7%  n/a    022_top_signoff.rst
023   Top of run 022, ECO slices     21,447      949.320 x 474.660  +11.2     0.0       13.7%  n/a    023_top_eco.rst
024   Top grids, drop check alone    n/a         949.320 x 474.660  +19.2     0.0       n/a    n/a    024_top_drop.rst
025   Both levels, release run       21,566      949.320 x 474.660  +19.2     0.0       9.2%   n/a    025_release.rst
026   Top grid, dense M8, drop only  n/a         949.320 x 474.660  n/a       n/a       n/a    n/a    026_top_drop.rst
027   Both levels, release run       22,286      949.320 x 474.660  +36.0     0.0       7.7%   n/a    027_release.rst
028   Both levels, release 1.1       22,286      949.320 x 474.660  +36.0     0.0       7.7%   n/a    028_release.rst
029   Both levels, spares, flat miss n/a         949.320 x 474.660  n/a       n/a       n/a    n/a    030_release.rst
030   Both levels, release 1.2       22,074      949.320 x 474.660  +23.9     0.0       9.2%   n/a    030_release.rst
031   Top RTL of release 1.3, slack  n/a         949.320 x 474.660  +16.6     0.0       n/a    n/a    031_top_timing.rst
032   Both levels, slice drop miss   n/a         142.830 x 213.300  +27.9     0.0       n/a    n/a    032_slice_drop.rst
033   Both levels, ECO period        n/a         949.320 x 474.660  +50.8     0.0       n/a    n/a    033_eco_period.rst
034   Both levels, release 1.3       23,029      949.320 x 474.660  +30.2     0.0       8.7%   n/a    034_release.rst
035   Both levels, release 1.4       23,571      949.320 x 474.660  +31.9     0.0       8.1%   n/a    035_release.rst
===== ============================== =========== ================== ========= ========= ====== ====== ===============================

Cells are placed cells without taps, except for run 003, whose cells are the
top's synthesized cells. Utilization counts cells, taps and macros over the
core, and at the top the top's own cells over its rows outside the slices.
Runs 007 and 008 are timed with the clock tree built, on global route
estimates, and their cells leave out the fillers. Run 009 gives the figures
of the whole sign-off run on the layout of run 008, with extracted wires,
and run 010 those of its second whole run, on its own final layout.
Run 011 shifts the scan chains of a placed netlist in simulation and has no
layout figures. Run 012 gives the figures of its whole sign-off run. Runs
014 to 016 are runs of the project's own checks and run 019 a bench run, and
they have no layout figures.
Run 013 gives the flat figures at SS, with extracted wires, and its cells
count both levels. Run 018 gives the figures of the top's whole sign-off
run, with the slices by their views. Run 017 is timed with the slices by their views, on global route
estimates, and its cells leave out taps and fillers. Run 020 gives the
figures of the ECO's whole sign-off run, and runs 022 and 023 those of the
top's whole runs before and after the ECO, their cells without taps and
fill. Run 021 compares grids by the drop check alone and has no timing.
Run 024 compares grids by the drop check alone too; its timing is that of
the sign-off command's slack check alone on the variant that was kept.
Run 025 is the release run, a clean ``make signoff`` of both levels before
and after the ECO; its row gives the top's figures before the ECO, cells
without taps and fill, and its record those of the slices.
Run 026 judges a new top grid by the drop check alone; its record gives the
routing stage's own timing estimate.
Run 027 is the release run on the grid of run 026, a clean ``make signoff``
of both levels before and after the ECO; its row gives the top's figures
before the ECO, cells without taps and fill, and its record those of the
slices.
Run 028 is the release run of release 1.1, with the slice grid's M4
landings on the mesh macros redrawn, a clean ``make signoff`` of both
levels before and after the ECO; its row gives the top's figures before the
ECO, cells without taps and fill, and its record those of the slices and
the checks run alone before it.
Run 029 is a clean ``make signoff`` of release 1.2's first base, with
spare cells at both levels and the metal ECO of the top: all five
configurations gave SIGNOFF PASS, but flat timing missed hold at FF by up to
3.06 ps, so it is not a release. It has no record of its own; section 5 of
030_release.rst gives it, and its other figures are not listed.
Run 030 is the release run of release 1.2, a clean ``make signoff`` of five
configurations (the slice before and after the parity ECO, the top before
the ECOs, with the ECO slices, and after its metal-only ECO); its row gives
the top's figures before the ECOs, cells without taps and fill, and its
record those of the slices and of the metal ECO.

Run 031 laid out the release 1.3 RTL and ran the sign-off command's slack
check alone on the top; its row gives the figure of the layout as
committed. Runs 032 and 033 are release runs of release 1.3 that were
stopped, 032 on the slice's drop and 033 on the minimum period of the top
with the ECO slices; the row of 032 gives the slice's setup and that of 033
the top's, from their sign-off runs. Run 034 is the release run of
release 1.3, in which every configuration and own check passed. Its row
gives the top's sign-off setup, its routed cells without fill, decaps and
taps, and the SLVT share of its placed cells.

Run 035 is the release run of release 1.4, with the same columns. Every
configuration passed, and the top floorplan check passed once its planned
spare group count was raised to the 32 groups of the new top.

2 Pictures
==========

The pictures of placed layouts are written from the placed DEF by ``make
image-slice IMAGE=runs/NAME.png`` or ``make image-top``, and those of routed
layouts from the routed DEF by ``make image-route-slice`` and ``make
image-route-top``. ``012_slice_route.png`` and ``017_top_route.png`` show
the routed slice and top of earlier runs, ``022_top_route.png`` the
routed top of run 022, ``025_top_route.png`` that of run 025 and
``027_top_route.png`` that of run 027. ``026_top_grid.png`` is a close-up
of the top's supply grid at slice 0's middle line in run 026, whose routed
top is that of run 027, written by ``make image-grid-top``.
``028_slice_landing.png`` is a close-up of the slice grid's landings on
a mesh macro's supply pins in run 028, with M4, V4 and M5 alone, written
by ``make image-landing-slice``. The routed top of run 028 is that of run
027, and its picture is the same.
``030_spares_slice.png`` and ``030_spares_top.png`` show the routed
slice and the routed top of run 030, before the metal ECO, with each spare
group boxed, written by ``make image-spares
SPARE_IMAGE_PREFIX=runs/030_spares``.
``033_spares_slice.png`` and ``033_spares_top.png`` show the routed slice
and top of run 033 with each spare group boxed, and
``034_spares_slice.png`` and ``034_spares_top.png`` those of run 034.
``035_spares_slice.png`` and ``035_spares_top.png`` show those of run 035,
and the README shows the last.
``wdu_top_route.png`` is the README's earlier small picture
of run 027, at 0.8 um a pixel, and
``wdu_slice_place.png`` the placed slice of run 005.
