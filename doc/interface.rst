.. ===========================================================================
.. interface.rst
.. Ports and registers of the warp-demosaic unit
.. ===========================================================================

=========================
Warp-Demosaic Unit: Ports
=========================

1 Top Ports
===========

Every data interface is valid/ready. A transfer happens at a rising edge of
``clk`` where valid and ready are both high. Valid, once high, stays high
with its data unchanged until the transfer. A core reset ends an offered
transfer, and while ``rst_n`` is low a source may withdraw it or change its
data.

The top ports of ``wdu_top`` are listed below. E is 0 or 1, K is 0 to 7.

================== ====== ======= ========================================================
Port               Dir    Width   Function
================== ====== ======= ========================================================
clk                in     1       Core clock, 1.0 GHz
rst_n              in     1       Core reset, asserted low asynchronously
cfg_clk            in     1       Configuration clock, 100 MHz, asynchronous to clk
cfg_rst_n          in     1       Configuration reset, asserted low asynchronously
camE_valid         in     1       Camera E beat valid
camE_ready         out    1       Camera E beat accepted
camE_data          in     48      Four samples, column 4b+s in bits 12s+11 to 12s
camE_sof           in     1       First beat of a frame (row 0, beat 0)
camE_eol           in     1       Last beat of a row (beat 959)
pixK_valid         out    1       Pixel valid
pixK_ready         in     1       Pixel accepted
pixK_rgb           out    30      {R, G, B}, ten bits each
pixK_sof           out    1       Pixel (0, 0) of a frame
pixK_eol           out    1       Last pixel of a row (u = 959)
mesh_valid         in     1       Mesh response valid
mesh_ready         out    1       Mesh response accepted
mesh_data          in     128     Two point slots, section 1.2
reg_req            in     1       Register request (cfg_clk)
reg_we             in     1       Write when high
reg_addr           in     16      Byte address
reg_wdata          in     32      Write data
reg_ack            out    1       Register acknowledge (cfg_clk)
reg_rdata          out    32      Read data, valid while reg_ack is high
scan_en            in     1       Scan shift enable
scan_in            in     18      Scan chain inputs
scan_out           out    18      Scan chain outputs, defined only while scan_en is high
================== ====== ======= ========================================================

Pixel stream K serves eye K div 4 and strip K mod 4. The RGB value, sof and
eol of a stream are defined only in a cycle in which its valid is high, and
they have no reset value.

1.1 Camera stream
-----------------

A camera frame is H rows of 960 beats. ``camE_sof`` is high on beat 0 of
row 0 and ``camE_eol`` on beat 959 of each row.

1.2 Mesh responses
------------------

``mesh_data`` holds two 64-bit point slots, slot s in bits 64s+63 to 64s.
The fields of a slot are given below.

======= ======== ========================================
Bits    Field    Meaning
======= ======== ========================================
63      valid    The slot holds a point
62      eye      Eye of the point
61:60   frame    Frame number, modulo 4
59:53   row      Mesh row, 0 to M-1
52:46   column   Mesh column, 0 to 120
45:23   x        Source column, signed, 10 fraction bits
22:0    y        Source row, signed, 10 fraction bits
======= ======== ========================================

Slot 0 is delivered before slot 1. Points arrive in mesh row order, both
eyes' points of one mesh row before any point of the next row.

1.3 Register port
-----------------

An access is a four-phase handshake on ``cfg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The unit
raises ``reg_ack`` with ``reg_rdata`` valid. The host then lowers ``reg_req``,
and the unit lowers ``reg_ack``. The host holds its signals until
``reg_ack`` falls.

2 Slice Ports
=============

The slice ports of ``wdu_slice`` are listed below. Every input is registered
inside the slice before use, and every output leaves a register. The slice
reset is synchronous, active low, and comes from the top's reset
synchronizer. The slice samples ``rst_n`` at a rising edge and is in reset
from the next edge on. From that edge until the edge that samples ``rst_n``
high again, ``raw_ready``, ``mesh_ready`` and ``pix_valid`` are low. A transfer
at the edge that first samples ``rst_n`` low is lost with the reset. The top
closes its own ports at once with the asynchronous reset.

================== ====== ======= ========================================================
Port               Dir    Width   Function
================== ====== ======= ========================================================
clk                in     1       Core clock
rst_n              in     1       Synchronous reset, active low
raw_valid          in     1       Raw beat valid
raw_ready          out    1       Raw beat accepted
raw_data           in     48      Four samples of the slice's raw strip
raw_sof            in     1       First beat of the frame that the slice receives
raw_eol            in     1       Last beat of a row that the slice receives
raw_frame          in     2       Camera frame number, valid with raw_sof
mesh_valid         in     1       Mesh point valid
mesh_ready         out    1       Mesh point accepted
mesh_data          in     60      {frame[1:0], row[6:0], column[4:0], x[22:0], y[22:0]}
pix_valid          out    1       Pixel valid
pix_ready          in     1       Pixel accepted
pix_rgb            out    30      {R, G, B}
pix_sof            out    1       Pixel (0, 0) of a frame
pix_eol            out    1       Last pixel of a row
ctl_strip          in     2       Strip strap, 0 to 3
ctl_frame_rows     in     12      H, from FRAME_ROWS
ctl_abort          in     1       Abort the frame, held for at least four cycles
sts_parity_error   out    1       One-cycle event, a word read with bad parity
sts_range_error    out    1       One-cycle event, a clamped position or window row
sts_row_done       out    1       One-cycle event, the last pixel of a row was sent
sts_frame_done     out    1       One-cycle event, the last pixel of a frame was sent
sts_busy           out    1       High from the start of a frame to its last pixel
scan_en            in     1       Scan shift enable
scan_in            in     4       Scan chain inputs
scan_out           out    4       Scan chain outputs, defined only while scan_en is high
================== ====== ======= ========================================================

The raw distributor sends a slice only the beats of its raw strip, in camera
order, with ``raw_sof`` on the first of them in a frame and ``raw_eol`` on the
last of them in each row. The first beat of a row is at the first valid raw
column of the strip.

The mesh distributor sends a slice only the points of its eye and its local
columns 0 to 30. A point on a strip boundary goes to both slices.

As at the top, ``pix_rgb``, ``pix_sof`` and ``pix_eol`` are defined only in a
cycle in which ``pix_valid`` is high, and they have no reset value.

3 Registers
===========

Registers are 32 bits wide at byte addresses. Reads of an unlisted address
return 0 and writes to it are ignored. Bits above the field that a register
lists read as 0 and are ignored on a write. Every access is acknowledged.

========= =============== ====== ============ =====================================================
Address   Name            Access Reset        Contents
========= =============== ====== ============ =====================================================
0x0000    ID              RO     0x5744_0101  Block identifier, [7:0] layout revision
0x0004    FRAME_ROWS      RW     3840         [11:0] H, rows per frame, writes ignored from the
                                              first camera frame start until a core reset
0x0008    WATCHDOG        RW     0x0010_0000  Cycles without progress before an abort, 0 disables
0x000C    STATUS          W1C    0            [7:0] parity error of slice K, [15:8] range error of
                                              slice K, [17:16] watchdog abort of eye E
0x0010    FRAMES_EYE0     RO     0            Frames finished by all four slices of eye 0
0x0014    FRAMES_EYE1     RO     0            Frames finished by all four slices of eye 1
0x0020+4K CYCLES_K        RO     0            Cycles of slice K's last frame, from the clk cycle
                                              in which the slice hands over its first pixel to
                                              that of its last, both included, at the slice's
                                              pixel port ahead of the top's output stage
========= =============== ====== ============ =====================================================

A write to FRAME_ROWS is ignored from the first camera frame start after a
core reset until the next core reset, and it is still acknowledged. A read
returns the height in use. The slices count their ring rows from FRAME_ROWS
at every frame, and this lock keeps a change between frames from leaving the
writer and the reader of a ring counting with different heights. To change
the height, software resets the core, writes FRAME_ROWS and reads it back
before the cameras and the mesh stream start (specification, section 18,
Frame Height Lock and Layout Revision).

The low byte of ID is the layout revision of the top. The ID that each
layout reads is given in the specification (section 18.1).

4 Port Timing
=============

The budgets of the top ports are listed below. Each figure is both the
input delay of the interface's inputs and the output delay of its outputs,
the ready included.

==================== ================ ======== ============ ========
Interface            Ports            Clock    Modes        Budget
==================== ================ ======== ============ ========
Camera 0 and 1       camE_*           clk      func         450 ps
Pixel outputs 0 to 7 pixK_*           clk      func         400 ps
Mesh responses       mesh_*           clk      func         550 ps
Register port        reg_*            cfg_clk  func, shift  4.5 ns
Scan chain 17        scan_in[17],     cfg_clk  shift        4.0 ns
                     scan_out[17]
Configuration reset  cfg_rst_n        cfg_clk  shift        4.0 ns
Every other port                      clk      shift        4.0 ns
==================== ================ ======== ============ ========

Every port delay counts from the mean clock arrival at the port registers,
the registers inside the unit that a port feeds or is fed from, and not from
the clock pin. The port registers see the clock 300 ps or more after the
clock pin at SS. Chip integration must therefore present the clock of the
neighbouring logic with the latency that the integration notes give.

5 Scan Chains
=============

Shift takes ``scan_en`` high with both clocks at 10 ns. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``, and the 18 chains are listed below, with s
and c from 0 to 3.

======= ======================================================================
Index   Chain
======= ======================================================================
4s + c  Chain c of slice s (upper row), then chain c of slice s + 4 (lower
        row), then 19 core flops of the top nearest ``scan_out[4s + c]``
16      The other core flops of the top
17      Configuration-clock flops of the top
======= ======================================================================

The top's core flops at the tail of chains 0 to 15 keep every core chain
within 10% of the others. The reset synchronizers are the only flops
outside the chains.

6 Pixel Outputs
===============

A pixel port sends the pixels of its stream in raster order, each one exactly
once and unchanged. With ``pixK_ready`` held high, a port can send a pixel in
every cycle and sustains the slice rate that the specification gives
(section 7). A port may insert idle cycles, with ``pixK_valid`` low, between
any two pixels of its stream, even while the unit already holds the next one.
In particular, the pixel after one that waited for ``pixK_ready`` can reach
the port a cycle after that one is taken. A display link must therefore not
count on a pixel in the cycle after it raises ``pixK_ready``, and the unit
promises no rate while a link stalls a port. Section 1 still applies to every
pixel, which stays at the port with its data until it is taken.

The four strips of an eye share one camera stream, so the camera can force
a strip whose source rows lie higher in the image to run up to 32 output
rows ahead of the others (specification, section 11.2). Apart from the
buffer limit below, no ``pixK_ready`` may depend on another pixel stream,
neither combinationally nor by waiting for its pixels. A display link that held a leading strip
back until a lagging one caught up would stop the shared camera, and the
lagging strip would never receive its rows.

A display link that joins the four strips of an eye line by line must
therefore buffer the lead, 32 output rows or 30,720 pixels of each strip.
Such a link may lower a strip's ready only while it holds 32 or more rows of
that strip that another strip of the eye has not yet completed.

7 Requests That Meet
====================

7.1 Data path
-------------

The outcomes where requests meet on one macro, ring row, stream or register
are listed below.

==== ======================== ==================================================
No.  Case                     Outcome
==== ======================== ==================================================
1    Read and write on one    The read takes the macro. The write waits in the
     macro in one cycle       packer, which buffers at least four words, and
                              goes in a later cycle in which no gather reads
                              that bank. Reads are never delayed.
2    Gather and writer on one They cannot overlap. The reader waits until a row
     ring row                 is completely written, and the writer never starts
                              a row above the cap of the row being read, so a
                              ring slot is never written while it is still
                              needed.
3    Mesh points for two eyes Delivered in arrival order. A point waits until
                              every slice that takes it is ready, so it also
                              holds back the later points of the other eye. Each
                              eye's watchdog pauses while the stream waits for
                              the other eye's slices.
4    Overlap beat for two     The beat leaves the camera only when both slices
     slices                   have taken it. Which slice takes it first is free.
5    Pixels of different      The streams are independent, and the order between
     streams                  them is free.
6    STATUS clear and a new   The event wins, and the bit stays set.
     event on one bit in one
     cycle
7    Register read and        The read returns the old or the new value, whole.
     counter update in one    Which one is free.
     cycle
==== ======================== ==================================================

7.2 Register accesses across a reset
------------------------------------

A reset ends when its pin rises. The outcomes of register accesses across
each reset are listed below.

==== ======================== ==================================================
No.  Case                     Outcome
==== ======================== ==================================================
8    rst_n asserted alone,    While the core is in reset, every access is
     access pending or new    acknowledged. A read returns 0, unless the core
                              had already read the register, in which case it
                              returns that value, whole. A write is dropped, and
                              all core registers hold their reset values after
                              the release. An access requested in reset and
                              acknowledged after the release has this outcome,
                              or is served normally once the crossing is up if
                              the release comes within a few cfg_clk cycles of
                              the request, and either is correct.
9    cfg_rst_n asserted       reg_ack falls at once and the access is abandoned.
     alone, access pending    A write may or may not have reached the core. The
                              crossing is cleared on both sides, and the core
                              runs on.
10   Access in the first      Served normally.
     cfg_clk cycle after
     either reset ends
==== ======================== ==================================================

The core's read-data hold register has no reset, so a completed read
returns a whole value, never a mix of two.

7.3 Frame height lock
---------------------

FRAME_ROWS is locked, and ignores writes, from the first camera frame start
after a core reset until the next core reset (specification, section 18,
Frame Height Lock and Layout Revision). The frame start is the ``clk`` cycle in which the
unit passes the beat with ``camE_sof`` on to its slices, and a write falls in
the ``clk`` cycle in which the core performs it. The outcomes where accesses
to FRAME_ROWS meet a frame start or a reset are listed below. They add the
lock to cases 8 to 10 and change none of them.

==== ======================== ==================================================
No.  Case                     Outcome
==== ======================== ==================================================
11   FRAME_ROWS write near    A write before the frame start, in its cycle, or
     the first camera frame   while neither camera has started takes effect, and
     start of either camera   the whole frame runs with the new height. A later
                              write is acknowledged and ignored. A write that is
                              acknowledged before the start beat is taken always
                              takes effect. Close to the frame start either
                              outcome is correct within the window of one
                              ``clk`` cycle that the specification gives at the
                              ports (section 18.2), and a read of FRAME_ROWS
                              shows which. Where the old or the new height is
                              32 or 64 and mesh rows have reached the slices,
                              the mesh stores can miss the end of the first mesh
                              frame, with the outcome given there.
12   Frame starts of both     The lock is set once, at the end of that cycle. A
     cameras in one cycle     write in that cycle takes effect, and a later one
                              is ignored.
13   FRAME_ROWS write while   Acknowledged and ignored. The lock covers both
     only one camera has      eyes, because both cameras' rows and all eight
     started                  slices use the one height.
14   FRAME_ROWS read          Returns the height in use, whole. Before the lock
                              it is the value of the last write, or 3840.
15   rst_n asserted alone     As case 8. The lock is cleared, and FRAME_ROWS
                              holds 3840 after the release.
16   cfg_rst_n asserted       As case 9. The lock and FRAME_ROWS are kept. A
     alone, FRAME_ROWS write  write that reaches the core while the lock is set
     pending                  is ignored, and one that reaches it while the
                              lock is clear takes effect.
17   FRAME_ROWS write in the  Served normally, as case 10. With the cameras
     first cfg_clk cycle      idle it takes effect, because no frame has
     after rst_n ends         started. With a camera running, or one that
                              starts at the release, the write meets the first
                              start beat as case 11 gives, once the crossing is
                              up again (specification, section 18.3). A read of
                              FRAME_ROWS shows the outcome.
18   FRAME_ROWS write in the  Served normally, as case 10. It is acknowledged
     first cfg_clk cycle      and ignored if a camera frame had started since
     after cfg_rst_n alone    the last core reset, and takes effect otherwise.
     ends
19   Watchdog abort or        The lock is kept. Only rst_n clears it.
     skipped camera frame
     after the lock is set
==== ======================== ==================================================
