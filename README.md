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

This is release 1.3, which is not yet signed off as a whole. Its figures
come from run 033, a clean `make signoff SIGNOFF_JOBS=7 SIGNOFF_TOP_JOBS=14`
on commit 2acc74c with an empty build folder (runs/033_eco_period.rst), and
from the runs that its rows name:

- `wdu_slice`, `wdu_slice_eco` and `wdu_top` give SIGNOFF PASS (28, 29 and
  29 checks passed) in run 033.
- `wdu_top_eco` failed its minimum-period check there by 4.7 ps, from the
  ECO slice's view. The parity ECO now buffers the start nets to which it
  adds loads (commit 5be2d33), and the ECO slice's own slack check then
  gives +42.0 ps of setup. No clean run of all four configurations and the
  own checks has been made on that commit (signoff/pending).
- Release 1.3 mends five faults that top-level runs of release 1.2 showed:
  a mesh row that reaches a slice after it has entered the band that needs
  it (specification, sections 3.1 and 5), and four in the recovery of the
  frame sequence (sections 6 and 10.2 to 10.4). The first changes the
  slice's mesh interpolator, the others the top's distributors and frame
  sequencer. Both levels are laid out again, and the parity ECO is taken
  on the new routed slice.
- The frame height lock and the layout revision (ID 0x5744_0101,
  specification, section 18), a metal-only ECO of the top in release 1.2,
  are in the top's RTL. Release 1.2's metal ECO configuration, scripts and
  patches (signoff/wdu_top_metal.toml, design_metal.json, eco/metal.mk,
  eco/metal/, flow/wdu_top/metal.tcl and metal_plan.py) stay in the tree
  outside the build and CI, and run at commit 4dd1575.
- Both levels keep their spare cells (specification, section 14.3), and no
  change of release 1.3 uses them.

![Routed top with its eight slices, run 033, with its spare groups boxed](runs/033_spares_top.png)

The RTL of release 1.3 is frozen at commit 23a85bb, which holds the top's
mends, after the slice's in 770497a. Their reasons are the testbench runs
of the five faults, each failing on release 1.2, and finding H1 of the
review of the new rules (design review). The parity ECO's RTL, bench and
model changes are patches in eco/ that make applies to a copy.

## 1 Targets and Results

The targets are listed below with the results of release 1.3, from run 033
(commit 2acc74c) unless the last column names another run. Rows that run
033 did not reach say so. Figures that rest on the typical-only SRAM model
are estimates.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Sustained rate, worst-case legal mesh | at least 750 pixels per kcycle | slice bench 817, top bench 784 | run 033 |
| Latency, coordinate to RGB | at most 16 cycles, the sign-off figure bench_max_first_pixel_latency_cycles | 16 cycles in every run that measures it, before and after the parity ECO | run 033, goals check |
| Slice cells | 26,000 planned; a synthesized netlist may hold 1.5 times that, 39,000 | 25,381 synthesized, 29,817 placed; 25,005 synthesized for the parity ECO | run 033 |
| Top cells of its own | 12,000 planned; a synthesized netlist may hold 1.5 times that, 18,000 | 13,653 synthesized | run 033 |
| Spare cells | about 1% of each level's placed cells, no SLVT, every cell near a group | slice 286 spares in 26 groups, worst cell 26.4 um from a group (at most 40); top 330 in 30 groups, worst 97.4 um (at most 90), missed on 2 cells (signoff/pending) | floorplan checks of the placements of commit 2acc74c |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS before the parity ECO (28 checks passed) and after it (29) | run 033 |
| ECO share | at most 3% of the slice's instances | 0.668% in run 033; 206 cells added with the ECO's buffering of loaded start nets | run 033, and the ECO stage of commit 5be2d33 |
| Core clock, routed slice | 1.0 ns, setup at SS and hold at FF | setup +41.2 ps at SS, hold +10.4 ps at FF; after the ECO +5.5 and +10.5 ps in run 033, +42.0 and +10.5 ps with the ECO of commit 5be2d33 (estimates) | run 033; slack check alone for the new ECO |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | run 033 |
| Top with the ECO slices | SIGNOFF PASS | not signed off: minimum period missed by 4.7 ps at the slice clock pins in run 033; not run again with the ECO of commit 5be2d33 | run 033 |
| Core clock, routed top | 1.0 ns, setup at SS and hold at FF | setup +50.8 ps at SS, hold +11.7 ps at FF, extracted, slices by their views (estimates) | run 033 |
| Flat timing, both levels | setup at SS, hold at SS and FF, register arrivals within 30 ps | not run in release 1.3 | none |
| Slice DRC and LVS | no marker, every pin on its net | 0 judged markers on the sampled windows, LVS clean, before and after the ECO | run 033 |
| Top DRC and LVS | no marker, every pin on its net | 0 judged markers on the sampled windows, LVS clean | run 033 |
| Top routing | no violation | 0 router violations, no global route overflow | run 033 |
| Slice clock pin slew and skew | at most 60 ps at TT | 28.4 ps, clock skew 28.1 ps | run 033 |
| Slice clock insertion | 300 ps at SS within 30 ps | 262.0 ps at SS, missed (signoff/pending) | run 033 |
| Routing layers | slice M1 to M6, top M7 signals, M8 and M9 power | slice signals on M2 to M6 | floorplan check of commit 2acc74c |
| Static IR drop | 0.5% in the slice, 2.5% at the top | slice 0.35% on VDD and 0.37% on VSS, the same after the ECO; top within its bar (the drop check passed) (estimates) | run 033 |
| Mutants, coverage and gate-level runs, slice | 85% and 70% of mutants, 90% of lines and branches, every run on both netlists | 29 of 30 and 19 of 20 caught, 98.1% of lines, 97.4% of branches, every gate-level run passes, before and after the ECO | run 033 |
| Mutants and coverage, top | 85% and 70% of mutants, 90% of lines and branches | 26 of 30 and 16 of 20 caught, coverage and gate-level checks passed | run 033 |
| Scan chains, four-state reset, hand-off views | as in release 1.2 | not run in release 1.3 | none |

The limits hold the planned cell counts of both levels.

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
decided something are kept in runs/. The open items stand in
signoff/pending with their figures: the release run of commit 5be2d33 and
the checks that it would make, the slice's clock insertion (262.0 ps
against 300 ps within 30 ps), the top's spare distance (97.4 um against 90
um on 2 cells), and the surviving mutants within the bars. One of those,
the saturation of the raw distributor's count of started frames at two, is
a listed miss, since no run stalls a frame that started before the eye
finished the one before. The integration notes' hand-off tables and the
pin order still give the layouts of release run 030. Every timing, drop and
power figure rests on the typical-only SRAM data and is an estimate.

## 5 Release Run and Hand-off

`make signoff` builds both levels to GDS and signs off four configurations:
the slice before and after the parity ECO, then the top with the slices as
laid out and with the ECO slices. The slices go first, two at a time, since
a top's run looks for a passing run of the slice layout that it holds; the
tops then go one at a time, since two top runs side by side need more than
the machine's 47 GB. The project's own checks follow: flat timing at SS and
FF with extracted parasitics at both tops, scan shift through every chain,
the chain trace, the four-state reset runs, the floorplan checks with their
spare items, and the parity ECO's count and equivalence. `make handoff`
builds the hand-off views that the integration notes list, from the top
and the parity ECO slice. `make image-spares SPARE_IMAGE_PREFIX=runs/NAME`
draws both routed levels with the spare groups boxed. The KLayout steps
take the Python that `PYTHON_EXE` names.

On a machine of 15 cores, `make signoff SIGNOFF_JOBS=7 SIGNOFF_TOP_JOBS=14`
keeps them busy. In run 033 the layouts and sign-off runs of both slices
took 19 min and the top's 33 min, from an empty build folder; a whole run
takes about 1 h 45 min.
