.. ===========================================================================
.. design_review.rst
.. Review findings of the plan and their fixes
.. ===========================================================================

==================================
Warp-Demosaic Unit: Design Review
==================================

1 Review
========

Before design work, the plan of the unit (its specification with floorplan
and clocking) was reviewed by reviewers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it,
recomputed its budgets and reported only faults that they could show with a
failing case. The plan was then fixed. Findings R1 to R13 come from that
review, and C1 to C5 from a second reading of the fixed plan. Every finding
has a fix.

2 Findings
==========

The findings are listed below with the test or run that shows each fix.
Bench runs are named by testbench and run, and layout and sign-off runs by
their record in runs/. One fix is not met yet: the top's static drop
(R7), which the sign-off pending list carries.

==== ================================ ======== ================================ ==========================
ID   Failing case                     Severity Fix                              Covered by
==== ================================ ======== ================================ ==========================
R1   With a horizontal step of 1.25 a Serious  Legal meshes keep every window   Slice bench bounds run.
     centred strip needs 1,205 source          of strip k inside its raw strip  Slice and top bench
     columns against a raw strip of            (source x from 960k-62 to        workload runs on the
     1,088. A 70-column shift clamps           960k+1020) and bound both steps  unclamped worst-case mesh.
     the last 9 pixels of every row,           to 0.8 to 1.25. The raw strip
     so the rate run measured a                stays at the required
     lighter load than it claimed.             1,088 columns, so widening it
                                               was not taken.
R2   At a 1.8% zoom the cap stays at  Serious  A running row index across       Slice bench frames run
     row 3817, so rows 3818 to 3839            frames, reflection of rows       (two back-to-back frames,
     never enter and the next frame            outside the image, the rest of   identity and zoom, one
     waits behind them. If row                 the frame taken after the last   pixel ready held low over
     numbers restart at each frame,            output row, and frame and line   the last 20 rows). Top
     row 0 of the next frame                   markers to every slice.          bench frames run.
     overwrites row 3824 while a
     slice held back by its pixel
     ready still needs it.
R3   Strip 0's first beat lands in    Serious  First and last valid columns     Slice bench identity run
     word 6 and strip 3 leaves words           from the strip strap, partial    for every strip with
     103 to 108 empty. The identity            words started and flushed there, unknown macro contents.
     mesh at column 0 reads the                reflection of rows and columns   Top bench frames run.
     unwritten word 5 and sets the             outside the image, and no read
     parity bit in error-free                  of a word without an image
     running, and output row 0 at              column.
     source y 0.3 reads unwritten
     ring slots.
R4   At a vertical step of 0.5 with   Serious  Legal meshes bound the vertical  Top bench lead run,
     source rows falling 8 rows per            step to at least 0.8 and the eye step 0.8 with source rows
     strip, strip 0 moves only while           span to 36 rows, which keeps the falling 8 rows per strip,
     strip 3 is 42 rows ahead, so the          lead at 31.25 output rows, under and its mirror image. Top
     in-order mesh stream stops and            one mesh row. A watchdog for     bench camstop run:
     all eight slices stop. A camera           each eye aborts a stalled eye,   camera 1 stops at row 16
     that stops at row 2000 also               releases its mesh rows and       of a 32-row frame, and
     stops the other eye at output             discards its points, with a      eye 1 is aborted and
     row 2048.                                 sticky status bit.               finishes camera 1's next
                                                                                frame. Its drop variant:
                                                                                camera 1 sends no frame 0
                                                                                while the mesh stream
                                                                                waits on eye 1, and eye 1
                                                                                is aborted. In both, each
                                                                                frame of eye 0 ends within
                                                                                one frame and one watchdog
                                                                                period of its camera
                                                                                start.
R5   An illegal mesh whose            Serious  The reader waits only up to the  Slice bench span12 run.
     strip-2 rows span 100.0 to 111.5          cap. Window rows above it are
     needs rows 98 to 114, but the             clamped and set the range-error
     writer may fill only up to 113.           bit.
     The reader waits, the camera
     stops and the mesh stream stops
     the other eye, with clean
     status.
R6   An idle unit keeps its clock     Serious  Reset is ORed into every gate    Slice bench reset run
     gate closed through reset, so             enable and lasts at least four   (four-state start, four-
     the flops behind it keep stale            cycles.                          cycle reset, first 32 rows
     valid bits. Four-state                                                     checked). Four-state reset
     simulation shows X on pix_valid,                                           runs of both levels, with
     and silicon would send extra                                               a checker on every clock
     pixels ahead of pixel 0.                                                   gate enable (run 015).
R7   At about 1.6 W/mm2 with one      Serious  Each bump is a 16 um pad with a  Drop check of the slice at
     source point per bump on a 50 um          source point on every M9 strap   its own workload power:
     grid, the top's drop scales to            under it, and the limit is split 0.321% on VDD and 0.358%
     2.5 to 3.5% against its share of          0.5% for the slice and 2.5% for  on VSS (run 012). Drop
     2.0%.                                     the top.                         check of the top at its
                                                                                bump pads, each slice at
                                                                                its own run's power: 7.78%
                                                                                and 8.25% against 2.5%,
                                                                                not met (run 018, open).
R8   With the top balanced to the     Serious  A slice clock insertion target   Flat timing across both
     slice clock pins, slice                   of 300 ps at SS within 30 ps,    levels with extracted
     registers lag by 250 to 350 ps            carried in the slice's timing    parasitics (run 013):
     at SS. At FF about 1,000                  views, with the top balanced to  setup +30.6 ps at SS, hold
     boundary bits need 110 to 160 ps          the slice registers.             +29.8 ps at SS and +11.3
     of hold padding each, 8,000 to                                             ps at FF, slice register
     12,000 cells, and at SS the                                                clocks 8.5 ps (SS) and 3.2
     lower row's pixel path loses                                               ps (FF) ahead of the
     355 ps.                                                                    top's, 45 hold buffers on
                                                                                boundary paths.
R9   Ready flops clear only at the    Minor    Every ready and output valid is  Slice bench reset run and
     next edge, so a port accepts a            gated by the asynchronously      top bench resets run, each
     beat in the cycle in which its            asserted reset.                  reset asserted 0.1, 0.5
     reset asserts.                                                             and 0.9 ns after an edge
                                                                                with every valid high.
R10  A register read across a core    Minor    The read-data hold register has  Top bench resets run (core
     reset returns torn data, because          no reset, and the interface      reset at each 2 ns offset
     the core's read-data register             document states the outcome of   through a read, a write
     clears while the configuration            an access across either reset.   cut every 10 ns, and an
     side captures it.                                                          access in the first cycle
                                                                                after each reset).
R11  The configuration-clock chain    Minor    It is a short chain of its own,  Chain trace of the top
     holds about 100 flops against             outside the balance rule.        through the slices (run
     about 2,500 in a joined slice                                              014): 3,252 to 3,554 flops
     chain, and filling it with core                                            in chains 0 to 16, 101 in
     flops would shift across                                                   the cfg_clk chain. Scan
     asynchronous clocks.                                                       shift simulation of the
                                                                                slice (run 011) and of the
                                                                                top with eight slices (run
                                                                                014).
R12  The plan used the macro's read   Minor    The plan carries 240 ps with the Path report of the routing
     time before derating, 218 ps.             10% derate and 55 ps of setup    stage at SS
                                               and hold, as estimates.          (macro_read.rpt) on the
                                                                                layout of run 012: the raw
                                                                                SRAM's read arc is 239.8
                                                                                ps with the 10% derate.


R13  With read pins at mid-height,    Minor    The gather request register is   Routed slice of run 012:
     the address pins of a column are          copied at each column end, the   1,396 hold buffers after
     160 um apart, the outer macros'           outer pin channels are about     the clock tree, address
     pins were 21.7 um from any row,           10 um wide with rows, and the    nets at the SRAM pins at
     and about five hold buffers per           write data is one shared bus     most 31.5 um, worst setup
     macro input could add up to               with its hold delay on the       slack at the address pins
     6,300 cells.                              trunk.                           +167.5 ps at SS (global-
                                                                                route estimates).
C1   A legal tilted mesh at vertical  Serious  The specification requires that  Top bench lead run with
     step 0.8 makes strip 0 deliver            no pixel ready depends on        independent readies, which
     32 output rows before strip 3             another stream, and that a       records the lead.
     delivers one. A display link              line-joining display link
     that joins lines with a few               buffers 32 output rows of each
     lines of buffer stops                     strip.
     pix0_ready, which stops the
     shared camera, so strip 3 never
     starts.
C2   After an abort, an eye restarts  Serious  A frame number in the mesh tags  Top bench camstop run.
     with the wrong frame's mesh or            and camera frames numbered by
     without a first mesh row.                 the raw distributor. After a
                                               reset or abort a slice starts
                                               only at a camera frame start and
                                               a mesh row 0 of the same number,
                                               and discards the older stream.
C3   Port delays had no stated clock  Serious  Every port delay counts from the Clock and slack checks of
     reference, while the port                 mean clock arrival at the port   the top's sign-off run 018
     registers sit 300 ps or more              registers, the reference of the  (pass). The integration
     after the clock pin.                      sign-off constraints, and the    notes give the top
                                               integration notes give the       registers' latency, 625.7
                                               neighbour clock latency required ps at SS and 372.2 ps at
                                               at SS and FF.                    FF (run 013).
C4   A stopped camera could make the  Serious  An eye's watchdog pauses while   Top bench camstop runs.
     healthy eye's watchdog expire             the mesh stream waits for the    Stop: camera 1 stops in
     first, and the failed eye could           other eye's slices and runs      frame 0, and only eye 1 is
     then stall the healthy one every          while it waits for the eye's     aborted. Drop: camera 1
     frame.                                    own idle slices. After an abort  sends no frame 0, the mesh
                                               the rest of the eye's mesh frame stream waits on eye 1's
                                               is discarded.                    idle slices until eye 1 is
                                                                                aborted, and eye 0
                                                                                finishes its frame 1 on
                                                                                time. Pause: the healthy
                                                                                eye waits longer than the
                                                                                watchdog on the held
                                                                                stream and is not aborted.
C5   Reflection at the bottom edge    Serious  The oldest needed row is         Slice bench frames run
     read a row that the next frame            max(0, min(lo - 2, H - 4))       with back-to-back frames,
     may already have overwritten.             (specification, section 3.2).    a stalled output and the
                                                                                last row's source y at
                                                                                H-0.5.
==== ================================ ======== ================================ ==========================
