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

This is release 1.4. Its figures come from run 035, a clean `make signoff
SIGNOFF_JOBS=5 SIGNOFF_TOP_JOBS=10` on commit bfa16c3 with an empty build
folder (runs/035_release.rst), and from the runs that its rows name:

- `wdu_slice`, `wdu_slice_eco`, `wdu_top` and `wdu_top_eco` give SIGNOFF
  PASS (28, 29, 29 and 29 checks passed) in run 035, and every own check
  passes: flat timing of both tops, scan shift, the chain trace, the
  four-state runs, the floorplan checks and the parity ECO's count and
  equivalence. The top floorplan check failed in the run on its planned
  spare group count alone, which commit 53d112b raises from 30 to 32, and
  passed on run 035's placed top after it.
- Commit 53b4886 adds the top bench variant bothskip, and the function
  checks of both tops were run again on fc441c4 (lock, design, bench,
  coverage and mutants). Commit 072e2a4 merges the bench's pairing checks
  into one; the top's run list and `make bench-extra` pass on it, and its
  mutants and coverage were not run again.
- Release 1.4 changes the top's frame sequencer alone. Its watchdog finds
  a frame that both cameras skip from each camera's frame period
  (specification, section 10.4), where release 1.3 found none when no mesh
  point waited. The top is laid out again. The slice's RTL and layout are
  those of release 1.3, and the parity ECO is taken on the routed slice as
  before.
- One case stays a listed miss: both cameras skipping the first frame
  period after a core reset, before either has given a period
  (specification, section 6). `make bench-misses` runs it, and it fails
  with 35 errors (signoff/pending).
  It cannot be told from a first blanking of twice the period with the
  mesh three rows ahead, which must raise no abort.
- Release 1.3 mended five faults that top-level runs of release 1.2 showed:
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
  change of releases 1.3 and 1.4 uses them.

![Routed top with its eight slices, run 035, with its spare groups boxed](runs/035_spares_top.png)

The RTL of release 1.4 is frozen at commit bfa16c3, which holds the frame
sequencer's change. Its reason is the top bench's camstop variant
bothskip, which fails on release 1.3. The RTL before it was frozen at
commit 23a85bb for release 1.3, whose reasons were the testbench runs of
the five faults, each failing on release 1.2, and finding H1 of the review
of the new rules (design review). The parity ECO's RTL, bench and
model changes are patches in eco/ that make applies to a copy.

## 1 Targets and Results

The targets are listed below with the results of release 1.4, from run 035
(commit bfa16c3) unless the last column names another run. Figures that
rest on the typical-only SRAM model are estimates.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Sustained rate, worst-case legal mesh | at least 750 pixels per kcycle | slice bench 817, top bench 784 | run 035 |
| Latency, coordinate to RGB | at most 16 cycles, the sign-off figure bench_max_first_pixel_latency_cycles | 16 cycles in every run that measures it, before and after the parity ECO | run 035, goals check |
| Slice cells | 26,000 planned; a synthesized netlist may hold 1.5 times that, 39,000 | 25,381 synthesized, 29,911 routed without fill, decaps and taps; 25,005 synthesized for the parity ECO | run 035 |
| Top cells of its own | 12,000 planned; a synthesized netlist may hold 1.5 times that, 18,000 | 14,852 synthesized | run 035 |
| Spare cells | about 1% of each level's placed cells, no SLVT, every cell near a group | slice 286 spares in 26 groups, worst cell 26.4 um from a group (at most 40); top 352 in 32 groups, worst 82.6 um (at most 90) | run 035, floorplan checks after 53d112b |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS before the parity ECO (28 checks passed) and after it (29) | run 035 |
| ECO share | at most 3% of the slice's instances | 0.681% (205 cells changed) | run 035 |
| Core clock, routed slice | 1.0 ns, setup at SS and hold at FF | setup +30.1 ps at SS, hold +10.6 ps at FF; after the ECO +29.8 and +10.5 ps (estimates) | run 035 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, with the slices before and after the parity ECO | run 035 |
| Core clock, routed top | 1.0 ns, setup at SS and hold at FF | setup +31.9 ps at SS, hold +13.3 ps at FF, extracted, slices by their views (estimates) | run 035 |
| Flat timing, both levels | setup at SS, hold at SS and FF, register arrivals within 30 ps | setup +29.7 ps at SS, hold +35.7 ps at SS and +8.5 ps at FF, top registers 4.6 ps ahead of the slices' at SS; with the ECO slices +29.5, +35.8 and +9.0 ps (estimates) | run 035 |
| Slice DRC and LVS | no marker, every pin on its net | DRC check passed (deck of 258 rules), LVS with no short, no open, every port labelled, before and after the ECO | run 035 |
| Top DRC and LVS | no marker, every pin on its net | DRC check passed (deck of 258 rules), LVS with no short, no open, every port labelled, with the slices before and after the ECO | run 035 |
| Top routing | no violation | 0 router violations, no global route overflow | run 035 |
| Slice clock pin slew | at most 60 ps at TT | 27.1 ps | run 035 |
| Slice clock insertion | 300 ps at SS within 30 ps | port registers 296.2 ps mean at SS (sign-off clock check); every register within 286.0 to 322.7 ps, mean 297.8 ps (hand-off, layout tool's extraction) | run 035 |
| Routing layers | slice M1 to M6, top M7 signals, M8 and M9 power | slice signals on M2 to M6, top signals on M2 to M7, straps on M8 and M9 | run 035, floorplan checks |
| Static IR drop | 0.5% in the slice, 2.5% at the top | slice 0.379% on VDD and 0.385% on VSS, the same after the ECO; top 1.859% and 1.891%, 1.862% and 1.893% with the ECO slices (estimates) | run 035 |
| Mutants, coverage and gate-level runs, slice | 85% and 70% of mutants, 90% of lines and branches, every run on both netlists | 29 of 30 and 19 of 20 caught, 98.1% of lines, 97.4% of branches, every gate-level run passes, before and after the ECO | run 035 |
| Mutants and coverage, top | 85% and 70% of mutants, 90% of lines and branches | 27 of 30 and 16 of 20 caught, 99.1% of lines, 98.3% of branches (98.1% with the ECO slices' sources) | function checks of commit fc441c4, and run 035 |
| Scan chains and four-state reset | every scan flop on a chain, every chain shifts, known control outputs from reset | 18 chains at the top with 55,982 of 55,982 scan flops, shift passes at both levels before and after the ECO, four-state runs pass | run 035 |
| Hand-off views | every hand-off SDC within 1 ps of the project's constraints | every check passes | `make handoff` on the layouts of run 035 |

The limits hold the planned cell counts of both levels.

## 2 Test Command

The tests run from a clean clone with one command, which is also the one that
continuous integration runs. It runs the sign-off command's lock, design,
bench, mutant and coverage checks at both levels, the two levels side by
side, then three top bench runs that the sign-off run list has no room for
(`make bench-extra`), and then the slice flow through global placement, the
equivalence check of the placed slice, the early sign-off of both levels
and the floorplan and scan check.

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
signoff/pending: the surviving mutants within the bars, each with the
reason that no short test reaches it or that it changes no output. Every
timing, drop and power figure rests on the typical-only SRAM data and is an
estimate. The listed miss of `make bench-misses` is described above.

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
keeps them busy. Run 035, at 5 and 10 jobs beside other work, took 146 min
from an empty build folder.
