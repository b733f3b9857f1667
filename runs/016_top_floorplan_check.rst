.. ===========================================================================
.. 016_top_floorplan_check.rst
.. Floorplan check of the placed and routed top
.. ===========================================================================

========================================
Run 016: Floorplan Check of the Top
========================================

1 Run
=====

The top's outline, slice rows, channels, pin edges, layers and SLVT share
are held to the specification's floorplan targets by
``scripts/check_top_floorplan.py``, run by ``make floorplan-check-top``. The
make target reads the placed DEF as it stands, or the DEF named by
``TOP_FLOORPLAN_DEF``, so it never starts a layout stage. The check reads
the DEF, flow/wdu_top/config.mk, the ASAP7 cell LEFs and the slice abstract
LEF under ``BLOCK_VIEWS``. It takes its LEF, settings and report code from
``scripts/check_floorplan.py``, which gained an SLVT share check of its own
for the slice.

The tolerances are one placement site (0.054 um) on the notch width, one
row (0.270 um) on the notch height and 1% on the 2:1 bounding box. A pin is
on an edge when one side of its shape lies on that edge and the shape lies
within the edge's length. SLVT cells are the masters that end in
``_ASAP7_75t_SL``, counted over the standard cells without taps, fillers and
decaps. The check exits with 1 on any failure and on any file, section or
statement that it cannot read.

The interface document gives each pixel stream 34 pins (valid, ready, sof,
eol and 30 RGB bits), so the eight streams have 272 pixel pins, which the
check takes from that list.

All runs were made at commit 9c21f46 with the working tree's flow scripts,
on copies of the DEFs, by
``make floorplan-check-top TOP_FLOORPLAN_DEF=...`` for the top. Each took
about 4 s on a placed DEF and 61 s (5.1 GB) on the routed one.

2 Results
=========

The DEFs that were checked are listed below. Every check passed on each.

========================= ================ ======= ============================
DEF                       sha256 (first 8) Checks  SLVT share
========================= ================ ======= ============================
Placed top of 20:46       aae93180         19/19   1,402 of 17,231 cells, 8.1%
Placed top of 20:51       3d1045b7         19/19   1,133 of 17,232 cells, 6.6%
Routed top of 20:52       c08d06ac         19/19   3,238 of 22,108 cells, 14.6%
Placed slice of 19:25     n/a              22/22   2,292 of 27,225 cells, 8.4%
========================= ================ ======= ============================

The SLVT counts of both placed tops and of the slice equal the slvt_pct of
their placement summaries, and the routed count was repeated by a count of
the DEF's components that left out its 4,214,555 fillers and 24,447 taps.
The routed top's signal wires lie on M1 to M7. The placed top of 20:51 gave
the following lines.

.. code-block:: text

   PASS  aspect                 bounding box 949.320 x 474.660 um, width/height 2.0000, target 2 within 1%
   PASS  notch width            332.262 um, 35.00% of the width, target 332.262 um (35%) within one site (0.054 um)
   PASS  notch height           213.840 um, 45.05% of the height, target 213.597 um (45%) within one row (0.27 um)
   PASS  row channel            11.880 um between the rows, target 0 (no overlap) to 12.0
   PASS  column channels        11.826, 11.826, 11.826, 11.826, 11.826, 11.826 um, upper row then lower, target 0 (no overlap) to 12.0
   PASS  pixel pins             272 pins, streams 0, 1, 2, 3 on the notch's vertical edge (x = 617.058 um), the others on its horizontal edge (y = 260.820 um)
   PASS  camera pins            104 cam* pins on the west edge
   PASS  south pins             254 other pins on the south edge
   PASS  power straps           VDD 211 on M8 and 90 on M9, VSS 211 on M8 and 90 on M9, target straps on M8 and M9
   PASS  SLVT share             1133 of 17232 standard cells, 6.6%, at most 25%
   Top floorplan: 19 of 19 checks passed

The notch is 0.243 um taller than 45% of the height, since the floorplan
snaps its corner down to a row, and this is within the one-row tolerance.

3 Bad Inputs
============

Each check was made to fail on a changed copy of the placed top of 20:46,
or of its settings, and every run exited with 1. The changes and the lines
that failed are listed below.

=========================================== =============================================
Change                                      Failed lines
=========================================== =============================================
DIEAREA made a rectangle                    outline, then "cannot check"
East edge moved out by 10 um                aspect (2.0211), notch width
Notch corner moved east by 0.1 um           notch width, pixel pins
Notch corner moved down by one row          notch height, pixel pins, pins inside die
u_slice7 removed                            slice count, both channels "not measured"
u_slice5 placed N                           slice orientations
u_slice3 moved east by 12 um                slices placed ("in the notch"), channels
u_slice6 made UNPLACED                      slice orientations, slices placed, channels
u_slice2 moved up by 1 um                   slice rows
u_slice1 and u_slice2 swapped               strip order, column channels
Upper row moved up by 1 um                  row channel (12.880 um)
u_slice1 moved east by 1 um                 column channels (12.826 um)
pix0_valid moved to the horizontal edge     pixel pins
cam0_valid moved to the south edge          camera pins
reg_ack moved to the west edge              south pins
scan_out[17] moved into the notch           south pins, pins inside die
clk pin moved to M8                         signal layers
VSS M9 straps removed                       power straps
3,000 top cells turned to SLVT              SLVT share (25.5%)
MAX_ROUTING_LAYER set to M8                 routing layers
DEF cut before END PINS                     "cannot check", no PINS section
DEF missing                                 "cannot check", no file
=========================================== =============================================

Some of the lines read as follows.

.. code-block:: text

   FAIL  column channels        12.826, 10.826, 11.826, 11.826, 11.826, 11.826 um, upper row then lower, target 0 (no overlap) to 12.0
   FAIL  pixel pins             1 misplaced of 272, such as pix0_valid on the notch horizontal edge
   FAIL  south pins             1 misplaced, such as reg_ack on the west edge
   FAIL  SLVT share             4402 of 17231 standard cells, 25.5%, at most 25%
   FAIL  routing layers         signals on M2 to M8, target within M2 to M7 with M7 on top

The slice's SLVT check failed in the same way on a copy of the placed slice
of 19:25 with 5,000 cells turned to SLVT, and its other 21 checks passed.

.. code-block:: text

   FAIL  SLVT share             7292 of 27225 standard cells, 26.8%, at most 25%
   Floorplan: 21 of 22 checks passed

4 Not Checked
=============

The slice check was run directly with the arguments of
``make floorplan-check``, since that target would first bring the slice's
layout stages up to date. ``make ci`` does not run the top check. The
check reads the die outline, not the core polygon, and it does not check
the margins, the slice halos, the order of the pixel pins, the span of the
camera pins or the position of the clock pin. The power check finds M8 and
M9 straps on each supply net and does not check their pitch, width or
vias. A signal via up to M8 without an M8 wire would not be seen. The SLVT
share counts cells, not area. Every pin of these DEFs is placed N, so the
turning of pin shapes in other orientations was not exercised.
