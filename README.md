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

This is release 1.1. Its figures come from the release run 028, a clean
`make signoff SIGNOFF_JOBS=7 SIGNOFF_TOP_JOBS=14` on commit a52aee9 with an
empty build folder (runs/028_release.rst); the later commit 9e279a3 tidies
the grid script and leaves the slice's layout byte-identical. The design is
signed off at both levels, before and after the ECO:

- The slice gives SIGNOFF PASS before and after the ECO (28 and 29 checks
  passed), and the top gives SIGNOFF PASS before the ECO and with the ECO
  slices (29 checks passed in each).
- Flat timing across both levels and every own check pass before and after
  the ECO.
- Release 1.1 differs from release 1.0 (run 027, commit 71662c5) in the
  slice grid's M4 landings on the mesh macros' supply pins, which are now
  72 nm tall and legal on their own (specification, section 15.1). At 96
  nm they had left the top at SIGNOFF OPEN on 990 M4.W.3 markers.

![Routed top with its eight slices, runs 027 and 028](runs/wdu_top_route.png)

The RTL is frozen at commit 7f7eb27, with one later change in the top's raw
distributor, whose reason is review finding F1 (a skipped camera frame
stopped its eye until a core reset). The ECO's RTL, bench and model changes
are patches in eco/ that make applies to a copy.

## 1 Targets and Results

The targets are listed below with the results of release 1.1, all from the
release run 028 (commit a52aee9) unless the last column names another run.
Figures that rest on the typical-only SRAM model are estimates.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Sustained rate, worst-case legal mesh | at least 750 pixels per kcycle | slice bench 817; top bench 784, 784, 784, 784, 803, 804, 803 and 803 on slices 0 to 7, before and after the ECO | run 028 |
| Latency, coordinate to RGB | at most 16 cycles | 16 cycles from the last needed input to the first pixel of a frame | slice bench workload run, in the bench check of run 028 |
| Slice cells | 26,000 planned (locked size 52,000) | 25,324 synthesized, 30,090 placed; 30,285 placed after the ECO | run 028 |
| Top cells of its own | 12,000 planned (locked size 24,000) | 13,463 synthesized, 22,286 placed without taps and fill | run 028 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS before the ECO (28 checks passed) and after it (29) | run 028 |
| ECO share | at most 3% of the slice's instances | 195 added, 0 removed, resized or moved: 0.65% of 30,101 | run 028 |
| Core clock, routed slice | 1.0 ns, setup at SS and hold at FF | setup +35.1 ps at SS, hold +11.3 ps at FF; +35.0 and +11.3 after the ECO, extracted (estimate) | run 028 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | run 028 |
| Top with the ECO slices | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | run 028 |
| Core clock, routed top | 1.0 ns, setup at SS and hold at FF | setup +36.0 ps at SS, hold +12.2 ps at FF, extracted, slices by their views; +36.0 ps and +12.2 ps with the ECO slices (estimate) | run 028 |
| Flat timing, both levels | setup at SS, hold at SS and FF, register arrivals within 30 ps | before the ECO: setup +35.1 ps at SS, hold +29.8 ps at SS and +11.3 ps at FF, slices 11.7 ps ahead at SS and 4.2 ps at FF; after it: +35.0, +29.9 and +11.3 ps, 11.4 and 4.0 ps ahead; 132 boundary hold buffers (estimates) | run 028 |
| Slice DRC and LVS | no marker, every pin on its net | 0 judged markers on the sampled windows, LVS clean, 0 router violations, before and after the ECO | run 028 |
| Top DRC and LVS | no marker, every pin on its net | 0 judged markers on the sampled windows before and after the ECO (990 M4.W.3 in run 027, before the landings were redrawn), LVS clean | run 028 |
| Top routing | no violation | 0 router violations, no global route overflow | run 028 |
| Top slew and capacitance | within the limits at every corner | every pin within its limits | run 028 |
| Slice clock pin slew and skew | at most 60 ps at TT | 27.9 ps, clock skew 20.8 ps after the ECO (20.4 ps before) | run 028 |
| Slice clock insertion | 300 ps at SS within 30 ps | 292.3 ps at SS from extraction, 292.6 ps after the ECO | run 028 |
| Slice outline | 52% starting utilization, height 1.5 times width | 142.83 x 213.30 um die, 52.0% at the floorplan | runs 005 and 028 |
| Top outline | 2:1 L less 35% x 45%, channels at most 12 um | 949.32 x 474.66 um, notch 332.26 x 213.84 um, channels 11.88 and 11.83 um | run 028 |
| Routing layers | slice M1 to M6, top M7 signals, M8 and M9 power | slice signals on M2 to M6, top signals on M2 to M7, top straps on M7 to M9 over the slices and M8 and M9 elsewhere | run 028 |
| SLVT cells | at most 25% | slice 8.4%, top 7.7% of their placed standard cells | run 028 |
| Scan chains | balanced within 10%, the configuration chain apart | 3,271 to 3,276 flops in chains 0 to 16 (0.2%), 101 in the cfg_clk chain, every chain shifted in simulation before and after the ECO | run 028 |
| Static IR drop | 0.5% in the slice, 2.5% at the top | slice 0.358% on its worst rail, before and after the ECO; top 1.86% on VDD and 1.89% on VSS at its bump pads, 1.86% and 1.89% with the ECO slices (estimates) | run 028 |
| Four-state reset | no control output unknown after reset | 8 slice and 12 top control outputs and every clock gate enable known from reset, before and after the ECO | run 028 |
| Mutants, coverage and gate-level runs, slice | 85% and 70% of mutants, 90% of lines and branches, every run on both netlists | 29 of 30 and 19 of 20 caught, 98.1% of lines, 97.4% of branches, every gate-level run passes, before and after the ECO | run 028 |
| Mutants and coverage, top | 85% and 70% of mutants, 90% of lines and branches | 27 of 30 and 17 of 20 caught, 99.1% of lines, 98.2% of branches, 20 of 20 gate-level items | run 028 |
| Hand-off views | every view from a clean checkout | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and stand-alone SDC of both levels, 27 views; the SDCs give the project's slack within 1 ps with the clock pessimism removal off | make handoff on the layouts of run 028 |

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
bars, each with its reason.

## 5 Release Run and Hand-off

`make signoff` builds both levels to GDS, before and after the ECO, runs the
sign-off command on each (the slices first, two at a time, since a top's run
looks for a passing run of the slice layout that it holds, then the tops one
at a time, since two top runs side by side need more than the machine's 47
GB) and then the project's own checks: flat timing at SS and FF with
extracted parasitics before and after the ECO, scan shift through every
chain, the chain trace, the four-state reset runs, the floorplan checks and
the ECO's count and equivalence. `make handoff` builds the hand-off views
that the integration notes list. The KLayout steps take the Python that
`PYTHON_EXE` names.

On a machine of 15 cores, `make signoff SIGNOFF_JOBS=7 SIGNOFF_TOP_JOBS=14`
keeps them busy. In release run 028 it took 1 h 30 min from an empty build
folder, and `make handoff` 1.5 min after it:

| Stage | Wall clock |
|---|---|
| Synthesis, layout, ECO, GDS and views of the slice | 1 min 14 s |
| Sign-off runs of the slice and the ECO slice, side by side at 7 jobs | 15 min |
| Synthesis, layout and GDS of the top | 1 min 21 s |
| Sign-off run of the top at 14 jobs (its deck 1,896 s) | 31 min 37 s |
| ECO slice views and the top's GDS with them | 36 s |
| Sign-off run of the top with the ECO slices at 14 jobs (its deck 1,946 s) | 32 min 28 s |
| Own checks | 7 min 53 s |
