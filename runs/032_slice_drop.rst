.. ===========================================================================
.. 032_slice_drop.rst
.. First release run of release 1.3, stopped on the slice's drop
.. ===========================================================================

========================================
Run 032: Slice Drop at a Raw Macro's Row
========================================

Run 032 was a clean ``make signoff SIGNOFF_JOBS=7 SIGNOFF_TOP_JOBS=14
SIGNOFF_RECORD=--record`` of commit b64597c, started at 08:47:48 from an
empty build folder. Both slice runs failed one check, the static drop. The
run was stopped during the tops' runs, since a top's run needs a passing
run of the slice that it holds, and neither top run finished. Its figures
are not recorded.

1 Failing check
===============

The slice and the parity ECO slice passed every other check (27 and 28
checks), with setup +27.9 and +27.8 ps at SS and hold +11.0 and +11.2 ps
at FF. The drop on VSS missed its limit, as listed below.

.. code-block:: text

   FAIL  ir  1 of 2 items passed
     fail drop/VSS: 0.50257 % (at most 0.5), 3.52 mV at clkbuf_5_18__f_clk
     (103.734, 42.66)

The worst drops were all at clock tree buffers. This one, a BUFx16f, stood
in the first row below the raw macro u_ring_bank2_odd. The macro's grid
has a halo of 1.0 um, inside which the core's M5 straps are cut. That row's
VSS rail lies 0.044 um outside the halo, so no strap via fits on it over
the macro's width, and the buffer's current ran along M2 to the vias past
the macro's west end. The next worst buffer, in an ordinary row, dropped
2.35 mV. In release 1.2 the slice dropped 0.337% on VSS, and no tree buffer
stood in such a row.

2 Fix
=====

The slice's rows now stop 1.3 um above and below each macro
(MACRO_ROW_HALO), a row further than the grid's halo of 1.0 um, which the
keep-out check still holds. Laid out again from the macros stage, the slice
gave +29.5 ps of setup at SS in the flow's own estimate. The drop check
alone and the top's slack check alone on the new slice views gave the
figures below.

============================== =============== ===============
Check                          Run 032         With the fix
============================== =============== ===============
Slice drop, VSS                0.503%          0.375%
Top setup at SS, slack check   not run         +50.8 ps
Top hold at FF, slack check    not run         +11.7 ps
============================== =============== ===============

The drop check alone gave 0.351% on VDD. The release run that follows (run
033) judges both levels with the fix.
