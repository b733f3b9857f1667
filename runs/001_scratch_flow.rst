.. ===========================================================================
.. 001_scratch_flow.rst
.. Slice flow on a stand-in netlist
.. ===========================================================================

============================
Run 001: Flow on a Stand-In
============================

1 Purpose
=========

The slice stages were brought up before the slice RTL had bodies, on a
stand-in module with the slice's ports, the eleven macros through their
wrappers, three clock gates and 2,965 flops. The stand-in lived in the build
folder and is not part of the repository. The run was made with
``make place-slice`` and the stand-in given as ``SLICE_RTL``.

2 Faults Found and Fixed
========================

The raw macros were first placed at computed corners with
``place_macro``, which moves each macro onto the M4 tracks. The upper macro of
a column moved up by 18 nm, past the core edge, and into its lower
neighbour::

  [ERROR MPL-0041] Couldn't place g_raw\[1\].u_sram.u_macro. Found overlap
  with other macros: g_raw\[0\].u_sram.u_macro.

The macro stage now computes each position on the track grid itself (an
upright macro on a multiple of 0.048 um, a flipped one half a pitch off) and
places it with ``-exact``, leaving 24 nm between the macros of a column.

A density cap of 50% over the two pin channels was meant to keep room for the
capture registers. The placer honoured it, but the fixed endcaps and taps
under it failed the placement check::

  [WARNING DPL-9532] 2492 of them are fixed and lie under a placement
  blockage, first PHY_EDGE_ROW_94_2_Right_1258.
  [ERROR DPL-0033] detailed placement checks failed during check placement.

The placer left the channels sparse without the cap, so the cap was dropped.
The macros' keep-outs are the 1 um row cuts that the tap step makes around
each macro.

The macro grid's M5 straps first started at the grid's common offset, which
put the last strap of each macro past the end of its M4 supply stripes, and
864 vias were left out (PDN-0110). The macro straps now start 1.35 um into
the macro, and no via is missing.

3 Checks Seen to Fail
=====================

Each check of the flow was run once on a bad input, as listed below. The
SLVT bounds were lowered in copies of the scripts, whose messages still name
25%.

======================================= ======================================================
Bad input                               Result
======================================= ======================================================
No output delay on the status outputs   ``check_setup: There are 5 output ports missing
                                        set_output_delay``, stage failed
``get_ports`` of a missing port in SDC  ``[WARNING STA-0366] port 'no_such_port' not found``
                                        turned into a stage failure
M2 to M5 vias left out of the grid      ``PSM-0069 Check connectivity failed on VDD``,
                                        stage failed
Pin channel of -20 um                   ``MPL-0034 ... outside of the core``, stage failed
One SI pin moved to another chain       ``chain 0 does not reach scan_out[0]``, stage failed
SLVT bound lowered to 1% (placement)    ``SLVT cells are 6.3% of 10163``, stage failed
SLVT bound lowered to 1% (synthesis)    ``SLVT cells are 6.8% of 9244``, exit code 1
======================================= ======================================================

4 Result
========

The figures of the last stand-in run are listed below. They are those of the
stand-in, not of the slice.

==================== ===================
Figure               Value
==================== ===================
Synthesized cells    9,244
Flops                2,965
Die                  131.112 x 195.750 um
Core                 128.952 x 193.590 um
Placed cells         10,163 (4,716 taps and endcaps besides)
Setup WNS at SS      +34.9 ps
Setup TNS at SS      0 ps
SLVT share           6.3%
Utilization          53.7%
Scan chains          741, 741, 741 and 742 flops
==================== ===================

A second run of the placement stage from the same inputs wrote the same
database, byte for byte. A change of date alone on the settings file redid no
stage.

.. image:: 001_scratch_flow.png
   :width: 50%

The picture is written by ``flow/image.tcl`` from the placed DEF.
