.. ===========================================================================
.. 031_top_timing.rst
.. Routed top of release 1.3, setup on the mesh inputs
.. ===========================================================================

===================================
Run 031: Top Timing of Release 1.3
===================================

Run 031 laid out both levels of the release 1.3 RTL with the flow of
release 1.2 and ran the sign-off command's slack check alone on the routed
top (``signoff run signoff/wdu_top.toml --only slack``), in a scratch copy
of the tree with four layout threads. The slice routed with a setup estimate
of +15.8 ps, against +13.8 ps for the release 1.2 RTL laid out in the same
way. The top missed setup at SS, where release 1.2 had met it.

1 Failing paths
===============

The slack check failed on 89 endpoints, all at the mesh distributor's
response register. The worst is listed below.

.. code-block:: text

   FAIL  slack  44 of 45 items passed
     fail setup/func/SS: -0.01824 ns (at least 0), mesh_data[20] to
     u_mesh_distributor.response[20]$_DFFE_PP_/D; 89 of 8494 endpoints miss

   0.5500    1.2972 v input external delay
   0.0418    1.3405 v input3956/Y (BUFx2_ASAP7_75t_R)
   0.0397    1.3801 v hold9120/Y (BUFx2_ASAP7_75t_R)
   0.0460    1.4262 v _19223_/Y (AO32x1_ASAP7_75t_R)
   0.0433    1.4694 v hold5177/Y (BUFx4_ASAP7_75t_R)
   ...       (four more hold buffers)
             1.6107   data arrival time
             1.5925   data required time
            -0.0182   slack (VIOLATED)

The input delay is referred to the register nearest the mean clock arrival,
which the slice registers set. The response flops are clocked about 100 ps
ahead of that mean at SS and about 60 ps behind it at FF, so the inputs need
hold delay at FF that then costs setup at SS. At FF the same path had
+52 ps of hold slack against the top's hold margin of 20 ps: the hold repair
of the routing stage had spent the path's setup down to 0.0 ps on the
global routes, and extraction took another 18 ps. With the release 1.2 RTL
the path had five hold buffers and met setup with +56 ps in the flow's own
estimate. The new distributor lanes and sequencer logic moved the top's
placement and clock tree enough to lose that slack.

2 Fixes
=======

Each change below was laid out from the stage that it changes, with the
result that follows.

================================================ =============== ==========
Change                                           Flow estimate   Sign-off
                                                 after routing   setup, SS
================================================ =============== ==========
Release 1.2 RTL, release 1.2 flow                +33.3 ps        +23.9 ps
                                                                 (run 030)
Release 1.3 RTL, release 1.2 flow                -29.0 ps        -18.2 ps
Hold repair keeps the 20 ps setup margin of the  -6.7 ps         -0.4 ps
routing stage
Same margin also at the clock tree stage         -6.7 ps         -0.4 ps
Both margins at 40 ps                            stopped, setup  not run
                                                 -387 ps on the
                                                 global routes
Final RTL, 20 ps margins, setup repair on        +9.5 ps, then   +15.1 ps
extracted wires                                  +10.0 ps        (hold
                                                 extracted       +12.6 ps)
As committed, clean clone, scan enable repaired  +9.0 ps, then   +16.6 ps
in the new stage                                 +12.0 ps        (hold
                                                 extracted       +16.2 ps)
================================================ =============== ==========

The hold repair of the routing stage now keeps HOLD_SETUP_MARGIN, 20 ps at
the top and 0 in the slice, so that the repair no longer buys hold with
setup that extraction then takes. At the clock tree stage the same margin
changed nothing, since the mesh paths had slack there, and it was left out.
At 40 ps the setup repair on the global routes was taken back for the hold
slack that it cost, and the stage stopped at its floor.

A new top stage, flow/wdu_top/timing.tcl, reads the routed database, takes
out the fill, extracts the wires and repairs setup to TIMING_SETUP_MARGIN
(10 ps). It then reroutes every net whose pins, cells or places changed and
fills the rows again. On the final RTL it resized cells on 18 nets, added
none, and left no router violation. The sign-off command's own slack check
then gave +15.1 ps of setup at SS and +12.6 ps of hold at FF.

That layout still had the scan-enable margin at its clock tree stage, which
was then taken out. Laid out again from a clean clone without it, the top
stopped at the routing stage's check of the routed limits: the scan enable
reached a pixel stage flop's SE pin with 340 ps of slew against its limit
of 320 ps (6.2% over), while setup met at +9.0 ps. The repair and check of
the scan-enable tree with its case lifted moved from the routing stage into
the new stage, ahead of the setup repair, on the extracted wires. The clean
clone then routed with 57.3% of the slew limit in hand, the new stage added
one buffer and rerouted 8 nets, and the slack check gave +16.6 ps of setup
at SS and +16.2 ps of hold at FF.

3 Not run
=========

Only the slack check was run on these layouts. The whole sign-off and the
flat timing of the release run (run 032) judge the final layout.
