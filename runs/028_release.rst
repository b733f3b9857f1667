.. ===========================================================================
.. 028_release.rst
.. Release 1.1: the slice grid's M4 landings on the mesh macros made legal
.. on their own, and a clean release run of both levels
.. ===========================================================================

=====================================================
Run 028: Release 1.1, Legal M4 Landings on the SRAMs
=====================================================

1 Finding
=========

Runs 025 and 027 left both tops SIGNOFF OPEN on 990 M4.W.3 markers, which
signoff/pending listed as a fault of the sign-off command. Read against the
layout, the markers were the design's:

- The slice grid joined each 216 nm M5 strap of the mesh macros to their
  M4 supply pins with ``via4_5_216_96_2_1_250_58``: two rows of 216 x 24 nm
  cuts, 34 nm apart, with 7 nm of M4 above and below, so that each M4
  landing was 96 nm tall, as tall as the pin (348 landings on the three
  mesh macros).
- The deck bars an M4 shape whose height is an even multiple of the 24 nm
  minimum width (M4.W.3: 48, 96, ... 480 nm).
- In the slice's own runs the landings lie inside the macros' pins, which
  the command draws from the LEF, and the merged shape is judged as the
  macro's. At the top the macros inside the slice layout are not drawn, so
  the landings stand alone and are the design's own shapes. The top did not
  make the fault; it showed it.

2 Change
========

Commit e572a24 redraws those vias in the slice grid stage, after the grid
is generated: every generated via from M4 whose M4 landing height is an
even multiple of 24 nm is replaced by one with one row of cuts and 24 nm of
M4 above and below it, ``via4_5_216_72_1_1``, a 72 nm landing centred in the
96 nm pin, with a V4 enclosure of 24 nm on two opposite sides against the
rule's 11 nm. The macros and their pins are found by query, and the stage
stops if a landing would leave its pin. The stage's log reads::

   memory landings: 348 vias of 1 kinds redrawn 72 nm tall on 11 memories

The placement, the routing and the slice's abstract and timing views come
out unchanged: the routed slice DEF differs from run 027's only in the via
and in the order of the supply nets' wires, where the redrawn vias now come
last (SHA-256 a84058b1... against 9d769556...), and the top's routed DEF is
byte-identical to run 027's (3640cc7a...). The old via stays defined in the
DEF's VIAS section and is used nowhere. Commit 9e279a3, after this run,
tidies the code of the redrawing; the grid stage's DEF and the routed slice
it gives are byte-identical to this run's (SHA-256 6d03d163... and
a84058b1...). Commit a52aee9 removes the two
``drc`` rows from signoff/pending and the SRAM landing check that had stood
in for the top's M4.W.3, since the command now judges those landings
itself.

3 Vias of Both Levels
=====================

``scripts/via_landings.py`` lists the metal landings of every via in a
DEF's VIAS section. On the routed DEFs of this run it gives:

.. code-block:: text

   slice (build/wdu_slice/final/wdu_slice.def)
   via                                   cuts    uses  landings (layer width x height, nm)
   via1_2_*_18_1_*_36_36 (6 vias)          rails   M1 and M2 18 nm tall
   VIA23_1_3_36_36                          3   14131  M2 100 x 18  M3 90 x 28
   VIA34_1_2_58_52                          2   14131  M3 80 x 34  M4 92 x 24
   VIA45_1_2_58_58                          2   24547  M4 104 x 24  M5 120 x 46
   via5_6_120_288_1_2_58_322                2    2898  M5 120 x 288  M6 82 x 288
   VIA56_3_2_66_58                          6      16  M5 120 x 186  M6 104 x 194
   VIA56_1_2_66_58                          2       5  M5 120 x 54  M6 104 x 96
   via4_5_216_96_2_1_250_58                 2       0  M4 216 x 96  M5 216 x 82
   via5_6_216_288_1_4_58_322                4      54  M5 216 x 288  M6 198 x 288
   via4_5_216_72_1_1                        1     348  M4 216 x 72  M5 216 x 24

   top (build/wdu_top/final/wdu_top.def)
   via1_2_*_18_1_*_36_36 (5 vias)          rails   M1 and M2 18 nm tall
   VIA23_1_3_36_36                          3   86920  M2 100 x 18  M3 90 x 28
   VIA34_1_2_58_52                          2   86920  M3 80 x 34  M4 92 x 24
   VIA45_1_2_58_58                          2   86920  M4 104 x 24  M5 120 x 46
   VIA56_5_1_114_114                        5    7898  M5 120 x 510  M6 46 x 510
   via6_7_120_1620_5_1_114_114              5    7898  M6 54 x 488  M7 32 x 510
   via7_8_120_1620_5_1_114_114              5    7898  M7 32 x 488  M8 54 x 1620
   via8_9_1620_1620_14_14_114_114         196   20155  M8 1522 x 1620  M9 1620 x 1562
   via8_9_69_1620_14_1_114_114             14     325  M8 68 x 1522  M9 68 x 1562
   via6_7_600_288_3_5_114_114              15    6952  M6 600 x 288  M7 600 x 282
   via7_8_600_1620_14_5_114_114            70    6864  M7 600 x 1514  M8 510 x 1620

Read against the deck's width rules, every other landing is legal on its
own or lies inside a strap of its net on the same layer that the design
draws at both levels:

- M4, whose height may not be an even multiple of 24 nm: the other M4
  landings are 24 nm tall. Only the memory-pin landing lay on a shape that
  the design does not draw, and it is now 72 nm.
- M5, whose width may not be an even multiple of 24 nm: 120 nm and 216 nm,
  5 and 9 times the minimum. The new via's 24 nm tall M5 landing lies inside
  its 216 nm strap.
- M6, whose height may not be an even multiple of 32 nm, and M7, whose
  width may not be: M6 landings 96, 194, 288, 488 and 510 nm tall, M7
  landings 32 and 600 nm wide, none an even multiple of 32 nm and none
  above 640 nm.
- M8 and M9, whose narrow long shapes the deck bars: the 54 and 68 nm
  landings lie inside the 1.62 um straps of their net.

4 Checks Before the Release Run
===============================

On the rebuilt layouts, in the working build, each check ran alone with its
own ``--out``: ``signoff run signoff/wdu_slice.toml --only drc`` (and
``--only ir``), and the same for ``signoff/wdu_top.toml``.

=================== ==========================================================
Check               Result
=================== ==========================================================
Slice DRC alone     PASS, 0 judged markers on 66 of 330 windows, 29,094 stock
                    markers not judged (542 s)
Top DRC alone       PASS, 0 judged markers on 912 of 4,560 windows, 334,146
                    stock markers in 16 rules not judged (2,920 s at 7 jobs);
                    run 027 gave 990 M4.W.3 and 334,146 stock markers on the
                    same windows
Slice drop alone    PASS, VDD 0.32071% and VSS 0.35843% (at most 0.5), as in
                    run 027; the mesh macros 1.97 mV on VDD and 1.82 mV on
                    VSS, against 1.87 and 1.71 mV in run 027
Top drop alone      PASS, VDD 1.855% and VSS 1.8881% (at most 2.5), as in run
                    027, after a whole run of the rebuilt slice (SIGNOFF PASS)
                    that gives each slice its 80.73 mW
=================== ==========================================================

A first run of the top's drop check alone, before the rebuilt slice had a
run of its own, drew every slice at 0 W, since the command takes a slice's
power only from a passing run on the same GDS, and gave 0.64% and 0.79%. It
is not counted. The drop figures are estimates on the typical-only SRAM
data.

5 Release Run
=============

``make signoff SIGNOFF_JOBS=7 SIGNOFF_TOP_JOBS=14 SIGNOFF_RECORD=--record``
ran on a clean clone of commit a52aee9, with an empty build folder, from
21:43:25 to 23:13:41, and ended with exit status 0. Nothing else heavy ran
on the machine, except the top's drop check of section 4 on four jobs, up
to 21:56. No run was repeated. The slices' routed DEF is a84058b1...
before the ECO and 512491a4... after it, and the top's is 3640cc7a..., the
DEF of run 027.

.. code-block:: text

   SIGNOFF PASS wdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS wdu_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check wrote the figures of each level to runs/signoff.csv, which
came out unchanged from run 027, and compared none of them (N/A).

The stages' wall-clock times are listed below, from the time stamps of the
run's output and the sign-off command's check times.

=============================================== ============= =========
Stage                                           Time          Duration
=============================================== ============= =========
ECO sources, synthesis of the slice before and  21:43:25 to   1:14
after the ECO, slice layout, ECO, GDS and views 21:44:34
Slice sign-off runs side by side, 7 jobs each   21:44:18 to   14:46,
                                                21:59:04,     15:06
                                                21:44:34 to
                                                21:59:40
Top synthesis, layout and GDS                   21:59:40 to   1:21
                                                22:01:01
Top sign-off run, 14 jobs                       22:01:01 to   31:37
                                                22:32:38
ECO slice views, top GDS with the ECO slices    22:32:41 to   0:36
                                                22:33:17
Top sign-off run with the ECO slices, 14 jobs   22:33:17 to   32:28
                                                23:05:45
Own checks                                      23:05:48 to   7:53
                                                23:13:41
Whole run                                       21:43:25 to   1:30:16
                                                23:13:41
=============================================== ============= =========

The top's deck ended 1,896 s into its run (1,946 s with the ECO slices),
its drop check at 950 s (992 s) and its mutants at 639 s. Among the own
checks, the flat timing took 55 s, the scan shift runs 6 min 23 s (2 min 33
s and 2 min 38 s for the top's chains), and the rest under 30 s together.

6 Figures
=========

Every figure of the slices' and the tops' runs equals that of run 027,
except the top's judged DRC markers, since the layouts differ only in the
slice grid's landings. The figures are listed below against run 027.
Timing, drop and power figures rest on the typical-only SRAM data and are
estimates.

=================================== ======================= =======================
Figure                              Run 027                 Run 028
=================================== ======================= =======================
Verdicts, slice before and after    PASS, PASS              PASS, PASS
the ECO
Verdicts, top before the ECO and    OPEN, OPEN (drc)        PASS, PASS
with the ECO slices
Judged DRC markers, slice and ECO   0, 0                    0, 0
slice
Stock DRC markers, slice and ECO    29,094, 29,422          29,094, 29,422
slice
Judged DRC markers, top and ECO     990, 990 (M4.W.3)       0, 0
top
Stock DRC markers, top and ECO top  334,146, 335,023        334,146, 335,023
Slice drop, VDD and VSS             0.321%, 0.358%          0.321%, 0.358%
Slice drop after the ECO            0.329%, 0.358%          0.329%, 0.358%
Top drop, VDD and VSS               1.855%, 1.888%          1.855%, 1.888%
Top drop with the ECO slices        1.858%, 1.891%          1.858%, 1.891%
Slice setup SS, hold FF             +35.1, +11.3 ps         +35.1, +11.3 ps
Slice after the ECO                 +35.0, +11.3 ps         +35.0, +11.3 ps
Top setup SS, hold SS, hold FF      +36.0, +43.2, +12.2 ps  +36.0, +43.2, +12.2 ps
Flat setup SS, hold SS, hold FF     +35.07, +29.80, +11.26  +35.07, +29.80, +11.26
                                    ps                      ps
Flat after the ECO                  +34.97, +29.90, +11.26  +34.97, +29.90, +11.26
                                    ps                      ps
Slices ahead of the top, SS and FF  11.7, 4.2 ps            11.70, 4.16 ps
Boundary hold buffers               132                     132
ECO share                           195 of 30,101 (0.65%)   195 of 30,101 (0.65%)
Power, slice and top                80.73, 656.5 mW         80.73, 656.5 mW
Mutants, slice and top              29/30, 19/20; 27/30,    29/30, 19/20; 27/30,
                                    17/20                   17/20
Top bench, slices 0 to 7            784 to 804              784, 784, 784, 784,
                                                            803, 804, 803, 803
Sign-off time, tops                 90 and 92 min, 7 jobs   31.6 and 32.5 min, 14
                                    side by side            jobs one at a time
=================================== ======================= =======================

7 Own Checks
============

Each ran in the release run, after the sign-off runs, and passed:

=========================================== ==============================================
Step                                        Figure
=========================================== ==============================================
``make flat-timing``                        setup +35.07 ps at SS, hold +29.80 ps at SS
                                            and +11.26 ps at FF; slices 11.70 ps ahead of
                                            the top's registers at SS and 4.16 ps at FF
                                            (at most 30); 132 boundary hold buffers
``make flat-timing-eco``                    setup +34.97 ps at SS, hold +29.90 ps at SS
                                            and +11.26 ps at FF; 11.43 and 4.00 ps ahead
``make floorplan-check``                    22 of 22 checks, SLVT 8.4%
``make floorplan-check-top``                19 of 19 checks, SLVT 7.7%
``make chains-top``                         18 chains, 55,737 scan flops, chains 0 to 16
                                            3,271 to 3,276 flops (0.2%), cfg_clk chain 101
``make scan-slice``, ``make scan-top``      4 and 18 chains shifted
``make fourstate``                          8 slice and 12 top control outputs and every
                                            clock gate enable known from reset, RTL and
                                            netlist
``make equiv-slice-eco``                    EQUIVALENT: the ECO netlist against the
                                            patched RTL
``make eco-count``                          195 of 30,101 instances (0.65%, limit 3%)
``make scan-slice-eco``, ``scan-top-eco``   4 and 18 chains with the ECO slice netlist
``make fourstate-eco``                      the patched RTL of both levels and the ECO
                                            netlist
=========================================== ==============================================

The SRAM landing check of runs 025 and 027 no longer runs: it stood in for
the top's M4.W.3 while that was taken for a tool item, and the sign-off
command now judges the landings itself.

8 Pictures
==========

``028_slice_landing.png`` (``make image-landing-slice``) shows M4, V4 and M5
alone over mesh macro u_mesh_row2 at (90.9, 17.4) to (91.8, 18.5) um: the
macro's M4 supply pins run east-west in green, the 216 nm M5 straps north-
south in red, and at each crossing of a strap with a pin of its own net the
72 nm landing and its single row of cut lie inside the 96 nm pin. The routed
top's picture from this run is byte-identical to ``027_top_route.png``.

9 Hand-off
==========

``make handoff HANDOFF_TOP_RUN=028`` ran on the release build from 23:16:11
to 23:17:41, from the top's routed database and the slice's database after
the ECO. It built all 27 views that views.sha256 lists, and all eight SDC
checks passed. Against the hand-off of run 027, only the two GDS files, the
pin order table (its run number) and the slice's SPEF at each corner differ;
in the SPEF, two coupling capacitances change in the sixth digit. The
Liberty views, the LEFs, the netlists, the SDCs and every slack and latency
figure of the checks are the same, so the integration notes (sections 1,
5.2 and 5.3) keep their figures and now name run 028, and doc/pin_order.rst
is written again from the same DEF with that run number.

10 Open
=======

Nothing is open at either level. signoff/pending holds only the mutants
that survive within the mutant bars, each with its reason. Every
timing, drop and power figure rests on the typical-only SRAM data and is an
estimate.
