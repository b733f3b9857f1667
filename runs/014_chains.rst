.. ===========================================================================
.. 014_chains.rst
.. Scan chain trace of the placed top through its slices
.. ===========================================================================

===============================
Run 014: Scan Chains of the Top
===============================

1 Run
=====

The top joins chain c of each upper-row slice to chain c of the lower-row
slice that faces it across the channel, and placement stitches the top's
own core flops into chain 16 and its ``cfg_clk`` flops into chain 17. The
stitching traces only those two chains, and the sign-off run traces none,
so ``scripts/check_chains.py``, run by ``make chains-top``, traces all 18.
It reads the top's netlist and the slice's, follows each chain from its
``scan_in`` port through the SI and QN pins of the scan flops, through
buffers and inverters, and into and out of each slice instance through the
slice netlist, to its ``scan_out`` port. It reports each chain's flops,
link inverters and output polarity.

The check fails when a chain forks, breaks, loops or ends at another port,
when it does not run as the interface document's scan chain table gives,
when its flops have more than one clock or an SE pin that is not on
``scan_en``, when a scan flop is on no chain or on two, when the longest of
chains 0 to 16 is more than 10% longer than the shortest, and when a
netlist statement is not understood. The clock and scan enable of each flop
are traced back through buffers, inverters and clock gates to a port of the
top.

The check ran on a copy of the top's placed netlist written at 20:07
(27,359 cells besides its 24,447 taps, with 3,655 scan flops), first with a
copy of the routed slice netlist of sign-off run 010 and then with a copy
of the placed slice netlist of 19:25. Both runs were made at commit 1666986
with the working tree's flow scripts, by
``make chains-top CHAINS_TOP_NETLIST=... CHAINS_SLICE_NETLIST=...``, and
each took about 4 s. The placed tops of 20:17 and 20:40 gave the same
chains.

2 Results
=========

Both runs passed with the same lengths. The chains with the routed slice
are listed below. With the placed slice, chains 4s to 4s + 3 have 104, 20,
112 and 112 link inverters, and the same polarity.

======= ======= ========== ========== =========== ================================
Chain   Flops   Top flops  Link       Output      Slice chains
                           inverters
======= ======= ========== ========== =========== ================================
4s      3,252   0          124        true        chain 0 of slices s and s + 4,
                                                  1,626 each
4s + 1  3,254   0          32         true        chain 1, 1,627 each
4s + 2  3,254   0          124        true        chain 2, 1,627 each
4s + 3  3,254   0          132        true        chain 3, 1,627 each
16      3,554   3,554      0          true        none, ``clk``
17      101     101        0          inverted    none, ``cfg_clk``
======= ======= ========== ========== =========== ================================

Every chain from 0 to 15 runs through the two slices that the interface
document names. The 55,711 scan flops of the top and its eight slices all
lie on exactly one chain. The four flops outside the chains are the
``DFFASRHQN`` flops of the two reset synchronizers. The last lines of the
check are given below, with the lines in which placement traces its own
chains 16 and 17:

.. code-block:: text

   Balance: chain 16 has 3554 flops and chain 0 3252, 9.3% longer (limit 10%), chain 17 apart
   Scan chains: PASS, 18 chains, 55711 of 55711 scan flops on them
   scan: chain 16 on clk, 3554 flops
   scan: chain 17 on cfg_clk, 101 flops

Chain 16 is 9.3% longer than chain 0, within the specification's 10%. It
holds every core flop of the top, so 24 more would put it over.

3 Bad Inputs
============

Four copies of the netlists were changed in ``build/chains``, and the
check failed on each with exit code 1. In the first, the SI pin of the
1,001st flop of chain 16 was moved to the QN net of the 2,001st:

.. code-block:: text

   FAIL chain 16 breaks after 1000 flops at net _02064_
   FAIL 2554 scan flops are on no chain, first \u_frame_sequencer.abort_event[0]$_SDFF_PP0_
   FAIL the balance is not measured, since a chain did not trace

In the second, the SI nets of the 401st flop of chain 0 and the 801st of
chain 2 were exchanged in the routed slice netlist, so chains 4s and
4s + 2 of the top failed:

.. code-block:: text

   FAIL chain 0 in u_slice0 from scan_in[0]: ends at scan_out[2] after 1227 flops
   FAIL chain 2 in u_slice0 from scan_in[2]: ends at scan_out[0] after 2026 flops
   FAIL 13012 scan flops are on no chain, first u_slice4/abort$_DFF_P_

In the third, one flop of chain 16 was clocked by ``cfg_clk`` and another
had its SE pin on a functional net:

.. code-block:: text

   FAIL chain 16 has flops on cfg_clk, clk
   FAIL chain 16 has 1 flops whose SE pin is on cell \u_raw_distributor1.g_lane[3].u_lane.in_ready$_SDFFE_PP0P_

The fourth added a ``supply0`` declaration to the slice netlist, and a run
with the top's netlist alone found no netlist for the slice:

.. code-block:: text

   FAIL cannot check: build/chains/slice_supply.v:29: statement not understood: supply0 VSS
   FAIL cannot check: wdu_top: no netlist for wdu_slice of instance u_slice0

4 Scan Shift of the Top
=======================

``scripts/scan_shift.py`` now reads its netlists with the reader and trace
of the chain check, and takes the slice netlist after the top's
(``make scan-top``). Both clocks run together at 10 ns and both resets are
held released. Verilator is told to keep the slice as one module for its
eight instances. An earlier attempt that kept every module apart, each
cell included, wrote 131 MB of C++ and was stopped at 20 minutes, before
most of it was compiled.

On the same copies, the top with the routed slice of run 010 passed with
seed 1. Every chain shifted in as many cycles as its trace has flops, with
the polarity of the trace, and every bit of a random pattern twice the
longest chain came out right from both start states. The run took 3 min
44 s, 210 s of it to build and 14 s to simulate 66,377 cycles from each
start state. Its processes held at most 4.7 GB together and 3.6 GB in the
largest. ``make scan-top`` on copies of the placed top of 20:17 and the
placed slice of 19:25 passed in the same way in 3 min 29 s.

.. code-block:: text

   chain 16: 3554 flops, output true, 7110 of 7110 bits right
   chain 17: 101 flops, output inverted, 10563 of 10563 bits right
   Seed 1, 66377 cycles from each of 2 start states; build 210 s, simulation 14 s
   Scan shift: PASS, 18 chains

On the top copy with the moved SI pin, it failed with exit code 1:

.. code-block:: text

   FAIL chain 16 trace breaks after 1000 flops at net _02064_
   FAIL chain 16 step bit 1: scan_out[16] read 0 in cycle 55715, expected 1
   FAIL chain 16: scan_out[16] is unknown after the flush, which reads length 1 and value 0 from one start state and length 5 and value 0 from another

5 Not Checked
=============

The top is not routed yet, so its clock tree and hold buffers, which can
sit on the links, were neither traced nor shifted. The trace follows
connectivity only, and the shift covers what it cannot see, such as an SE
pin that does not select SI. The shift runs no capture cycle and has zero
delays, so the functional paths through the D pins and the hold time on
the links are not covered.
