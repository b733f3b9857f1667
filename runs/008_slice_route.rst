.. ===========================================================================
.. 008_slice_route.rst
.. Slice routed clean after the column gap
.. ===========================================================================

========================================
Run 008: Slice Routed with a Column Gap
========================================

1 Run
=====

Run 007 left four M4 spacing violations between the two macros of each raw
column, which the macro stage had placed 0.024 um apart. The macro stage
now keeps a gap of RAW_COLUMN_GAP (0.48 um, ten M4 pitches) between them,
and the slice was rebuilt from placement to routing with
``make place-slice floorplan-check route-slice`` on the RTL of commit
58eb213. The floorplan check passed 21 of 21 checks on the new placement.

2 Results
=========

The figures of the run are listed below beside those of run 007. Setup is at
SS and hold at FF, on wires estimated from placement or from the global
routes. No extraction was run, and the macros' figures rest on their
typical-only view, so the timing is an estimate.

=============================== ================= =================
Figure                          Run 007           Run 008
=============================== ================= =================
Placed cells                    27,014            27,066
Placed setup WNS, ideal clocks  -4.5 ps           +14.8 ps
Mean register clock at SS       298.5 ps          315.7 ps
Register clock spread at SS     37.2 ps           39.5 ps
Hold buffers of the tree stage  1,661             1,663
Global route overflow           0                 0
Router violations               4                 0
Wire length                     246,353 um        250,154 um
Routed setup WNS at SS          +24.4 ps          +20.2 ps
Routed hold WNS at FF           +11.1 ps          +11.4 ps
=============================== ================= =================

The routed slice is written as the final database and DEF of the flow. The
mean register clock meets the insertion target of 300 ps within 30 ps, but
the spread of 39.5 ps is still over the 30 ps aimed at, as in run 007.

3 Not Checked
=============

Extraction, the sign-off run, the equivalence check of the routed netlist,
the GDS and the timing views from the tree were not run.

.. image:: 008_slice_route.png
   :width: 50%
