.. ===========================================================================
.. 027_release.rst
.. Release run: both levels from a clean checkout, with the top grid of run 026
.. ===========================================================================

=====================================================
Run 027: Release Run with the Dense Top Grid
=====================================================

1 Run
=====

``make signoff SIGNOFF_JOBS=7 SIGNOFF_RECORD=--record`` ran on a clean clone
of commit 71662c5, with an empty build folder, from 14:55 to 17:03. It built
both levels to GDS before and after the ECO, ran the sign-off command on the
slice and the slice after the ECO side by side, then on the top and the top
with the ECO slices side by side, and then the project's own checks. The
top's routed DEF is the one that run 026 measured (SHA-256 3640cc7a...);
the slices' DEFs are those of run 025 (9d769556... before the ECO,
500dc8d7... after it).

One of its four sign-off runs had to be repeated on the same build:

- The run of the top with the ECO slices (``wdu_top_eco``) was stopped by
  the kernel's out-of-memory killer at 15:25, eight minutes in, when its
  process held 13.5 GB beside the top's own run; nothing else ran on the
  machine. It was run again with ``make signoff-top-eco SIGNOFF_JOBS=7
  SIGNOFF_RECORD=--record`` from 15:42 to 17:14, on the same commit and
  build, and nothing was rebuilt. The outer target then ended with exit
  status 2, for that miss alone.

The same had happened to a top's run in run 025, and to one in a release
run on commit 4e51447 that was stopped at 14:54, once run 026 had closed
the drop, without a record. Commit 465752f therefore runs the two tops one
after the other; this run predates it.

Every figure below is from these runs. Figures that rest on the SRAMs'
typical-only timing and power data are estimates.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS wdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN wdu_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN wdu_top_eco (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The fourth line is the repeated run of the top with the ECO slices. Its
figures equal those of the top's run before the ECO, except the power,
657.5 mW with each slice at the 80.86 mW of its own run, the drop, 1.858%
on VDD and 1.891% on VSS, and one more bench item and two more gate-level
items, the ECO's address fault run (15 and 22). Its deck gave the same 990
M4.W.3 markers, with 335,023 stock markers not judged, in 5,451 seconds.
The record check writes the figures of each level to runs/signoff.csv and
compares none of them (N/A).

3 Slice, Before and After the ECO
=================================

The slices' layouts and every figure of their runs are those of run 025:
setup +35.1 ps and +35.0 ps at SS, hold +11.3 ps at FF, 0.358% of drop on
the worst rail, 80.73 mW and 80.86 mW, 0 judged DRC markers, 29 of 30 and
19 of 20 mutants caught, 98.1% of lines and 97.4% of branches, before and
after the ECO. The ECO changes 195 of 30,101 instances (0.65%).

4 Top
=====

The top's figures from the run before the ECO are listed below against run
025, whose grid had stacks from M9 to the slice pins and M8 only between
the pin bands.

=================================== ======================= =======================
Figure                              Run 025                 Run 027
=================================== ======================= =======================
Synthesized cells                   13,463                  13,463
Placed cells, without taps and fill 21,566                  22,286
Fill instances                      415,644                 416,258
Router violations, overflow         0, 0 gcells             0, 0 gcells
Setup slack, func, SS               +19.2 ps                +36.0 ps
Hold slack, func, SS                +41.8 ps                +43.2 ps
Hold slack, func, FF                +11.5 ps                +12.2 ps
Clock skew, clock slew              39.1 ps, 24.3 ps        58.0 ps, 23.5 ps
Port register skew, clk, SS         n/a                     32.5 ps (at most 50)
Static drop, VDD                    2.41%                   1.855% (13.0 mV)
Static drop, VSS                    2.92% (not met)         1.888% (13.2 mV)
Power, slices at their own runs     656.5 mW                656.5 mW
Judged DRC markers                  990 M4.W.3              990 M4.W.3
Mutants caught                      27 of 30, 17 of 20      27 of 30, 17 of 20
Lines and branches                  99.1%, 98.2%            99.1%, 98.2%
Sustained rate, top bench           784 to 804              784 to 804
=================================== ======================= =======================

The drop and timing figures are estimates. Slices 0 to 7 of the top bench's
workload run give 784, 784, 784, 784, 803, 804, 803 and 803 pixels per
kcycle, before and after the ECO (at least 750). The drop is within the
top's 2.5% share on both rails at every slice; run 026 lists it by slice.

The checks of the top's run before the ECO are listed below.

=================================== ======== ====================================================
Check                               Result   Figure
=================================== ======== ====================================================
lock, size, structure, design       pass
equiv, rtl                          pass     compared with scan_en at 0
parasitics, corners, electrical     pass     every pin within its slew and capacitance limits
slack                               pass     45 of 45 items
placement, macros, grid, routing    pass     0 router violations, 0 nets above M7
exceptions, constrained, clocks,    pass
sdc, crossings
power                               pass     each slice at the 80.73 mW of its own run
bench, coverage, gatesim, mutants   pass     14 of 14 bench items, 20 of 20 gate-level items
lvs                                 pass     traced to the cells' pins; no device extracted
ir                                  pass     VDD 1.855%, VSS 1.888% at u_slice4 (75.735,
                                             124.497), at most 2.5% (estimates)
drc                                 open     990 M4.W.3 markers, all at the slice grid's M4
                                             landings on the SRAM pins (tool item), on 912 of
                                             the die's 4,560 windows; 334,146 markers in 16
                                             rules that stock blocks break too, not judged
levels, goals                       pass     the slice's run PASS on the same GDS and RTL
=================================== ======== ====================================================

The run took 90 minutes on seven jobs, 5,417 seconds of them to the end of
the deck, beside the run after the ECO. The stock markers rose from 287,934
with the number of V6 and V7 cuts (V6.M7.AUX.2 and V7.M8.AUX.2, which the
command does not judge); the judged rules gave the same 990 markers as in
run 025.

5 Own Checks
============

Each ran in the release run, after the sign-off runs.

=========================================== ======== ==============================================
Step                                        Result   Figure
=========================================== ======== ==============================================
``make flat-timing``                        pass     setup +35.1 ps at SS, hold +29.8 ps at SS and
                                                     +11.3 ps at FF (the slice's own paths); the
                                                     top's paths +43.1 ps, +42.5 ps and +12.2 ps;
                                                     top registers' mean clock arrival 649.3 ps at
                                                     SS and 382.9 ps at FF, slices' 11.7 ps ahead
                                                     at SS and 4.2 ps ahead at FF (at most 30);
                                                     132 boundary hold buffers
``make flat-timing-eco``                    pass     setup +35.0 ps at SS, hold +29.9 ps at SS and
                                                     +11.3 ps at FF; slices 11.4 ps ahead at SS
                                                     and 4.0 ps ahead at FF
``make floorplan-check``                    pass     22 of 22 checks (slice)
``make floorplan-check-top``                pass     19 of 19 checks, SLVT 7.7% of the top's
                                                     standard cells, straps on M8 and M9
``make chains-top``                         pass     18 chains, 55,737 scan flops; chains 0 to 16
                                                     hold 3,271 to 3,276 flops (0.2%), the
                                                     cfg_clk chain 101
``make scan-slice``, ``make scan-top``      pass     4 slice chains and 18 top chains shifted
``make fourstate``                          pass     8 slice and 12 top control outputs and every
                                                     clock gate enable known from reset, RTL and
                                                     netlist
``make equiv-slice-eco``                    pass     ECO netlist equivalent to the patched RTL
``make eco-count``                          pass     195 of 30,101 instances added, 0.65%
                                                     (limit 3%)
``make scan-slice-eco``, ``scan-top-eco``   pass     4 and 18 chains with the ECO slice netlist
``make fourstate-eco``                      pass     the patched RTL of both levels and the ECO
                                                     netlist
``make sram-landings``, ``-eco``            pass     11 SRAMs, 0 vertical M4 edges of an even
                                                     multiple of 48 nm, before and after the ECO
=========================================== ======== ==============================================

The flat timing reads both levels' netlists and the sign-off command's
parasitics, each corner in a session of its own. Its figures are estimates.
The flat timing after the ECO read the parasitics that the repeated run of
the top with the ECO slices had written by then; that run's layout is the
one it was started on.

6 Hand-off
==========

``make handoff HANDOFF_TOP_RUN=027`` ran on the release build from 17:05 to
17:08, beside the end of the ECO top's run, from the top's routed database
and the slice's database after the ECO. It built all 27 views that
views.sha256 lists: the slice's GDS and the top's GDS merged with it, and
for each level the LEF, the netlist, Liberty and SPEF at SS, TT and FF and
the SDC of each mode at SS and FF. Each of the eight SDC checks passed: the
hand-off SDC, read alone on its database, gives the project's slack within
1 ps at every port with the clock pessimism removal off (632 top ports and
183 slice ports). With the removal on, the top's worst func hold slack is
+6.4 ps at FF with the hand-off SDC against +12.0 ps with the project's
constraints, which credit 5.6 ps of removal on that port path; setup at SS
is +29.2 ps with both. The integration notes (sections 1, 5.2 and 5.3) and
doc/pin_order.rst take their figures from this hand-off; the pin positions
are those of run 025. These figures take the slices by their views and are
estimates.

7 Open
======

One item of the top stays in signoff/pending, before and after the ECO:

- ``drc``: 990 M4.W.3 markers at the slice grid's M4 landings on the SRAMs'
  supply pins. With the sign-off command's version 1.6d, the top's deck
  still draws only the top's own black boxes as their LEF pins and leaves
  the SRAM pins inside the slice layout out. The slice's own runs draw them
  and pass, and ``make sram-landings`` stands in (0 markers, both slices).
  The item is a tool item, and the top is SIGNOFF OPEN, not signed off,
  for it alone.

8 Later Finding
===============

The ``drc`` item above was not a fault of the sign-off command. The 990
M4.W.3 markers were the slice grid's own M4 landings on the mesh macros'
supply pins, 96 nm tall, an even multiple of M4's minimum width, which the
deck bars wherever no macro pin covers them, as at the top. Run 028 draws
them 72 nm tall and gives 0 judged markers at the top and SIGNOFF PASS at
every level (review finding L1). This record's figures stay as they were
measured.
