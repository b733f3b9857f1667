.. ===========================================================================
.. 025_release.rst
.. Release run: both levels from a clean checkout, before and after the ECO
.. ===========================================================================

===================================================
Run 025: Release Run from a Clean Checkout
===================================================

1 Run
=====

``make signoff SIGNOFF_JOBS=7 SIGNOFF_RECORD=--record`` ran on a clean clone
of commit 59a639d, with an empty build folder, from 09:43 to 12:54 (190
minutes). It built both levels to GDS before and after the ECO, ran the
sign-off command on the slice and the slice after the ECO side by side,
then on the top and the top with the ECO slices side by side, and then the
project's own checks. The top's routed DEF has the same SHA-256 as the one
that the integration notes and runs 024 were measured on (335f9255...).

Two of its four sign-off runs had to be repeated on the same build folder:

- The top's run (``wdu_top``) was stopped 13 minutes in by the kernel's
  out-of-memory killer (a 14 GB process), while a CI trial of the same
  commit ran beside the two top runs on the 47 GB machine. It was run again
  alone with ``make signoff-top SIGNOFF_JOBS=7 SIGNOFF_RECORD=--record``
  from 11:16 to 13:28, on the same commit and build, and nothing was
  rebuilt.
- The top with the ECO slices (``wdu_top_eco``) ended SIGNOFF FAIL on its
  frozen check alone: "frozen.start is the final layout itself". Its
  configuration compared the top's routed DEF with itself, since the run
  after the ECO reads the top's DEF of the run before it. Commit 49741dc
  removes that table and says why in signoff/wdu_top_eco.toml, and the run
  was repeated with ``make signoff-top-eco SIGNOFF_JOBS=8
  SIGNOFF_RECORD=--record`` from 13:02, on the same build. The repeat had
  passed every check through routing, with its drop check open as before
  (VSS 2.92%, 20.5 mV at u_slice0), and was in the deck's run, on 70 of
  912 windows, when the machine was restarted at 13:47. It gave no verdict.

Every figure below is from these runs. Figures that rest on the SRAMs'
typical-only timing and power data are estimates.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS wdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN wdu_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL wdu_top_eco (not signed off): 27 passed; failed: frozen; open: ir, drc; not applicable: antenna, rebuilt, faults, record

The fourth line is the first run of the top with the ECO slices; its repeat
without the frozen table gave no verdict. The record check writes the figures of
each level to runs/signoff.csv and compares none of them (N/A).

3 Slice, Before and After the ECO
=================================

=================================== ======================= =======================
Figure                              Before the ECO          After the ECO
=================================== ======================= =======================
Synthesized cells                   25,324                  25,229
Placed cells, without taps and fill 30,090                  30,285
Utilization                         55.5%                   55.7%
Setup slack, func, SS               +35.1 ps                +35.0 ps
Hold slack, func, SS                +29.8 ps                +29.9 ps
Hold slack, func, FF                +11.3 ps                +11.3 ps
Clock skew                          20.4 ps                 20.8 ps
Static drop, worst rail             0.358% (2.51 mV)        0.358% (2.51 mV)
Power at its workload               80.73 mW                80.86 mW
Judged DRC markers                  0                       0
Mutants caught                      29 of 30, 19 of 20      29 of 30, 19 of 20
Lines and branches                  98.1%, 97.4%            98.1%, 97.4%
Sustained rate, slice bench         817 pixels per kcycle   817 pixels per kcycle
ECO share                           n/a                     195 added, 0 removed,
                                                            resized or moved:
                                                            0.65% of 30,101
=================================== ======================= =======================

The timing, drop and power figures are estimates.

4 Top
=====

The top's layout is that of run 024's kept variant: no rows in the gap
east of slice 3 and a pair of M7 straps down each slice's middle. Its
figures from the run before the ECO are listed below against run 022.

=================================== ======================= =======================
Figure                              Run 022                 Run 025
=================================== ======================= =======================
Synthesized cells                   13,471                  13,463
Placed cells, without taps and fill 21,447                  21,566
Fill instances                      417,961                 415,644
Router violations, overflow         0, 0 gcells             0, 0 gcells
Setup slack, func, SS               +11.2 ps                +19.2 ps
Hold slack, func, SS                n/a                     +41.8 ps
Hold slack, func, FF                +9.1 ps                 +11.5 ps
Clock skew, clock slew              n/a                     39.1 ps, 24.3 ps
Static drop, VDD                    2.90%                   2.41% (within 2.5%)
Static drop, VSS                    5.11%                   2.92% at u_slice0 (not
                                                            met)
Power, slices at their own runs     656.2 mW                656.5 mW
Judged DRC markers                  990 M4.W.3              990 M4.W.3
Mutants caught                      27 of 30, 17 of 20      27 of 30, 17 of 20
Lines and branches                  99.1%, 98.2%            99.1%, 98.2%
Sustained rate, top bench           784 to 804              784 to 804
=================================== ======================= =======================

The drop and timing figures are estimates. Slices 0 to 7 of the top bench's
workload run give 784, 784, 784, 784, 803, 804, 803 and 803 pixels per
kcycle, before and after the ECO (at least 750).

The checks of the top's run before the ECO are listed below.

=================================== ======== ====================================================
Check                               Result   Figure
=================================== ======== ====================================================
lock, size, structure, design       pass
equiv, rtl                          pass     compared with scan_en at 0
parasitics, corners, electrical     pass     every pin within its slew and capacitance limits
slack                               pass     45 of 45 items
placement, macros, grid, routing    pass     0 router violations
exceptions, constrained, clocks,    pass
sdc, crossings
power                               pass     each slice at the 80.73 mW of its own run
bench, coverage, gatesim, mutants   pass     14 of 14 bench items, 20 of 20 gate-level items
lvs                                 pass     traced to the cells' pins; no device extracted
ir                                  open     VSS 2.92%, 20.4 mV at u_slice0 (75.735, 350.163),
                                             at most 2.5%; VDD within (estimates)
drc                                 open     990 M4.W.3 markers, all at the slice grid's M4
                                             landings on the SRAM pins (tool item), on 912 of
                                             the die's 4,560 windows; 287,934 markers in 17
                                             rules that stock blocks break too, not judged
levels, goals                       pass     the slice's run PASS on the same GDS and RTL
=================================== ======== ====================================================

The run took 130 minutes on seven jobs, 7,813 seconds of them to the end of
the deck, which shared the machine with the run after the ECO for most of
that time.

5 Own Checks
============

Each ran in the release run, after the sign-off runs.

=========================================== ======== ==============================================
Step                                        Result   Figure
=========================================== ======== ==============================================
``make flat-timing``                        pass     setup +15.5 ps at SS, hold +29.8 ps at SS and
                                                     +11.3 ps at FF; top registers' mean clock
                                                     arrival 649.4 ps at SS and 384.7 ps at FF,
                                                     slices' 1.6 ps ahead at SS and 0.9 ps behind
                                                     at FF (at most 30); 101 boundary hold buffers
``make flat-timing-eco``                    pass     setup +15.6 ps at SS, hold +29.9 ps at SS and
                                                     +11.3 ps at FF; slices 1.3 ps ahead at SS
                                                     and 1.0 ps behind at FF
``make floorplan-check``                    pass     22 of 22 checks (slice)
``make floorplan-check-top``                pass     19 of 19 checks, SLVT 9.2% of the top's
                                                     standard cells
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
The flat timing after the ECO read the parasitics of the first run of the top
with the ECO slices, whose layout is that of the repeat.

6 Open
======

Both levels' results are within their bars except two items of the top,
which stay in signoff/pending:

- ``ir``: 2.92% of static drop on VSS at slice 0, against the top's 2.5%
  share (VDD 2.41%). The drop check draws each slice's current at the
  middle of its M6 pins, and the middles of slices 0 and 4 lie 25 um from
  the nearest VSS pad columns, so that current crosses 25 um east-west on
  the M8 straps between the pin pairs. The current file of the VSS check
  (``ir/VSS.current.csv`` of the run after the ECO) shows that current
  rising from the pins through the V6 cuts and the M7 middle straps, then
  east-west on M8 and north-south on M9 to the pads, about 2.6 mA on each
  side of a pin's middle. Five grids were tried in runs 021 and 024;
  the next step named was M7 straps in place of the stacks, so that M8 may
  run over the pin bands too, which run 026 tried.
- ``drc``: 990 M4.W.3 markers at the slice grid's M4 landings on the SRAMs'
  supply pins. Run again with the sign-off command's version 1.6d, the top's
  deck still draws only the top's own black boxes as their LEF pins and
  leaves the SRAM pins inside the slice layout out. The slice's own runs
  draw them and pass, and ``make sram-landings`` stands in (0 markers, both
  slices). The item stays a tool item.

The top is therefore not signed off, before or after the ECO, by this run.
Run 026 closes the drop at the top with a new grid, and the release run on
it is run 027.
