.. ===========================================================================
.. specification.rst
.. Warp-demosaic unit specification
.. ===========================================================================

==================================
Warp-Demosaic Unit: Specification
==================================

1 Design
========

The warp-demosaic unit (WDU) turns two Bayer camera streams into eight RGB
pixel streams for a 3840 x 3840 panel per eye at 120 Hz. Every output pixel
takes its source position from a per-frame warp mesh, and RGB is demosaiced
at that fractional position directly from the raw sensor data. The unit is
built in ASAP7 at 1.0 GHz as two levels.

The levels are listed in the table below.

=========== ============= ========= ========================================
Level       Module        Instances Macros
=========== ============= ========= ========================================
Slice       ``wdu_slice`` 8         8 x fakeram_256x128, 3 x fakeram_32x46
Top         ``wdu_top``   1         none of its own
=========== ============= ========= ========================================

Slices 0 to 3 serve eye 0 (camera 0) and slices 4 to 7 serve eye 1
(camera 1). Within an eye, strip k (k = slice index mod 4) covers output
columns 960k to 960k+959. The ports, the registers and the outcomes of
requests that meet are specified in the interface document (Warp-Demosaic
Unit: Ports).

2 Coordinates and Frames
========================

2.1 Image and frame
-------------------

The raw image of a camera has 3840 columns (0 to 3839) and ``H`` rows, where
``H`` is the FRAME_ROWS register (a multiple of 32 from 32 to 3840, 3840 at
reset). The output frame of an eye has 3840 columns and the same ``H`` rows.
Output pixel (u, v) of strip k has the local column u (0 to 959), the eye
column 960k+u and the row v (0 to H-1). Pixels leave a slice in raster
order.

The raw image is RGGB Bayer. A sample at image row r and column c is red
where r and c are both even, blue where both are odd, and green otherwise.
Green on an even row is Gr and green on an odd row is Gb.

2.2 Positions
-------------

A source position is a pair (x, y) of signed 23-bit numbers with 10
fraction bits, in image columns and rows. The integer parts are
``x0 = x >>> 10`` and ``y0 = y >>> 10``. The blend fractions are the top five
fraction bits, ``fx = x[9:5]`` and ``fy = y[9:5]``.

3 Slice Function
================

3.1 Mesh interpolation
----------------------

The mesh of an eye has 121 columns and ``M = H/32 + 1`` rows of points. Point
(c, r) is the source position of output pixel (32c, 32r). Strip k uses mesh
columns 30k to 30k+30 as its local columns 0 to 30. Let P(c, r) be local
point c of mesh row r, with components X and Y.

For output pixel (u, v), let ``i = u >> 5``, ``a = u & 31``,
``j = v >> 5`` and ``b = v & 31``. The interpolation is exact in integers,
first down the mesh columns and then along the row:

.. code-block:: text

   CX(c) = X(c, j) * (32 - b) + X(c, j+1) * b           c = 0 .. 30
   SX    = CX(i) * (32 - a) + CX(i+1) * a
   x     = SX >>> 10                                      floor, no rounding

and alike for y with Y, CY and SY. Because the result is a floor of a convex
combination, the row bounds of section 3.2 hold for every pixel. A row of
output pixels starts only when mesh rows j and j+1 are both complete in the
mesh store (section 5), however late either arrives.

3.2 Row bounds
--------------

For output row v, ``lo = (min over c of CY(c)) >>> 15`` and
``hi = (max over c of CY(c)) >>> 15``, over all 31 local columns. Every pixel
of the row has ``lo <= y0 <= hi`` before clamping. The rows that the row
needs are ``lo-2`` to ``hi+3``, reflected into the image.

The oldest row needed by output row v is

.. code-block:: text

   oldest(v) = max(0, min(lo - 2, H - 4))

The term H-4 keeps the rows that reflection at the bottom edge reads
(row H+2 reads row H-4). oldest(v) never decreases within a frame on a legal
mesh. The write cap of row v is ``cap(v) = oldest(v) + 15``.

3.3 Clamping and range errors
-----------------------------

The legal column range of strip k is ``xmin = max(960k - 62, 0)`` to
``xmax = min(960k + 1020, 3839)`` in integer image columns. A position is
clamped as follows, and each clamp raises the range-error event of the slice.

=================================== ===========================================
Condition                           Clamped value
=================================== ===========================================
x < xmin * 1024                     x = xmin * 1024
x >= (xmax + 1) * 1024              x = (xmax + 1) * 1024 - 1
y < 0                               y = 0
y >= H * 1024                       y = H * 1024 - 1
=================================== ===========================================

After the position clamp, the six window rows y0-2 to y0+3 are reflected
(section 3.4). A reflected window row above ``cap(v)`` is replaced by
``cap(v)`` and raises the range-error event once for the pixel. A pixel raises
at most one range-error event.

3.4 Window and reflection
-------------------------

The window of a pixel is the 6 x 6 block of raw samples
``W[wr][wc] = raw(refl_H(y0 - 2 + wr), refl_3840(x0 - 2 + wc))``, with
``wr, wc = 0 .. 5`` and

.. code-block:: text

   refl_N(t) = -t              for t < 0
             = 2(N - 1) - t    for t > N - 1
             = t               otherwise

so row -1 reads row 1 and column 3841 reads column 3837. Reflection keeps
the Bayer colour and sets no status bit. Reflection is applied before the
cap clamp of section 3.3.

3.5 Edge-directed demosaic
--------------------------

The four raw sites around the sample are (x0 + dx, y0 + dy) with dx and dy
in {0, 1}. Site (dx, dy) has the 5 x 5 neighbourhood
``N(p, q) = W[2 + dy + q][2 + dx + p]``, p and q from -2 to 2, p along the
row. Its colour is that of image column x0+dx and row y0+dy. Each site gives
R, G and B at scale 8 (three fraction bits) as below. Divisions do not
occur: every value is an exact integer.

Green site (Gr or Gb):

.. code-block:: text

   G8 = 8 * N(0,0)
   H8 = 4 * (N(-1,0) + N(1,0))
   V8 = 4 * (N(0,-1) + N(0,1))
   Gr site: R8 = H8, B8 = V8          Gb site: B8 = H8, R8 = V8

Red or blue site, with C its own colour and D the diagonal one (blue at a
red site, red at a blue site):

.. code-block:: text

   C8  = 8 * N(0,0)
   gh  = |N(-1,0) - N(1,0)| + |2N(0,0) - N(-2,0) - N(2,0)|
   gv  = |N(0,-1) - N(0,1)| + |2N(0,0) - N(0,-2) - N(0,2)|
   Gh4 = 2(N(-1,0) + N(1,0)) + 2N(0,0) - N(-2,0) - N(2,0)
   Gv4 = 2(N(0,-1) + N(0,1)) + 2N(0,0) - N(0,-2) - N(0,2)
   G8  = 2 * Gh4            if gh < gv
       = 2 * Gv4            if gv < gh
       = Gh4 + Gv4          otherwise
   d1  = |N(-1,-1) - N(1,1)|
   d2  = |N(1,-1) - N(-1,1)|
   D8  = 4 * (N(-1,-1) + N(1,1))               if d1 < d2
       = 4 * (N(1,-1) + N(-1,1))               if d2 < d1
       = 2 * (N(-1,-1) + N(1,1) + N(1,-1) + N(-1,1))   otherwise

Every site value is then clamped to 0 .. 32760 (8 x 4095). Only G8 of a red
or blue site can leave that range.

3.6 Bilinear blend and output
-----------------------------

With S(dx, dy) one channel of site (dx, dy), each channel is blended as

.. code-block:: text

   T0  = S(0,0) * (32 - fx) + S(1,0) * fx
   T1  = S(0,1) * (32 - fx) + S(1,1) * fx
   V   = T0 * (32 - fy) + T1 * fy
   out = min(1023, (V + 16384) >> 15)

and the pixel is ``pix_rgb = {R, G, B}``, ten bits each. ``pix_sof`` marks
pixel (0, 0) of a frame and ``pix_eol`` marks every pixel with u = 959.

4 Raw Ring
==========

4.1 Raw strip and words
-----------------------

The raw strip of strip k is image columns 960k-64 to 960k+1023, its raw
columns 0 to 1087. Raw column t is image column 960k - 64 + t, so raw and
image columns have the same parity. Raw columns outside the image are never
written. The first and last valid raw columns follow from the strip strap.

====== ================ ================ ===============================
Strip  First raw column Last raw column  Image columns received
====== ================ ================ ===============================
0      64               1087             0 to 1023
1, 2   0                1087             960k-64 to 960k+1023
3      0                1023             2816 to 3839
====== ================ ================ ===============================

Word w (0 to 108) holds raw columns 10w to 10w+9, sample s of the word in
data bits 12s+11 to 12s. Word 108 holds eight columns. Samples that hold no
valid column are written as zero, so the partial words at the first and
last valid column have correct parity. Data bits 119 to 0 are the samples,
and bit 120+k is the even parity of data bits 15k+14 to 15k (the XOR of
those 15 bits). A word that holds no valid column is never written or read.

4.2 Ring
--------

Rows carry a 16-bit running index ``R = base + r``, where r is the row in
the frame and base grows by H at each frame, so that the rows of two frames
never alias. The ring holds 16 rows. Row R is kept in row bank ``R mod 4`` at
row slot ``(R >> 2) mod 4``. Each bank has an even-word macro and an
odd-word macro, and word w is at address ``{slot[1:0], w >> 1}`` of the
macro selected by ``w[0]``.

4.3 Flow control
----------------

The write packer accepts the first beat of row R only when R is at most the
cap of the output row that the reader is working on (``base + cap(v)``).
After the last output row of a frame, the cap is ``base + H + 15``, so the
rest of the frame and the first rows of the next frame may be written. A
row counts as written once its last word is in the macros.

The reader waits for rows up to ``min(max(hi, 0) + 3, H - 1, cap(v))`` of the
current frame to be written before it issues the first gather of row v. A
slice whose needed rows are resident therefore always finishes its output
row.

4.4 Gathers and the window cache
--------------------------------

A gather reads the six window rows of one pixel at two consecutive words
per row. The first macro cycle reads window rows 0 to 3 (four different
banks, or one row twice where reflection repeats it) and the second cycle
reads window rows 4 and 5. The bank scheduler drives the macro addresses
combinationally in the cycle a gather request arrives.

The window cache holds WINDOW_COLUMNS columns of the six window rows.
After reflection, a pixel needs the raw columns ``clo`` to ``chi`` (at most six
apart). The cache holds raw columns ``cb`` to ``ce - 1`` of the window rows of
one y0, where ``ce = min(cb + WINDOW_COLUMNS, 10w + 20, last valid column + 1)``
and ``w = min(cb div 10, wl - 1)`` is the first word of the gathered pair, with
``wl`` the last word that holds a valid column (108, or 102 in strip 3). A pixel
hits when the cache holds its y0 in the same output row and
``cb <= clo`` and ``chi < ce``. Otherwise it issues a gather with ``cb = clo``.
A hit costs no macro cycle. A gather takes two macro cycles, and reads are
never delayed by writes.

Every word that a gather reads is checked for parity. A mismatch raises the
parity-error event of the slice, once for each word. The read address
travels with each word to the check, and the write address is present at
the parity generator.

4.5 Writes
----------

A write goes to one macro in a cycle in which no gather reads that macro's
bank. A write that meets a read waits in the write packer, which buffers at
least four words. The camera stalls only when that buffer is full or the
next row is above the cap.

5 Mesh Store
============

Three fakeram_32x46 macros hold mesh rows. Mesh rows are counted by a
running index that continues across frames, and running mesh row n is kept
in macro ``n mod 3`` at address c (the local column), so that the rows of
two frames never share a macro while both are held. A point is 46 bits, ``{X, Y}``. The slice
accepts points while it holds fewer than three rows that are not yet
retired. A row is complete when all 31 of its points have arrived. Mesh row
j is retired when the reader finishes output row 32j + 31, and at the end
of a frame the last two rows are retired together. The interpolator tracks
which mesh row is the store's head, so output row 32j reads rows j and j+1
from their own slots whether row j-1 was retired before or after they
arrived.

Points arrive in row order. Points of one row may arrive in any column
order. A point carries its frame tag (two bits) and mesh row.

6 Frames, Abort and Resynchronization
=====================================

After reset or an abort, a slice discards raw beats until ``raw_sof`` and
mesh points until one of row 0. The raw distributor numbers the camera
frames of each eye (two bits, section 10.2) and gives the number with
``raw_sof``. The mesh producer gives the number of each mesh frame in the
frame field of its points (interface document, section 1.2). It must number
the first mesh frame after a core reset 0 and add one for every later mesh
frame, whether or not the camera sends that frame. A slice starts its first
frame when it holds a camera frame start and a mesh row 0 of the same
number. If the numbers differ, the older one is discarded (mesh newer when
``(mesh - camera) mod 4`` is 1 or 2) and the slice waits for the next start
of that stream. A slice that holds two mesh row 0 (FRAME_ROWS at 32)
compares the older, and a discarded mesh start takes every held mesh row
with it. Afterwards frames follow in order, and a mesh row whose frame tag
differs from the expected one is discarded.

An abort (``ctl_abort`` held for at least four cycles) acts on the slice as a
reset does, except that it leaves the status events alone. The watchdog of
the frame sequencer raises it for the four slices of an eye.

A camera that skips a frame leaves its eye waiting in that frame, because
synchronized slices take the camera frames in order. The watchdog then
aborts the eye, and the raw distributor counts the missing frame at that
abort if it finds the camera between frames and the eye done with every
camera frame that has started (section 10.2). With WATCHDOG within the
bounds of section 10.4 the abort comes before the camera's next frame
start. That frame therefore carries the number of the next mesh frame that
reaches the eye, and the eye resynchronizes by the rule above without a
core reset. An abort within a camera frame, or one that ends an output
frame after its camera's last row, ends that frame and leaves the numbering
alone.

The frames that an eye loses in each case are listed below. A lost frame
is a mesh frame of the eye that gives no output frame.

=========================== ===================================================
Case                        Frames lost by the eye
=========================== ===================================================
One skipped frame           1
n skipped frames in a row   n, with one counted abort for each
Stop within a frame         The stopped frame and each frame that the camera
                            misses before its next frame start. The first
                            abort finds the camera within the frame and is not
                            counted, and each later one is.
No start after a core reset Each mesh frame ahead of the camera's first frame
                            start, with one counted abort for each
Mesh ahead or behind        As above, while WATCHDOG is within the bounds of
                            section 10.4
Abort after the camera's    The frame that the abort ends. Such an abort
last row                    follows a pixel port that the display link stalls,
                            and it is not counted.
Abort in the last mesh band 1 more, since the slices may already hold row 0
                            of the next mesh frame, which the mesh distributor
                            then discards with the rest of that frame
                            (section 10.3)
Start just before an abort  1 more. A slice that takes the camera frame start
                            before the abort resets it loses the start, while
                            the slices whose start comes later keep theirs. A
                            second abort ends that frame. It finds the camera
                            between frames, since the first abort ended the
                            frame, and is counted, and the eye resynchronizes
                            at the next camera frame.
=========================== ===================================================

For a camera frame start taken within a few cycles of an abort, which of
these outcomes occurs is free, since it depends on the delays of the
distributor's lanes. The eye is in step with the numbering again by its
second camera frame after the abort.

The numbers are two bits wide and wrap. Each frame start and each counted
abort adds one modulo 4, so a camera that skips four or more frames still
carries the number of the mesh frame that it meets.

While the aborted eye waits, the other eye can be held on the shared mesh
stream for up to one watchdog period at each abort (section 10.3), and its
camera's ready can stay low for as long. The other eye loses no frame while
WATCHDOG is below 0.4 of a frame period, but the frame that it works on
finishes up to WATCHDOG cycles later than the 60% of section 9.3. At the
reset value of WATCHDOG that is 72.6% of a frame.

The cases that the rule does not recover, or recovers with the wrong pairing,
are listed below. Each would need a change that is not made: the slices
comparing the camera frame number at every ``raw_sof`` (a change of the
slices' frame matching), a mesh queue for each eye, or numbering from time.

========================== ========================= =============================
Case                       Result                    Recovery
========================== ========================= =============================
A counted abort after the  The skipped frame is not  None certain before a core
next camera frame start    counted. The eye either   reset. No STATUS bit but
(WATCHDOG above the upper  pairs each mesh frame     the abort bit shows it.
bound, both cameras        with the camera frame
stopping in their last     after its own, or
rows before a missed       discards every camera
frame, or a frame period   frame as older until an
that changes across the    abort finds its camera
skip)                      between frames.
A pause within a frame     The first abort ends the  None certain before a core
longer than WATCHDOG,      frame. If a mesh point    reset when the second abort
followed by the rest of    then waits on the eye, or is counted. The camera is
the frame                  the other camera's next   held for up to a frame period
                           frame start comes more    at each frame.
                           than WATCHDOG before this
                           camera's, a second abort
                           during the rest of the
                           frame is counted, and the
                           eye pairs each camera
                           frame with the mesh frame
                           after its own. Otherwise
                           the eye loses that frame
                           and resynchronizes.
Both cameras skipping      No abort, since neither   None certain before an abort
frame 1 after a core       camera is behind the      or a core reset.
reset, with no mesh point  other and neither has yet
waiting on either eye      given a frame period to
before their next frame    be late by. Each eye
start                      pairs every later camera
                           frame with the mesh frame
                           before its own.
A frame period that grows  The watchdog takes the    None certain before a core
by 2W - F or more from one late start for a skipped  reset in the first case. In
frame to the next, with    frame (section 10.4). A   the second the eye
the eye's slices holding   start 2W or more late is  resynchronizes at the next
the next mesh frame        found between frames and  camera frame.
                           counted, and the eye
                           pairs each later camera
                           frame with the mesh frame
                           after its own. An earlier
                           start is ended with its
                           frame, which is lost.
A frame start within a     The short frame is not    None certain before an abort
frame (a frame of fewer    detected, and the eye's   or a core reset. No abort is
than H rows)               output is not defined     raised while the eye makes
                           from that frame on.       progress.
A mesh producer that keeps The camera and mesh       Not certain. The eye starts
its numbering across a     numbers differ after the  only when an abort brings
core reset of the unit     reset.                    the numbers together.
FRAME_ROWS at 32           A skip abort can discard  When an abort finds the
                           two mesh frames while it  camera between frames.
                           counts one, and the eye
                           then discards camera
                           frames as older.
========================== ========================= =============================

7 Throughput and Latency
========================

A slice emits at most one pixel per cycle. It must sustain at least 0.75
pixel per cycle on the worst-case legal mesh, with the camera at one beat per
cycle and the pixel output always ready. The rate is timed over a band of 32
output rows after the first band of a frame (output rows 32 to 63 in the
testbenches), from the first pixel of the band's first row to the last pixel
of its last row. The first band includes the wait for the first camera rows,
and its rate is free.

From a position leaving the mesh interpolator to its RGB at ``pix_rgb``, a
slice takes at most 16 cycles when it waits for no row, macro cycle or
``pix_ready``. The top adds four cycles, one each in the raw distributor's
camera input stage, fork and lane stage and in the pixel output stage. At the
top ports a frame's first pixel leaves within 20 cycles of the camera beat
that completes the last row of its raw strip that it needs, with its mesh
rows held and every ready high. When that beat is also an overlap beat of
the next strip (section 10.2) and the next slice is already sending pixels,
the raw distributor forwards it only once both slices can take it. The next
slice's gathers can hold back its ring writes, and with them its raw port,
so the first pixel can leave up to 3 cycles later, 23 cycles after the
beat. The 3 cycles are the most seen on the worst-case legal meshes run at
FRAME_ROWS 192 and are not derived for every legal mesh.

8 Sizing Parameter
==================

WINDOW_COLUMNS is the depth of the window cache, 8 to 16 columns. It is set
in the package ``wdu_pkg`` to 8. The table below gives the figures that set
it. The rates come from the slice testbench's workload run on the
worst-case legal mesh, and the cell counts from synthesis at SS.

=============== ================ ============= ===============================
WINDOW_COLUMNS  Output FIFO      Slice cells   Sustained pixels per kcycle
=============== ================ ============= ===============================
12              32 entries       30,031        835
8               16 entries       25,076        817
=============== ================ ============= ===============================

At 8 columns the slice comes nearest the planned 26,000 cells and still
meets the rate of 750 pixels per kcycle. The rate is bound mostly by the
camera at one beat per cycle, so the deeper cache gains little. The output
FIFO (OUTPUT_DEPTH) must be a power of two and cover the 14-cycle round trip
from an issued position to the pixel handed over, so 16 entries lose no
rate.

9 Slice Units
=============

9.1 Pipeline
------------

A slice contains five units, listed below in data-flow order. A control
block keeps the frame state of section 6, and an output stage registers the
pixel port.

================== ============================================================
Unit               Function
================== ============================================================
Raw write packer   Packs the beats of the raw strip into ten-sample words with
                   parity and writes them into the raw ring under the cap of
                   section 4.3. It buffers at least four words.
Mesh interpolator  Keeps the mesh rows of section 5 and produces the clamped
                   source position, the row bounds and the cap of every output
                   pixel in raster order (sections 3.1 to 3.3).
Bank scheduler     Maps each gather onto the eight raw macros, drives their
                   addresses in the cycle the request arrives and fits waiting
                   writes into macro cycles that no gather uses.
Window assembler   Captures the read words, checks their parity, keeps the
                   window cache and presents the reflected 6 x 6 window
                   (sections 3.4 and 4.4).
Demosaic           Computes the four sites and blends them (sections 3.5 and
                   3.6).
================== ============================================================

9.2 Memories
------------

The raw ring holds 16 rows of the 1,088-column raw strip. A row is 109
words, so the ring holds 1,744 words of 128 bits, which is 6.8 macros of
256 words by capacity alone. The macro count is set by the gather instead.
A gather reads two consecutive words from each of four rows in one macro
cycle, which takes eight independently addressed macros, an even-word and an
odd-word macro for each of the four row banks. A bank keeps four rows, 220
words in its even macro and 216 in its odd macro, so eight 256x128 macros
hold the ring with 36 and 40 entries unused.

Three 32x46 macros hold one mesh row of 31 points each. Two rows are in use
and the third is loaded ahead.

9.3 Rate
--------

A strip has 960 x 3840 = 3,686,400 pixels. At the sustained rate of 0.75
pixel per cycle (section 7) it takes 4,915,200 cycles, 4.92 ms at 1.0 GHz. A
frame at 120 Hz lasts 8.33 ms, so a slice finishes its strip in 59% of a
frame, within the 60% that late-latched reprojection allows.

The camera does not limit that rate. It delivers a row of 960 beats in 960
cycles, and at the largest vertical step of 1.25 a slice consumes 1.25
camera rows per output row, 1,200 cycles for 960 pixels. That is 0.8 pixel
per cycle.

The window cache sets the read load. At a horizontal step s, one gather
serves its own pixel and the (WINDOW_COLUMNS - 6) / s pixels after it, and
it takes two macro cycles. With WINDOW_COLUMNS at 8 and s at 1.25, a gather
serves 2.6 pixels, so gathers take 0.77 macro cycles per pixel, plus the
gathers that a change of y0 forces. At the full camera rate the packer
writes two words in every five cycles, one into each macro of the bank
being filled. The slice testbench's workload run sustains 817 pixels per
kcycle on the worst-case legal mesh, which by this estimate keeps the
macros busy with gathers in 0.63 of the cycles. The reads therefore leave
room for the writes, and the rate stays bound by the camera.

10 Top Units
============

10.1 Units
----------

The top contains the four units below, the reset synchronizers and an
elastic output stage for each pixel stream.

================= =============================================================
Unit              Function
================= =============================================================
Raw distributor   Carries each camera's beats along its row of four slices in a
                  pipelined broadcast, copies overlap beats to both
                  neighbouring slices and numbers the camera frames.
Mesh distributor  Splits each mesh response into its points and delivers every
                  point to the one or two slices that use it.
Frame sequencer   Drives the slices' configuration, collects their status into
                  the registers and runs a watchdog for each eye.
Register port     Takes request-and-acknowledge accesses on cfg_clk and crosses
                  them into the core register file.
================= =============================================================

10.2 Raw distributor
--------------------

Strip k receives the camera beats that hold its raw columns, beats 240k - 16
to 240k + 255 within 0 to 959. Neighbouring strips share 32 beats (128
columns), as listed below.

====== ============ ============================
Strip  Beats        Shared with the next strip
====== ============ ============================
0      0 to 255     224 to 255
1      224 to 495   464 to 495
2      464 to 735   704 to 735
3      704 to 959   none
====== ============ ============================

A beat is taken from the camera when every slice that receives it can take
it, and every slice receives its beats once and in camera order. The
distributor adds the slice markers of the interface document (section 2) and
gives each slice the camera frame number of section 6 with ``raw_sof``.
After a core reset it drops the beats ahead of the first ``camE_sof``.

The distributor keeps a frame flag and a row count for each camera. The
camera is within a frame from the cycle in which the distributor forwards
the beat with ``camE_sof`` to the slices' lanes up to and including the beat
with ``camE_eol`` of row H - 1, where H is FRAME_ROWS. It is between frames
otherwise. A watchdog abort of the eye ends the frame in progress, so the
camera is between frames after it until its next ``camE_sof``. Beats after
the ``camE_eol`` of row H - 1 and before the next ``camE_sof`` reach the
slices, which drop them.

The distributor also counts the camera frames that have started and that
the eye has not yet finished, up to two. A frame is finished once all four
slices of the eye have reported its end (``sts_frame_done``, section 10.4),
and a watchdog abort of the eye ends every frame in progress. A frame start
that follows no pixel of the eye since its last finished frame or abort is
counted as the only started frame, since the slices then dropped any frame
started before it as older than their mesh frame (section 6).

The frame number advances by one at each ``camE_sof`` and at each watchdog
abort of the eye that finds the camera between frames with no started frame
unfinished. An abort that ends an output frame after its camera's last row
is therefore not counted. The number starts at 3 after a core reset, so a
camera that starts before any abort numbers its first frame 0. When an
abort and a forwarded frame start fall in the same cycle, the abort is
counted first, and the frame carries the number after the skipped one. A
frame start that the distributor forwards before the abort belongs to a
frame in progress, which the abort ends without a count. For a start beat
taken within a few cycles of an abort, which of these cases applies is free
(section 6).

10.3 Mesh distributor
---------------------

The mesh distributor delivers slot 0 of a response before slot 1 and skips a
slot whose valid bit is 0. A point of eye e and mesh column c goes to slice
4e + k for every strip k with 30k <= c <= 30k + 30, at local column
c - 30k, so columns 30, 60 and 90 go to two slices.

A point leaves when every slice that takes it is ready. Points leave in
arrival order, so a point that waits also holds back the points behind it,
of either eye.

After a watchdog abort, the distributor discards the eye's points up to the
first point of row 0 whose frame number differs from that of the last row-0
point that a slice of the eye took before the abort. Points that wait in
the eye's lanes at the abort are judged by the same rule, and no lane hands
a point to the eye's slices from the cycle in which the abort starts to the
cycle after it ends, so that the first row 0 after the abort reaches the
slices whole. That row belongs to the frame that the slices expected,
unless they already held row 0 of the next mesh frame, which happens only in
the last mesh band of a frame. The next mesh frame is then discarded as
well, and the eye loses one more frame (section 6).

The eye's watchdog also runs while the stream waits on the eye's own slices,
while the eye's camera is a frame behind the other camera, and while it is
late by its frame period (section 10.4). A camera that skips frames or stays
stopped is therefore aborted once for each mesh frame that reaches its eye,
and it holds back the other eye for at most one watchdog period at each
abort. Each of these aborts finds the camera between frames and advances its
frame number (section 10.2), except the first abort of a camera that stops
within a frame, which ends that frame. The slices then resynchronize by
frame number (section 6) at the camera's next frame.

10.4 Frame sequencer
--------------------

The frame sequencer sends FRAME_ROWS to every slice as ``ctl_frame_rows``,
and ``ctl_strip`` is tied to each slice's strip. The sticky STATUS bits
collect the slices' parity and range events and the watchdog aborts.
FRAMES_EYE0 and FRAMES_EYE1 count the frames that all four slices of an eye
finish, and CYCLES_K holds the length of slice K's last frame. A frame that
an abort ends is not counted. A slice that sends its last pixel before the
abort resets it still updates its CYCLES_K, but FRAMES_EYEn counts the
frame only if all four slices of the eye have sent theirs by the cycle in
which the abort starts.

Each eye has a watchdog counter, which sees the slices' status one cycle
late. A slice is busy (``sts_busy``) from the first coordinate of a frame
until that frame's last pixel leaves, and it takes the first coordinate of
its next frame as soon as it holds that frame's first two mesh rows, which
can be long before the camera frame starts. A slice is full while it takes no mesh
point. The counter counts a cycle in any of the cases below.

- A slice of the eye is busy while the raw distributor holds a started
  camera frame that the eye has not finished (section 10.2). This count
  pauses while a point waits for the other eye's slices and a slice of this
  eye is not full, so that a stall of the other eye is not charged to this
  one.
- The mesh distributor holds a point that waits for the eye's own slices.
- No started camera frame is unfinished, a slice of the eye is busy or every
  slice of the eye is full, and either the eye's frame number is one behind
  the other camera's or the eye's camera is late. The two cameras are
  frame-synchronized, so the first finds a frame that one camera skips or
  misses however long the vertical blanking is, and the second finds a frame
  that both cameras skip.

A camera is late once more than P + W cycles have passed since its last
frame start, where P is the time between its last two frame starts with no
abort of the eye between them and W is WATCHDOG. A counted skip moves that
start on by P, to the cycle in which the skipped start was due, so that each
further skipped frame is found again. An abort leaves P as it was. A frame
period can therefore shorten freely, and one that grows by less than 2W - F
from one frame to the next raises no abort. After a core reset the camera is
never late until it has given such a period. Until then a frame that both
cameras skip cannot be told from a first frame period of twice the length
with the mesh three rows ahead, which must raise no abort, so it is not
recovered (section 6).

Between frames of two running cameras the counter therefore runs only while
a mesh point waits, that is, when the mesh leads the camera by more than the
three rows that a slice holds, while one camera's frame start lags the
other's, and while a camera is late. The counter is cleared when a slice of
the eye sends a pixel or finishes a row, and during an abort. A camera that
never starts, skips a frame or stops therefore leads to an abort instead of
holding the shared mesh stream.

When the count reaches or exceeds a non-zero WATCHDOG value, the sequencer
starts an abort two cycles later. It holds ``ctl_abort`` of the eye's four
slices for 8 cycles and sets the eye's abort bit in STATUS. In the first of
those cycles it makes the mesh distributor discard the eye's points (section
10.3) and the raw distributor count a skipped frame if the camera is between
frames with no started frame unfinished (section 10.2). STATUS shows that an
eye was aborted, not how often.

The bounds of WATCHDOG (W) use the symbols below.

====== ========================================================================
Symbol Meaning
====== ========================================================================
T      Camera frame period, 8,333,333 cycles at 120 Hz
Vb     Vertical blanking, from the last beat of a camera frame to the next
       frame start
F      Longest time from a camera frame start to the eye's first pixel of
       that frame
D      Longest time from a camera frame start to the later of both eyes'
       last pixels of the frame before, 0 when both eyes always finish first
L      Longest lag of a mesh row behind the slices' need for it, 0 when the
       mesh always leads
M      Time in which the mesh distributor hands both eyes the next mesh
       frame's second rows and a slice starts that frame, 531 cycles
S      Longest lag of one camera's frame start behind the other's
====== ========================================================================

W must exceed S + F and L, so that a working eye is never aborted within a
frame, since the counter runs from the other camera's frame start to the
eye's first pixel and while a slice waits for a late mesh row. When the mesh
can lead the camera by more than three mesh rows at a frame start, W must
also exceed the longest time from the eye's last pixel of one frame to its
first pixel of the next, since the counter then runs over that time. That
time is Vb + F when the eye's last pixel follows its camera's last row, and
longer when a mesh with vertical steps below 1 ends the output frame
earlier. W must be less than the upper bound

.. code-block:: text

   2W < T - D - L - M

so that every counted abort comes before the camera's next frame start. The
counter of an eye whose camera skips frame k starts no later than D + L + M
after the other camera's start of that frame. It waits until the eye's
slices hold the first two rows of the next mesh frame. Row 0 goes into the
slices during the last band of a frame, so row 1 of both eyes, 2 x 121
points, can still be due at the later last pixel. They reach the eye only
after the running eye has taken its own, and the distributor hands a lane at
most one point every two cycles, so they take up to 484 cycles. A slice then
needs 47 more cycles to start the frame and show busy to the sequencer,
which makes M 531 cycles. The abort follows W later, or 2W later in two
cases: when the other eye skips the same frame with the mesh more than three
rows ahead and its abort is served first, and when the camera stopped in the
last row of the frame before and its first abort, which is not counted,
comes first.

When both cameras skip frame k, the counter of each eye starts P + W after
its camera's start of frame k - 1, or once its slices hold the first two
rows of mesh frame k if that is later, which is no later than D + L + M
after frame k was due. The abort follows W later, and the upper bound keeps
it ahead of the start of frame k + 1. Both aborts are counted, and frame
k + 1 pairs with mesh frame k + 1.

The reset value of WATCHDOG is 1,048,576 cycles, which meets the upper bound
for D + L below 6,235,650 cycles, 74.8% of T. Four aborts in sequence, when
both cameras stop in their last rows and then miss a frame, need 4W < T - D
- L - M, which the reset value meets for D + L below 4,138,498 cycles. The
reset value meets the lower bound when S + F and L are below it and the mesh
leads the camera by no more than three mesh rows at a frame start. With the
camera at one beat per cycle (section 9.3) the time between an eye's frames
is over 4.6 million cycles, beyond any WATCHDOG within the upper bound, so
the mesh must then lead by no more than three mesh rows. Values below the
lower bound, 1 to 3 included, are not supported. With WATCHDOG at 0 no abort
is raised, and a skipped frame is not recovered.

10.5 Register port
------------------

The register port takes the four-phase handshake of the interface document
(section 1.3) on ``cfg_clk``. The request crosses into the core through a
two-flop synchronizer, the core performs the access and leaves the read data
in its read-data hold register, and the acknowledge crosses back the same
way. The hold register is stable while the configuration side takes
``reg_rdata`` from it, and it has no reset, so a core reset cannot tear a
read. The outcomes of accesses across each reset are given in the interface
document (section 7).

11 Legal Meshes and Strip Lead
==============================

11.1 Legal meshes
-----------------

A mesh is legal when every rule below holds. A step is the difference of two
neighbouring mesh points divided by 32 (32,768 in the units of section 2.2).
A span is the number of rows from lo to hi of section 3.2, both included, for
any output row.

================ ==============================================================
Rule             Bound
================ ==============================================================
Horizontal step  X(c+1, r) - X(c, r) from 0.8 to 1.25 columns per output pixel
Vertical step    Y(c, r+1) - Y(c, r) from 0.8 to 1.25 rows per output row, at
                 every mesh column
Strip span       At most 9 rows within one strip
Eye span         At most 36 rows across the four strips of an eye (largest hi
                 less smallest lo, plus 1)
Positions        Every position of strip k inside the ranges of section 3.3, so
                 that no position is clamped
================ ==============================================================

On a legal mesh no range error occurs. The worst-case mesh for the rate of
section 7 lies on these bounds and is run without clamping.

11.2 Lead between strips
------------------------

The four strips of an eye share one camera stream, and a camera row is
written only when the packer of every strip that receives it may take it.
A strip whose source rows have smaller row numbers must therefore run ahead
in output rows. Take two strips A and B of an eye, with A's source rows the
higher in the image, and let B work on output row v. By the eye span,

.. code-block:: text

   hi_B(v) - lo_A(v) <= 36 - 1 = 35

B needs the rows up to hi_B(v) + 3 written. A's packer takes such a row only
when it is at most A's cap, which away from the image edges is
lo_A(v_A) - 2 + 15, where v_A is the row that A works on (section 3.2). B
therefore waits until

.. code-block:: text

   lo_A(v_A) >= hi_B(v) - 10

Since lo_A rises by at least 0.8 row per output row, A reaches that row
within

.. code-block:: text

   (35 - 10) / 0.8 = (36 - 11) / 0.8 = 31.25 output rows

The lead that the shared camera forces thus stays under 32 output rows. In
whole rows, A finishes at most the 32 rows v to v + 31 while B is still on
row v. B then holds mesh rows j = v >> 5 and j + 1 and can take j + 2 as its
third. A, on row v + 32 at most, needs mesh rows up to j + 2, so no strip
needs a fourth mesh row while another still holds its oldest, and the mesh
stream of section 5 cannot stop the eye.

A strip that is faster than the others can run further ahead. It then waits
at the mesh stream or at the cap of the lagging strip, whose rows are
already resident, so the lagging strip keeps running.

11.3 Consequence for the display link
-------------------------------------

The lead reaches the display link as it is. A link that joins the four
strips of an eye line by line with a few lines of buffer would hold the
pixel ready of the leading strip low. That strip would then stop, its cap
would stop the shared camera, and the lagging strip would never receive its
rows. The interface document (section 6) therefore requires that no pixel
ready depends on another stream, and it sets the buffer of a line-joining
link at 32 output rows, 30,720 pixels per strip.

12 Resets and Aborts
====================

12.1 Reset of one clock domain
------------------------------

Each clock has its own reset, which asserts asynchronously and is released
through a two-flop reset synchronizer in the top. Every other flop that has
a reset is reset synchronously. Either reset can be asserted alone, with the results
listed below.

========= ========================== ====================== ===================
Reset     Held in reset              Ports while asserted   After release
========= ========================== ====================== ===================
rst_n     All core state: the        camE_ready, mesh_ready Registers at their
          slices, the raw and mesh   and pixK_valid low.    reset values. Each
          distributors, the frame    Register accesses are  slice
          sequencer and the core     answered as the        resynchronizes by
          registers                  interface document     section 6.
                                     gives.
cfg_rst_n The configuration side of  reg_ack low            The core has run on
          the register port and the                         and its registers
          crossing on both sides                            keep their values.
========= ========================== ====================== ===================

No port accepts a transfer while the logic behind it is in reset. Every
ready and output valid is gated by its domain's reset as asserted
asynchronously, so no handshake completes at a clock edge from the moment
the reset is asserted, wherever that falls in the cycle, until its
synchronized release.

A reset must be held for at least four cycles of its clock, with the clock
running. Reset is ORed into the enable of every clock gate, so the flops
behind a closed gate see their synchronous reset.

12.2 Abort
----------

An abort acts on the four slices of one eye as a core reset does, except
that it leaves their status events alone (section 6). The other eye, the
distributors and the registers run on. The mesh distributor discards the
rest of the aborted eye's mesh frame (section 10.3), and the raw
distributor counts a skipped camera frame when the abort finds the camera
between frames (section 10.2). The slices of the eye then resynchronize by
frame number without a core reset.

The slices register ``ctl_abort`` and are held in reset from the second to
the ninth cycle after it rises, with their raw, mesh and pixel handshakes
closed. Beats and points already in the distributors' lanes wait and are
delivered afterwards, and the slices discard them until the next frame start
and mesh row 0. The eye's camera ready can fall for those cycles.

At the pixel outputs an aborted frame stops without a marker. Each strip of
the eye ends at the row that it had reached, which can differ by up to 32
rows between strips (section 11.2), and up to two pixels held in the top's
output stage still leave. The next pixel of the stream carries
``pixK_sof`` and starts the eye's next output frame. A display link must take
``pixK_sof`` as a frame start whatever came before it, and it can tell an
aborted frame by the abort bit in STATUS.

13 Clocks, Modes and Test
=========================

13.1 Clocks and modes
---------------------

The unit has two clocks, ``clk`` for the core and ``cfg_clk`` for the
configuration side of the register port. They are asynchronous to each
other, and the register port is the only crossing. The sign-off modes are
listed below.

====== ======= ======== ======== ==============================
Mode   clk     cfg_clk  scan_en  Use
====== ======= ======== ======== ==============================
func   1.0 ns  10 ns    0        Operation
shift  10 ns   10 ns    1        Scan shift
====== ======= ======== ======== ==============================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. The
corners are listed below, each with 5% OCV.

======= ======= ====== ==============================
Corner  Supply  Temp.  Checks
======= ======= ====== ==============================
SS      0.63 V  100 C  Setup and hold
FF      0.77 V  0 C    Hold
======= ======= ====== ==============================

13.2 Clock gates
----------------

Each slice has three clock gates, for the window cache, the demosaic
pipeline and the mesh interpolator, which close when their unit is idle. A
gate is an integrated clock-gating cell behind the wrapper
``wdu_clock_gate``. Its test enable is ``scan_en``, so every gate is open
during shift, and reset is ORed into its enable (section 12.1).

13.3 Scan
---------

Every flop except the reset synchronizers is a scan flop on a chain. A slice
has four chains. The top joins each chain of an upper-row slice to the same
chain of the lower-row slice that faces it across the channel, so the eight
slices form 16 chains, and each takes 19 of the top's own core flops at its
tail, so that the top's other core flops form one more chain of about the
same length. The top's ``cfg_clk`` flops form a short chain of their own,
so that no chain shifts across the two clocks. The 18 chains use the 18 scan ports as the interface
document gives (section 5). The core chains are balanced within 10%, and the
configuration chain is outside that rule.

14 Floorplan
============

14.1 Slice
----------

The slice core is sized from a starting utilization of 52% and a height 1.5
times its width. The cell area is the planning estimate until the first
synthesis gives the figure, and the macro areas are those of the macro
views. The figures below are those of the floorplan of run 005, whose cell
area is the synthesized netlist's by the cells' LEF sizes.

==================================== ==================
Item                                 Value
==================================== ==================
Raw macros, 8 x 16.72 x 84.00 um     11,236 um2
Mesh macros, 3 x 6.08 x 11.20 um     204 um2
Cells, 25,076 (synthesis)            3,968 um2
Core area, 15,408 um2 / 0.52         29,640 um2
Core, width x 1.5 width              140.6 x 210.9 um
==================================== ==================

The raw macros stand upright in four columns of two. Two columns stand
against each side edge. The inner columns face their pins toward a central
logic region, and the outer columns face their pins toward the backs of the
inner columns across a pin channel of about 10 um. The rows of each pin
channel hold the outer macros' capture registers and input hold buffers, and
the outer macros' wires cross the inner macros on M5 and M6, which the
macros leave free. Across the 141 um core, the four columns (66.9 um) and
the two pin channels (20 um) leave about 54 um for the central region.

In each column the lower macro is flipped about the x axis, so that the
read-data pins of both macros lie near mid-height. The capture registers and
the window cache sit there, between the columns. A column is 168 um tall,
which leaves about 43 um of the core height for the south band and the
output stage.

Data flows from south to north. The south band holds the raw and mesh
inputs, the write packer, the three mesh macros and the mesh interpolator.
The address pins sit at the north and south ends of each column, about
160 um apart, so the gather request register is copied at both ends and the
bank scheduler's select logic sits beside each copy. The demosaic sits above
the window cache, and the output stage at the north edge. Signals are routed
on M1 to M6, and M6 is the slice's top supply layer. The pin sides in R0 are
listed below.

======= ============================================================
Edge    Pins
======= ============================================================
South   clk, rst_n, raw_*, mesh_*, ctl_*, sts_*, scan_*
North   pix_*
======= ============================================================

14.2 Top
--------

The top outline is an L, a 2:1 rectangle less its north-east corner of 35%
of the width and 45% of the height, and the display-link controller sits in
that notch. With its core margin a slice is about 142 x 213 um. Two rows of
slices, the channel of 12 um between them and a margin of about 18 um on the
north and south sides for the pixel buses give a height of 475 um, so the
width is 950 um. The notch is 332.5 x 213.75 um, which leaves 617.5 um west
of it for four slices and three channels (604 um) and the side margins. The
outline covers 0.38 mm2.

Eye 0's slices stand in the upper row in R0, and eye 1's slices in the lower
row, mirrored about the x axis (MX). Strip order runs from west to east in
both rows. Both rows turn their south edges, with the input pins, toward the
one horizontal channel, and the vertical channels between slices are also at
most 12 um wide. The regions of the top are listed below.

=========================== ===================================================
Region                      Contents
=========================== ===================================================
Upper row                   Slices 0 to 3, R0
Channel between rows        Raw distributor stages and both camera buses,
                            entered from the west edge, and the clock balance
                            point
Lower row                   Slices 4 to 7, MX
North margin                Pixel streams 0 to 3, running east to the notch's
                            vertical edge
South margin                Pixel streams 4 to 7, running east to the notch's
                            horizontal edge
South-east, below the notch Mesh distributor, frame sequencer and register
                            port, next to their pins on the south edge
=========================== ===================================================

Each pixel stream is registered in an elastic stage next to its notch pins.
The slices keep M1 to M6 over their area, so horizontal top wires run only
in the channels and margins, while M7 carries top signals vertically over
the slices. M8 and M9 carry power, and a pair of M7 supply straps runs down
each slice's middle line (section 15.2). The core clock enters at the south edge
below the middle of the slice rows, rises on M7 to the channel and is
balanced there to the eight slice clock pins, which face each other across
the channel. The top's own flops join the same tree.

14.3 Spare cells
----------------

Both levels carry groups of spare cells, so that a functional change after
the masks are cut can be made in metal alone. A change of one register's
fan-in cone in this design needs inverters (every flop has only an inverted
output), a buffer for a longer net, two-input gates to combine terms, an
AND2 to gate an enable, an AO21 to OR a term into a hold multiplexer, an
OAI21, an XNOR2 for a compare, a four-input AND for a register address
decode (the 16-bit decode of the top's register file takes four) and a
flop of the kind that the flow maps to. Each group therefore holds the
eleven cells below, with one tie cell. All are RVT, since a spare that a
change uses can be chosen near its logic but not resized, and RVT keeps the
leakage of the unused ones low. The thin cells (xp) are left out, as the
flow bars them. The top's group holds a BUFx4f in place of the BUFx2,
because a change there may have to cross a channel: the lock of section 18
travels 312 um from the distributors to the register file, and a BUFx2
drives that wire at about 0.6 ps a micron, twice the BUFx4f's. A group is
4.86 um wide in the slice and 5.02 um in the top, one row tall.

=================== ======= ==========================================
Cell                Count   Use
=================== ======= ==========================================
INVx1_ASAP7_75t_R   2       Polarity of flop outputs and terms
BUFx2_ASAP7_75t_R   1       Drive of a longer net (BUFx4f in the top)
NAND2x1_ASAP7_75t_R 1       Combining terms
NOR2x1_ASAP7_75t_R  1       Combining terms
AND2x2_ASAP7_75t_R  1       Gating of an enable
AO21x1_ASAP7_75t_R  1       A term ORed into a hold multiplexer
OAI21x1_ASAP7_75t_R 1       Combining terms
XNOR2x1_ASAP7_75t_R 1       Compare and parity
AND4x1_ASAP7_75t_R  1       Wide decode
SDFHx1_ASAP7_75t_R  1       A new state bit
TIELOx1_ASAP7_75t_R 1       Holds every spare input low
=================== ======= ==========================================

The groups are placed after global placement and its repairs, ahead of
legalization, on a square pattern. Each tile of the pattern that holds
placed cells gets one group, in the least crowded 2 um bin within 10 um of
the middle of its cells, on free sites of a row. The middle itself often
falls at the memories' pin faces, where the routes are already short of
tracks. A strip narrower than a group, such as the 4 um between a slice and
the top's west edge, has no such row span, and the nearest one lies in the
next channel. A group whose cells, placed one by one on the nearest free
sites, would stand more than 10 um nearer its point is therefore placed so.
Legalization then moves the groups only onto free sites. Every gate
and tie cell is dont_touch. Each spare input is held low by its group's tie
cell, except the flop's clock. The spare flops are clock sinks like any
other flop, so the tree builder clocks them within the skew target. Hung on
the nearest leaf of a finished top tree instead, 17 of them broke the 60 ps
clock slew limit, since the top's own flops are far from many groups.

The pitch follows from the distance that a change may have to bridge. A
cell lies within half the diagonal of its tile from the middle of its
tile's cells, and the group within 10 um of that middle. The slice packs
its logic densely between the macro columns, and a 35 um tile keeps every
cell within 25 + 10 um of a group, so the floorplan check's limit is 40 um.
The top's logic lies in 12 um channels and 18 um margins hundreds of microns
long and in the region below the notch. At 1% of its cells it would get a
group every 150 um along a channel, so there the distance sets the count. A
100 um tile keeps every cell within 71 + 10 um, and the limit is 90 um. A
new wire of that length on M4 or M5 (about 20 ohm and 0.19 fF per micron)
has an Elmore delay of about 16 ps and puts 17 fF on its driver. The counts
and distances of the release 1.4 layout are listed below.

======= ======= ======== ============ ============== ======= ==============
Level   Pitch   Groups   Spare cells  Placed cells   Share   Worst distance
======= ======= ======== ============ ============== ======= ==============
Slice   35 um   26       286          27,408         1.04%   26.4 um
Top     100 um  32       352          19,057         1.85%   82.6 um
Unit    none    240      2,640        238,321        1.11%   none
======= ======= ======== ============ ============== ======= ==============

The placed cells are those of the level before the spares, without taps,
fill and decaps. The floorplan checks of both levels hold the count and mix
of each group, the tie of every unused input, and the distance of every
placed cell from the nearest group.

15 Power
========

Static IR drop is limited to 3% of the supply on each rail. The drops of the
two levels add, so the limit is shared out as below. The drop check runs at
the typical corner, 0.7 V.

======= ====== ======== ========================================
Level   Share  Drop     Measured from
======= ====== ======== ========================================
Slice   0.5%   3.5 mV   The slice's M6 supply pins to its cells
Top     2.5%   17.5 mV  The bumps to the slices' M6 supply pins
Total   3.0%   21.0 mV
======= ====== ======== ========================================

15.1 Slice grid
---------------

The slice grid uses M1 rails with M5 and M6 straps, and its M6 straps are
its supply pins: 40 straps for each net, 0.288 um wide, in VDD and VSS
pairs every 5.4 um across the whole slice. The macros' M4 supply stripes
are joined by M5 straps that cross them. The slice's own drop is measured
from its pins, all fed at once.

The macros' supply pins are M4 stripes 96 nm tall. Where a 216 nm M5 strap
of a mesh macro crosses one, the via generator would fill the crossing with
two rows of 216 x 24 nm cuts, and its M4 landing would be 96 nm tall, an
even multiple of M4's 24 nm minimum width, which the deck bars (M4.W.3).
Inside the macro the landing merges with the pin, but it is the design's
own shape and must be legal without the macro's layout, as at the top,
where the macros inside the slice are not drawn. The grid stage therefore
draws each such landing with one row of cuts and 24 nm of M4 above and
below it: 72 nm tall, centred in the pin, with a V4 enclosure of 24 nm on
two opposite sides against the rule's 11 nm. The raw macros' 120 nm straps
land with 24 nm tall vias and are not changed.

One cut row halves the V4 area on the mesh macros' pins. A mesh macro draws
2.82 mW, or 4.0 mA on each rail (the power of release run 027, an estimate
resting on the typical-only SRAM data), through 56 VDD and 60 VSS landings:
four straps across each of its 14 VDD and 15 VSS pins. At the drop check's
11.8 ohm a cut, a landing goes from 5.9 to 11.8 ohm. Shared evenly, 72 uA a
landing then costs 0.43 mV more, 0.06% of the supply, against the 0.14%
left in the slice's share by its worst rail (0.358% in run 027). The drop
check alone on the rebuilt slice gave 0.10 mV more at the mesh macros (1.87
to 1.97 mV on VDD, 1.71 to 1.82 mV on VSS) and left the slice's worst rails
at 0.321% and 0.358% (runs 027 and 028). More cuts, where needed, would come from more M5
crossings over the pins, never from a taller landing.

15.2 Top grid
-------------

The top's grid carries the current of all eight slices from the bumps to
the slices' M6 pins. Its current is that of eight slices at 80.73 mW each,
the power of the slice's own sign-off run, and about 10 mW of the top's own
logic, in all 656 mW, or 0.94 A on each rail (an estimate resting on the
typical-only SRAM data). Bumps are 16 um
pads on a 50 um grid for each rail, with VDD and VSS offset by half a
pitch, 143 VDD and 138 VSS pads over the L. Each pad feeds every M9 strap
of its net under it.

The drop check draws a slice's current at the middle of each of its M6
supply pins. The current of a slice therefore reaches one north-south line
through the slice's middle, and the top must carry it sideways from the pad
columns to that line, up to 25 um. Over a slice only M8 and the slice's own
M6 pins run east-west, so the M8 straps' share of the width sets the drop.
The top's share of 2.5% is divided as below.

=============================================== ========= ===============================
Part                                            Budget    Grid
=============================================== ========= ===============================
Pad to the slice's middle line, in M9 and M8    12.0 mV   M9 and M8 straps as below
M8 to a slice pin, through V7, M7 and V6        2.0 mV    M7 pairs every 12.888 um, one
                                                          either side of the middle line
Along the pin to its middle                     3.5 mV    An M7 strap of each net
                                                          within 0.8 um of the middle
=============================================== ========= ===============================

The grid's straps are listed below.

====== ============== =================================================================
Layer  Width          Straps
====== ============== =================================================================
M9     1.62 um        North-south, VDD and VSS 1.6 um apart in pairs every 6.444 um,
                      24 pairs to a slice column, a pair at each slice's middle, shifted
                      0.26 um west so that no strap meets a slice's side or the core's
                      edge at the notch
M8     1.62 um        East-west, VDD and VSS in turn every 2.7 um, 1.08 um apart, over
                      the slices' pin bands as well as between them. Over the slices
                      they belong to one slice grid for each orientation, and elsewhere
                      they continue at the same pitch.
M7     0.6 um         North-south, VDD and VSS pairs 0.4 um apart every two M9 pitches
                      (12.888 um), 11 pairs over each slice, one either side of its
                      middle line, each strap joined to every slice pin and M8 strap
                      of its net
M5     0.12 um        North-south pairs every 5.4 um in the top's own rows, joined to
                      M8 by stacks of at most five rows of cuts
M1, M2 0.018 um       Rails along the top's rows
====== ============== =================================================================

The widths follow the deck. M8 and M9 are at most 2 um wide, and a strap
longer than 1 um keeps 1 um from any other shape on its layer. M8 therefore
gives each net 1.62 um in every 5.4 um, 30% of the width, where the earlier
grid gave 1.8 um in 10.8 um, since it had to keep its straps out of the pin
bands, where the M8 landings of the stacks from M9 to the pins stood. No
stack lands there now: the pins reach M8 only through the M7 straps. The M9
straps are narrower than 2 um, since pdngen needs a pair pitch of at least
twice the width and spacing, and the spacing of 1.6 um is what lets one
shift clear every slice side and the notch's edge. The M7 straps are
within the 640 nm maximum width, the M6 and M7 landings of the top's own
stacks are at most 640 nm wide and hold five columns or rows of cuts at a
pitch of 0.114 um, and the wide-cut V6 rule, whose cuts stand 34 nm apart,
is not used. The M7 pairs take 1.6 um of every 12.888 um of the M7 tracks
over a slice, which carry the top's north-south wires there.

Beside the upper row, the core leaves a gap of 3.78 um between slice 3's
halo and the notch's vertical edge. A pair of M9 straps needs 4.84 um, so
only the VDD strap of the last pair crosses the gap, and pdngen gave it no
VSS strap on M8. In run 022 the cells there drew VSS along their rails from
the gap's north end, 200 um away: 5.11% of drop at a clock buffer. The gap
therefore has no rows. The floorplan stage cuts them wherever the gap is
narrower than a pair of M9 straps; wires pass over the gap, and its cells
go to rows that the grid feeds.

With stacks from M9 to the pins and M8 only between the pin bands, the
drop check on the routed top gave 2.41% on VDD and 2.92% on VSS (runs 024
and 025): VSS missed the share at slices 0 and 4, whose middle lines lie
25 um from the nearest VSS pad columns, since the VSS pads stand half a
pitch from the VDD pads. With the dense M8 and the M7 pairs it gives 1.86%
on VDD and 1.89% on VSS (runs 026 and 027), both within the share, and the
same with the slices after the ECO (run 027).

16 Timing
=========

16.1 Budgets and clock insertion
--------------------------------

The top port budgets are given in the interface document (section 4). Port
delays of the slice count from the same reference as those of the top, the
mean clock arrival at the port registers. The slice port budgets give the
top's side of every boundary path half a period in func. Every slice port
except ``clk`` carries the input or output delay listed below.

====== ================== ========================================
Mode   Slice port delay   Left inside the slice
====== ================== ========================================
func   500 ps             500 ps, less uncertainty and setup
shift  4.0 ns             6.0 ns, less uncertainty and setup
====== ================== ========================================

The slice's clock insertion, from its clock pin to its registers, has a
target of 300 ps at SS with every register within 30 ps of it, and it is
carried in the slice's timing views. The top balances its own registers to
the slice registers, not to the slice clock pins, so boundary paths need no
hold padding beyond the usual. Flat timing with the extracted parasitics of
both levels checks the boundary paths together.

16.2 Critical paths
-------------------

The macro's read data appears 218 ps after the clock edge in its
typical-only Liberty, 240 ps with a 10% derate, and its inputs need 55 ps of
setup and hold. These figures rest on the typical-only model and are
estimates. The paths expected to limit the clock are listed below.

================================ ==============================================
Path                             Provision
================================ ==============================================
Gather request to address pins   Request register copied at each column end,
                                 one level of bank select
Read data to capture registers   Capture registers at the nearest rows, 240 ps
                                 of read delay after derating
Window cache to demosaic         Column select registered ahead of the gradient
                                 stage
Slice pixel output to notch pins Elastic stage next to the pins, one full cycle
                                 for the long wire
================================ ==============================================

16.3 Cell mix
-------------

At most 25% of the cells may be SLVT. Flops and clock buffers are RVT.

17 Address Parity
=================

17.1 Fold
---------

An ECO adds the address of each raw word to its parity, so that a macro that
returns a word from the wrong row or the wrong word raises the parity-error
event. The address of word w of ring row R is its bank ``R mod 4``, its slot
``(R >> 2) mod 4`` (section 4.2) and w, eleven bits in all. Parity bit 120+k
becomes the XOR of data bits 15k+14 to 15k and of the address bits listed
for it in the table below.

========== ============ ===================================
Parity bit Data bits    Address bits
========== ============ ===================================
120        14 to 0      w[1], bank[0]
121        29 to 15     w[2], w[0], bank[0]
122        44 to 30     w[3], w[0], bank[0]
123        59 to 45     w[4], bank[0], bank[1]
124        74 to 60     w[5], w[0], bank[0], bank[1]
125        89 to 75     w[6], bank[1]
126        104 to 90    slot[0], w[0], bank[1]
127        119 to 105   slot[1], w[0], bank[1]
========== ============ ===================================

The macro address ``{slot, w[6:1]}`` goes one to one into the eight parity
bits, so two words in the same macro never share a fold. The bits that
select the macro, bank[1:0] and w[0], go into five parity bits each. Every
address bit therefore changes at least one parity bit, and two rows at the
same word or two words of the same row always differ in their fold. Two
addresses with the same fold lie in different macros and differ in at least
six address bits. A single flipped data or parity bit is still caught in its
group, as without the fold.

17.2 Generator
--------------

The parity generator (``u_write_packer.u_parity``) folds the address that a
word holds at the head of the write buffer. Its slot and bank are bits 3 to
0 of the row index R, which enter the buffer with the samples. Its word is
the first word of the row (6 in strip 0, 0 in the other strips) when the
word starts a row, and one more than the word written last (``next_word``)
otherwise. The same values (``head_slot``, ``head_bank`` and ``head_word``)
feed the bank scheduler's write address and write select. They come from
flops, so the fold does not pass through the grant or the address mux.

A fault between the buffer head and the macro pins stores the word at a
wrong address or in a wrong macro, with the fold of its intended address.
The word raises the event when it is read there, unless a later write has
replaced it. A fault in the packer's row index or word count, up to the
outputs of the buffer head, is not detected (section 17.5).

Words wait in the buffer without parity and receive it as they leave. The
buffer has no bypass to the reader, because a gather reads only the macros.
A row counts as written in the cycle in which its last word leaves the
buffer and is written to its macro (section 4.3). A gather therefore never
needs a word that is still in the buffer.

17.3 Checks
-----------

Each of the eight checks (``u_check`` in the window cache) folds the address
at which its macro was read two cycles earlier. Bank and w[0] are fixed at
each check by the macro that it serves. Slot, word and read enable travel in
the registers listed below.

======================================= ==== ================================
Register                                Bits Content
======================================= ==== ================================
``u_bank_scheduler.read_valid``         4    Read enable of each bank
``u_bank_scheduler.read_slot``          8    Slot of each bank
``u_bank_scheduler.read_even_word``     6    Word address of the even macros
``u_bank_scheduler.read_odd_word``      6    Word address of the odd macros
``u_cache.capture_valid``               4    Check enable of each bank
``u_cache.capture_slot``                8    Slot of each bank
``u_cache.capture_even_word``           6    Word address of the even macros
``u_cache.capture_odd_word``            6    Word address of the odd macros
======================================= ==== ================================

These registers load on every clock without an enable, as the capture
registers of the read data do, and nothing between the macro pins and the
checks stalls. Address, enable and data therefore stay in step. A check is
enabled only by its bank's read enable, delayed by the same two registers. A
write sets no enable, because a macro is written only in a cycle in which
its bank is not read (section 4.5). Both macros of a bank are read together,
since the two copies of the gather request register load the same read bits.

The even-word checks take their word from the even copy of the request
register (``u_request_even``) and the odd-word checks from the odd copy
(``u_request_odd``). These are the registers that drive the macro pins. All
eight checks take their slot from the even copy. A slot that differs between
the copies therefore fails at the odd-word check of that bank. A failing
word raises the parity-error event of section 4.4, one event for each bad
word, with unchanged timing.

17.4 Reset, abort and scan
--------------------------

The read bits of the request registers, the read enable and check enable
registers, the held failures and the count of waiting events have a
synchronous reset. The address registers have none, and the event is still
known from reset, because they are used only while the check enable is set.

A core reset or an abort resets the slice's raw ring. Reads in flight and
events still waiting in the count are dropped without an event, and the
words in the write buffer are dropped without being written. The macros keep
their words, each with the fold of its own address, and the reader reaches
only rows written after the reset (section 4.3). An event already raised
sets the slice's bit in STATUS, which an abort leaves alone and which stays
set until it is written clear or the core is reset. A reset of the
configuration domain alone leaves the checks, the event and STATUS running
(section 12.1).

Scan shift can write the macros, because their enables are not gated by
``scan_en``. A core reset must follow scan before operation, and the reader
then reaches only rows written since.

17.5 Scope
----------

The fold covers the raw words. The three mesh macros carry no parity and are
outside its scope. The read address registers branch from the outputs of the
request register copies. A fault ahead of that branch makes the macro read a
wrong word, which is checked against the same wrong address. The arithmetic
that chooses an address is not checked either, because the generator and the
checks take their address from it. The faults and whether the fold detects
them are listed below.

===================================================== =========================
Fault                                                 Detected
===================================================== =========================
Flipped data or parity bit                            Yes
Write address wrong after the buffer head             Yes, when the word is
                                                      read before it is
                                                      overwritten
Read address wrong between the branch and the pins    Yes
Slot wrong in one request register copy               Yes, at the odd-word
                                                      check of the bank
Fault in the read address or capture registers        Yes
Read words swapped between macros of a gather         Yes
Word wrong in a request register copy                 No
Row index or word count wrong in the packer           No
Window rows, words or reflection wrong in a gather    No
Write lost at the array                               No (section 17.6)
Word left from an earlier lap                         No (section 17.6)
===================================================== =========================

A macro output stuck at one pattern of data and parity passes its check at
the one address of that macro whose fold matches the pattern (an all-zero
word at word 0 of slot 0 in bank 0's even-word macro) and fails at the
others.

Every word that a gather reads holds a valid column and has been written for
its row. The pair of words starts at ``min(cb div 10, wl - 1)`` (section
4.4) and in strip 0 at word 6 or above, so no read reaches a word beyond
``wl`` or below the first valid column, and no check is suppressed at the
strip edges. The partial words at the first and last valid columns fold
their address as every other word does, and their zero samples are covered
as data. Every write stores a whole word, and a macro's output after a write
is not checked.

A reflected or capped window row is read at the ring position of the row
after reflection and the cap (sections 3.3 and 3.4), and its check uses that
position. A row that reflection repeats within one macro cycle is read and
checked once, and a hit in the window cache reads no word.

17.6 Earlier laps
-----------------

A word left from an earlier lap of the ring, an older row at the same ring
position, has the same address and passes its check. Such a read follows
from a write lost at the array (a write select stuck inactive, or a word
steered to another address or macro) or from a fault in the flow control of
section 4.3. Neither is detected.

Detecting it would need a lap bit, one more address bit that changes at each
pass of the ring, carried from the write buffer through the window issue
stage, the request registers and the read address registers to the checks.
That adds about 28 flops and changes the RTL of the write packer, the window
issue stage and the bank scheduler, which the ECO keeps as frozen. The lap
bit is therefore left out. The camera team asked for each word's row address
in its parity, and the fold holds the row's position in the ring but not its
lap. This is a deviation from the request, and the camera team has to accept
it.

17.7 Change
-----------

The fold is taken as an ECO on the routed slice. In the RTL it changes only
the body of ``wdu_parity``, which the generator and the eight checks share.
The outline, pins and macros are kept, and at most 3% of the slice's
instances may change.

The slot and word registers of section 17.3 are in the RTL, but the frozen
netlist holds none of them, because nothing loaded them before the fold and
synthesis removed them. The ECO therefore adds them back as 40 scan flops,
which join the slice's clock tree and scan chains. The expected added cells
are listed below, before timing repair.

============================ ==================================
Part                         Cells
============================ ==================================
Read address registers       40 flops
Generator                    About 20 XOR gates
Checks                       8 XOR or XNOR gates each, 64 in all
Total                        About 124
============================ ==================================

This is about 0.4% of the slice's 30,090 placed cells (sign-off of run 012),
against the limit of 3%. Until the ECO is taken, the word format of section
4.1 applies without the fold.

18 Frame Height Lock and Layout Revision
========================================

The frame height is locked while the cameras run, and ID carries the
layout revision of the top. Both were added in release 1.2 as a metal-only
ECO of the routed top, and release 1.3 holds them in the top's RTL. They add
no flop and leave the slices as they are.

18.1 Function
-------------

FRAME_ROWS is the register at address 0x0004, and it holds H in bits 11 to 0
(interface document, section 3). A write to FRAME_ROWS is ignored from the
first camera frame start after a core reset until the next core reset. The
write is still acknowledged, and a read of FRAME_ROWS returns the height in
use. Both raw distributors and all eight slices count rows with this one
height (sections 2.1 and 10.2), and the writer and the reader of each ring
take it at every frame. A height changed between frames would leave them
counting with different heights, and release 1.1 did not prevent such a
write.

The lock is the OR of the two raw distributors' ``aligned`` flags. Each flag
is cleared by a core reset and set at the clock edge at which its
distributor forwards the first beat with ``camE_sof`` after that reset. E is
the camera, 0 or 1, and ``camE_sof`` marks beat 0 of row 0 of a frame. The
distributor drops the beats ahead of that beat (section 10.2), so the first
camera frame start is the first forwarded ``camE_sof`` of either camera. Only
a forwarded start beat sets a flag. A watchdog abort, or a frame that the
camera skips, sets none. The register file ignores a write to FRAME_ROWS when
the lock is set in the cycle in which it performs the write. The other
registers are written as before.

The flags, the FRAME_ROWS flops and the register file are clocked by
``clk``. The register port has already crossed the request from ``cfg_clk``
when the register file performs a write (section 10.5), so the lock lies
within the core clock domain and adds no crossing.

Changing the height therefore needs a core reset. Software resets the core,
writes FRAME_ROWS and reads it back, and then starts the cameras and the
mesh stream, which the integration notes (section 7) already require to be
idle at the write. A read that returns another height shows that a camera
frame had started before the write (section 18.3). Software must then idle
the cameras and the mesh stream, reset the core and write FRAME_ROWS again.

ID, the register at address 0x0000, reads 0x5744_0101. Its low byte is the
layout revision of the top, which every metal-only ECO of the top raises by
one, and its upper three bytes are those of release 1.1. The layouts and the
ID that each reads are listed below.

============================================ ============
Layout                                       ID
============================================ ============
Release 1.1, with the slices of section 17   0x5744_0100
Release 1.2 base, with spare cells added     0x5744_0100
Release 1.2, after the metal-only ECO        0x5744_0101
Release 1.3, with the lock in the RTL        0x5744_0101
Release 1.4, with the late camera watchdog   0x5744_0101
============================================ ============

The address-parity ECO of section 17 changed only the slices and left ID as
it was. The release 1.2 base layout adds spare cells to the top and has no
metal change of its own. Releases 1.3 and 1.4 lay the top out again and
have no metal-only ECO, so the layout revision stays at 1.

18.2 Requests that meet
-----------------------

In this section a cycle is a core clock cycle. A write falls in the cycle in
which the register file performs it, and a frame start in the cycle in which
a distributor forwards the beat with ``camE_sof``, so that its flag is set at
the edge that ends that cycle. The outcomes are listed below.

=========================================== ==================================
Case                                        Outcome
=========================================== ==================================
Write before the first frame start, or      Takes effect. A camera that never
while neither camera has started            starts leaves the lock clear.
Write in the cycle of the first frame start Takes effect. FRAME_ROWS and the
                                            flag load at the same edge, and
                                            the write still sees the lock
                                            clear. The frame runs with the
                                            new height, with the exception
                                            given below.
Write one cycle or more after that start    Ignored and acknowledged.
                                            FRAME_ROWS keeps the height in
                                            use.
Frame starts of both cameras in one cycle   Both flags are set at the edge
                                            that ends the cycle. A write in
                                            that cycle takes effect, and a
                                            later one is ignored.
Write while only one camera has started     Ignored and acknowledged. The
                                            lock covers both eyes, because
                                            both distributors and all eight
                                            slices use the one height.
Read of FRAME_ROWS                          Returns the height in use. Before
                                            the lock, that is the value of
                                            the last write that took effect,
                                            or 3840.
Write to another register                   Not affected by the lock.
=========================================== ==================================

A write in the cycle of the first frame start reaches every reader of the
height before its first use. A distributor compares its row count with H
only at a beat with ``camE_eol``, and at the beat with ``camE_sof`` it clears
the count instead, so it first uses the new height at a later beat. The
other distributor first uses it after its own frame start. A slice registers
``ctl_frame_rows`` and holds the new height from the edge after the write.
The beat with ``camE_sof`` passes the distributor's fork and lane stages and
the slice's input register, so it reaches the slice's write packer no
earlier than the second edge after the frame start. The write packer, the
window issue stage and the mesh interpolator, which takes H at the slice's
frame start, use the height only from that beat on.

At the ports the outcome follows from the stages of the register port and
of the camera input. Let C be the rising ``cfg_clk`` edge at which the
register port first samples ``reg_req`` high. At the next edge the port
loads the command (``reg_we``, ``reg_addr`` and ``reg_wdata``) into flops
that hold it for the core, and at the edge after that, two ``cfg_clk``
cycles after C, it toggles its request. Let K be the first rising ``clk``
edge after that toggle. The toggle passes the two flops of the request
synchronizer, a third flop that detects the change and the ``access_valid``
register, so the register file performs the write in the cycle that ends at
edge K+4. When the first synchronizer flop takes the toggle one edge late,
every step moves one edge later. On the camera side, a distributor drops
every beat ahead of its first frame start, so its fork is empty and the
start beat never waits for the lanes. Let P be the ``clk`` edge at which the
camera port takes that beat (``camE_valid``, ``camE_ready`` and ``camE_sof``
high). The distributor forwards it in the next cycle and sets its flag at
edge P+1. The outcomes of a write while the crossing is up are listed below.

=================================== =========================================
First start beat taken at edge P    Write
=================================== =========================================
K+4 or later                        Takes effect
K+3                                 Either outcome is correct
K+2 or earlier                      Acknowledged and ignored
=================================== =========================================

In the func mode edge K+3 falls between 23 and 24 ns after C, so either
outcome is correct within a window of one ``clk`` cycle. The register port
raises ``reg_ack`` only after the write has been performed, so a write that
is acknowledged before the start beat is taken always takes effect. After a
reset the crossing must first come back up (section 18.3).

A camera frame that is skipped sends no ``camE_sof``, and an abort leaves the
flags alone, so a skipped first frame leaves the lock clear and a write
during it takes effect. No distributor or slice reads the height before its
first frame start, except the mesh stores.

The mesh stores use the height before their slice's first frame start.
FRAME_ROWS takes the multiples of 32 from 32 to 3840 (section 2.1). A
slice's mesh store ends a mesh frame at the row whose index equals H/32 as
the slice holds H when that row completes (section 5), and before its first
frame starts it can complete rows 0 to 2 of a mesh that arrives ahead of the
camera. Because H/32 is 3 or more for every legal height from 96 up, a write
that takes effect after mesh rows have reached the slices changes the end of
the first mesh frame only when the old or the new height is 32 or 64. The
procedure of section 18.1, with the mesh idle at the write, avoids the case.

When the new height is 32 or 64 and the old one was larger, a store that
completed row H/32 of the new height before the slice held that height
misses the end of the first mesh frame. Its slice still finishes the first
frame correctly, because it holds every mesh row of that frame, but it then
discards every later mesh point of its eye and starts no further frame. If
every slice of the eye missed the end, the eye stops with its camera held by
the cap of section 4.3, no abort is raised, and only a core reset restarts
it. If some slices did not, they wait within their next frame for the held
camera, the watchdog aborts the eye, and the eye resynchronizes as section 6
gives.
When the old height was 32 or 64, which takes two writes that take effect
while the mesh stream runs, a store can end the first mesh frame early, and
the eye's output is not correct from its first frame until the eye is
aborted or the core is reset.

18.3 Resets, aborts and scan
----------------------------

The state of the lock and of FRAME_ROWS after each reset or event is listed
below.

======================================== ============ ========================
Reset or event                           Lock         FRAME_ROWS
======================================== ============ ========================
``rst_n`` alone                          Cleared      3840
``rst_n`` alone in mid-traffic           Cleared, set 3840, or the value of a
                                         again at the write performed no later
                                         next start   than that start
``cfg_rst_n`` alone                      Kept         Kept
Watchdog abort of an eye                 Kept         Kept
Skipped camera frame or end of a frame   Kept         Kept
Scan shift                               Any value    Any value
======================================== ============ ========================

The flags are reset synchronously by ``rst_n`` through the core reset
synchronizer, as every core flop with a reset is (section 12.1). An abort
resets the slices of an eye but not the distributors (section 12.2), so only
a core reset clears the lock. Scan shift can leave a flag set, and the core
reset that must follow scan (section 17.4) clears it.

Inside the core a core reset ends at the synchronized release, the second
rising ``clk`` edge after ``rst_n`` rises, because the core reset
synchronizer has two stages (section 12.1). The flags and FRAME_ROWS leave
reset there, and ``camE_ready`` rises at the edge after it. The interface
document counts register accesses from the rise of the pin (section 7.2),
and both give one outcome, because no access reaches the core before the
synchronized release. The register port's crossing comes back up
only after its core side has left reset, and an access waits for it. The
link request of the crossing is retried every nine ``cfg_clk`` cycles until
the core side answers, and the answer then passes the synchronizers, so the
crossing is up within 13 ``cfg_clk`` cycles of the rise. A write that starts
in the first ``cfg_clk`` cycle after the rise is therefore performed within
15 ``cfg_clk`` cycles of it, and after the crossing is up every access takes
the stages of section 18.2.

With the cameras idle, a write to FRAME_ROWS in the first ``cfg_clk`` cycle
after a core reset takes effect, because no frame has started. A core reset
alone in mid-traffic clears the lock and loads 3840 while the cameras run.
Each distributor drops beats until its camera's next ``camE_sof``, which can
come at any time after the release, and a write of the height then meets
that start beat as section 18.2 gives. A write that starts in the first
``cfg_clk`` cycle after the rise takes effect when neither camera's start
beat is taken within 15 ``cfg_clk`` cycles of the rise, and it can be
ignored otherwise. An ignored write is acknowledged, and every distributor
and slice then counts 3840 rows in each frame until the next core reset.
The read-back of section 18.1 shows this, and software then idles the
cameras and the mesh stream, resets the core and writes FRAME_ROWS again.
At heights of 32 and 64 the mesh stores can miss the end of the first mesh
frame even when the write takes effect (section 18.2), so at those heights
the mesh stream must stay idle from the core reset until FRAME_ROWS reads
back the height.

After a configuration reset alone the core has run on, so the lock holds if
a frame had started before it, and a write to FRAME_ROWS in the first
``cfg_clk`` cycle after that reset is acknowledged and ignored. These
outcomes add the lock to those of register accesses across each reset in
the interface document (section 7.2). An access while the core is in reset
is answered as given there.

18.4 Change
-----------

In the RTL each raw distributor brings its ``aligned`` flag out as
``frame_started``. The top ORs the two into ``frame_rows_lock``, and the
register file gates ``write_frame_rows`` with it. BLOCK_ID is 0x5744_0101.
No port of the top changes, and no flop or scan chain is added. In release
1.2 the same logic was built from five spare cells of the routed top, in
metal and via layers alone.

The write gate acts on the write-enable term only, and the core reset
loads 3840 through a term of its own, so the gate cannot keep a height
through a core reset. FRAME_ROWS and the flags are reset at the same edge.
The register port holds ``access_valid`` low while the core is in reset, so
reads across a reset are answered as in release 1.1 (interface document,
section 7.2).

Each flag drives a single-cycle path to the FRAME_ROWS flops, which has no
timing exception.
