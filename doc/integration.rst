.. ===========================================================================
.. integration.rst
.. Notes for chip integration of the unit
.. ===========================================================================

======================================
Warp-Demosaic Unit: Integration Notes
======================================

1 Unit
======

The unit is delivered as the hardened top ``wdu_top``, which contains its
eight ``wdu_slice`` instances. Its outline is an L of 950 x 475 um whose
north-east notch, 332.5 x 213.75 um, holds the display-link controller
(Warp-Demosaic Unit: Specification, section 14.2). The ports, registers and
port budgets are given in the interface document (Warp-Demosaic Unit:
Ports).

2 Hand-off Views
================

The Makefile builds the hand-off views from a clean checkout. They are
listed below and are not kept in the repository.

========= ====================================================================
View      Content
========= ====================================================================
GDS       Layout of the unit, the top merged with the eight slices
LEF       Outline, pins and routing blockages of the top
Liberty   Timing model of the top, one file for each corner (SS and FF)
Netlist   Routed Verilog netlists of the top and the slice
SPEF      Extracted parasitics of the top and the slice, for each corner
SDC       Constraints of the top for the func and shift modes
========= ====================================================================

3 Ports and Edges
=================

The top's port groups and the edges they are placed on are listed below.

============================== ============================ ======================
Group                          Ports                        Edge
============================== ============================ ======================
Core clock and reset           clk, rst_n                   South
Configuration clock and reset  cfg_clk, cfg_rst_n           South
Cameras                        cam0_*, cam1_*               West
Pixel streams 0 to 3           pix0_* to pix3_*             Notch, vertical edge
Pixel streams 4 to 7           pix4_* to pix7_*             Notch, horizontal edge
Mesh responses                 mesh_*                       South
Register port                  reg_*                        South
Scan                           scan_en, scan_in, scan_out   South
============================== ============================ ======================

The camera buses enter the channel between the two slice rows from the west
edge. The mesh and register pins lie on the south edge below the notch,
next to the mesh distributor and the register port, and the core clock pin
lies on the south edge below the middle of the slice rows.

4 Pixel Output Pin Order
========================

The notch edges carry the 264 pixel output pins, 33 for each stream. The
upper row's streams 0 to 3 leave on the notch's vertical edge and the lower
row's streams 4 to 7 on its horizontal edge. Each stream's ``pixK_ready``
input lies on the same edge as its outputs. The edges are listed below.

============ ======== ======== ======== =====
Notch edge   Facing   Streams  Outputs  Eye
============ ======== ======== ======== =====
Vertical     East     0 to 3   132      0
Horizontal   North    4 to 7   132      1
============ ======== ======== ======== =====

On each edge the outputs are ordered by stream, in increasing K, and within
a stream as listed below.

========= ==================================
Position  Output
========= ==================================
0         pixK_valid
1         pixK_sof
2         pixK_eol
3 to 32   pixK_rgb[29] to pixK_rgb[0]
========= ==================================

The placed order, with its direction along each edge and the pin
coordinates, is given by the top's pin script and by the pin list generated
from the routed layout.

5 Clock Latency
===============

Every port delay counts from the mean clock arrival at the unit's port
registers, which see ``clk`` 300 ps or more after the clock pin at SS. The
registers of the neighbouring logic that launch into or capture from the
unit's ports must therefore see their clock with the same latency, or their
budget loses the difference. The figures of the routed top of run 017, from
flat timing with extracted parasitics (run 013), are given below. The
top's sign-off clock check holds the registers on port paths near that
mean, so one figure serves every port group.

======== ===================== =====================
Corner   Mean register clock   Range of the top's
                               registers
======== ===================== =====================
SS       625.7 ps              601.9 to 635.8 ps
FF       372.2 ps              361.3 to 382.9 ps
======== ===================== =====================

These figures rest on the SRAMs' typical-only data and are estimates.

6 Resets, Scan and Streams
==========================

Each reset asserts asynchronously and may be asserted alone. It must be held
for at least four cycles of its clock, with the clock running. The outcome
of each reset is given in the specification (section 12), and that of a
register access across it in the interface document (section 7.2).

Scan shift takes ``scan_en`` high with both clocks at 10 ns. The 18 chains
are assigned to the scan ports as the interface document gives (section 5).
The reset synchronizers are not on a chain.

The two cameras are expected to be frame-synchronized. A camera that stops
makes the watchdog abort its eye, and the other eye runs on. The mesh
source must deliver both eyes' points of a mesh row before any point of the
next row. It must tag each mesh frame with the number of the camera frame
it belongs to, counted modulo 4 from 0 for the first camera frame after the
core reset (specification, sections 6 and 10.2). The display-link
controller must keep to the rules for the pixel readies in the interface
document (section 6).

7 Registers
===========

The register map is given in the interface document (section 3). FRAME_ROWS
must be written only while both cameras and the mesh are idle. The reset
value of WATCHDOG, 0x0010_0000 cycles, is about 1.05 ms at 1.0 GHz.
