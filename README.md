# Warp-Demosaic Unit

The warp-demosaic unit (WDU) turns two Bayer camera streams into eight RGB
pixel streams for a 3840 x 3840 panel per eye at 120 Hz. Each output pixel
takes its source position from a per-frame warp mesh, and RGB is demosaiced
at that fractional position directly from the raw sensor data.

The unit is built in ASAP7 at 1.0 GHz as two levels. Eight hardened slices
(`wdu_slice`), four for each eye, each own a 960-column strip of the panel and
hold eight 256x128 raw macros and three 32x46 mesh macros. The top
(`wdu_top`) holds the raw and mesh distributors, the frame sequencer and the
register port. Both levels are placed, and the slice is routed. Its whole
sign-off run (run 010) is SIGNOFF OPEN, with the static drop over its share
as the one open design item. Neither level is signed off.

![Placed slice, run 005](runs/wdu_slice_place.png)

## 1 Targets and Results

The targets are listed below with the results measured so far. Each result
names the run that produced it and its commit. Figures that rest on the
typical-only SRAM model are estimates.

| Target | Bar | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, worst-case legal mesh | at least 750 pixels per kcycle | slice bench 817, top bench 784 (lowest of eight slices) | bench workload runs, ffeb120 |
| Latency, coordinate to RGB | at most 16 cycles | 16 cycles from the last needed input to the first pixel of a frame | slice bench workload run, ffeb120 |
| Slice cells | 26,000 planned (locked size 52,000) | 25,076 synthesized | run 005, 7ed4fd0 |
| Top cells of its own | 12,000 planned (locked size 24,000) | 13,274 synthesized | run 006, 519d15b |
| Core clock at SS, placed slice | 1.0 ns, WNS no worse than -50 ps at placement | WNS +15.0 ps, ideal clocks | run 005, 7ed4fd0 |
| Core clock, routed slice | 1.0 ns, setup at SS and hold at FF | setup +38.6 ps at SS, hold +10.8 ps at FF, extracted (macros by their typical view, estimate) | sign-off run 010, 7a4e9ec |
| Slice DRC and LVS | no marker, every pin on its net | 0 markers on the 66 of 330 windows that the command samples, LVS clean, 0 router violations | sign-off run 010, 7a4e9ec |
| Slice clock pin slew and skew | at most 60 ps at TT | 26.9 ps, clock skew 21.7 ps, port skew 6.9 ps | sign-off run 010, 7a4e9ec |
| Core clock at SS, placed top | 1.0 ns | WNS -510.3 ps on scan and reset ports, no path between registers fails | run 006, 519d15b |
| Slice outline | 52% starting utilization, height 1.5 times width | 142.7 x 213.0 um die, 52.0% at the floorplan, 54.6% placed | run 005, 7ed4fd0 |
| Top outline | 2:1 L less 35% x 45%, channels at most 12 um | 948.2 x 474.1 um, notch 331.9 x 213.6 um, channels 11.9 um | run 006, 519d15b |
| Routing layers | slice M1 to M6, top M7 signals, M8 and M9 power | slice signals on M2 to M6 | run 005, 7ed4fd0 |
| SLVT cells | at most 25% | slice 7.2%, top 14.3% (placed) | runs 005 and 006 |
| Scan chains | balanced within 10% | slice 1,626 to 1,627 flops (0.1%) | run 005, 7ed4fd0 |
| Slice clock insertion | 300 ps at SS within 30 ps | 292.2 ps at SS from extraction | sign-off run 010, 7a4e9ec |
| Static IR drop | 0.5% in the slice, 2.5% at the top | slice 0.628% on VDD, 0.587% on VSS (open, estimate); top not measured | sign-off run 010, 7a4e9ec |
| Equivalence, placed slice against RTL | proved | proved in 12 s | `make equiv-slice`, 58eb213 |
| Mutants, coverage and gate-level runs, slice | 85% and 70% of mutants, 90% of lines and branches, every run on both netlists | 29 of 30 and 19 of 20 caught, 98.1% of lines, 97.4% of branches, 24 of 24 gate-level runs | sign-off run 010, 7a4e9ec |
| Mutants, top | 85% and 70% of mutants | 26 of 30 and 17 of 20 caught | sign-off function checks, 4d14a8c |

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
of the plan and the integration notes beside them. The table of runs and the
record of each run that decided something are kept in runs/. Sign-off items
that are not met yet are listed, each with its reason, in signoff/pending.
