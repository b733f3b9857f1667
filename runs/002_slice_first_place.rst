.. ===========================================================================
.. 002_slice_first_place.rst
.. First placement of the slice RTL
.. ===========================================================================

==================================
Run 002: First Placement of Slice
==================================

1 Run
=====

The slice was synthesized from the RTL files that designs/wdu_slice.json
lists and taken through global placement with ``make place-slice``. The RTL
was a working copy of the first complete bodies, before any commit of them,
so the run shows where the layout stands and no more. All timing is at SS
with the 5% derates (10% on the macros), 30 ps of setup uncertainty and ideal
clocks.

2 Results
=========

The figures of the run are listed below.

======================== ===========================================
Figure                   Value
======================== ===========================================
Synthesized cells        33,136 (8,154 flops, 3 clock gates)
Synthesized area         16,260.9 um2 with the macros (11,440.1 um2)
Die                      147.690 x 220.590 um
Core                     145.530 x 218.430 um
Placed cells             35,643, and 5,494 taps and endcaps
Scan chains              2,038, 2,039, 2,038 and 2,039 flops
Setup WNS                -208.7 ps
Setup TNS                -699.3 ps
SLVT share               3.4% of the placed cells (7.5% after synthesis)
Utilization              54.9% of the core, macros and taps included
======================== ===========================================

The core follows from 5,068 um2 of cells and 11,440 um2 of macros at 52%,
with a height 1.5 times the width. It is 4.5 um wider and 7.4 um taller than
the plan's estimate, since the cells came out about a fifth larger than the
4,000 um2 planned.

The early sign-off run on the placed DEF passed lock, placement (taps),
exceptions, constrained and sdc in both modes::

  PASS  placement    2 of 2 items passed, 8 s
  PASS  constrained  19 of 19 items passed, 118 s
  PASS  sdc          20 of 20 items passed, 118 s
  SIGNOFF PARTIAL wdu_slice (not signed off): 5 passed

3 Worst Paths
=============

The three worst endpoints are combinational paths from the reset input to
output ports::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: pix_valid (output port clocked by clk)
    -208.7   slack (VIOLATED)
  Startpoint: rst_n (input port clocked by clk)
  Endpoint: raw_ready (output port clocked by clk)
    -87.6   slack (VIOLATED)

The slice RTL gates ``raw_ready``, ``mesh_ready``, ``pix_valid`` and the
pixel ready with ``rst_n``, so each of these outputs leaves a gate and not a
register. With 500 ps outside on each side, such a path has no time for
logic, and ``pix_valid`` also crosses the die from the south pins to the
north pins. The slice port contract registers every output, and the top
already gates its own ports with the asynchronous reset, so the fix belongs
in the RTL.

The worst register-to-register paths, at -43.3 ps, run from the window cache
into the demosaic gradient stage and through the bilinear blend. They are
before clock tree synthesis and repair.

4 Not Checked
=============

The clock tree, timing repair, routing and the full sign-off were not run.
Hold is reported with ideal clocks only. The equivalence check of the placed
netlist was not run in this session.

.. image:: 002_slice_first_place.png
   :width: 50%

The picture is written by ``make image-slice`` (flow/image.tcl) from the
placed DEF.
