.. ===========================================================================
.. 022_top_signoff.rst
.. Routed top and its whole sign-off run
.. ===========================================================================

=======================================
Run 022: Routed Top and Whole Sign-off
=======================================

1 Run
=====

The top was built again from its RTL with the change for a skipped camera
frame (section 6 of the specification), on the grid of run 021, with the
routing stage's scan enable repair and decap fill, the top's core flops
shared out over the chains through the slices, and 20 ps of setup margin
asked of the routing stage. The slices are those of run 012. The whole
sign-off ran with ``signoff run signoff/wdu_top.toml -j 7 --record --out
build/signoff/wdu_top``, after the slice's own run had given SIGNOFF PASS
on the same GDS and RTL.

The layout stages, from synthesis to the GDS, take about three minutes on
four threads on an idle machine.

2 Routed Layout
===============

The routed top is listed below against run 017.

================================= ======================= =======================
Figure                            Run 017                 Run 022
================================= ======================= =======================
Synthesized cells                 13,269                  13,471
Core flops on chains              3,554 in chain 16       3,276 in chain 16, 19 in
                                                          each of chains 0 to 15
Fill instances                    4,222,846               417,961
Router violations                 0                       0
Global route overflow             5 gcells                0
SLVT share (placed)               14.5%                   8.5%
================================= ======================= =======================

The scan chains through the slices hold 3,271 to 3,273 flops and chain 16
holds 3,276, 0.2% apart (``make chains-top``). ``make scan-top`` shifts all
18 chains, and ``make floorplan-check-top`` passes 19 of 19 checks.

3 Sign-off
==========

The run ended with the verdict below.

.. code-block:: text

   SIGNOFF OPEN wdu_top (not signed off): 27 passed; open: ir, drc;
   not applicable: frozen, antenna, rebuilt, faults, record

The results of each check are listed below.

=================================== ======== ====================================================
Check                               Result   Figure
=================================== ======== ====================================================
lock, size, design                  pass
structure, equiv, rtl               pass     compared with scan_en at 0
bench, coverage, mutants, gatesim   pass     14 of 14 bench items, 27 of 30 and 17 of 20 mutants,
                                             20 of 20 gate-level items
crossings                           pass     7 of 7
grid, placement, macros, routing    pass     0 router violations
electrical                          pass     every pin within its slew and capacitance limits
parasitics, corners                 pass
slack                               pass     setup +11.2 ps at SS, hold +9.1 ps at FF (func)
clocks, sdc, constrained,           pass
exceptions
power                               pass     each slice at 80.73 mW of its own run
lvs                                 pass
ir                                  open     2.90% on VDD at u_slice6 (385.047, 126.813), 5.11%
                                             on VSS at clkbuf_leaf_82_clk (612.9, 329.4), at most
                                             2.5% (estimates)
drc                                 open     990 M4.W.3 markers on 912 of 4,560 windows, all on
                                             the slice grid's M4 landings on the SRAM pins
                                             (tool item); no V6 spacing, M6 or M7 width marker
levels, goals                       pass     the slice's run PASS on the same GDS and RTL
record                              written  15 figures written to runs/signoff.csv
=================================== ======== ====================================================

4 Flat Timing
=============

``make flat-timing`` read the top of this run with the eight slices of run
012, each with its own parasitics, at SS and at FF, each corner in a session
of its own. It passes: setup +24.3 ps at SS, hold +29.8 ps at SS and +5.7
ps at FF, the slices' registers 17.2 ps ahead of the top's at SS (at most
30), with 420 hold buffers on the boundary paths. These are estimates,
since the SRAMs have typical-only data.

5 Open
======

The top's static drop misses its share on both rails (signoff/pending).
On VDD the worst point is the middle of a slice, where the drop check draws
the slice's current, and over a slice only M8 between the pin pairs and
the slices' own pins carry it east-west (run 021). On VSS the worst point
is a clock buffer in the rows between slice 3 and the notch's west edge,
3.8 um wide, where pdngen left no VSS M8 strap, so those rows draw VSS along
their rails from far away. A VSS strap in those rows, and wider or segmented
slice M6 pins in a slice rebuild, are the next steps; neither was run.

The only judged DRC rule left is M4.W.3, at the slice grid's M4 landings
on the SRAMs' supply pins inside the slice layout. At the top the
sign-off command draws only the top's own black boxes as their LEF pins, so
the kit's SRAMs inside the slice layout have no pins and those landings
stand alone. The slice's own runs draw the pins and pass, and ``make
sram-landings`` finds no marker over the 11 SRAMs with the pins drawn from
the kit's LEF and 696 with them left out (signoff/pending, a tool item).
The run took 96 minutes on seven jobs, 5,772 seconds of it in the deck.
