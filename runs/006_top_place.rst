.. ===========================================================================
.. 006_top_place.rst
.. Top floorplan and placement with the slices as blocks
.. ===========================================================================

=====================================
Run 006: Top Floorplan and Placement
=====================================

1 Run
=====

The slice views were written from the placed slice of run 004's flow by
``make views-slice``: an abstract LEF (M1 to M6 blocked over the slice, the
M6 straps as supply pins) and one Liberty view each for SS, TT and FF, each
corner in a session of its own and from the constraints without the driving
cells. The placed slice has no clock tree yet, so the views carry ideal
clocks and no insertion delay.

The top was then laid out by ``make -o build/wdu_top/synth/wdu_top.v
place-top`` in four stages (floorplan, pins, grid, place) on four threads.
The ``-o`` kept the synthesized netlist of run 003's flow (13,274 cells, the
slices as black boxes), since the working copy's inputs to synthesis had
changed since it was made. The picture is written by ``make image-top``.

2 Floorplan
===========

Every size is derived from the slice abstract and the settings in
flow/wdu_top/config.mk. The height is the two slice rows, the channel and
the north and south margins, rounded up to the row pitch, and the width is
twice the height. The notch is cut from the north-east corner at 35% of the
width and 45% of the height. The die and the core are true L-shaped
polygons, which the placer, the pin placer and the grid builder accept, so
no blockage over the notch was needed.

The dimensions measured from the placed DEF are listed below.

=========================== ========================
Item                        Value
=========================== ========================
Bounding box                948.240 x 474.120 um
Notch                       331.884 x 213.570 um
Outline area                0.379 mm2
Row channel (upper/lower)   11.880 um
Column channels             11.934 um, all six
West margin                 4.320 um
Slices to notch edge        5.346 um
North and south margins     18.090 um
Top's free area (rows)      126,214 um2
=========================== ========================

Slices 0 to 3 stand in the upper row in R0 and slices 4 to 7 in the lower
row in MX, column K mod 4 from the west, so that all south (input) edges
face the row channel. Their origins lie on a 0.432 um grid, a multiple of
the site and of the M5 pitch, so the slice pins stay on the top's tracks.
The rows are cut around each slice with a 1.08 um halo, and the top's cells
lie only in the channels, the margins and the south-east region.

The pins are listed below by edge.

=============================== ================= ===================================
Pins                            Layer             Place
=============================== ================= ===================================
cam0_*, cam1_*                  M6                West edge, 24 um span on the channel
clk                             M7                South edge, below the rows' middle
rst_n                           M7                South edge, within 10 um of clk
cfg_*, mesh_*, reg_*, scan_*    M7                South edge below the notch
pix0_* to pix3_*                M6                Notch's vertical edge, from the top
pix4_* to pix7_*                M7                Notch's horizontal edge, from the west
=============================== ================= ===================================

Each stream's 34 pins stand together four tracks apart, in the order valid,
sof, eol, rgb[29] to rgb[0], ready. The placed order and coordinates are
written to build/wdu_top/place/pixel_pins.txt by flow/wdu_top/report.tcl.

The grid has M1 and M2 rails in the top's rows, M5 straps in the channels
and margins, and M8 and M9 straps (1.6 um at a 10.8 um pitch) over the whole
outline less the notch. M5 reaches M8 by stacks through M6 and M7. The
slices' M6 straps run east-west like M8, so they are joined where the M9
straps cross them, by stacks through M7 and M8. Every connection above M6
uses a cut pitch of 0.114 um. check_power_grid finds VDD and VSS connected.

Placement regions hold the named registers of each unit, found by instance
name. Their unnamed gates are free and follow by their connections.

================ ============================================ ===========
Region           Instances                                    Registers
================ ============================================ ===========
channel          u_raw_distributor*                           1,214
pixels_north     u_pixel_stage0 to 3                          268
pixels_south     u_pixel_stage4 to 7                          268
south_east       mesh distributor, frame sequencer, register  1,909
                 port and register file
================ ============================================ ===========

3 Results
=========

Global placement was timing-driven. It was followed by repair_design,
repair_timing with pins and logic cones kept, and detailed placement. The
figures are listed below beside the synthesized netlist. Timing is setup at
SS with the derates and 30 ps of uncertainty, ideal clocks, and the slices
timed through their SS view.

======================== ======================== ========================
Figure                   Synthesis                Run 006 placed
======================== ======================== ========================
Cells (no taps)          13,274                   19,627
Cell area                1,934 um2                2,492 um2
Tap and end cells        none                     24,420
Utilization (free area)  n/a                      2.5%
SLVT share               1.4%                     14.3%
Setup WNS                n/a                      -510.3 ps
Setup TNS                n/a                      -7,379.5 ps
Hold WNS (ideal)         n/a                      +14.3 ps
======================== ======================== ========================

Utilization here counts the top's cells and taps over the area of its rows,
that is the outline less the notch, the slices and their halos.
check_placement found no fault.

4 Worst Paths
=============

All 28 failing endpoints are port paths of two kinds. The scan ports stand
in the south-east, up to 800 um from the chains' ends in slices 0 and 4,
and in func they get 500 ps of the period::

  Startpoint: u_slice4 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: scan_out[0] (output port clocked by clk)
     261.7  261.7 v u_slice4/scan_out[0] (wdu_slice)
                980.3 v scan_out[0] (out)
    -510.3   slack (VIOLATED)

The core reset gates every output valid, and rst_n enters near the middle
of the south edge, 780 um from pix0_valid. Its bound of 1000 ps less the
400 ps output delay leaves 600 ps::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: pix0_valid (output port clocked by clk)
     147.7  885.8 v _13575_/Y (NOR2x1_ASAP7_75t_SL)
    -307.5   slack (VIOLATED)

The pixel valids of the lower row miss by 68 to 84 ps. The camera readies
meet (+13.5 and +47.8 ps), and no path between registers fails.

5 Checks
========

The early sign-off run, ``signoff run signoff/wdu_top.toml --early
build/wdu_top/place/wdu_top.def --out build/signoff/wdu_top.early_place``,
read the slice views and failed only on the configuration reset::

  PASS  placement    2 of 2 items passed, 22 s
  PASS  exceptions   3 of 3 items passed, 58 s
  PASS  constrained  19 of 19 items passed, 58 s
  FAIL  sdc          22 of 23 items passed, 59 s
          fail input_delay/func: cfg_rst_n: no [[timing.port]] gives input_ns
  SIGNOFF FAIL wdu_top (not signed off): 4 passed; failed: sdc

This is the finding of run 003. The sign-off configuration needs a
``[[timing.port]]`` entry that gives cfg_rst_n its input delay, or the
constraints a budget for it.

The checks of the new scripts were each seen to fail once on a bad input,
in a scratch copy: column channels of 14 um (the rows then pass the notch),
an unknown view corner, a pixel pin moved to the west edge, and a region
pattern that matches no instance.

6 Not Done
==========

The top's flops were not swapped for scan flops and no chain was stitched.
No clock tree, routing, IR drop analysis (M8 and M9 have no resistance in
the platform) or equivalence check was run. The slice views have ideal
clocks and no GDS, and the slice is not yet routed. The grid builder
dropped the M5 to M8 stacks of one VSS strap in the column channel between
slices 1 and 2 (PDN-0195), and set its own cut pitch on V6 (PDN-9520); the
grid was not checked against the design rules. The region registers were
checked in the picture only: the mesh distributor, frame sequencer and
register port lie in the north-west corner of their region, nearest the
channel, and some of their unfenced gates stand in the strip east of
slice 7.

.. image:: 006_top_place.png
   :width: 100%

The picture is written by ``make image-top`` (flow/wdu_top/image.tcl) from
the placed DEF.
