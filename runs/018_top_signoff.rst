.. ===========================================================================
.. 018_top_signoff.rst
.. Whole sign-off run of the routed top
.. ===========================================================================

==================================
Run 018: Whole Sign-off of the Top
==================================

1 Run
=====

The routed top of run 017, with the slice of run 012 as its hardened block,
was run through the whole sign-off with ``signoff run signoff/wdu_top.toml
-j 8 --record --out build/signoff/wdu_top``. The slice's own whole run had
given SIGNOFF PASS on the same GDS and RTL. Each slice counts in the power
and drop checks with the 80.73 mW of its own run, and the drop check feeds
the top at its bump pads, 16 um pads every 50 um for each rail with a
source on every M9 strap under a pad (``make bump-sources``).

The run takes more than an hour. Most of it goes to the layout checks of
the top's 4.27 million instances, 4.2 million of them filler cells in the
empty rows of the margins and of the region below the notch.

Two earlier whole runs were stopped before their end. The first showed the
top's gate-level runs failing at the first clock edge on a slice assertion,
since the slices run as RTL inside the top's netlist and their registered
reset acts only at that edge, and one crossing without an entry, the core's
synchronized reset brought into the register port on cfg_clk. The slice
assertions now judge the cycle after their start, with no change to the
netlist, and the crossing has its entry. The second was stopped when the
slice clock pins were given their delay buffers (run 017).

2 Results
=========

The run ended with the verdict below, in about 1 hour 50 minutes on a
loaded machine. Its misses were not on the pending list when it started;
they are now, with their figures.

.. code-block:: text

   SIGNOFF FAIL wdu_top (not signed off): 26 passed; failed: ir, drc, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

The results of each check are listed below. The record check wrote the
run's 15 main figures to runs/signoff.csv.

=================================== ======== ====================================================
Check                               Result   Figure
=================================== ======== ====================================================
lock, size, design                  pass
structure, equiv, rtl               pass
bench, coverage, mutants, gatesim   pass     99.1% of lines, 98.2% of branches, 16 of 16 runs
crossings                           pass     7 of 7
grid, placement, macros             pass
power                               pass     each slice at 80.73 mW of its own run
parasitics, corners                 pass
slack                               pass     setup +25.1 ps at SS, hold +11.5 ps at FF (func)
clocks, sdc, constrained            pass
exceptions                          pass
lvs                                 pass     7 of 7
routing                             pass     6 of 6
levels                              pass     the slice's whole run says PASS
goals                               pass     784 pixels per kcycle
electrical                          fail     82 scan enable pins over the slew limit at SS
drc                                 fail     four rules of the power grid's via stacks
ir                                  fail     7.78% on VDD, 8.25% on VSS (at most 2.5%)
antenna                             n/a      the kit has no antenna rules
=================================== ======== ====================================================

The electrical check failed on the slew of the scan enable net, the same
82 pins in func and shift:

.. code-block:: text

   fail slew/func/SS: 82 pins over; worst u_frame_sequencer.cycles[168]$_SDFFE_PP0P_/SE 0.3818 ns (at most 0.32)

The scan enable is held by case analysis, and only the clock tree stage
repairs such nets (``repair_design -case_ports``). The routing stage's
repair passes it by, so its routed branches to the frame sequencer's
counters are slower than the estimate. The routing stage must repair the
case-held nets as well.

The DRC deck ran on 912 of the die's 4,560 windows and judged four rules
that stock blocks do not break:

.. code-block:: text

   fail rule/V6.S.1-2-3: 18401 of 'Min. spacing between V6 : 45nm'
   fail rule/M7.W.2: 1783 of 'Max. horizontal width of M7 : 640nm'
   fail rule/M6.W.2: 1144 of 'Max. vertical width of M6 : 640nm'
   fail rule/M4.W.3: 990 of 'M4 vertical width may not be an even integer multiple of its minimum width'

Every marker lies in a via stack of the top's power grid. The V6 spacing
and M7 width markers lie over the slices, where the stacks from the slices'
M6 supply pins reach M9, and the M6 width markers in the top's own rows,
where the stacks from the M5 straps reach M8. The stacks' cut arrays need
a wider cut pitch on V6 and fewer cuts in a row, so that no landing shape
on M6 or M7 grows wider than 640 nm.

The drop check failed on both supplies, with each slice drawing the
80.73 mW of its own run:

.. code-block:: text

   fail drop/VDD: 7.7834 % (at most 2.5), 54.5 mV at u_slice7 (539.703, 126.813)
   fail drop/VSS: 8.2456 % (at most 2.5), 57.7 mV at u_slice5 (230.391, 124.497)

The worst points lie in the middle of the slices. The top reaches a slice's
M6 supply pins only by via stacks where its M9 straps cross them, and those
straps are 1.6 um wide and 10.8 um apart for each net, on the thin M9. The
eight slices draw about 0.65 W between them. Wider M8 and M9 straps, and
denser M9 straps over the slices so that more stacks reach their pins, are
the next step. The figure rests on the SRAMs' typical-only data and is an estimate.

3 Not Checked
=============

The figures rest on the SRAMs' typical-only data and are estimates. The
DRC deck ran on a fifth of the windows. Timing at this level takes the
slices by their views, and flat timing is run 013.
