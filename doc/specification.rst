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

=========== ============ ========= ================================================
Level       Module       Instances Macros
=========== ============ ========= ================================================
Slice       ``wdu_slice`` 8        8 x fakeram_256x128, 3 x fakeram_32x46
Top         ``wdu_top``   1        none of its own
=========== ============ ========= ================================================

Slices 0 to 3 serve eye 0 (camera 0) and slices 4 to 7 serve eye 1
(camera 1). Within an eye, strip k (k = slice index mod 4) covers output
columns 960k to 960k+959. The ports and registers are specified in the
interface document (WDU Interface).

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
combination, the row bounds of section 3.2 hold for every pixel.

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

The reader waits for rows up to ``min(hi + 3, H - 1, cap(v))`` of the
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
and ``w = min(cb div 10, 107)`` is the first word of the gathered pair. A pixel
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

Three fakeram_32x46 macros hold mesh rows, row r in macro ``r mod 3`` at
address c (the local column). A point is 46 bits, ``{X, Y}``. The slice
accepts points while it holds fewer than three rows that are not yet
retired. A row is complete when all 31 of its points have arrived. Mesh row
j is retired when the reader finishes output row 32j + 31, and at the end
of a frame the last two rows are retired together.

Points arrive in row order. Points of one row may arrive in any column
order. A point carries its frame tag (two bits) and mesh row.

6 Frames, Abort and Resynchronization
=====================================

After reset or an abort, a slice discards raw beats until ``raw_sof`` and
mesh points until one of row 0. The raw distributor numbers the camera
frames of each eye (two bits, counted at each ``cam_sof`` from 0 after reset)
and gives the number with ``raw_sof``. A slice starts its first frame when
it holds a camera frame start and a mesh row 0 of the same number. If the
numbers differ, the older one is discarded (mesh newer when
``(mesh - camera) mod 4`` is 1 or 2) and the slice waits for the next start of
that stream. Afterwards frames follow in order, and a mesh row whose frame
tag differs from the expected one is discarded.

An abort (``ctl_abort`` held for at least four cycles) acts on the slice as a
reset does, except that it leaves the status events alone. The watchdog of
the frame sequencer raises it for the four slices of an eye.

7 Throughput and Latency
========================

A slice emits at most one pixel per cycle. It must sustain at least 0.75
pixel per cycle over 32 output rows of the worst-case legal mesh, with the
camera at one beat per cycle and the pixel output always ready. From a
position leaving the mesh interpolator to its RGB at ``pix_rgb``, a slice takes
at most 16 cycles when it waits for no row, macro cycle or ``pix_ready``.

8 Sizing Parameter
==================

WINDOW_COLUMNS is the depth of the window cache, 8 to 16 columns. It is set
in the package ``wdu_pkg``.
