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
eight ``wdu_slice`` instances. Its outline is an L whose north-east notch
holds the display-link controller (Warp-Demosaic Unit: Specification,
section 14.2). The ports, registers and port budgets are given in the
interface document (Warp-Demosaic Unit: Ports).

The outline figures of the routed layouts are listed below. Coordinates
count from the south-west corner of the die.

============= ============================= ==================================================
Figure        Value                         Source
============= ============================= ==================================================
Top die       949.320 x 474.660 um          Run 035, build/wdu_top/final/wdu_top.def
Top notch     332.262 x 213.840 um, from    Run 035, build/wdu_top/final/wdu_top.def
              (617.058, 260.820) to
              (949.320, 474.660)
Top area      0.380 mm2                     Run 035, the die less the notch
Slice die     142.830 x 213.300 um          Runs 012 to 035, build/wdu_slice_eco/final/wdu_slice.def
============= ============================= ==================================================

2 Hand-off Views
================

The hand-off views are built by ``make handoff`` into build/handoff/, one
folder for each level, from the routed databases in the folders that
``HANDOFF_SOURCE_wdu_slice`` and ``HANDOFF_SOURCE_wdu_top`` name, by default
the final folders of the parity ECO slice and of the top. They are
not kept in the repository. The views of each level are listed below, with L
the level's module name.

======== ================== =================================================================
View     Files              Content
======== ================== =================================================================
GDS      L.gds              The slice streamed from its routed DEF, and the top merged with
                            that slice layout
LEF      L.lef              Abstract with the pins and every layer in use blocked over the
                            die. The top's blockages follow its L, so the notch is free on
                            every layer, while its SIZE is the bounding box.
Liberty  L_slow.lib,        Timing model at SS, TT and FF, each written in a session of its
         L_typical.lib,     own from the func constraints without port drivers
         L_fast.lib
Netlist  L.v                Routed gate netlist without taps, fillers and decaps. The top's
                            netlist instantiates ``wdu_slice``.
SPEF     L_slow.spef,       Parasitics from the layout tool's extraction. The kit has one
         L_typical.spef,    set of extraction rules, so the three hold the same extraction.
         L_fast.spef
SDC      L_func_slow.sdc,   Constraints of the func and shift modes at SS and FF, which
         L_func_fast.sdc,   stand alone (section 5)
         L_shift_slow.sdc,
         L_shift_fast.sdc
======== ================== =================================================================

The top's folder also holds its pin order table (section 4), and
build/handoff/views.sha256 lists the SHA-256 sum of every view.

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

Each stream's ``pixK_ready`` follows its ``pixK_rgb[0]`` at position 33.
In the routed top the pins stand at a pitch of 0.128 um, on M6 along the
vertical edge from north to south and on M7 along the horizontal edge from
west to east. Every pin with its coordinates is listed in "Warp-Demosaic
Unit: Pixel Pin Order", which is generated from the routed DEF.

5 Port Budgets and Clock Latency
================================

5.1 Port budgets
----------------

Every port delay counts from the clock arrival at one register inside the
level, which the project's constraints choose nearest the mean arrival of
the level's registers. The hand-off SDCs keep the budgets and time each port
against a virtual copy of its clock, ``clk_virtual`` or ``cfg_clk_virtual``,
whose latency is that register's clock arrival, early and late, measured on
the routed database at the SDC's corner. The clock exceptions name each
virtual clock beside its clock, so that port paths keep their exceptions.

The budgets of the top are listed below in ps. Each is the input delay of
the group's inputs and the output delay of its outputs, and every minimum
delay is 0.

=================== ================================== ======== ======= =======
Group               Ports                              Clock    func    shift
=================== ================================== ======== ======= =======
Cameras             cam0_*, cam1_*                     clk      450     4000
Pixel streams       pix0_* to pix7_*                   clk      400     4000
Mesh responses      mesh_*                             clk      550     4000
Register port       reg_*                              cfg_clk  4500    4500
Scan chains 0 to 16 scan_en, scan_in[16:0],            clk      250     4000
                    scan_out[16:0]
Scan chain 17       scan_in[17], scan_out[17]          cfg_clk  250     4000
Configuration reset cfg_rst_n                          cfg_clk  4500    4000
Core reset          rst_n                              clk      0       4000
=================== ================================== ======== ======= =======

In func the core reset's delay counts from the edge of ``clk`` at the clock
pin, not from the virtual clock, and its paths are bounded by a maximum
delay of 1000 ps with no hold check.

The budgets of the slice are listed below in ps, every one against the
slice's ``clk`` and every minimum delay 0.

================================= ============================================ ======= =======
Group                             Ports                                        func    shift
================================= ============================================ ======= =======
Reset, raw beats and mesh points  rst_n, raw_*, mesh_*                         500     4000
Pixels                            pix_*                                        500     4000
Straps, control and status        ctl_*, sts_*                                 500     4000
Scan                              scan_*                                       500     4000
================================= ============================================ ======= =======

5.2 Clock latency
-----------------

The latency of each virtual clock is listed below in ps, with the mean and
range of the level's register clock arrivals, each midway between early and
late, the registers behind clock gates included. The registers of the
neighbouring logic that launch into or capture from the unit's ports must
see their clock with the latency of ``clk_virtual`` or ``cfg_clk_virtual``,
or their budget loses the difference. The figures come from the hand-off
views of the top database and the slice database (after the parity ECO)
of run 035, with the layout tool's extraction.

====== ======== ====== ============== ============== ============== ===================
Level  Clock    Corner Latency, early Latency, late  Register mean  Register range
====== ======== ====== ============== ============== ============== ===================
Top    clk      SS     614.5          708.3          661.4          619.5 to 681.9
Top    clk      FF     364.7          420.2          392.5          374.2 to 405.4
Top    cfg_clk  SS     161.3          187.5          174.4          173.2 to 175.3
Top    cfg_clk  FF     89.0           103.3          96.1           95.2 to 97.3
Slice  clk      SS     271.3          324.2          297.8          286.0 to 322.7
Slice  clk      FF     158.1          185.2          171.7          165.4 to 195.7
====== ======== ====== ============== ============== ============== ===================

With the parasitics of the sign-off command's extraction, the mean of the
top's registers on ``clk`` is 679.8 ps at SS and 408.8 ps at FF (flat timing
of the top with the ECO slices in run 035), 18.4 and 16.3 ps later than
above.

5.3 Slack with the hand-off constraints
---------------------------------------

Each hand-off SDC is read alone on its routed database and compared with the
project's constraints there. Both give the same slack within 1 ps between
registers, and at every port with the clock pessimism removal off. With
the removal on, the project's constraints may credit the clock path that a
port's register shares with their reference register, up to 50.7 ps at SS
(at ``pix4_rgb[18]``) and 45.4 ps at FF (at ``pix4_eol``), at the top. The
logic outside shares no such path, so the hand-off SDCs give none. The top's
worst slack in func, from the hand-off of run 035, is listed below in ps,
with the removal on. Hold at the ports is smaller by the hand-off SDCs,
since the credit reaches the worst port paths, and it stays positive.

=========== =============== =============== ===============
Check       Corner          Hand-off SDC    Project's
                                            constraints
=========== =============== =============== ===============
Setup       SS              +28.5           +28.5
Hold        SS              +47.9           +55.9
Hold        FF              +6.4            +18.7
=========== =============== =============== ===============

These slack figures take the slices by their views and the layout tool's
extraction (the sign-off command's extraction gives the top +31.9 ps of
setup at SS and +13.3 ps of hold at FF, with the slices before or after the
parity ECO), rest on the SRAMs' typical-only data and are estimates.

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
makes the watchdog abort its eye, and the other eye runs on. A camera's frame
period can shorten freely, but it must grow by less than WATCHDOG from one
frame to the next, since the watchdog takes a much later start for a skipped
frame (specification, section 10.4). The mesh source must deliver both
eyes' points of a mesh row before any point of the next row. It must number
the mesh frames as the specification gives (section 6): 0 for the first mesh
frame after a core reset and one more, modulo 4, for every later mesh frame,
whether or not the camera sends that frame. The display-link controller must
keep to the rules for the pixel readies in the interface document (section
6).

7 Registers
===========

The register map is given in the interface document (section 3). FRAME_ROWS
must be written only while both cameras and the mesh are idle, after a core
reset. A write after the first camera frame start is acknowledged and
ignored until the next core reset, and ID reads 0x5744_0101 (specification,
section 18). The reset value of WATCHDOG, 0x0010_0000 cycles, is about
1.05 ms at 1.0 GHz.
