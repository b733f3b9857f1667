.. ===========================================================================
.. 003_top_reset_constraints.rst
.. Reset exceptions of the top constraints
.. ===========================================================================

====================================
Run 003: Reset Exceptions at the Top
====================================

1 Run
=====

The top was synthesized with the slices as black boxes (``make synth-top``)
and its constraints were judged by the early sign-off run on the synthesized
netlist (``make early-top``). The runs decided how the two asynchronous
resets are constrained in func.

2 Cause and Fix
===============

Both resets assert asynchronously, clear their reset synchronizers and gate
outputs at once: ``rst_n`` gates the camera and mesh readies and the pixel
valids, and ``cfg_rst_n`` gates ``reg_ack``. The first constraints bounded
every path from both resets by ``set_max_delay 1000 -ignore_clock_latency``.
A bound on a path to an output port still subtracts the port's output delay,
and ``reg_ack`` has 4.5 ns outside, so synthesis reported::

  [FLOW-040] ... the clock of 10000 ps is missed by 3531 ps, at cfg_clk
  [FLOW-046] the latest path runs from cfg_rst_n to reg_ack

The limits allow no ``set_max_delay`` over 1 ns. The configuration reset was
then timed as a cfg_clk input with its hold cut, which sign-off refused::

  fail port_hold: 1 ports are timed against a clock for setup, with hold cut
  (give an asynchronous one a set_max_delay): cfg_rst_n

The constraints now bound ``cfg_rst_n`` by ``set_max_delay`` and cut hold only
into registers, which are its reset synchronizer alone. Its path to
``reg_ack`` stays a cfg_clk path with setup and hold. ``rst_n`` keeps the
bound on all its paths, which leaves 450 to 600 ps for the gating.

3 Before and After
==================

The early sign-off results of the three forms are listed below.

=================================== ============================ =============================
Form                                Synthesis                    Early sign-off
=================================== ============================ =============================
Both resets bounded on all paths    cfg_clk missed by 3531 ps    not run
``cfg_rst_n`` timed, hold cut       met with 8 ps to spare       constrained: port_hold fails
``cfg_rst_n`` bounded into          met with 8 ps to spare       constrained passes, sdc fails
registers, reg_ack path timed                                    on cfg_rst_n (no budget)
=================================== ============================ =============================

4 Open
======

The last form leaves one sdc failure::

  fail input_delay/func: cfg_rst_n: no [[timing.port]] gives input_ns
  (the SDC has [0, 0] ns as written at SS)

The limits give no func budget for ``cfg_rst_n``. Either the sign-off
configuration gives it one (its path to ``reg_ack`` is a cfg_clk path), or
the RTL drops the combinational gating of ``reg_ack`` by ``cfg_rst_n``.

The top's synthesized netlist has 13,238 cells of its own (1,928.1 um2),
3,657 flops and 1.3% SLVT cells, with the eight slices as black boxes. Paths
into and out of the slices were not judged, as no slice views exist yet. The
top has no layout, so no picture belongs to this record.
