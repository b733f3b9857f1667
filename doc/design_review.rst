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
review, and C1 to C5 from a second reading of the fixed plan. Each of these
findings has a fix.

Section 17 of the specification, the address-parity ECO, was reviewed in the
same way by a reviewer who was given only the requirements and that section.
Findings E1 to E11 come from that review, and section 17 was then revised.
E2, E3 and E10 are not fixed, for the reasons that section 17 gives.

The recovery rule of section 6 of the specification, by which an eye
resynchronizes after its camera skips a frame, was reviewed in the same way
by a reviewer who was given only the requirements and that section with the
parts of sections 10 and 12 that it uses. Findings F1 to F11 come from that
review. The raw distributor was changed to count a skipped frame, and
sections 6, 10 and 12 were revised. The findings that would need a change
of the signed-off slice or of the mesh stream are not fixed, and section 6
states each of them as a limit.

Finding L1 came from a reading of the release 1.0 layout against the DRC
deck's rules, after the sign-off runs of that release. The slice grid was
changed, and section 15.1 of the specification was revised.

Section 18 of the specification, the frame height lock and layout revision
of release 1.2, was reviewed in the same way by a reviewer who was given
only the requirements and that section, before any patch was written.
Findings G1 to G11 come from that review, and section 18 was then revised.
None of them changes the function of the lock.

The recovery rules of release 1.3, in sections 3.1, 5, 6 and 10.2 to 10.4 of
the specification, were reviewed in the same way by a reviewer who was given
only the requirements, the specification, the interface document and the
integration notes, after the RTL of release 1.3 was written. Findings H1 to
H9 come from that review. H1 changed the raw distributor's count of started
frames, and the others changed the documents.

2 Findings
==========

The findings are listed below with the test or run that shows each fix.
Bench runs are named by testbench and run, and layout and sign-off runs by
their record in runs/.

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
     2.5 to 3.5% against its share of          0.5% for the slice and 2.5% for  on VSS (run 012), 0.358%
     2.0%.                                     the top. The top grid follows    on its worst rail before
                                               the budget of specification      and after the ECO (run
                                               section 15.2.                    027). Drop check of the
                                                                                top at its bump pads, each
                                                                                slice at its own run's
                                                                                power: 1.86% on VDD and
                                                                                1.89% on VSS against 2.5%,
                                                                                1.86% and 1.89% with the
                                                                                ECO's slices (run 027; VSS
                                                                                2.92% with the earlier
                                                                                grid, runs 024 and 025).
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
     reference, while the port                 mean clock arrival at the port   the top's sign-off run 027
     registers sit 300 ps or more              registers, the reference of the  (pass). The integration
     after the clock pin.                      sign-off constraints, and the    notes give the top
                                               integration notes give the       registers' latency, 649.3
                                               neighbour clock latency required ps at SS and 382.9 ps at
                                               at SS and FF.                    FF with the sign-off
                                                                                command's extraction (run
                                                                                027).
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

The findings of the review of section 17 are listed below. The runs named for
them are runs of the ECO's patched bench, which applies the ECO's RTL, bench
and macro model patches to a copy of the design. They pass in the ECO's
whole sign-off runs of the slice (runs 020, 025 and 027), with 29 of 30
and 19 of 20 mutants caught, and in the bench check of the top's runs with
the ECO's slices (runs 025 and 027).

==== ================================ ======== ================================ ==========================
ID   Failing case                     Severity Fix                              Covered by
==== ================================ ======== ================================ ==========================
E1   With the generator folding the   Serious  The generator folds the ring     Write-side fold check in
     address at the macro pins, a              position and word held at the    the macro model on every
     stuck-at-0 on the write input of          buffer head, which also feed the write. No run forces a
     the address mux of bank 1's even          write address and write select   fault on the write
     macro (w[2]) stores row 41 word           (section 17.2). Word 4 then      address.
     4 at word 0 with word 0's fold.           keeps its own fold, and its read
     In the reviewer's model of the            at word 0 fails.
     ring, rows 40 to 95 give 4,374
     wrong words and no event.
E2   Section 17 counted the write     Serious  Not taken: a lap bit changes the None; stated in section
     select pins as covered, but a             RTL of the packer, the window    17.6.
     write select of bank 1's even             issue stage and the bank
     macro stuck inactive from row 40          scheduler and adds about 28
     leaves row 25's words, which              flops. The claim is removed, and
     pass with valid folds (model:             the deviation, which the camera
     4,455 wrong words in rows 41 to           team has to accept, is stated in
     95, no event).                            section 17.6.
E3   Bit w[2] of the even word stuck  Moderate Not taken: a duplicate address   None; stated in section
     at 0 at the request register's            register changes RTL outside     17.5.
     output makes row 41 word 4 read           wdu_parity. Sections 17.3 and
     word 0, and the check expects             17.5 state that the checks take
     word 0's fold (model: 2,268               their word from the copies that
     wrong words, no event).                   drive the pins and that the slot
                                               is checked across the copies on
                                               every read of a bank.
E4   If the check enable and the      Moderate None needed in the RTL. Section  Slice bench read address
     address alignment were loose, a           17.3 states the enable (the      fault run (exact event
     capture register held in a                bank's read enable, delayed with counts) and
     stall, or a check enabled by a            the data) and that nothing from  flipped-data-bit runs. No
     write, would raise a false                the pins to the checks stalls,   reset during a gather is
     event, and unreset valid flops            and section 17.4 the reset of    run.
     would leave the event unknown             the valid flops.
     after reset.
E5   Section 17 said that only the    Moderate Section 17.7 names the           None; stated in section
     parity function changes, yet the          registers. Synthesis removed     17.7.
     checks need the read address two          their 40 flops from the frozen
     cycles late. Without those                netlist, because nothing loaded
     registers in the frozen netlist           them, so the ECO adds them with
     the ECO adds at least 40 flops.           about 84 gates, about 0.4% of
                                               the slice's cells.
E6   A bypass of the write buffer     Minor    Section 17.2 states that the     None; stated in section
     would serve words without                 buffer has no bypass and that a  17.2.
     parity, and a row counted as              row counts as written when its
     written when its words enter the          last word leaves the buffer into
     buffer would let the reader take          its macro.
     an earlier lap's words.
E7   A gather that always read words  Minor    Section 17.5 states that a pair  Slice bench identity run
     w and w+1 would read the                  of words starts no later than    for every strip with
     unwritten word 109 for a window           word wl - 1, and in strip 0 no   unknown macro contents, on
     in word 108, and its power-up             earlier than word 6, so every    the patched design.
     contents would raise a false or           word read has been written and
     unknown event.                            no check is suppressed.
E8   It was undefined whether an      Minor    Section 17.4 states that a core  None; stated in section
     abort drains or drops the                 reset or abort drops buffered    17.4.
     buffered words, and what a                words, reads in flight and
     configuration-domain reset alone          waiting events, that raised
     does to the event and its sticky          events stay in STATUS, and that
     bit.                                      a configuration-domain reset
                                               alone leaves both running.
E9   Reflected, capped and repeated   Note     None needed. Section 17.5 states Slice bench frames run on
     rows hold by construction, since          it.                              the patched design
     each check uses the position of                                            (windows over both frame
     the row read. The arithmetic of                                            edges).
     reflection and the cap is not
     checked.
E10  A macro output stuck at one      Note     Not taken: it follows from any   None; stated in section
     pattern passes at one address of          parity fold. Stated in section   17.5.
     each macro (an all-zero word at           17.5.
     word 0 of slot 0 in bank 0's
     even macro), and a wrong address
     bit and a flipped data bit raise
     the same event.
E11  The scope was undefined: the     Note     Sections 17.3 to 17.5 state that None; stated in section
     mesh macros, whether both macros          both macros of a bank are read   17.5.
     of a bank are always read,                together, the core reset after
     masked writes, macro outputs              scan, whole-word writes, no
     during a write and writes during          check after a write and the mesh
     scan shift.                               macros out of scope.
==== ================================ ======== ================================ ==========================

The findings of the review of the recovery rule are listed below. The runs
named for them are the top bench's camstop skip runs: one skipped camera
frame in the middle of a stream on one eye, and two in a row, with every
later pixel checked and the other eye's pixels unchanged. They pass in the
top's whole sign-off runs (runs 022, 025 and 027), one skipped frame losing
one frame and two in a row losing two.

==== ================================ ======== ================================ ==========================
ID   Failing case                     Severity Fix                              Covered by
==== ================================ ======== ================================ ==========================
F1   If an eye's counter pauses while Serious  Section 10.4 bounds WATCHDOG by  None; stated in sections 6
     the other eye's point waits,              2W < T - D - L, which covers     and 10.4.
     both eyes skipping one frame at           both cases, and checks the reset
     WATCHDOG 6.0 M put the second             value against it and against 4W
     abort at 11.9 M cycles after the          for both cameras stopping at
     frame start, after the next               once. Comparing the number at
     camera frame. A camera that               every raw_sof was not taken,
     stops in its last row and misses          since it changes the signed-off
     a frame does the same. The skip           slice. The result beyond the
     is not counted, and the eye               bound is stated in section 6.
     pairs each camera frame with the
     mesh frame before its own.
F2   A frame of fewer than H rows     Serious  Not taken: ending a frame at a   None; stated in section 6.
     followed by a frame start on              raw_sof within it needs the
     time, or a pause longer than              slices to act on it, which
     WATCHDOG within a frame followed          changes the signed-off slice.
     by the rest of it, leaves the             Both cases and their results are
     slices or the numbering out of            stated as limits in section 6.
     step.
F3   When the watchdog counter runs   Moderate Section 10.4 defines sts_busy    Top bench camstop skip
     was undefined. A counter that             and the counter from the RTL. It runs, one and two skipped
     ran through blanking would abort          runs between frames only while a frames, one counted abort
     a working camera every frame,             mesh point waits, so one abort   for each. None for a late
     one that ran with nothing held            falls on each mesh frame that    mesh; stated in sections 6
     would count several aborts per            reaches the eye, and the lower   and 10.4.
     mesh frame, and an abort caused           bound is given with the reset
     by a late mesh after the last             value checked against it. Not
     row is counted though no frame            taken for the late mesh: section
     was skipped.                              6 states that the eye then loses
                                               two frames and pairs each camera
                                               frame with the next mesh frame.
F4   An abort near a camera frame     Moderate Section 12.2 states the abort's  None; stated in sections
     start resets the slices that              cycles and closed handshakes,    6, 10.2 and 12.2.
     already took it, while the                and section 10.2 when a
     others take theirs after the              forwarded frame start belongs to
     abort. The eye splits, and a              the frame in progress. Not
     second abort follows.                     taken: holding the camera ready
                                               ahead of the abort. The extra
                                               lost frame is stated in section
                                               6.
F5   If the discard after an abort    Moderate Not taken: stopping at the tag   None; stated in sections 6
     covers the mesh frame that the            that the slices expected changes and 10.3.
     distributor sends at that time,           the mesh distributor. Section
     an eye stopped in its last mesh           10.3 states the RTL's rule and
     band also loses the next mesh             section 6 the extra lost frame.
     frame.
F6   The other eye waits up to one    Moderate Not taken: a mesh queue for each Top bench camstop skip
     watchdog period on the shared             eye is a design change. Section  runs, the other eye's
     mesh stream at each abort. At             6 states the delay, the held     pixels unchanged. The
     the reset value its strip                 camera and that no frame is lost delay is not measured;
     finishes at 72.6% of a frame              while WATCHDOG is below 0.4 of a stated in section 6.
     against 60%, and at WATCHDOG 4 M          frame period.
     the frame is lost.
F7   The source of the mesh frame     Moderate Section 6 requires the producer  None; stated in section 6.
     number and its first value after          to number the first mesh frame
     a core reset were not given. A            after a core reset 0 and to add
     producer that keeps its                   one for every mesh frame, and
     numbering across a core reset of          states the result otherwise as a
     the unit can keep the eye from            limit.
     starting.
F8   What the pixel outputs show when Moderate Section 12.2 states that the     None; stated in section
     an abort ends a frame part-way            frame stops without a marker,    12.2.
     was not stated.                           where each strip ends, the
                                               pixels still in the output
                                               stage, and that the next
                                               pixK_sof starts the next frame.
F9   H against FRAME_ROWS, the ends   Minor    Sections 6, 10.2 and 10.4 define None; stated in sections
     of a frame, beats after the last          each of them from the RTL.       6, 10.2 and 10.4.
     row, reaching WATCHDOG, WATCHDOG          FRAME_ROWS and its range stand
     1 to 3, the abort length, an              in section 2.1 and the interface
     abort at a slice's last pixel             document.
     and the held row 0 compared were
     undefined.
F10  Section 10.3 said that every     Minor    Section 10.3 excludes the first  None; stated in sections 6
     abort of a stopped camera                 abort of a stop within a frame,  and 10.3.
     advances its number, and section          and section 6 now holds only
     6 that the abort always comes             within the bounds of section
     before the next frame start.              10.4.
F11  The rule assumes a constant      Note     Not taken: a count register      None; stated in sections 6
     frame period across a skip. An            changes the interface document's and 10.4.
     abort count per eye would let             register map. A period that
     software check the table of               changes across a skip is stated
     section 6.                                as a limit in section 6, and
                                               section 10.4 states that STATUS
                                               does not count aborts.
==== ================================ ======== ================================ ==========================

The finding of a reading of the release 1.0 layout against the deck, after
its sign-off run, is listed below. It is covered by the slice's and the
top's runs of release 1.1 (run 028).

==== ================================ ======== ================================ ==========================
ID   Failing case                     Severity Fix                              Covered by
==== ================================ ======== ================================ ==========================
L1   At the top the deck judged 990   Serious  The slice grid stage draws each  DRC of the top alone, then
     M4.W.3 markers (runs 025 and              landing on a macro pin with one  the release run (run 028):
     027): the slice grid's M4                 cut row, 72 nm tall and centred  0 judged markers at the
     landings on the mesh macros'              in the pin (specification        slice and at the top
     supply pins were 96 nm tall, an           section 15.1). No other via of   before and after the ECO,
     even multiple of M4's 24 nm               either level draws a landing     SIGNOFF PASS at all four;
     minimum width. In the slice's             that the deck bars on its own.   slice drop 0.321% on VDD
     runs the macros' pins covered                                              and 0.358% on VSS, as
     them; at the top the macros                                                before.
     inside the slice are not drawn,
     and the landings stood alone.
     The item had been listed as a
     fault of the sign-off command.
==== ================================ ======== ================================ ==========================

The findings of the review of section 18 are listed below. The top bench
run named for them is the lock run of the metal ECO's bench, which checks
the ID value, a write before the first frame start taking effect and a
write after it acknowledged and ignored, with reads returning the height in
use, and then each reset alone in mid-traffic and the access in the first
cycle after each. The equivalence check of the metal ECO top compares its
netlist with the patched RTL. Both passed in the sign-off run of
``wdu_top_metal`` in release run 030.

==== ================================ ======== ================================ ==========================
ID   Failing case                     Severity Fix                              Covered by
==== ================================ ======== ================================ ==========================
G1   A write to FRAME_ROWS one        Moderate Section 18.2 gives the outcome   Top bench lock run.
     cfg_clk cycle ahead of the first          at the ports from the stage
     camE_sof at the ports could take          counts. With K the first clk
     effect in one run and be ignored          edge after the request toggle,
     in the next. Section 18 gave the          two cfg_clk cycles after reg_req
     outcome in core cycles only,              is sampled, a start beat taken
     without the latency of the                at K+4 or later lets the write
     register port or of the camera            take effect, one at K+2 or
     input.                                    earlier leaves it ignored, and
                                               either outcome is correct at
                                               K+3. The first start beat never
                                               waits, because the distributor
                                               drops every beat ahead of it.
G2   After rst_n alone in             Moderate Section 18.3 gives the case, the Top bench lock run.
     mid-traffic, a write of the               time for the crossing to come
     camera's height performed one             back up (a write in the first
     cycle after the first forwarded           cfg_clk cycle is performed
     camE_sof is acknowledged and              within 15 cfg_clk cycles of the
     ignored. Every slice then counts          rise) and the race with the next
     3840 rows in each frame until             start beat. Section 18.1 has
     the next core reset, and                  software read FRAME_ROWS back
     software was not told to check            and, if it reads another height,
     the write.                                idle the cameras and the mesh
                                               stream, reset the core and write
                                               again.
G3   At 3840 after a core reset, with Moderate The range does not exclude it,   None; stated in sections
     the mesh ahead of the cameras, a          since section 2.1 allows the     18.2 and 18.3.
     slice completes mesh rows 0 to 2          multiples of 32 from 32 to 3840.
     and compares them with 120. A             Section 18.2 states the outcome.
     write of 64 that then takes               The store misses the end of the
     effect leaves row 2, the last             first mesh frame, its slice
     row of a 64-row mesh frame,               finishes that frame and starts
     compared with the old height,             no other, and the eye stops
     and section 18.2 left the                 until a core reset or is aborted
     outcome undefined. The legal              and resynchronizes. At heights
     heights were not stated.                  of 32 and 64, section 18.3 keeps
                                               the mesh stream idle until the
                                               read-back.
G4   If the decode of address 0x0000  Moderate None needed in the RTL. The      Equivalence check of the
     were ORed into bit 0 of the read          netlist change ORs the existing  metal ECO top.
     value without the read                    decode of all 16 address bits,
     qualifiers, an access to 0x0000           qualified by the existing read
     that the RTL does not answer              enable (access_valid AND NOT
     with ID, such as a read across a          access_write), into the D input
     core reset, would return bit 0            of read_data[0] through an AO21.
                                               That is the RTL's load condition
     set from the netlist and clear            of the hold register, so reads
     from the patched RTL.                     during a reset behave as before.
                                               Section 18.4 states it.
G5   Section 18 raised the low byte   Moderate Section 18.1 lists the layouts.  Top bench lock run for
     of ID at every metal change and           Release 1.1 with the parity      0x5744_0101. None for the
     did not mention the parity ECO            ECO's slices and the release 1.2 other layouts; stated in
     of the requirements. Had that             base layout with spare cells     section 18.1.
     ECO been taken in metal, a                read 0x5744_0100, and the
     layout with it and without the            release 1.2 top after its
     lock would read the ID of                 metal-only ECO reads
     release 1.1, and one with both            0x5744_0101. The parity ECO
     the ID of the lock alone.                 changed only the slices, not ID,
                                               and only the metal ECO top is
                                               the released 1.2 product.
G6   The clock of the FRAME_ROWS      Minor    None needed. Section 18.1 states None; stated in section
     flops was not stated. On                  that the flags, the FRAME_ROWS   18.1.
     cfg_clk, each lock flag would             flops and the register file are
     reach the 12 enables without a            clocked by clk, after the
     synchronizer, and a write could           register port has crossed the
     load part of a height.                    request.
G7   A write during a skipped first   Minor    Section 18.1 states that only a  None; stated in sections
     frame: section 18 did not say             forwarded start beat sets a      18.1 and 18.2.
     whether the start of a skipped            flag, and that an abort or a
     frame sets the lock, or whether           skipped frame sets none. Section
     any reader uses the height                18.2 states that the write takes
     during that frame.                        effect and that only the mesh
                                               stores read the height before
                                               the first frame start.
G8   A testbench could not find the   Minor    Section 18.1 gives FRAME_ROWS at None; stated in sections
     address and field of FRAME_ROWS,          0x0004 in bits 11 to 0, ID at    18.1 and 18.3.
     what its upper bits read, the             0x0000 and E as the camera, and
     address of ID, what E means in            the interface document (section
     camE_sof, or whether a core               3) that bits above a field read
     reset ends at the pin or at the           as 0. Section 18.3 ends a core
     synchronized release.                     reset at the release of the
                                               two-stage synchronizer and shows
                                               that no register access reaches
                                               the core before it.
G9   If synthesis had merged the core Note     None needed. Only the write term Equivalence check of the
     reset into the load enable of             is gated. The gated net is       metal ECO top. Top bench
     the FRAME_ROWS flops and the              already held low by the          lock run.
     AND2 gated that net, a one-cycle          synchronized reset, which loads
     core reset with the lock set              3840 through its own term.
     would keep the locked height              Section 18.4 states it.
     instead of 3840.
G10  The table of section 18.2 had no Note     Section 18.2 adds the row. The   Top bench lock run.
     row for a write before any frame          write takes effect, and a camera
     start or with a camera that               that never starts leaves the
     never starts.                             lock clear.
G11  Section 18.4 brought each        Note     Section 18.4 says that no port   None; stated in section
     aligned flag out of its                   of the top changes and that each 18.4.
     distributor as a port and then            distributor gains an internal
     said that no port changes.                output, frame_started.
==== ================================ ======== ================================ ==========================

The findings of the review of release 1.3's recovery rules are listed
below.

==== ================================ ======== ================================ ==========================
ID   Failing case                     Severity Fix                              Covered by
==== ================================ ======== ================================ ==========================
H1   After an abort that a display    Serious  A camera frame start that        Top bench lastband
     stall raises in the eye's last            follows no pixel of the eye      sequence, in the linkstall
     band, the slices drop the next            since its last finished frame or run, which fails with the
     mesh frame and then the next              abort is counted as the only     count not reset.
     camera frame as older. That               started frame (section 10.2).
     frame never finished, so the
     count of started frames stayed
     at one between frames, and busy
     slices were then counted in
     every blanking: at FRAME_ROWS
     3840 and the reset WATCHDOG the
     eye lost every other frame.
H2   The lower bound Vb + F is short  Serious  With the mesh more than three    None; stated in section
     when the eye's last pixel comes           rows ahead, W must exceed the    10.4.
     well before its camera's last             longest time from an eye's last
     beat. With vertical steps of              pixel to its next first pixel.
     0.8, the mesh sent whole ahead            The reset value needs the mesh
     and the reset WATCHDOG, one eye           at most three rows ahead, which
     was aborted within its frame and          the rated case of section 9.3
     the other between frames, which           also needs (section 10.4).
     paired camera frame k+1 with
     mesh frame k+2.
H3   The integration notes had the    Moderate The integration notes give the   None; stated in the
     mesh source tag each mesh frame           numbering rule of section 6.     integration notes, section
     with the number of its camera                                              6.
     frame. A camera that starts two
     frames late after a core reset
     numbers its first frame 2 by
     section 6, while such a source
     would tag that mesh frame 0.
H4   The row for skipped frames in a  Minor    The row is removed. Skips in a   Top bench skip run with
     row below 96 rows said that the           row are counted by the third     two skips at 96 rows.
     second skip gets no abort. At 64          case while the other camera
     rows the slices of the eye are            runs.
     full with the whole next mesh
     frame, so the third counting
     case of section 10.4 aborts the
     eye again and the abort is
     counted.
H5   The row for an abort after the   Minor    The row names the stalled pixel  None; stated in section 6.
     camera's last row named a mesh            port alone.
     row more than WATCHDOG late as a
     cause. The write cap lets row
     H-1 in only once every strip is
     in its last band, whose mesh
     rows are then complete.
H6   The row for a start just before  Minor    The row is reworded.             None; stated in section 6.
     an abort said that the second
     abort finds the camera within
     the frame. The first abort ended
     that frame, so the second finds
     the camera between frames and is
     counted, which is what gives the
     recovery.
H7   The conditions of the two new    Minor    Each row states its condition by None; stated in section 6.
     rows of cases not recovered,              a waiting mesh point and the
     both cameras skipping a frame             other camera's frame start.
     and a pause longer than
     WATCHDOG, could not be checked,
     since a mesh lead has no
     reference while neither camera
     sends.
H8   The window of cycles around an   Note     None. The window depends on the  None.
     abort in which a camera frame             lanes of the distributor, and
     start has a free outcome is not           both documents give the outcome
     given.                                    as free within a few cycles,
                                               with the eye in step by its
                                               second camera frame.
H9   Three statements differed from   Minor    Sections 6, 10.2 and 10.4 are    None; stated in sections
     the RTL: when a frame counts as           reworded. The README and the run 6, 10.2 and 10.4.
     finished, that a slice takes its          record of release 1.3 give the
     next frame's first coordinate             slice change and its new layout.
     with mesh row 0 alone, and that
     a change of the slice's frame
     matching was called a change of
     the signed-off slice, while
     release 1.3 changes the slice.
==== ================================ ======== ================================ ==========================
