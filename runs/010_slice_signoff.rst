.. ===========================================================================
.. 010_slice_signoff.rst
.. Second whole sign-off run of the slice
.. ===========================================================================

==============================================
Run 010: Clock Slew, Port Buffers and the Grid
==============================================

1 Run
=====

Run 009 left four items open: clock-pin slew, static drop, port buffers and
two gate-level parity tests. The clock tree, placement and grid stages were
changed as described below, and the slice was rebuilt each time with ``make
THREADS=6 place-slice floorplan-check equiv-slice route-slice gds-slice
views-slice``. The six threads are the count allowed on the shared machine;
they changed the synthesis stamp, so synthesis ran again, and sign-off counts
25,324 cells in its netlist, as in run 009. On the final layout the
floorplan check passed 21 of 21 checks, the equivalence check of the placed
netlist passed, the global route had no overflow and the router left no
violation.

Two whole runs were made, each with ``signoff run signoff/wdu_slice.toml -j
6``. The first, into ``build/signoff/wdu_slice.full2`` (about 20 minutes),
had the new tree stage, the port buffers and the mesh SRAMs' grid. Its
verdict was:

.. code-block:: text

   SIGNOFF FAIL wdu_slice (not signed off): 24 passed; failed: gatesim,
   clocks, electrical; open: ir, record; not applicable: frozen, antenna,
   rebuilt, levels, faults

Gatesim, clocks and electrical failed only on their pending rows of run 009,
under which nothing failed any more, and those rows were removed. The second
run, into ``build/signoff/wdu_slice.full3``, checked the final layout, with
the core's M5 straps moved and placement seed 3 (sections 2.3 and 2.4),
in about 18 minutes. Its verdict:

.. code-block:: text

   SIGNOFF OPEN wdu_slice (not signed off): 27 passed; open: ir, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

A rebuild from the final flow files gave a DEF identical to the one that
the second run read.

2 Causes and Fixes
==================

2.1 Clock-pin slew
------------------

The tree stage takes the SRAMs' clock pins off before the tree is built and
then hung each on the leaf net of the nearest leaf driver. Four leaf nets of
about 40 flops each took two or three SRAM clock pins of 25 fF and up to
56 um of extra wire, which slowed their edges to 92.65 ps at TT. Each SRAM
now gets a leaf buffer of its own (``clock_macro_N``), placed beside the
nearest leaf driver and fed from that driver's input, so it sits at the same
depth of the tree as the registers. The register leaves lost the SRAM loads,
so the spread of the register clocks fell as well.

2.2 Port buffers
----------------

The flow inserted no port buffers, and 86 data ports met logic directly.
The placement stage now runs ``buffer_ports -inputs -outputs`` after the
timing-driven placement. It inserted 135 input and 44 output buffers; the
clock and ``scan_en``, which is held by case analysis, are passed over and
already met only buffers. The scan chains are traced through the new buffers
by the floorplan check.

2.3 Static drop
---------------

In run 009 the worst drop lay at the three mesh SRAMs (fakeram_32x46), each
of which draws 3.8 mW on 6.08 by 11.2 um. All of it went up through four
via stacks, where the two M5 straps over each macro cross the two M6 straps
over it; each stack carried up to 1.49 mA. The mesh SRAMs now have a macro
grid of their own, with M5 straps 0.216 um wide at a pitch of 1.35 um in
place of 0.12 um at 2.7 um. The raw SRAMs keep their grid. In the first
whole run the SRAMs were no longer the worst points, but the drop was still
0.637% on VDD and 0.588% on VSS.

Those worst points were large clock buffers in the pin channels east of the
inner raw columns, which already stood at about 0.6% in run 009. Their
current runs along the M1 and M2 rails to the core's M5 straps, 5.4 um
apart, and the strap that would stand nearest is cut where the macro's halo
begins. The core's M5 offset was moved from 0.3 to 1.72 um, so that a strap
pair now stands just outside the halo east of each raw column. In the
second run the drop at the raw columns fell below the worst, but the same
fault appeared beside the mesh SRAM ``u_mesh_store.u_mesh_row0.u_macro``:
its clock gate ``u_interp_gate.u_gate`` and the BUFx24 after it sit just
east of its halo, 4.5 um from the next strap, and the drop there is 0.628%
on VDD and 0.587% on VSS.

Core M5 straps at 2.7 um, which would bring every cell within 1.35 um of a
strap, were tried and not kept. At 0.216 um wide, the global route
overflowed by one track in one to three gcells at the raw columns' pin
edges with each of three placement seeds and with a layer adjustment of
0.12 in place of 0.15. At 0.12 um wide, the placement gave a tree of 343 ps,
over the insertion target, and the stage stopped. A denser M6 had also
overflowed.

2.4 Placement seed
------------------

With the port buffers, the global route overflowed by one track in one to
four gcells at the raw columns' pin edges with seed 1, and with seeds 1 and
2 on a grid whose core straps stood 0.1 um west of the final ones. Seed 3
routed with no overflow on the final grid. The hot spot is the
same each time, so it is likely to come back with further changes.

3 Results
=========

The sign-off figures of both runs are compared below with those of run 009.
Paths through the SRAMs and the power of the SRAMs rest on their
typical-only views, so those figures are estimates.

=============================== ======================== ======================== ========================
Figure                          Run 009                  Run 010, full2           Run 010, full3
=============================== ======================== ======================== ========================
Checks passed                   7                        24                       27
Clock-pin slew at TT            92.65 ps, 151 pins over  27.37 ps, 0 pins over    26.91 ps, 0 pins over
Drop on VDD                     0.831%, mesh SRAM        0.637%, raw column       0.628%, mesh SRAM
Drop on VSS                     0.825%, mesh SRAM        0.588%, raw column       0.587%, mesh SRAM
Ports with no buffer            86                       0                        0
Gate simulation tests           20 of 24                 24 of 24                 24 of 24
Setup WNS at SS                 +39.3 ps                 +36.0 ps                 +38.6 ps
Hold WNS at FF                  +8.0 ps                  +10.8 ps                 +10.8 ps
Mean register clock at SS       295.1 ps                 274.2 ps                 292.2 ps
Clock skew                      37.7 ps                  20.6 ps                  21.7 ps
Port skew                       19.4 ps                  6.4 ps                   6.9 ps
Placed cells                    30,178                   29,536                   30,028
Wire length                     249,850 um               244,356 um               249,645 um
Power                           80.46 mW                 80.60 mW                 80.74 mW
DRC markers judged              0                        0                        0
=============================== ======================== ======================== ========================

The tree stage's own figures for the final layout, on placement estimates,
are listed below beside those of run 008, whose layout run 009 checked.

=============================== ================= =================
Figure                          Run 008           Run 010
=============================== ================= =================
Mean register clock at SS       315.7 ps          306.5 ps
Register clock spread at SS     39.5 ps           15.9 ps
SRAM clocks at SS               330.9 to 388.8 ps 312.0 to 371.1 ps
Hold buffers of the tree stage  1,663             1,396
Routed setup WNS at SS          +20.2 ps          +23.1 ps
Routed hold WNS at FF           +11.4 ps          +11.7 ps
=============================== ================= =================

The lines of the three items from the second run:

.. code-block:: text

   pass slew/func/TT 26.909 ps (at most 60), u_raw_ring.u_window_assembler.u_cache.cache[5]$_DFF_P_/CLK; 0 of 6507 pins over
   pass port_buffers 0 ports meet logic with no buffer or pad between
   fail drop/VDD 0.62814 % (at most 0.5), 4.4 mV at clkbuf_0__07672_ (58.482, 22.95)
   fail drop/VSS 0.58714 % (at most 0.5), 4.11 mV at u_interp_gate.u_gate (58.05, 23.22)

4 Open Items
============

The static drop is over 0.5% on both supplies, as described in section 2.3,
and stays on the pending list; denser core straps with a routing fix at the
raw columns' pin edges are the likely way out. The runs failed, so they
were not recorded, and the record check still has no row to compare with.

5 Not Checked
=============

The DRC deck ran on 66 of the die's 330 windows, and the markers in rules
that stock blocks also break were not judged. ASAP7 has no LVS deck, and
the SRAMs have no layout. The tried core grid with M5 straps at 2.7 um was
not routed through, so its drop is unknown. The top was not placed again on
the new timing views.
