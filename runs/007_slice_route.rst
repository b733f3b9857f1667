.. ===========================================================================
.. 007_slice_route.rst
.. First clock tree and routing of the slice
.. ===========================================================================

==============================================
Run 007: Slice Clock Tree and First Routing
==============================================

1 Run
=====

The slice was taken from placement through the clock tree, timing repair
and routing with ``make cts-slice route-slice`` (stages ``flow/cts.tcl`` and
``flow/route.tcl``, six threads) and pictured with
``make image-route-slice ROUTE_IMAGE=runs/007_slice_route.png``. The make
call synthesized and placed the slice again from the working tree, which
held the change of ``rtl/wdu_mesh_store.sv`` since committed as 58eb213
(the mesh store's read slot 3; the two were not compared): its placement has
27,014 cells and a setup WNS of -4.5 ps with ideal clocks, against +15.0 ps
in run 005.

Both stages load the SS and FF Liberty of the three Vt flavors, with the
macros' typical view in each corner. Setup figures are at SS and hold
figures at FF, with the derates and uncertainties of the constraints, on
wires estimated from placement (clock tree stage) or from the global routes
(routing stage). No extraction was run.

2 Clock Tree
============

The macros' clock pins are taken off the clock before the tree is built and
each is joined afterwards to the leaf net whose driver is nearest. The tree
is built with ``-max_skew 25`` and clock wires estimated on M5. A BUFx12
tree came out at 356 to 362 ps at SS in a trial; a BUFx16f tree with a
BUFx24 root came out at 301 to 314 ps and was kept. The constraints are
then read again with the tree built, so that the port budgets count from
the mean register arrival.

The register clock arrivals at the end of the stage are listed below, as
the port budgets count them (midway between early and late, macros apart).

=========================== ============ ============
Figure                      SS           FF
=========================== ============ ============
Mean register arrival       298.5 ps     177.5 ps
Register arrival range      293.2-330.5  n/a
Register spread             37.2 ps      32.2 ps
Macro clock arrival         314.2-371.8  n/a
=========================== ============ ============

The mean meets the target of 300 ps within 30 ps. The spread of 37.2 ps is
over the 30 ps aimed at: the tree itself had 12.6 ps, and the rest came with
the setup repair, which may change the tree for near misses. The macros are
clocked up to 73 ps after the register mean, since some hang on leaf nets
whose drivers stand up to 50 um away; this helps hold into the macros and
costs their read paths.

3 Timing and Routing
====================

The figures after each step are listed below.

============================ ========== ========== ========= ==============
Step                         Setup WNS  Setup TNS  Hold WNS  Hold buffers
============================ ========== ========== ========= ==============
Placement (ideal clocks)     -4.5 ps    -4.5 ps    -5.4 ps   0
Tree and repair              +13.2 ps   0.0 ps     +9.3 ps   1,847
Global route                 +24.7 ps   0.0 ps     +3.3 ps   n/a
Repair on global routes      +24.5 ps   0.0 ps     +11.1 ps  1,196 more
Detailed route and fill      +24.4 ps   0.0 ps     +11.1 ps  n/a
============================ ========== ========== ========= ==============

Hold repair aims at 10 ps of margin. Of the 1,847 hold buffers of the tree
stage, 186 came from the setup repair's call and 1,661 from hold repair,
which alone the stage summary counts. scan_en drives three repeaters, which
drive the rest of its tree.

The global route ended with no overflow, with the layers' capacity reduced
by 15%. With 25% it left 18 gcell edges over the reduced capacity, all with
free tracks, mostly on M6 in the channel between the raw macro columns at
y = 122 to 126 um. The detailed route ran five rounds and stopped with
4 violations, 246,353 um of wire (M2 31,301, M3 68,044, M4 50,891, M5
48,099, M6 48,016)::

  [WARNING DRT-9910] 4 violations are left after 5 rounds; this layout does not close.
  violation type: Metal Spacing
    srcs: inst:u_raw_ring.u_bank_scheduler.u_ring_bank0_even.u_macro inst:u_raw_ring.u_bank_scheduler.u_ring_bank0_odd.u_macro
    bbox = (1.0800, 128.1840) - (17.8000, 128.2080) on Layer M4

All four lie between the two macros of a raw column, on M4: the macro
stage places the lower macro 0.024 um below the upper one, and their M4
obstructions are then closer than M4 spacing allows. No wire of the router
is at fault. The gap between the macros of a column must grow to at least
M4 spacing, in the macro stage, before the slice can route clean. The
router also reported 12 markers among cells, which it does not count
(DRT-9916).

4 Not Reached or Not Checked
============================

The routed database and DEF are in the route stage's folder; none was
written as final, since the route is not clean. check_antennas found
nothing, but ASAP7's technology LEF has no antenna rules, so that check
could not find anything. The timing after routing rests on the global
route estimate, not on extraction, and on the macros' typical view; the
fast corner's SIMPLE RVT library lacks the A to Y arcs of four XOR and XNOR
cells (STA-1122), which the timer then passes by at FF. Sign-off, the
equivalence check of the routed netlist and the timing views from the tree
were not run.

.. image:: 007_slice_route.png
   :width: 50%
