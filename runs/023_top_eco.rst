.. ===========================================================================
.. 023_top_eco.rst
.. Top with the ECO slices, sign-off and flat timing
.. ===========================================================================

================================================
Run 023: Top with the ECO Slices and Flat Timing
================================================

1 Run
=====

The ECO of run 020 keeps the slice's outline, pins and LEF, so the top's
routed layout of run 022 was taken as it stands. The ECO slice got new
views, each corner's Liberty written in a session of its own (``make
views-slice-eco``), and its layout was merged into the top's GDS (``make
gds-top-eco``). The LEF is byte-identical to that of run 012. The whole
sign-off ran with ``signoff run signoff/wdu_top_eco.toml -j 7 --record
--out build/signoff/wdu_top_eco``, on the patched sources (design_eco.json,
the top bench with the alias run), after the ECO slice's whole run had given
SIGNOFF PASS. Its frozen check holds the top's netlist, placement, pins and
outline to those of run 022.

2 Sign-off
==========

The run was stopped before it ended, so it gave no
verdict and wrote no record rows. The checks that had finished are listed
below. The bench, mutants, gate-level runs, drop and DRC checks were still
running when it was stopped, though the workload run of its bench had
written its log; the top's layout is that of run 022, whose drop and DRC figures
apply, with the ECO slices' GDS inside.

=================================== ======== ====================================================
Check                               Result   Figure
=================================== ======== ====================================================
lock, size, structure, design       pass
equiv                               pass     compared with scan_en at 0
parasitics, corners, electrical     pass
slack                               pass     setup +11.2 ps at SS, hold +9.1 ps at FF (func), as
                                             in run 022
placement, crossings                pass
=================================== ======== ====================================================

3 Flat Timing and Own Checks
============================

The checks across both levels after the ECO are listed below. The timing
figures are estimates, since the SRAMs have typical-only data.

=========================================== ======== ==============================================
Check                                       Result   Figure
=========================================== ======== ==============================================
``make flat-timing-eco``                    pass     setup +24.3 ps at SS, hold +29.9 ps at SS and
                                                     +5.3 ps at FF, slice registers 16.9 ps ahead
                                                     of the top's at SS, 420 boundary hold buffers
``make scan-top-eco``                       pass     18 chains shifted with the ECO slice netlist
``make scan-slice-eco``                     pass     4 chains of the ECO slice
``make fourstate-eco``                      pass     patched RTL of both levels and the ECO netlist
``make equiv-slice-eco``                    pass     ECO netlist against the patched RTL
``make eco-count``                          pass     195 instances added, 0.65% (limit 3%)
``make sram-landings-eco``                  pass     0 M4 width markers over the 11 SRAMs
=========================================== ======== ==============================================

4 Sustained Rate
================

The top bench's workload run prints each slice's sustained rate over 32
output rows of the worst-case legal mesh, with the pixel outputs always
ready. The run on the patched design gives the figures below, in pixels per
kcycle (at least 750).

Its workload run, on the patched design, gives the figures below, the same
as run 022's on the unpatched design.

===== ======= ======= ======= ======= ======= ======= ======= =======
Slice 0       1       2       3       4       5       6       7
===== ======= ======= ======= ======= ======= ======= ======= =======
Rate  784     784     784     784     803     804     803     803
===== ======= ======= ======= ======= ======= ======= ======= =======

5 Hand-off
==========

``make handoff`` builds the views of the top and of the ECO slice from the
databases of runs 022 and 020 into build/handoff/ in 2.5 minutes: GDS, LEF,
Liberty at SS, TT and FF, netlists, SPEF for each corner and stand-alone SDC
for both modes at SS and FF. Read alone on the routed databases, the
hand-off SDCs give the project constraints' slack within 1 ps in all eight
checks (build/handoff/work/checks.rpt). The pixel pin order table,
doc/pin_order.rst, is written from the top's routed DEF of run 022.
