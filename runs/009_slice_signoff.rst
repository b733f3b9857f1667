.. ===========================================================================
.. 009_slice_signoff.rst
.. First whole sign-off run of the routed slice
.. ===========================================================================

==========================================
Run 009: First Whole Sign-off of the Slice
==========================================

1 Run
=====

The final DEF of run 008 was streamed to GDS by ``make gds-slice``, which
merges it with the ASAP7 cell layouts in KLayout, keeps the cells as
instances and copies the port pins from the pin datatype (251) onto the
drawn one. The platform ships no layout for the fakeram macros, so they stay
empty cells and the sign-off run takes them as black boxes by their LEF
pins. ``make views-slice`` now writes the slice's LEF and its three timing
views from the routed database, extracted, one corner a session and without
the port drivers, and copies the GDS beside them.

The whole run was ``signoff run signoff/wdu_slice.toml -j 6 --out
build/signoff/wdu_slice.full``. It took 22 min 41 s, and its largest
process held 7.3 GB. Its verdict:

.. code-block:: text

   SIGNOFF FAIL wdu_slice (not signed off): 7 passed; failed: equiv, rtl,
   structure, crossings, placement, macros, grid, routing, antenna, power,
   drc, lvs, corners, parasitics, slack, sdc, constrained, exceptions; open:
   gatesim, ir, clocks, electrical, record; not applicable: frozen, rebuilt,
   levels, faults

2 Results
=========

The result of each check is listed below. Eighteen checks failed only on
their stale pending rows, which said that the slice was not routed; every
other item of theirs passed, and the rows are now removed.

=================================== ========== ===========================================
Check                               Result     Items and figures
=================================== ========== ===========================================
lock, design, bench, size, goals    PASS       25,319 of 52,000 planned cells
coverage                            PASS       lines 98.1%, branches 97.4%
mutants                             PASS       96.7%, control 95.0%
equiv, rtl, structure, crossings    stale row  all other items passed
placement, macros, grid, routing    stale row  0 router violations, 249,850 um of wire
antenna                             stale row  the kit has no antenna rules
power                               stale row  80.46 mW, of which SRAMs 66.14 mW
drc                                 stale row  0 markers on 66 of 330 windows
lvs                                 stale row  traced to the pins; no devices extracted
corners, parasitics, slack          stale row  setup +39.3 ps at SS, hold +8.0 ps at FF
sdc, constrained, exceptions        stale row  all other items passed
gatesim                             OPEN       20 of 24: two parity tests on both netlists
ir                                  OPEN       0.831% on VDD, 0.825% on VSS (at most 0.5%)
clocks                              OPEN       slew 92.65 ps at TT (at most 60)
electrical                          OPEN       86 ports with no buffer
record                              OPEN       no row in runs/signoff.csv
frozen, rebuilt, levels, faults     N/A        nothing listed
=================================== ========== ===========================================

The timing of run 008 on route estimates is compared below with the
extracted timing of this run. Paths through the SRAMs rest on their
typical-only view, so their figures are estimates.

=============================== ================= =================
Figure                          Run 008           Run 009
=============================== ================= =================
Parasitics                      global routes     extracted
Setup WNS at SS                 +20.2 ps          +39.3 ps
Hold WNS at FF                  +11.4 ps          +8.0 ps
Mean register clock at SS       315.7 ps          295.1 ps
Wire length                     250,154 um        249,850 um
=============================== ================= =================

3 Open Items and Causes
=======================

Clock slew is over the limit of 60 ps at TT on 151 of 6507 clock pins, worst
at ``u_raw_ring.u_window_assembler.u_issue.u_request_skid.spare_data[62]``.
Every one of them lies on one of four leaf nets of about 40 flops that also
clock two or three SRAMs, whose clock pins load 25 fF each. Taking the
SRAMs' clock pins off the register leaves, or giving them leaves of their
own, is the likely fix.

The static drop is 0.83% on both supplies against a limit of 0.5%, worst
at the mesh SRAM ``u_mesh_store.u_mesh_row1.u_macro`` (71.404, 22.176). The
SRAMs draw 66 of the 80 mW by their typical-only Liberty, so the figure is
an estimate; a denser grid over the SRAMs is the likely fix.

The electrical check finds 86 ports that meet logic with no buffer between,
from ``mesh_data[10]`` on: the flow inserts no port buffers.

Gate simulation fails two parity tests that flip RAM bits (strips 0 and 3)
from random start states: wrong pixels on the synthesized netlist with seeds
2 and 3, and on the final netlist with seed 1. The RTL passes the same
tests, and the synthesized netlist fails too, so the layout is not the
cause; the cause is not found yet.

The run was not recorded, so the record check has no row to compare with.

4 Not Checked
=============

The DRC deck ran on 66 of the die's 330 windows, and 25,436 markers in
rules that stock blocks also break were not judged. ASAP7 has no LVS deck:
the GDS's metal was traced to the cells' pins, and no device was extracted.
The SRAMs have no layout, so nothing inside them was checked. The new
timing views were not compared with the slice's flat timing, and the top
was not placed again on them.
