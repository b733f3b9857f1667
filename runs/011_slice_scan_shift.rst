.. ===========================================================================
.. 011_slice_scan_shift.rst
.. Scan shift simulation through the slice's four chains
.. ===========================================================================

==============================================
Run 011: Scan Shift Through the Slice's Chains
==============================================

1 Run
=====

The sign-off run does not trace or shift the scan chains, so the project
now has its own check, ``scripts/scan_shift.py``, run by ``make scan-slice``
on the placed netlist, or on another one named by ``SCAN_NETLIST``. It reads
the netlist, traces each chain from ``scan_in`` through the SI pins, and
counts its QN stages and the inverters on its links. It then builds a
Verilator simulation of the netlist with cell models that Yosys writes from
the ASAP7 TT Liberty files of the three threshold voltages, the benches'
clock gate model, SRAM stubs from the macro LEFs and empty modules for the
tap cells.

The bench holds ``scan_en`` at 1 and ``rst_n`` released, so that the clock
gates open on their test enable alone. It flushes every chain with zeros
for as many cycles as the netlist has scan flops, steps ``scan_in`` to ones
and counts the cycles until each ``scan_out`` turns, which gives the length,
and then shifts a random pattern twice the longest chain's length. Every
bit must come out after exactly the chain's length, inverted by the parity
of its QN stages and inverters. Verilator has two states, so the simulation
runs from two random start states, and a flush result that differs between
them counts as unknown.

The check ran on a copy of the placed netlist written at 16:35, with 27,066
cells besides its 5,325 taps, by
``python3 scripts/scan_shift.py placed.v --out placed``, and by
``make scan-slice SCAN_NETLIST=...`` on the same copy with the placed DEF
held as up to date. It ran again on the placed netlist of 17:39, with
27,286 cells, which was built from flow scripts that were then being
changed in the working tree.

2 Results
=========

The chains of the 16:35 netlist are listed below. Both runs passed with
seed 1, 11,392 cycles from each start state. The build took 43 s, about 40
of them in Verilator, and each simulation 0.1 s.

====== ======= =============== ========== ============= ================
Chain  Flops   Link inverters  Output     Bits checked  Result
====== ======= =============== ========== ============= ================
0      1,626   50              true       3,257         PASS
1      1,627   22              inverted   3,256         PASS
2      1,627   54              inverted   3,256         PASS
3      1,627   30              inverted   3,256         PASS
====== ======= =============== ========== ============= ================

The 6,507 scan flops all lie on the chains. Every chain has an even number
of link inverters, so each output is inverted when its chain has an odd
number of flops. The netlist of 17:39 gave the
same lengths and outputs, with 58, 12, 74 and 66 link inverters, and passed
too.

3 Bad Inputs
============

Two copies of the 16:35 netlist were changed in the scratch folder, and the
check failed on both with exit code 1. The first lines of each are given
below.

The SI nets of the 401st flop of chain 0 and the 801st of chain 2 were
exchanged. The trace found chain 0 ending at ``scan_out[2]`` and chain 2 at
``scan_out[0]``, and the simulation read lengths of 2,026 and 1,227:

.. code-block:: text

   FAIL chain 0 trace ends at scan_out[2] after 1227 flops
   FAIL chain 2 trace ends at scan_out[0] after 2026 flops
   FAIL chain 0 pattern bit 1: scan_out[0] read 0 in cycle 10563, expected 1
   FAIL chain 2 pattern bit 1: scan_out[2] read 0 in cycle 9764, expected 1

The SE pin of the 301st flop of chain 1 was tied to 0, which the trace
cannot see. That flop captured its functional input, so the flush read
lengths of 3 and 2 from the two start states:

.. code-block:: text

   FAIL chain 1 step bit 1: scan_out[1] read 1 in cycle 6513, expected 0
   FAIL chain 1: scan_out[1] is unknown after the flush, which reads length 3
   and value 1 from one start state and length 2 and value 0 from another
   FAIL chain 1: shifts 3 cycles, and its trace passes 1627 flops

4 Not Checked
=============

The routing stage writes no netlist yet, so the routed slice, with its
clock tree, hold buffers and fill cells, was not shifted. The check covers
shift only: no capture cycle was run, so the functional paths through the
D pins, and the scan enable's timing, are not covered. The top's joined
chains and its ``cfg_clk`` chain, and the SRAMs, are outside it. The simulation
has zero delays, so it says nothing of hold on the links, and the cell
models are the Liberty functions, not the kit's transistor views.
