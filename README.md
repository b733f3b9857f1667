# Warp-Demosaic Unit

The warp-demosaic unit (WDU) turns two Bayer camera streams into eight RGB
pixel streams for a 3840 x 3840 panel per eye at 120 Hz. Each output pixel
takes its source position from a per-frame warp mesh, and RGB is demosaiced
at that fractional position directly from the raw sensor data.

The unit is built in ASAP7 at 1.0 GHz as two levels. Eight hardened slices
(`wdu_slice`), four for each eye, each own a 960-column strip of the panel and
hold eight 256x128 raw macros and three 32x46 mesh macros. The top
(`wdu_top`) holds the raw and mesh distributors, the frame sequencer and the
register port. Each raw word's parity folds in its row and word address,
taken as an ECO on the routed slice (specification, section 17).

This is release 1.2. Its figures come from the release run 030, a clean
`make signoff SIGNOFF_JOBS=7 SIGNOFF_TOP_JOBS=14` on commit da9bd0b with an
empty build folder (runs/030_release.rst). The design is signed off at both
levels, before and after the parity ECO, and after the metal-only ECO of the
top:

- `wdu_slice` and `wdu_slice_eco` give SIGNOFF PASS (28 and 29 checks
  passed), and `wdu_top`, `wdu_top_eco` and `wdu_top_metal` give SIGNOFF
  PASS (29, 29 and 30 checks passed).
- Flat timing across both levels and every own check pass on all three tops.
- Release 1.2 adds spare cells to both levels as a new base (specification,
  section 14.3): 25 groups of eleven spares in the slice and 33 in the top,
  1.09% of the unit's placed cells. The slice's spares are provision that no
  change has used yet.
- On that base, the frame height lock and the layout revision (ID
  0x5744_0101, specification, section 18) are made as a metal-only ECO of
  the routed top on five of its spares. The sign-off command's `[frozen]`
  check finds the base layers, placement, ports, pins, pin order, outline
  and clock tree unchanged from the routed top.

![Routed top with its eight slices, run 030, before the metal ECO, with its spare groups boxed](runs/030_spares_top.png)

The RTL is frozen at commit 7f7eb27, with one later change in the top's raw
distributor, whose reason is review finding F1 (a skipped camera frame
stopped its eye until a core reset). The parity ECO's and the metal ECO's
RTL, bench and model changes are patches in eco/ and eco/metal/ that make
applies to a copy.

## 1 Targets and Results

The targets are listed below with the results of release 1.2, all from the
release run 030 (commit da9bd0b) unless the last column names another run.
Figures that rest on the typical-only SRAM model are estimates.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Sustained rate, worst-case legal mesh | at least 750 pixels per kcycle | slice bench 817; top bench 784, 784, 784, 784, 803, 804, 803 and 803 on slices 0 to 7 at all three tops | run 030 |
| Latency, coordinate to RGB | at most 16 cycles | 16 cycles from the last needed input to the first pixel of a frame | slice bench runs, in the bench check of run 030 |
| Slice cells | 26,000 planned (locked size 52,000) | 25,324 synthesized, 30,131 placed with 300 spares and ties; 30,327 placed after the parity ECO | run 030 |
| Top cells of its own | 12,000 planned (locked size 24,000) | 13,463 synthesized, 22,074 placed with 396 spares and ties, without taps and fill | run 030 |
| Spare cells | about 1% of each level's placed cells, no SLVT, every cell near a group | slice 275 spares in 25 groups (1.01% of 27,225 cells), worst cell 27.0 um from a group (at most 40); top 363 in 33 groups (2.06% of 17,641), worst 86.7 um (at most 90); all RVT, inputs tied low | run 030, floorplan checks |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS before the parity ECO (28 checks passed) and after it (29) | run 030 |
| ECO share | at most 3% of the slice's instances | 196 added, 0 removed, resized or moved: 0.65% of 30,142; the spares are not among its changes | run 030 |
| Core clock, routed slice | 1.0 ns, setup at SS and hold at FF | setup +25.2 ps at SS, hold +11.4 ps at FF; +25.1 and +11.4 after the ECO, extracted (estimate) | run 030 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | run 030 |
| Top with the ECO slices | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | run 030 |
| Metal-only ECO of the top | SIGNOFF PASS, base layers unchanged | SIGNOFF PASS, 30 checks passed; the frozen check finds 0 changes in base layers, placement, ports, pins, pin order, outline and clock tree; 0 cells added, removed, resized or moved, 5 spares used, 15 nets rerouted | run 030 |
| Core clock, routed top | 1.0 ns, setup at SS and hold at FF | setup +23.9 ps at SS, hold +10.6 ps at FF, extracted, slices by their views, before and with the ECO slices; setup +22.1 ps at SS and hold +10.6 ps at FF after the metal ECO (estimates) | run 030 |
| Flat timing, both levels | setup at SS, hold at SS and FF, register arrivals within 30 ps | before the ECOs: setup +21.0 ps at SS, hold +37.6 ps at SS and +4.7 ps at FF; with the ECO slices +20.8, +37.6 and +5.0 ps; after the metal ECO +20.8, +37.6 and +3.6 ps; register arrival means within 5.8 ps of each other; 132 boundary hold buffers (estimates) | run 030 |
| Slice DRC and LVS | no marker, every pin on its net | 0 judged markers on the sampled windows, LVS clean, 0 router violations, before and after the ECO | run 030 |
| Top DRC and LVS | no marker, every pin on its net | 0 judged markers on the sampled windows at all three tops, LVS clean | run 030 |
| Top routing | no violation | 0 router violations, no global route overflow | run 030 |
| Top slew and capacitance | within the limits at every corner | every pin within its limits | run 030 |
| Slice clock pin slew and skew | at most 60 ps at TT | 27.2 ps, clock skew 15.5 ps after the ECO (27.0 and 15.3 ps before) | run 030 |
| Slice clock insertion | 300 ps at SS within 30 ps | 290.9 ps at SS from extraction, 291.2 ps after the ECO | run 030 |
| Slice outline | 52% starting utilization, height 1.5 times width | 142.83 x 213.30 um die, 52.0% at the floorplan | runs 005 and 030 |
| Top outline | 2:1 L less 35% x 45%, channels at most 12 um | 949.32 x 474.66 um, notch 332.26 x 213.84 um, channels 11.88 and 11.83 um | run 030 |
| Routing layers | slice M1 to M6, top M7 signals, M8 and M9 power | slice signals on M2 to M6, top signals on M2 to M7, top straps on M7 to M9 over the slices and M8 and M9 elsewhere | run 030 |
| SLVT cells | at most 25% | slice 8.3% and top 9.2% of their placed standard cells; 14.6% of the routed metal ECO top's cells | run 030 |
| Scan chains | balanced within 10%, the configuration chain apart | 3,271 to 3,276 flops in chains 0 to 16 (0.2%), 101 in the cfg_clk chain; 3,273 to 3,323 (1.5%) with the ECO slices; every chain shifted in simulation at all three tops | run 030 |
| Static IR drop | 0.5% in the slice, 2.5% at the top | slice 0.310% on VDD and 0.337% on VSS, 0.311% and 0.339% after the ECO; top 1.861% and 1.894% at its bump pads, 1.864% and 1.897% with the ECO slices, 1.864% and 1.897% after the metal ECO (estimates) | run 030 |
| Four-state reset | no control output unknown after reset | 8 slice and 12 top control outputs and every clock gate enable known from reset, on the RTL and netlists before and after both ECOs | run 030 |
| Mutants, coverage and gate-level runs, slice | 85% and 70% of mutants, 90% of lines and branches, every run on both netlists | 29 of 30 and 19 of 20 caught, 98.1% of lines, 97.4% of branches, every gate-level run passes, before and after the ECO | run 030 |
| Mutants and coverage, top | 85% and 70% of mutants, 90% of lines and branches | 27 of 30 and 17 of 20 caught, 99.1% of lines, 98.2% of branches, 20 of 20 gate-level items before the ECOs; 27 of 30 and 17 of 20 caught, 99.1% of lines, 98.4% of branches, 24 of 24 gate-level items after the metal ECO | run 030 |
| Hand-off views | every view from a clean checkout | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and stand-alone SDC of both levels, 27 views, from the metal ECO top and the parity ECO slice; the SDCs give the project's slack within 1 ps with the clock pessimism removal off | make handoff on the layouts of run 030 |

The locked cell counts of both levels are twice the sizes that the
requirements plan. The measured figures meet both.

## 2 Test Command

The tests run from a clean clone with one command, which is also the one that
continuous integration runs. It runs the sign-off command's lock, design,
bench, mutant and coverage checks at both levels, the two levels side by
side, and then the slice flow through global placement, the equivalence
check of the placed slice, the early sign-off of both levels and the
floorplan and scan check.

```
make ci
```

Each of the two function check runs takes the sign-off command's default
number of cores, and `make ci SIGNOFF_JOBS=4` caps each at four.

## 3 Required Tools

The `signoff` command is the project's sign-off and is required. Only its
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, with their versions and the steps that each one runs, are
listed in tools/README.rst. OpenROAD, Verilator, Yosys, KLayout, GNU Make and
Python 3 are needed as well.

## 4 Documents, Runs and Open Items

The design is described in "Warp-Demosaic Unit: Specification" and its ports
and registers in "Warp-Demosaic Unit: Ports", both in doc/, with the review
of the plan and of its later changes, the integration notes and the pixel
pin order beside them. The table of runs and the record of each run that
decided something are kept in runs/. No sign-off item is open:
signoff/pending lists only the mutants that survive within the mutant
bars, each with its reason. The slice's spare cells are provision that no
change has used yet. Every timing, drop and power figure rests on the
typical-only SRAM data and is an estimate. The top's hold at FF is the
thinnest margin of the release (+10.6 ps in its own run, +3.59 ps in flat
timing after the metal ECO), and the bench does not sweep a FRAME_ROWS
write across every cycle around the first frame start nor abort a frame on
the watchdog while the lock is set (run 030's record, section 12).

## 5 Release Run and Hand-off

`make signoff` builds both levels to GDS and signs off five configurations:
the slice before and after the parity ECO, then the top before the ECOs,
with the ECO slices, and after its metal-only ECO. The slices go first, two
at a time, since a top's run looks for a passing run of the slice layout
that it holds; the tops then go one at a time, since two top runs side by
side need more than the machine's 47 GB. The project's own checks follow:
flat timing at SS and FF with extracted parasitics at all three tops, scan
shift through every chain, the chain trace, the four-state reset runs, the
floorplan checks with their spare items, and the parity ECO's count and
equivalence. `make handoff` builds the hand-off views that the integration
notes list, from the metal ECO top and the parity ECO slice. `make
image-spares SPARE_IMAGE_PREFIX=runs/NAME` draws both routed levels with the
spare groups boxed. The KLayout steps take the Python that `PYTHON_EXE`
names.

On a machine of 15 cores, `make signoff SIGNOFF_JOBS=7 SIGNOFF_TOP_JOBS=14`
keeps them busy. In release run 030 it took 2 h 12 min from an empty build
folder, and `make handoff` 1 min 53 s after it:

| Stage | Wall clock |
|---|---|
| Synthesis, layout with spares, ECO, GDS and views of the slice | 59 s |
| Sign-off runs of the slice and the ECO slice, side by side at 7 jobs | 12 min 56 s and 13 min 14 s |
| Synthesis, layout with spares and GDS of the top | 1 min 22 s |
| Sign-off run of the top at 14 jobs (its deck 1,898 s) | 31 min 39 s |
| ECO slice views and the top's GDS with them | 40 s |
| Sign-off run of the top with the ECO slices at 14 jobs (its deck 1,903 s) | 31 min 44 s |
| Metal ECO sources, synthesis, ECO stage and GDS | 46 s |
| Sign-off run of the metal ECO top at 14 jobs (its deck 2,215 s) | 36 min 56 s |
| Own checks | 14 min 56 s |
