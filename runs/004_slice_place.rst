.. ===========================================================================
.. 004_slice_place.rst
.. Slice placement with the routing layers set
.. ===========================================================================

===================================
Run 004: Slice Placement, M2 to M6
===================================

1 Run
=====

The slice was rebuilt with ``make place-slice`` after the routing layers
became settings of flow/wdu_slice/config.mk (M2 to M6 for signals, M4 to M6
for clocks), which the floorplan check reads. The RTL was the working copy of
the same day, smaller than in run 002. The checks of ``make ci`` that follow
the slice layout were run on the result, with the early sign-off runs and the
floorplan check.

2 Results
=========

The figures of the run are listed below beside those of run 002. Timing is
setup at SS with the derates and 30 ps of uncertainty, with ideal clocks.

======================== ======================== ========================
Figure                   Run 002                  Run 004
======================== ======================== ========================
Synthesized cells        33,136                   25,419
Flops                    8,154                    6,506
Cell area (LEF)          5,068 um2                3,994 um2
Die                      147.690 x 220.590 um     142.830 x 213.300 um
Core                     145.530 x 218.430 um     140.670 x 211.140 um
Placed cells             35,643                   27,462
Setup WNS                -208.7 ps                -202.5 ps
Setup TNS                -699.3 ps                -513.8 ps
SLVT share (placed)      3.4%                     4.2%
Utilization              54.9%                    54.6%
Scan chains              2,038 to 2,039           1,626 to 1,627
======================== ======================== ========================

The core now matches the plan's 141 x 211 um, as the cells came to the
4,000 um2 planned.

3 Checks
========

The early sign-off run on the placed DEF passed every check that it runs::

  PASS  placement    2 of 2 items passed, 6 s
  PASS  exceptions   3 of 3 items passed, 103 s
  PASS  constrained  19 of 19 items passed, 103 s
  PASS  sdc          20 of 20 items passed, 103 s
  SIGNOFF PARTIAL wdu_slice (not signed off): 5 passed

The floorplan check passed 21 of 21 checks, among them the four macro
columns, their flips and pin sides, the keep-outs, the pin edges, the scan
chains (1,626 to 1,627 flops, spread 0.1%) and the routing layers.

The top, synthesized from the same working copy (13,274 cells of its own),
still fails the early sdc check on ``cfg_rst_n`` alone, as run 003 describes.

4 Worst Paths
=============

The reset feedthroughs of run 002 remain the three worst endpoints (-202.5,
-73.3 and -72.1 ps to ``pix_valid``, ``raw_ready`` and ``mesh_ready``). The
worst path between registers is -44.4 ps, from the request skid of the window
issue stage to its quotient register::

  Startpoint: u_raw_ring.u_window_assembler.u_issue.u_request_skid.out_data[52]$_DFFE_PP_
  Endpoint: u_raw_ring.u_window_assembler.u_issue.issue_quotient[6]$_DFFE_PP_
    -44.4   slack (VIOLATED)

5 Not Checked
=============

The equivalence check of this netlist, the clock tree, repair after the tree,
routing and the full sign-off were not run. Hold was reported with ideal
clocks only.

.. image:: 004_slice_place.png
   :width: 50%

The picture is written by ``make image-slice`` (flow/image.tcl) from the
placed DEF.
