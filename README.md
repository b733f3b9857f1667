# Warp-Demosaic Unit

The warp-demosaic unit (WDU) turns two Bayer camera streams into eight RGB
pixel streams for a 3840 x 3840 panel per eye at 120 Hz. Each output pixel
takes its source position from a per-frame warp mesh, and RGB is demosaiced
at that fractional position directly from the raw sensor data.

The unit is built in ASAP7 at 1.0 GHz as two levels. Eight hardened slices
(`wdu_slice`), four for each eye, each own a 960-column strip of the panel and
hold eight 256x128 raw macros and three 32x46 mesh macros. The top
(`wdu_top`) holds the raw and mesh distributors, the frame sequencer and the
register port. Both levels are routed to GDS. The slice is signed off: its
whole sign-off run gives SIGNOFF PASS (run 012's layout, recorded in
runs/signoff.csv). The top is not signed off: its whole run (run 018)
passes timing, LVS and the function checks, but misses on the slew of its
scan enable net, on DRC in its power grid's via stacks and on static drop
(7.78% and 8.25% against its 2.5% share), as signoff/pending lists. Flat
timing across both levels passes (run 013).

![Routed top with its eight slices, run 017](runs/wdu_top_route.png)

The RTL is frozen at commit 7f7eb27. Later changes to rtl/ need a reason
from a report, a review or a failing test.

## 1 Targets and Results

The targets are listed below with the results measured so far. Each result
names the run that produced it and its commit. Figures that rest on the
typical-only SRAM model are estimates.

| Target | Bar | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, worst-case legal mesh | at least 750 pixels per kcycle | slice bench 817, top bench 784 (lowest of eight slices) | bench workload runs, 64c9522 |
| Latency, coordinate to RGB | at most 16 cycles | 16 cycles from the last needed input to the first pixel of a frame | slice bench workload run, ffeb120 |
| Slice cells | 26,000 planned (locked size 52,000) | 25,324 synthesized, 30,090 placed | sign-off of run 012, ce2e56b |
| Top cells of its own | 12,000 planned (locked size 24,000) | 13,269 synthesized, 20,280 routed without taps and fillers | run 017, 1c21c53 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | sign-off of run 012, ce2e56b |
| Core clock, routed slice | 1.0 ns, setup at SS and hold at FF | setup +35.1 ps at SS, hold +11.3 ps at FF, extracted (estimate) | sign-off of run 012, ce2e56b |
| Flat timing, both levels | setup at SS, hold at SS and FF, register arrivals within 30 ps | setup +30.6 ps at SS, hold +29.8 ps at SS and +11.3 ps at FF, slice registers 8.5 ps ahead of the top's at SS, 45 boundary hold buffers (estimate) | run 013, e0421e2 |
| Slice DRC and LVS | no marker, every pin on its net | 0 markers on the windows that the command samples, LVS clean, 0 router violations | sign-off of run 012, ce2e56b |
| Top routing | no violation | 0 router violations, 5 gcells a track over at global route | run 017, 1c21c53 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed; failed electrical (82 scan enable pins at 0.382 ns against 0.32 ns), drc (power grid via stacks) and ir, each now in signoff/pending | run 018, 03a2a8d |
| Core clock, routed top | 1.0 ns, setup at SS and hold at FF | setup +25.1 ps at SS, hold +11.5 ps at FF, extracted, slices by their views (estimate) | run 018, 03a2a8d |
| Slice clock pin slew and skew | at most 60 ps at TT | 26.8 ps, clock skew 20.4 ps, port skew 7.1 ps | sign-off of run 012, ce2e56b |
| Slice clock insertion | 300 ps at SS within 30 ps | 292.3 ps at SS from extraction | sign-off of run 012, ce2e56b |
| Slice outline | 52% starting utilization, height 1.5 times width | 142.83 x 213.30 um die, 52.0% at the floorplan | runs 005 and 012 |
| Top outline | 2:1 L less 35% x 45%, channels at most 12 um | 949.32 x 474.66 um, notch 332.26 x 213.84 um, channels 11.88 and 11.83 um | runs 016 and 017, 1c21c53 |
| Routing layers | slice M1 to M6, top M7 signals, M8 and M9 power | slice signals on M2 to M6, top signals on M2 to M7, top straps on M8 and M9 | runs 016 and 017 |
| SLVT cells | at most 25% | slice 8.4%, top 14.5% | runs 016 and 017 |
| Scan chains | balanced within 10%, the configuration chain apart | 3,252 to 3,554 flops in chains 0 to 16 (9.3%), 101 in the cfg_clk chain, every chain shifted in simulation | run 014, ea8e295 |
| Static IR drop | 0.5% in the slice, 2.5% at the top | slice 0.321% on VDD, 0.358% on VSS; top 7.78% on VDD, 8.25% on VSS at its bump pads, not met (estimates) | sign-off of run 012, ce2e56b; run 018, 03a2a8d |
| Four-state reset | no control output unknown after reset | 8 slice and 12 top control outputs and every clock gate enable known from reset | run 015, ea8e295 |
| Mutants, coverage and gate-level runs, slice | 85% and 70% of mutants, 90% of lines and branches, every run on both netlists | 29 of 30 and 19 of 20 caught, 98.1% of lines, 97.4% of branches, every gate-level run passes | sign-off of run 012, ce2e56b |
| Mutants and coverage, top | 85% and 70% of mutants, 90% of lines and branches | 26 of 30 and 17 of 20 caught, 99.1% of lines, 98.2% of branches | run 019 and CI, 64c9522 |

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
