.. ===========================================================================
.. 030_release.rst
.. Release 1.2: spare cells at both levels as a new signed-off base, and the
.. frame height lock and layout revision as a metal-only ECO of the top
.. ===========================================================================

==============================================================
Run 030: Release 1.2, Spare Cells and a Metal-Only ECO
==============================================================

1 Change
========

Release 1.1 had no spare cell at either level, so any functional change
after the masks are cut would have needed new base layers, at the slice
eight times over. Release 1.2 adds them and takes one change as a
metal-only ECO of the routed top.

- Spare cells (specification, section 14.3). After placement's repairs,
  each 35 um tile of the slice and each 100 um tile of the top that holds
  placed cells gets one group: two INVx1, a BUFx2 (a BUFx4f in the top),
  NAND2x1, NOR2x1, AND2x2, AO21x1, OAI21x1, XNOR2x1, AND4x1 and SDFHx1, all
  RVT, with a TIELOx1 that holds every spare input low. The stage is
  flow/spares.tcl, called from each level's placement script. The gates
  and ties are dont_touch, and the spare flops are clock sinks of the tree.
  Each floorplan check holds the groups' count and mix, their ties, no
  SLVT cell among them, and the distance of every placed cell from a
  group (40 um in the slice, 90 um in the top).
- Frame height lock and layout revision (specification, section 18;
  interface document, sections 3 and 7.3). ID reads 0x5744_0101, and a
  write to FRAME_ROWS from the first camera frame start after a core reset
  until the next core reset is acknowledged and ignored. The RTL, model and
  bench changes are patches in eco/metal/, applied on top of the parity
  ECO's. The ECO stage (flow/wdu_top/metal.tcl, with its plan from
  flow/wdu_top/metal_plan.py) rewires five spare cells of the routed top
  with the ECO slices, with no cell added, removed, moved or resized.
- ``signoff/wdu_top_metal.toml`` signs off the result. Its ``[frozen]``
  table starts from the routed DEF of ``wdu_top_eco`` and keeps
  ``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order``,
  ``outline`` and ``clock_tree``.
- ``make signoff`` now signs off five configurations and runs flat timing,
  the floorplan check, scan shift and the four-state runs on the metal ECO
  top too. ``make handoff`` takes the metal ECO top and the parity ECO
  slice.

Two items of the review of release 1.1 came with it. The slice grid
script now says why the 72 nm landing via is drawn after generation
(``add_pdn_connect`` asked for one cut row keeps a 96 nm landing, and a
fixed via of that form must be a technology via); the grid stage's DEF is
byte-identical. The interface document (section 6) now allows a pixel port
to insert idle cycles, and the pending row of the surviving top mutant
"pixel stage 5 ready hold stuck at 0" cites that rule.

2 What the Spares Met
=====================

Four findings shaped the stage and the flow before the release run. Each
figure comes from a layout run in the working build at the commit named.

1. Slice routing (commit 6173aa0). With each group at the middle of its
   tile's cells, that middle often fell at the raw macro columns' pin
   faces, and global routing left one or two gcells a track over there.
   The groups now go to the least crowded 2 um bin within 10 um of that
   middle, and the slice's global route layer adjustment went from 0.15 to
   0.10. The slice then routed with no overflow and 0 router violations.
2. Top clock slew (commit 760a44c). The top's spare flops were first left
   out of the tree and hung on the nearest leaf net after it, which kept
   the tree's insertion. At sign-off 17 of them broke the 60 ps clock slew
   limit, since the top's own flops lie far from many groups. They are
   clock sinks again, as in the slice, and the routed top then estimated
   setup +7.4 ps at SS and hold +11.7 ps at FF.
3. The lock's long wire (commit 4b25b05). The two ``aligned`` flops lie in
   the channel, 312 um from the register file. Through two BUFx2 spares the
   plan's placement estimate of the new path was -35 ps at SS, since a
   BUFx2 drives that wire at about 0.6 ps a micron. The top's group now
   holds a BUFx4f in place of the BUFx2, and the plan carries a long net
   through the chain of spare buffers with the least modelled delay: AND2,
   BUFx4f in the same group, BUFx4f, AND2, at +156 ps.
4. Hold across the levels (commit 2e680d7). Run 029, section 5, passed
   sign-off at all five configurations, but flat timing found hold at FF
   of -3.06 ps. The top's hold margin went from 10 to 20 ps.

The top's setup at SS is 12 ps less than in release 1.1 (+23.9 against
+36.0 ps). The spares, the buffers that the tree adds for the spare flops
and the higher hold margin all changed the top's layout at once, and the
share of each was not traced. The slice's setup fell from +35.1 to +25.2
ps in the same way.

3 The Metal ECO
===============

The plan (flow/wdu_top/metal_plan.py) reads the routed top, finds the
FRAME_ROWS write enable by its cone, and finds the existing address 0x0000
decode and read enable by simulating the read multiplexer. It puts the
change on five spares, those that the specification lists (section 18.4):

======================= ========================================= ============
Signal                  Logic                                     Spare cells
======================= ========================================= ============
Inverted lock           AND2 of the inverted outputs of the two   spare_14_5
                        ``aligned`` flops, in the channel
Inverted lock, repeated Two BUFx4f along the 312 um from the      spare_14_2,
                        channel to the register file              spare_18_2
FRAME_ROWS write enable AND2 of the release 1.1 write-enable net  spare_28_5
                        and the inverted lock, driving every load
                        of that net
Read data, bit 0        AO21 of the address-0x0000 decode and the spare_27_6
                        read enable, OR the release 1.1 D input
                        of ``read_data[0]``
======================= ========================================= ============

The ECO stage (flow/wdu_top/metal.tcl) reads the routed top's database,
the layout that ``wdu_top_eco`` signs off with the ECO slices' views,
rewires those spares and their 15 nets, destroys the
wires of the touched nets and routes them again incrementally. No spare
flop is used, so the clock tree keeps its sinks.

4 Review and Bench
==================

Section 18 of the specification had its design review from the
requirements' text and the section alone before any patch was written.
Its findings G1 to G11 are listed in the design review document, with the
revisions that they brought to section 18.

The bench patch (eco/metal/bench_top.patch) raises the expected ID to
0x5744_0101 and adds the ``lock`` run, which checks the ID value, a write
before the first frame start taking effect, writes after a frame start
(with only one camera started and with both) acknowledged and ignored while
WATCHDOG is still written, reads of the height in use, and a frame at that
height; then each reset alone in mid-traffic, with a write or a read in the
first cycle after it.

- On the release 1.1 sources with the bench patch alone, the bench of
  commit df85efc, in which the reset part was a run of its own
  (``lockresets``), failed 4 of its 17 items: ``resets``, ``registers`` and
  ``lock`` on the ID value, and ``lock`` and ``lockresets`` on FRAME_ROWS
  writes that took effect after the frame start. With the lock revision
  applied it passed 17 of 17.
- Commit a212b68 runs the two sequences in one ``lock`` run, so that the
  bench keeps twelve runs; with the lock revision applied, ``wdu_top_metal``
  passes 16 of 16 bench items. This bench was not run again on the release
  1.1 sources.
- The surviving write packer ``first_frame`` mutant's pending row notes
  that the lock makes its case impossible from release 1.2 on.

5 Run 029 and the Hold Margin
=============================

Run 029 was a clean ``make signoff SIGNOFF_JOBS=7 SIGNOFF_TOP_JOBS=14
SIGNOFF_RECORD=--record`` of commit 285f45e. It gave SIGNOFF PASS at all
five configurations (28, 29, 29, 29 and 30 checks passed) and ended with
exit status 2, since flat timing failed at all three tops: hold at FF of
-3.06 ps before the ECO, -2.92 ps with the ECO slices and -2.66 ps with the
metal ECO, on the path from ``pix5_ready`` to the ``in_ready`` input of a
slice's pixel stage. The top's own run, with the slices by their views,
had read that path 7.5 ps better, at +4.4 ps. Every other own check passed.
Run 029 is not a release, and its figures are not listed further.

Commit 2e680d7 raises the top's hold margin in the tree and routing stages
from 10 to 20 ps. In the working build the top's own run then gave hold
+10.6 ps at FF and setup +23.9 ps at SS, flat timing +4.71 ps hold at FF
and +21.0 ps setup at SS, and with the metal ECO +3.59 and +20.8 ps. The
slice's layout is unchanged by it. A continuous integration run on that
commit, from a clean clone with an empty HOME, passed its three steps.

Two earlier release runs were cut off by shutdowns of the machine: one on
commit 2e680d7 after three configurations had passed, and one on commit
da9bd0b during the metal ECO top's sign-off run. Neither is counted, and
nothing of them is used here.

6 Release Run
=============

``make signoff SIGNOFF_JOBS=7 SIGNOFF_TOP_JOBS=14 SIGNOFF_RECORD=--record``
ran on a clean clone of commit da9bd0b, with an empty build folder, on
2026-12-22 from 14:10:06 to 16:22:22 (7,936 s), and ended with exit status
0. Nothing else heavy ran on the machine; the bad inputs of section 9 and
the pictures ran beside it, each for a few seconds. The routed slice DEF is
4cd254f6... before the parity ECO and 5792a787... after it, the routed
top's 315a52a3..., and the metal ECO top's 78e7fb89... (SHA-256).

.. code-block:: text

   SIGNOFF PASS wdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS wdu_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS wdu_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check wrote the figures of each configuration to
runs/signoff.csv and compared none of them (N/A).

The stages' wall-clock times are listed below, from the time stamps of the
run's output and of the sign-off folders; since make holds a job's output
until the job ends, a start is the first file of its folder.

=============================================== ============= ==========
Stage                                           Time          Duration
=============================================== ============= ==========
ECO sources, synthesis of the slice before and  14:10:06 to   0:59
after the ECO, slice layout with spares, ECO,   14:11:05
GDS and views
Slice sign-off runs side by side, 7 jobs each   14:10:50 to   12:56,
                                                14:23:46,     13:14
                                                14:11:05 to
                                                14:24:19
Top synthesis, layout with spares and GDS       14:24:19 to   1:22
                                                14:25:41
Top sign-off run, 14 jobs                       14:25:41 to   31:39
                                                14:57:20
ECO slice views, top GDS with the ECO slices    14:57:20 to   0:40
                                                14:58:00
Top sign-off run with the ECO slices, 14 jobs   14:58:00 to   31:44
                                                15:29:44
Metal ECO sources, synthesis of the patched     15:29:44 to   0:46
top, ECO stage and GDS                          15:30:30
Metal ECO top sign-off run, 14 jobs             15:30:30 to   36:56
                                                16:07:26
Own checks                                      16:07:26 to   14:56
                                                16:22:22
Whole run                                       14:10:06 to   2:12:16
                                                16:22:22
=============================================== ============= ==========

The top's deck took 1,898 s (1,903 s with the ECO slices, 2,215 s with the
metal ECO), its drop check 985 s (945 s, 1,181 s) and its mutants 692 s
(704 s, 877 s), as the reports give them; run 028's deck took 1,896 s.

7 Figures
=========

The figures are listed below against run 028, release 1.1. Timing, drop and
power figures rest on the typical-only SRAM data and are estimates.

=================================== ======================= =========================
Figure                              Run 028                 Run 030
=================================== ======================= =========================
Verdicts, slice before and after    PASS, PASS              PASS, PASS
the parity ECO
Verdicts, top before the ECOs, with PASS, PASS, none        PASS, PASS, PASS
the ECO slices, metal ECO
Slice cells placed, after the ECO   30,090, 30,285          30,131, 30,327
Slice spares and ties               none                    275 and 25 in 25 groups
Top cells placed                    22,286                  22,074
Top spares and ties                 none                    363 and 33 in 33 groups
Slice setup SS, hold FF             +35.1, +11.3 ps         +25.2, +11.4 ps
Slice after the ECO                 +35.0, +11.3 ps         +25.1, +11.4 ps
Top setup SS, hold SS, hold FF      +36.0, +43.2, +12.2 ps  +23.9, +51.4, +10.6 ps
Top with the ECO slices             +36.0, +43.2, +12.2 ps  +23.9, +51.4, +10.6 ps
Metal ECO top                       none                    +22.1, +51.4, +10.6 ps
Flat setup SS, hold SS, hold FF     +35.07, +29.80, +11.26  +21.02, +37.60, +4.71
Flat with the ECO slices            +34.97, +29.90, +11.26  +20.79, +37.58, +4.95
Flat with the metal ECO             none                    +20.79, +37.58, +3.59
Slice drop, VDD and VSS             0.321%, 0.358%          0.310%, 0.337%
Slice drop after the ECO            0.329%, 0.358%          0.311%, 0.339%
Top drop, VDD and VSS               1.855%, 1.888%          1.861%, 1.894%
Top drop with the ECO slices        1.858%, 1.891%          1.864%, 1.897%
Metal ECO top drop                  none                    1.864%, 1.897%
Power, slice and after the ECO      80.73, not listed mW    80.97, 81.09 mW
Power, top, ECO slices, metal ECO   656.5, not listed mW    659.67, 660.66, 660.66 mW
SLVT share, slice and top           8.4%, 7.7%              8.3%, 9.2% (placed)
Slice clock slew, skew at TT        27.9, 20.8 ps (ECO)     27.2, 15.5 ps (ECO)
Parity ECO                          195 of 30,101 (0.65%)   196 of 30,142 (0.65%)
Metal ECO cells added, removed,     none                    0, 0, 0, 0; 15
resized, moved; nets rerouted
Stock DRC markers, slice and ECO    29,094, 29,422          29,795, 30,086
slice
Stock DRC markers, three tops       334,146, 335,023, none  334,596, 335,440, 335,458
Judged DRC markers, all             0                       0
Mutants, slice and top              29/30, 19/20; 27/30,    29/30, 19/20; 27/30,
                                    17/20                   17/20; metal 27/30, 17/20
Top bench, slices 0 to 7            784, 784, 784, 784,     784, 784, 784, 784,
                                    803, 804, 803, 803      803, 804, 803, 803
=================================== ======================= =========================

The slice's setup fell by 10 ps and the top's by 12 ps against release
1.1; as section 2 says, the causes were not traced. Both meet the limit,
and the top's hold at FF is the thinnest margin of the release.

8 Own Checks
============

Each ran in the release run, after the sign-off runs, and passed:

=========================================== ==============================================
Step                                        Figure
=========================================== ==============================================
``make flat-timing``                        setup +21.02 ps at SS, hold +37.60 ps at SS
                                            and +4.71 ps at FF; register arrival means
                                            5.78 ps apart at SS and 4.21 ps at FF (at most
                                            30); 132 boundary hold buffers
``make flat-timing-eco``                    +20.79, +37.58 and +4.95 ps; 5.54 and 4.08 ps
``make flat-timing-metal``                  +20.79, +37.58 and +3.59 ps; 5.61 and 4.12 ps
``make floorplan-check``                    27 of 27 checks, SLVT 8.3%, spares 25 groups,
                                            worst cell 27.0 um from a group (at most 40)
``make floorplan-check-top``                24 of 24 checks, SLVT 9.2%, spares 33 groups,
                                            worst cell 86.7 um (at most 90)
``make floorplan-check-top-metal``          24 of 24 checks on the routed metal ECO top,
                                            SLVT 14.6%, 5 spares used, distance from the
                                            cells of the placed top
``make chains-top``                         18 chains, 55,737 scan flops, chains 0 to 16
                                            3,271 to 3,276 flops (0.2%), cfg_clk chain 101
``make scan-slice``, ``make scan-top``      4 and 18 chains shifted
``make fourstate``                          8 slice and 12 top control outputs and every
                                            clock gate enable known from reset, RTL and
                                            netlist
``make equiv-slice-eco``                    EQUIVALENCE PASS: the ECO netlist against the
                                            patched RTL
``make eco-count``                          196 of 30,142 instances (0.65%, limit 3%)
``make scan-slice-eco``, ``scan-top-eco``,  4, 18 and 18 chains, with the ECO slices;     
``scan-top-metal``                          233 spare flops left out of the top's chains
``make fourstate-eco``,                     the patched RTL of both levels and the ECO
``fourstate-metal``                         netlist, before and after the metal patch
=========================================== ==============================================

9 Spare Items on Bad Inputs
===========================

The spare items of both floorplan checks were run on copies of the release
run's placed DEFs, each with one fault made by a short script (outside the
repository) that removes a group's instances and tie net, renames one
spare's master to its SLVT twin, or takes one spare input off its tie net.
Each copy failed as listed below, and the unchanged DEFs passed (27 of 27
slice checks and 24 of 24 top checks).

================================= ===============================================================
Bad input                         Items failed
================================= ===============================================================
Slice, group 12 removed           spare groups (24 groups, group 12 missing), spare mix (11
                                  masters 24 of 25), spare distance (64 of 27,225 cells too far,
                                  worst 46.5 um, at most 40)
Slice, spare_3_4 made SLVT        spare mix (spare_3_4 is NOR2x1_ASAP7_75t_SL), spare Vt (1 of 300
                                  spares and ties SLVT)
Slice, spare_5_3 B untied         spare ties (spare_5_3 B on no net, not spare_5_low)
Top, group 20 removed             spare groups (32 groups, group 20 missing), spare mix; the
                                  distance item passed, since neighbouring groups cover the tile
Top, group 1 removed              spare groups, spare mix, spare distance (1 of 17,641 cells too
                                  far, worst 92.3 um, at most 90)
Top, spare_7_9 made SLVT          spare mix, spare Vt (1 of 396 spares and ties SLVT)
Metal top, no used-spares option  spare ties (14 faults, such as spare_14_2 Y drives
                                  eco_rows_unlocked_1), as its five used spares are no longer
                                  tied; the check passes 24 of 24 with the option
================================= ===============================================================

10 Pictures
===========

``030_spares_slice.png`` and ``030_spares_top.png`` (``make image-spares
SPARE_IMAGE_PREFIX=runs/030_spares``) show the routed slice and the routed
top of this run, before the metal ECO, with each spare group boxed. The
README shows the top's picture.

11 Hand-off
===========

``make handoff HANDOFF_TOP_RUN=030`` ran in the release run's clone after
it, from 17:05:01 to 17:06:53, and built the 27 views of the integration
notes (section 2) from the metal ECO top and the parity ECO slice. Every
hand-off SDC gave the project's slack within 1 ps between registers and at
every port with the clock pessimism removal off (verdict PASS in each of
the eight comparisons). With the removal on, the top's worst hold in func is
+36.9 ps at SS and +7.9 ps at FF by the hand-off SDCs, against +52.4 and
+11.9 ps by the project's constraints, and its setup at SS +13.7 ps by
both, with the layout tool's extraction (estimates). The regenerated pin
order table and the integration notes' latency and slack tables come from
this hand-off.

12 Not Run and Open
===================

- Every timing, drop and power figure rests on the typical-only SRAM data
  and is an estimate.
- The slice's spares are provision: no change has used them, and only the
  floorplan check and sign-off have judged them.
- The bench checks writes before any frame start, with one camera started
  and with both, but does not sweep a write across every cycle around the
  first frame start, and drives no watchdog abort while the lock is set.
- The top's hold at FF (+10.6 ps alone, +3.59 ps flat) is the thinnest
  margin of the release.
- The top's spare share is 2.06% of its placed cells, twice the 1% aimed at,
  since the distance rule sets the count in its long channels
  (specification, section 14.3).
