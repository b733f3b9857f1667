.. ===========================================================================
.. 020_slice_eco.rst
.. Address parity ECO on the routed slice
.. ===========================================================================

=========================================
Run 020: Address Parity ECO on the Slice
=========================================

1 Run
=====

The address fold of section 17 of the specification was taken as an ECO on
the routed slice of run 012. The patched RTL changes only the body of
``wdu_parity``, and was synthesized with the project's synthesis script into
``build/wdu_slice_eco/synth/``. That netlist is the ECO's reference, and it
holds the 40 read address registers of section 17.3 that the signed-off
netlist lacks (6,547 flops against 6,507).

The ECO stage (``flow/wdu_slice/eco.tcl``) reads the signed-off database
``build/wdu_slice/final/wdu_slice.odb``, removes the fill, locks every start
cell and adds the new cells as a netlist patch:

============================ ====== ==============================================
Part                         Cells  Placed beside
============================ ====== ==============================================
Read address registers       40     their request flop, or the parity flop nearest
                                    the middle of the checks that they feed
Inverters into their D pins  40     the same flop
Checks                       64     the check's full adder or XOR
Generator                    20     the XOR tree outputs of the parity bits
Repair buffers               31     their new nets
Total                        195
============================ ====== ==============================================

Each register joins the clock leaf, scan enable and scan chain of its
neighbour, ahead of it in the chain. The SDFH flops have only an inverted
output, so each register takes its value through an inverter of its own.
The write address at the buffer head has no net of its own name, since
synthesis merged ``head_word`` into the address mux. ``flow/wdu_slice/eco_nets.py``
finds those nets in the start DEF by simulating it from random register
values and comparing each net with the write packer's equations, and the
XOR tree output of each parity bit by tracing back from the macro pins.
The equivalence checks below prove the patch.

The repairs ran with every start cell and net kept (``dont_touch``), so
that only new nets were buffered and only new cells resized. The placer
moved only the new cells. The wires of the 328 nets whose pins changed
were removed, and the global and detailed routes were redone
incrementally. The frozen check counts 455 rerouted nets, since the router
also rerouted some of their neighbours. The router finished in about 3
seconds without a violation, and no pin was left without an access point.
A second run of the stage gave a byte-identical DEF and netlist.

2 Commands
==========

.. code-block:: text

   make synth-slice-eco eco-slice gds-slice-eco eco-count
   make equiv-slice-eco scan-slice-eco
   signoff run signoff/wdu_slice_eco.toml --only frozen,equiv -j 4 --out build/signoff/wdu_slice_eco.quick
   signoff run signoff/wdu_slice_eco.toml --only timing,routing -j 4 --out build/signoff/wdu_slice_eco.timing2
   make signoff-slice-eco SIGNOFF_JOBS=4

The ECO stage takes about 20 seconds on four threads. The equivalence
check reads the design file of the patched sources, the ECO netlist and the
patched synthesis stages, and gives EQUIVALENCE PASS. The scan shift writes
into the ECO's own build folder.

3 Results
=========

The changed instances are counted by ``scripts/eco_count.py`` over the
placed instances of the start DEF, fill and taps left out (30,101
instances: 30,090 cells and 11 macros). An instance counts once, as added,
removed, resized or moved. The sign-off's frozen check counts the same
figures.

=================================== ========================= =========================
Figure                              Run 012, sign-off         Run 020, ECO
=================================== ========================= =========================
Instances added                     n/a                       195
Instances removed, resized, moved   n/a                       0
Changed share                       n/a                       0.65% (limit 3%)
Nets rerouted                       n/a                       455 (frozen check)
Scan flops                          6,507                     6,547
Scan chains                         1,626 to 1,627            1,627 to 1,652
Placed cells                        30,090                    30,285
Setup WNS at SS                     +35.1 ps                  +35.0 ps
Hold WNS at FF                      +11.3 ps                  +11.3 ps
Clock skew, clock-pin slew at TT    20.4 ps, 26.8 ps          20.8 ps, 27.9 ps
Drop on VDD                         0.321%                    0.329%
Drop on VSS                         0.358%                    0.358%
Power                               80.73 mW                  80.86 mW
Wire length                         250,142 um                254,527 um
DRC markers judged                  0                         0
Router violations                   0                         0
Sign-off verdict                    SIGNOFF PASS, 29 checks   29 passed, record failed
=================================== ========================= =========================

The figures of run 020 are those of its whole sign-off run. The wire
length grew by 4,385 um (1.8%). The rerouted nets were not compared one by
one with their earlier routes.

The whole run ended with the verdict below. Its one failure is the record
check, which has no row of ``wdu_slice_eco`` in runs/signoff.csv yet.

.. code-block:: text

   SIGNOFF FAIL wdu_slice_eco (not signed off): 29 passed; failed: record;
   not applicable: antenna, rebuilt, levels, faults

The stage's own timing on global route estimates, +23.8 ps of setup slack
at SS and +11.7 ps of hold slack at FF, equals that of run 012's routing
stage, so the worst paths are still the old ones. Power, drop and paths
through the SRAMs rest on the SRAMs' typical-only views, so those figures
are estimates.

The checks of the ECO layout are listed below.

=================================================== ========= =====================================
Check                                               Result    Folder or log
=================================================== ========= =====================================
Sign-off equiv, ECO netlist against the patched     pass      build/signoff/wdu_slice_eco.quick
synthesis, 6 of 6 items
Sign-off frozen (ports, pins, pin order, outline,   pass      build/signoff/wdu_slice_eco.quick
placement, clock tree less the 40 flops)
Sign-off timing and routing groups                  pass      build/signoff/wdu_slice_eco.timing2
Equivalence script, ECO netlist against the RTL     pass      build/wdu_slice_eco/eqcheck
Scan shift, four chains from two start states       pass      build/wdu_slice_eco/scan_shift
``eco_count.py``, limit 3%                          pass      0.65%
``eco_count.py``, a tenth of the cells moved        fail      10.65%, exit 1, as it must
Whole sign-off run, 31.6 minutes                    fail      build/signoff/wdu_slice_eco
=================================================== ========= =====================================

4 Failed Attempts
=================

The first ECO gave each inverter and gate the name of its output net. The
sign-off reads the netlist with Yosys, which refuses a cell that has the
name of a net, so the frozen and equiv runs stopped on reading the
netlist. Nets now end in ``_data`` or ``_out``.

The second ECO passed the sign-off's equiv and frozen checks and its
timing group, but the scan shift failed. Chain 3 broke after 828 flops at
the output of ``u_cache.capture[891]``, whose buffer ``rebuffer2093``
drives both the check's full adder and the next flop's scan input. The
check gate had been put on the flop's output net and the whole buffer moved
behind it, so the chain passed through the gate. The equivalence checks
hold ``scan_en`` at 0 and could not see it. The fold now goes in at the
check's own pin, found through buffers and inverters, and scan inputs keep
their nets.

5 Not Checked and Open
======================

The record check fails until a whole run is made with ``--record`` and
runs/signoff.csv is committed with the new rows. The top was not rebuilt
on new slice views, and flat timing, the top's chains and its scan shift
were not run again. The top's chain 16 of its own flops stays the longest at 3,554,
and the shortest slice pair grows from 3,252 to 3,254.
