.. ===========================================================================
.. 019_camstop.rst
.. Camera stop runs of the top bench
.. ===========================================================================

====================================
Run 019: Camera Stop Runs of the Top
====================================

1 Fault
=======

The camera stop runs of the top bench (``test=camstop`` and its variants
``drop`` and ``pause``) send each mesh frame when camera 0 starts that
frame. The mesh driver left ``mesh_valid`` high with the last beat of each
mesh frame while it waited for that start, so the mesh distributor took the
same beat again whenever its response register was free, every four cycles.
A copy of the bench that compared each accepted beat with the one before
found 8,639 repeated beats in the drop run, the first at cycle 1,362, and
7,964 and 11,911 in the stop and pause runs.

In the drop run camera 1 sent no frame 0 and started with camera 0's
frame 1. Eye 1 was aborted at cycle 16,902, before camera 1 had sent a
beat and after the last new mesh beat. With the driver fixed, eye 1 is not
aborted in that run: camera 1 starts together with the mesh frame that
fills eye 1's slices, and its first frame start, numbered 0, pairs with
mesh frame 0. The run then showed only a late camera. The stop and pause
runs give the same cycle counts with and without the repeated beats.

2 Change
========

The mesh driver now lowers ``mesh_valid`` after each mesh frame, and mesh
frame f goes out once camera 0 has started frame f less a lead. The stop and
pause runs keep a lead of 0.

The drop run was rewritten from the specification as a camera that never
starts its first frame. Camera 1 sends no frame 0 and starts with camera 0's
frame 1. Mesh frames go out one frame ahead of camera 0, and eye 1's points
come first in each mesh row. Eye 1's slices take mesh rows 0 and 1 of frame
0 and row 0 of frame 1, and the stream then waits on them with row 1 of
mesh frame 1, which eye 0 needs for its frame 1. By the specification
(sections 6, 10.3 and 10.4), eye 1's watchdog runs while the point waits
for its slices, so eye 1 is aborted, and the rest of its mesh frame 1 is
discarded, so eye 0 receives its points and keeps its frame time. Camera
1's frame start is numbered 0, and the next mesh row 0 that eye 1 receives
is that of frame 2. The mesh frame is the newer, so eye 1 discards the
camera frame, takes its beats and sends no pixel.

The run checks that STATUS bit 17 is set before camera 1 starts, that each
frame of eye 0 ends within one 32-row frame and one watchdog period,
38,720 cycles, of its camera frame start, that camera 1's frame is taken
within the same time, that eye 1 sends no pixel, that STATUS holds bit 17
alone and that FRAMES_EYE0 and FRAMES_EYE1 match the streams. Eye 0's
pixels are checked against the model as in the other runs. The frame time
check of eye 0 was added to the stop run as well.

3 Results
=========

The sign-off command's lock, design, bench and mutant checks were run on
the working tree of commit 7f7eb27 with
``signoff run signoff/wdu_top.toml -j 4 --only lock,design,bench,mutants --out build/signoff/camstop_fix``.
All four passed. The eight runs are listed below, with the wall time of
each in the bench check. Other jobs were running, and the unchanged runs
took 1.5 to 2.0 times as long as in the bench check before this change.

================================= ====== ======== ==========
Run                               Result Cycles   Wall time
================================= ====== ======== ==========
test=workload                     PASS   81,898   7.4 s
test=frames,ram_flip_write=0      PASS   72,388   6.5 s
test=lead                         PASS   76,638   6.4 s
test=camstop                      PASS   66,398   5.8 s
test=camstop,variant=drop         PASS   66,418   5.1 s
test=camstop,variant=pause        PASS   78,828   6.2 s
test=resets                       PASS   35,068   2.2 s
test=registers                    PASS   54,648   4.6 s
================================= ====== ======== ==========

The bench check noted that the runs took 44 s in all, over the 40 s at
which gate-level and mutant runs slow down. The drop run is 40 cycles
longer than before, and the other runs keep their cycle counts. Run one
after the other under the same load, the eight runs of the old bench took
36.9 s and those of the new bench 35.3 s (the shorter of two rounds of
each run).

The mutant check caught 26 of 30 mutants over all modules and 17 of 20 in
control logic, as before the change, with the same seven survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1017 s
   86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

The drop run printed these lines:

.. code-block:: text

   eye 1 aborted by cycle 9648, camera 1 frames started 0
   eye 0 finished 2 frames by cycle 66089
   eye 0 frame 0: camera start at cycle 409, last pixel at cycle 35241, 34832 cycles (limit 38720)
   eye 0 frame 1: camera start at cycle 31399, last pixel at cycle 66088, 34689 cycles (limit 38720)
   camera 1 sent its frame 0 from cycle 31400 to cycle 66013
   STATUS 00020000 (expected 00020000, ignoring 00000000) camera 1 dropped frame 0

A copy of the bench that printed the distributor's stall report showed the
stream waiting on eye 1 from cycle 1,841 and eye 1 aborted at cycle 9,501
with none of its slices busy. The stream then held eye 0's points of mesh
frame 1 until cycle 34,556, near the end of eye 0's frame 0, so mesh frame
2 reached eye 1 only then, and camera 1's frame took 34,613 cycles for its
30,720 beats.

4 Bad Inputs
============

Three changed copies of the RTL were run through the drop run. With the
watchdog counting only busy slices, eye 1 was not aborted, paired mesh
frame 0 with camera 1's frame and held eye 0's frame 1 to 65,657 cycles.
With the frame number rule inverted, so that the older mesh frame is
discarded instead of the camera frame, camera 1 was held and eye 0 was
aborted as well. Both failed:

.. code-block:: text

   BENCH FAIL t=24498000 cycle=24498: STATUS bit 17 not set while the stream waited on eye 1 (rule: watchdog abort of an eye whose camera never starts)
   BENCH FAIL t=97058000 cycle=97057: eye 0 frame 1 took 65657 cycles from its camera start, over 38720 (rule: the running eye keeps its frame time)
   BENCH FAIL t=90409000 cycle=90408: camera 1's frame was held (rule: the camera frame older than the mesh frame is discarded)

With the distributor's discard removed, the run still passed, since the
aborted slices take and drop the points of the rest of the frame
themselves. No run tells the two discards apart.

5 Open Items
============

The specification leaves these outcomes open or gives one that the review
did not intend, and no run of the bench relies on them.

A camera that skips a whole frame after running does not recover. Frame
numbers count frame starts, so after the skip camera 1's numbers trail the
mesh frames'. In a longer run of a copy of the bench, camera 1 sent frame
0, skipped frame 1 and then followed camera 0 with the mesh one frame ahead.
The watchdog aborted eye 1 at cycles 43,240, 105,139 and 166,873. Eye 1
sent no frame after frame 0 while eye 0 finished seven, since each mesh
frame that eye 1 took after an abort was newer than the camera frame that
came with it.

Section 10.3 lets the watchdog run on a wait for the eye's idle slices only
until the eye's camera starts a new frame, while section 10.4 lets it run on
every such wait. The RTL follows section 10.4. Under section 10.3, eye 1 of
the run above would pair a mesh frame with a camera frame one frame late
and hold the stream, and eye 0, for most of a frame, as the copy with the
watchdog counting only busy slices did in the drop run.

Section 6 does not say whether a running slice starts its next frame on the
mesh row 0 alone or waits for the camera frame start. The RTL starts it on
the mesh row, so its slices are busy while their camera is late, and the
watchdog of a camera that stops between frames then runs from the end of
the last frame.

A camera frame start that arrives inside a frame, from a camera that stops
and restarts before its eye is aborted, has no stated outcome, and no run
sends one. The stop run restarts camera 1 after the abort.

6 Not Checked
=============

Coverage, gate-level runs and the slice bench were not run. The bench time
was not measured on an idle machine. A first run of the sign-off command
stopped in its mutant check without a verdict or report, and the command
was run again. The changed RTL copies and the longer run were run once
each, outside the sign-off command, and are not part of the bench.
