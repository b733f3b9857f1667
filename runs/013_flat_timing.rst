.. ===========================================================================
.. 013_flat_timing.rst
.. Flat timing of the top with its eight slices
.. ===========================================================================

=======================================
Run 013: Flat Timing Across Both Levels
=======================================

1 Check
=======

The sign-off command times the top with the slices as their Liberty views
and does not judge flat timing, so the boundary paths, the slice registers'
clock arrivals and the top's hold padding are seen together only in a flat
run (design review finding R8). ``make flat-timing`` links ``wdu_top`` with
its eight ``wdu_slice`` instances as hierarchy, from each level's
``layout/final.v`` of a whole sign-off run. It reads the top's
``parasitics/CORNER.spef`` and, for each instance, the slice's with
``read_spef -path u_sliceK``. Each corner is timed in a session of its own
by ``scripts/flat_timing.tcl``, and ``scripts/flat_summary.py`` then judges
both corners and writes ``build/flat_timing/summary.rpt``.

The constraints are ``constraints/wdu_top_func.sdc`` with propagated
clocks. The slice's own constraints are not read: the top's clock reaches
the slice registers through the slice clock pin and tree, and the top's
constraints already carry the uncertainty, the 5% derates and the scan
enable held low. The macros are read by their typical Liberty at both
corners, with the 10% cell derate on ``fakeram_256x128`` and
``fakeram_32x46`` that sign-off requires, so every slack figure is an
estimate. The inputs are set by the make variables below.

===================== ===================================== =========================================
Variable              Default                               Use
===================== ===================================== =========================================
FLAT_SLICE_RUN        build/signoff/wdu_slice               Slice run, netlist and parasitics
FLAT_TOP_RUN          build/signoff/wdu_top                 Top run, netlist and parasitics
FLAT_TOP_NETLIST      $(FLAT_TOP_RUN)/layout/final.v        Top netlist
FLAT_TOP_PARASITICS   $(FLAT_TOP_RUN)/parasitics            Folder of SS.spef and FF.spef, or empty
FLAT_DESIGN           wdu_top                               Design linked
FLAT_SDC              constraints/wdu_top_func.sdc          Constraints
FLAT_SLICES           u_slice0 to u_slice7                  Slice instances that must be found
FLAT_OUT              build/flat_timing                     Reports, one folder a corner
===================== ===================================== =========================================

An empty ``FLAT_TOP_PARASITICS`` times a top that is not routed yet without
wires, for development. Its nets then count as unannotated, so such a run
never passes. The figures that are judged, each at the corners listed, are
given below. Hold is judged at SS too, as the specification's SS corner
checks setup and hold. The remaining figures are reported only: TNS, setup
at FF, slack by kind of path, the arrival spread of each group and the
hold buffer counts.

============================ ======== =============================================
Figure                       Corners  Bar
============================ ======== =============================================
slice_instances              SS, FF   exactly the instances of FLAT_SLICES
unannotated_drivers          SS, FF   0, not counting drivers whose net has no load
partially_annotated_drivers  SS, FF   0
constraint_warnings          SS, FF   0 warnings of check_setup
registers_without_arrival    SS, FF   0 register clock pins without a clk arrival
setup_wns_ps                 SS       at least 0
hold_wns_ps                  SS, FF   at least 0
arrival_mean_difference_ps   SS, FF   within 30 ps either way
============================ ======== =============================================

A register's arrival is that of the rising ``clk`` edge at its clock pin,
midway between early and late, as for the port budgets. Macros and clock
gates are left out, and the figure judged is the mean over all slice
registers less the mean over the top's own. Slack by kind takes each
endpoint's worst path and calls it a slice path when both ends lie in one
slice, a top path when neither does, and a boundary path otherwise.

Hold buffers are counted by name and by tracing. The top's hold repair
names its cells ``hold<N>``, and such a cell at the top counts as a boundary
hold buffer when it lies in the fan-in of a slice input pin or the fan-out
of a slice output pin. The trace runs through the top's combinational cells
and stops at registers, macros, clock gates, ports and slice pins. The slice
clock pins are left out. The cells found are listed in ``hold_cells.rpt``.

A missing input, a slice instance too many or too few, a SPEF that does not
read, an annotation or arrival report line that is not understood, and a
missing figure or report each fail the run, and the make target then exits
non-zero.

2 Slice Alone
=============

The script was first run on the slice alone against its own constraints,
on sign-off run 010's final layout, by ``make flat-timing
FLAT_DESIGN=wdu_slice FLAT_SDC=constraints/wdu_slice_func.sdc FLAT_SLICES=
FLAT_TOP_RUN=build/signoff/wdu_slice.full3
FLAT_OUT=build/flat_timing/dev/slice_alone``. Its figures agree with those
of sign-off, as listed below.

============================= ================= =================
Figure                        Sign-off run 010  Flat script
============================= ================= =================
Setup WNS at SS               +38.6 ps          +38.37 ps
Hold WNS at FF                +10.8 ps          +10.84 ps
Hold WNS at SS                not reported      +32.34 ps
Mean register clock at SS     292.2 ps          292.16 ps
Unannotated drivers           not reported      0 (443 without load)
============================= ================= =================

The 443 drivers without parasitics are unused outputs of full adders
(CON and SN), whose nets have no load. The run's verdict is FAIL, as it
should be, since a slice alone has no slice registers to compare with the
top's.

3 Top in Development
====================

Before the top was routed, the script was developed on two copies of the
top's layout with the slice of run 010. These figures rest on placement
estimates and show how the check reads, not the design.

The placed top, without a clock tree and without wires
(``FLAT_TOP_NETLIST=build/wdu_top/place/wdu_top.v FLAT_TOP_PARASITICS=``),
read 18,805 unannotated drivers and 181 partly annotated ones, the slice
outputs whose loads lie at the top, and failed on them.

The database of the top's clock tree stage, copied at 20:01, was written
out as a netlist with a SPEF of its placement estimates
(``estimate_parasitics -placement -spef_file``), the same file serving for
FF, into ``build/flat_timing/dev/top_cts``. In the flat run on it, with
``FLAT_TOP_RUN=build/flat_timing/dev/top_cts``, the slice SPEF joined the
top's across every slice pin but those of the two tied ``ctl_strip``
inputs, whose tie nets the estimate leaves out. Each corner took about 20 s
and 3.2 GB on four threads. Its figures are listed below.

=============================== =================== ===================
Figure                          SS                  FF
=============================== =================== ===================
Setup WNS, all paths            -104.80 ps          +143.75 ps
Setup WNS, boundary paths       -104.80 ps          +220.79 ps
Setup WNS, inside the slices    +44.63 ps           +457.15 ps
Hold WNS, all paths             +22.69 ps           +10.84 ps
Hold WNS, boundary paths        +142.45 ps          +80.13 ps
Hold WNS, inside the slices     +32.34 ps           +10.84 ps
Top register arrival, mean      771.68 ps           446.33 ps
Top register arrival, range     764.98 to 793.72 ps 437.44 to 470.11 ps
Slice register arrival, mean    773.57 ps           460.51 ps
Slice register arrival, range   762.80 to 790.79 ps 446.00 to 476.12 ps
Difference of the means         +1.89 ps            +14.18 ps
Top hold buffers                1,011               1,011
Top hold buffers on boundaries  3                   3
=============================== =================== ===================

The worst setup path ran from ``u_slice0/ports_closed`` to
``u_frame_sequencer.first[0]``, and the next from the register file's
``frame_rows`` to the slice's copy of it. The slice paths are unchanged from
the slice alone, except that the input paths with their 500 ps budgets are
replaced by the real boundary paths.

The same inputs were timed at SS in OpenSTA (``sta``), from a copy of the
script that links without ``-hier``, which OpenSTA does not take. It took
331 s against 20 s and gave setup WNS -104.91 ps, a top mean of 771.73 ps,
a difference of the means of +1.92 ps and the same 3 boundary hold buffers.
Hold WNS differed. The script read +22.69 ps at the output port
``pix6_valid``, and OpenSTA +32.35 ps inside a slice and +42.24 ps on the
top's paths. The port's output delay counts from the register that ``at_mean_arrival``
chooses, which in a flat run may lie in a slice, and the two timers give
that reference pin's latency a different pessimism removal.

4 Bad Inputs
============

The check failed, with exit code 2 from make, on each of the inputs below.
Before the whole runs of section 5, the default folders held none of their
outputs:

.. code-block:: text

   FLAT-ERROR: missing input 'build/signoff/wdu_top/layout/final.v'
   verdict                            FAIL

A copy of the script that left out ``read_spef -path u_slice3`` was run on
the development top of section 3, and the summary of its two sessions read:

.. code-block:: text

   unannotated_drivers                SS            32667  == 0       FAIL
   partially_annotated_drivers        SS               19  == 0       FAIL
   hold_wns_ps                        SS           -56.28  >= 0       FAIL
   verdict                            FAIL

A slice SPEF cut off at 30 MB stopped each session:

.. code-block:: text

   [ERROR STA-1670] build/flat_timing/dev/slice_cut/parasitics/SS.spef line 1161459, syntax error at the end of the file.
   problem                            missing build/flat_timing/dev/fault_cut/SS/figures.txt

5 Routed Top
============

The check was run by ``make flat-timing`` with its defaults on the whole
sign-off runs of the routed top and slice, ``build/signoff/wdu_top`` and
``build/signoff/wdu_slice``. Their netlists and parasitics were read at
22:03, while both runs went on with their other checks. A read at 21:27,
before the slice's run was started afresh and extracted its SPEF again,
gave the same slack figures. The flat design
held 261,340 cells, 20,532 of them the top's own, and both corners took
55 s. The verdict is FAIL, on one bar:

.. code-block:: text

   arrival_mean_difference_ps         SS           -36.80  |x| <= 30  FAIL
   arrival_mean_difference_ps         FF           -19.05  |x| <= 30  PASS
   verdict                            FAIL

Every net was annotated, check_setup gave no warning and every register
had a clock arrival. The figures of both corners are listed below.

=============================== =================== ===================
Figure                          SS                  FF
=============================== =================== ===================
Setup WNS, all paths            +29.56 ps           +232.12 ps
Setup WNS, top paths            +29.56 ps           +232.12 ps
Setup WNS, boundary paths       +70.80 ps           +398.96 ps
Setup WNS, inside the slices    +35.07 ps           +461.71 ps
Hold WNS, all paths             +29.80 ps           +2.97 ps
Hold WNS, top paths             +40.13 ps           +2.97 ps
Hold WNS, boundary paths        +135.78 ps          +64.07 ps
Hold WNS, inside the slices     +29.80 ps           +11.26 ps
TNS, setup and hold             0                   0
Top register arrival, mean      626.42 ps           374.36 ps
Top register arrival, range     602.49 to 641.99 ps 361.46 to 385.77 ps
Slice register arrival, mean    589.62 ps           355.31 ps
Slice register arrival, range   559.86 to 612.31 ps 327.55 to 376.10 ps
Difference of the means         -36.80 ps           -19.05 ps
Top hold buffers                1,774               1,774
Top hold buffers on boundaries  149                 149
=============================== =================== ===================

The worst setup path at SS runs from ``u_raw_distributor1.u_input.in_ready``
to the port ``cam1_ready``, and the worst hold path at FF from the port
``pix6_ready`` to ``u_pixel_stage6.u_buffer.g_double.skid_valid``. Both are
the top's own port paths. Their port delays count from the register nearest
the mean arrival of all registers, the slices' included, so they move with
the difference of the means. The top's own sign-off, which takes its
registers alone, does not list the ``pix6_ready`` path among its ten worst
hold paths at FF, whose worst is +10.7 ps. The 149 boundary hold buffers
all lie on paths from slice outputs to top registers.

The slice registers arrive 36.8 ps before the top's at SS. The mean arrival
of each slice's registers and, from a separate query on the same inputs,
the arrival at the first buffer after each slice clock pin, midway between
early and late, are listed below.

========= ==================== ==================== ===================
Slice     Registers at SS      Registers at FF      Clock pin at SS
========= ==================== ==================== ===================
u_slice0  599.86 ps            365.34 ps            312.0 ps
u_slice1  568.14 ps            337.12 ps            281.5 ps
u_slice2  593.52 ps            357.76 ps            306.3 ps
u_slice3  596.27 ps            360.20 ps            308.9 ps
u_slice4  600.20 ps            365.74 ps            312.3 ps
u_slice5  568.49 ps            337.55 ps            281.8 ps
u_slice6  593.94 ps            358.25 ps            306.7 ps
u_slice7  596.53 ps            360.51 ps            309.2 ps
========= ==================== ==================== ===================

Every slice adds about 288 ps from its clock pin to its registers at SS.
The top's tree brings ``u_slice1`` and ``u_slice5`` about 28 ps earlier
than the other six, and all eight earlier than the top's own registers. To
meet the bar, the slice clock pins must come about 37 ps later against the
top's registers at SS on average, and ``u_slice1`` and ``u_slice5`` more.

6 Routed Top with Delayed Slice Clocks
=====================================

The slices' views give as their clock tree path the latest register clock
with the late derate, about 336 ps at SS, while the mean register clock is
about 290 ps, so the top's tree had balanced its registers to slice
registers that stood 40 ps later than they do. The top's clock tree stage
now puts buffers before each slice clock pin until the pin's arrival plus
the slice's insertion target of 300 ps lies within 10 ps of the top
registers' mean arrival (run 017): one buffer at six slices and two at
``u_slice1`` and ``u_slice5``. The top was routed again with no violation,
and ``signoff run signoff/wdu_top.toml --only parasitics`` wrote its
netlist and SPEF. The slice's inputs came from its whole sign-off run with
the verdict SIGNOFF PASS. ``make flat-timing`` then passed:

.. code-block:: text

   setup_wns_ps                       SS            30.59  >= 0       PASS
   hold_wns_ps                        SS            29.80  >= 0       PASS
   arrival_mean_difference_ps         SS            -8.45  |x| <= 30  PASS
   hold_wns_ps                        FF            11.26  >= 0       PASS
   arrival_mean_difference_ps         FF            -3.16  |x| <= 30  PASS
   verdict                            PASS

The figures before and after are compared below.

=============================== ============== ============== ============== ==============
Figure                          Before, SS     After, SS      Before, FF     After, FF
=============================== ============== ============== ============== ==============
Setup WNS, all paths            +29.56 ps      +30.59 ps      +232.12 ps     +217.04 ps
Setup WNS, boundary paths       +70.80 ps      +122.65 ps     +398.96 ps     +395.50 ps
Hold WNS, all paths             +29.80 ps      +29.80 ps      +2.97 ps       +11.26 ps
Hold WNS, boundary paths        +135.78 ps     +124.88 ps     +64.07 ps      +62.19 ps
Top register arrival, mean      626.42 ps      625.69 ps      374.36 ps      372.15 ps
Slice register arrival, mean    589.62 ps      617.24 ps      355.31 ps      368.98 ps
Slice register arrival, range   559.86 to      605.12 to      327.55 to      351.33 to
                                612.31 ps      633.07 ps      376.10 ps      382.90 ps
Difference of the means         -36.80 ps      -8.45 ps       -19.05 ps      -3.16 ps
Top hold buffers                1,774          1,523          1,774          1,523
Top hold buffers on boundaries  149            45             149            45
=============================== ============== ============== ============== ==============

The worst setup path at SS now runs from the port ``mesh_data[94]`` to the
mesh distributor's response register, and the worst hold path at FF lies
inside ``u_slice0``'s mesh interpolator, as in the slice alone. Every slack
figure rests on the SRAMs' typical-only data and is an estimate.

7 Not Checked
=============

Only the functional mode is timed. Scan shift is left to each level's own
sign-off. The hold buffer rule relies on the repair's ``hold<N>`` names, so
a hold cell that is renamed or added by hand is not counted. The tie nets
of the slices' ``ctl_strip`` inputs were not annotated in the development
runs, because the placement estimate leaves them out.
