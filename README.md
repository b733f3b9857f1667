# Warp-Demosaic Unit

The warp-demosaic unit (WDU) turns two Bayer camera streams into eight RGB
pixel streams for a 3840 x 3840 panel per eye at 120 Hz. Each output pixel
takes its source position from a per-frame warp mesh, and RGB is demosaiced
at that fractional position directly from the raw sensor data.

The unit is built in ASAP7 at 1.0 GHz as two levels. Eight hardened slices
(`wdu_slice`), four for each eye, each own a 960-column strip of the panel and
hold eight 256x128 raw macros and three 32x46 mesh macros. The top
(`wdu_top`) holds the raw and mesh distributors, the frame sequencer and the
register port. The design is not signed off.

![Placed slice](runs/wdu_slice_place.png)

## 1 Targets and Results

The targets are listed below with the results measured so far. A result
names the run and the commit that produced it.

| Target                          | Bar                                      | Measured         |
|---------------------------------|------------------------------------------|------------------|
| Core clock, SS 0.63 V 100 C     | 1.0 ns, setup and hold also at FF        | not yet measured |
| Configuration clock             | 10 ns                                    | not yet measured |
| Scan shift                      | 10 ns                                    | not yet measured |
| Sustained rate of every slice   | at least 750 pixels per 1000 cycles      | not yet measured |
| Latency, coordinate to RGB      | at most 16 cycles                        | not yet measured |
| Slice cells                     | 52,000 planned                           | not yet measured |
| Top cells of its own            | 24,000 planned                           | not yet measured |
| Slice outline                   | height 1.5 times width, 52% utilization  | not yet measured |
| Slice routing                   | signals on M1 to M6                      | not yet measured |
| Top outline                     | L shape, channels at most 12 um          | not yet measured |
| SLVT cells                      | at most 25%                              | not yet measured |
| Static IR drop                  | 0.5% in the slice, 2.5% at the top       | not yet measured |
| Scan chains                     | balanced within 10%                      | not yet measured |

## 2 Test Command

The tests run from a clean clone with one command, which is also the one that
continuous integration runs.

```
make ci
```

## 3 Required Tools

The `signoff` command is the project's sign-off and is required. The
synthesis, layout, simulation and equivalence tools, with their versions and
the steps that each one runs, are listed in tools/README.rst. OpenROAD,
Verilator, Yosys, KLayout, GNU Make and Python 3 are needed as well.

## 4 Documents, Runs and Open Items

The design is described in "Warp-Demosaic Unit: Specification" and its ports
and registers in "Warp-Demosaic Unit: Ports", both in doc/. The table of runs
and the record of each run that decided something are kept in runs/. Sign-off
items that are not met yet are listed, each with its reason, in
signoff/pending.
