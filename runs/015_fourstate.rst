.. ===========================================================================
.. 015_fourstate.rst
.. Four-state reset runs of the top and the slice
.. ===========================================================================

================================================
Run 015: Four-State Reset of the Top and Slice
================================================

1 Run
=====

Each reset must be held for at least four cycles of its clock, and reset is
ORed into the enable of every clock gate, so that the flops behind a closed
gate see their synchronous reset (design review finding R6). Two benches
check the result in four-state simulation, ``tb/wdu_slice_reset_x_tb.sv``
and ``tb/wdu_top_reset_x_tb.sv``. They are run by ``make fourstate-slice``,
``make fourstate-slice-netlist`` and ``make fourstate-top``, and
``make fourstate`` runs all three.

Every flop starts unknown, and a bench fails if its control outputs are all
known before the first clock edge. The inputs are held at idle values and
each reset is held for four periods of its own clock, 4 ns for ``rst_n`` and
40 ns for ``cfg_rst_n``. Every control output is then checked for X and Z at
each falling core clock edge, through 200 idle cycles and one 32-row frame
on an identity mesh, with pixel ready low one cycle in four. The top bench
also writes FRAME_ROWS and reads four registers. The slice is checked from
its second reset edge, from which the interface document holds its ports
low, and the top from its first edge. A checker bound into every clock gate
cell samples the gate's enable in each low phase from the first reset edge
on. The enables come from flops alone, since the slice registers every
input before use.

The control outputs are the 8 of the slice and the 12 of the top: every
ready and valid, ``reg_ack`` and the ``sts_`` outputs. The interface
document defines ``scan_out`` only while ``scan_en`` is high, since after
stitching each bit is the last flop of a chain, so it is left out. The data outputs are listed below. The interface document defines
each only in a cycle in which its qualifier is high, so each is checked for
X and Z in those cycles alone, the pixel outputs at the falling core clock
edge and ``reg_rdata`` at the falling ``cfg_clk`` edge. A data output whose
qualifier is never high fails.

============================ =========== =================================================
Output                       Qualifier   Source
============================ =========== =================================================
pix_rgb, pix_sof, pix_eol    pix_valid   Slice output register, no reset
pixK_rgb, pixK_sof, pixK_eol pixK_valid  Payload register of the top's elastic stage,
                                         no reset
reg_rdata                    reg_ack     Register port, loaded from the read-data hold
                                         register, which has no reset (specification,
                                         section 10.5)
============================ =========== =================================================

The netlist run used the slice netlist that synthesis writes for the
current flow (25,335 cells, 6,507 flops, three clock gates), with the kit's
RVT cell models, renamed copies of them for the LVT and SLVT cells, the
benches' clock gate and SRAM models and the cells' specify blocks off.

2 Results
=========

The three runs of ``make fourstate`` are listed below. All three pass.

============== ======== ====== ======== =================== ============ ====== ======
Run            Controls Data   Cycles   Qualified cycles    Gate samples Result Time
============== ======== ====== ======== =================== ============ ====== ======
Slice, RTL     8        3      42,335   40,959              127,008, 0   PASS   0.8 s
                                                            unknown
Slice, netlist 8        3      42,335   40,959              127,008, 0   PASS   4.1 s
                                                            unknown
Top, RTL       12       25     45,921   327,676 valid,      1,102,104,   PASS   2.6 s
                                        15 reg_ack          0 unknown
============== ======== ====== ======== =================== ============ ====== ======

The frame finished on every stream. The last lines of the three logs were
these:

.. code-block:: text

   FOURSTATE PASS wdu_top: 12 control outputs and every clock gate enable known on 45921 cycles from reset, and 25 data outputs on the 327676 stream cycles with valid high and the 15 cfg_clk cycles with reg_ack high
   FOURSTATE PASS wdu_slice: 8 control outputs and every clock gate enable known on 42335 cycles from reset, and 3 data outputs on the 40959 cycles with pix_valid high
   FOURSTATE PASS wdu_slice: 8 control outputs and every clock gate enable known on 42335 cycles from reset, and 3 data outputs on the 40959 cycles with pix_valid high

A first version of the benches counted ``scan_out`` among the control
outputs. On a copy of the routed netlist of sign-off run 010 the slice bench
then failed on two of them:

.. code-block:: text

   FOURSTATE unknown scan_out[3] on 205 of 42335 cycles, first: scan_out[3] is x at cycle 2 (reset)
   FOURSTATE unknown scan_out[1] on 270 of 42335 cycles, first: scan_out[1] is x at cycle 2 (reset)

In the RTL ``scan_out`` is tied low, and in the layout each bit is driven by
the last flop of its chain. Chains 1 and 3 end at
``u_mesh_interp.data_yb[8]`` and
``u_raw_ring.u_write_packer.u_beat_skid.spare_data[21]``, which have no
reset, so those outputs stay unknown until the registers first load. The
interface document now defines ``scan_out`` only while ``scan_en`` is high,
and the benches leave it out.

3 Bad Inputs
============

RTL files were changed in copies under ``build/fourstate/bad``, and lists
naming the copies were given as ``FOURSTATE_SLICE_LIST`` and
``FOURSTATE_TOP_LIST``. Every run below failed.

With the reset of ``out_valid`` removed from ``wdu_pixel_output``, the
slice failed on five control outputs, on its three data outputs, whose
qualifier was never known to be high, and on the window cache's gate
enable, and its frame did not finish. The top failed on all eight
``pixK_valid`` in the same way:

.. code-block:: text

   FOURSTATE FAIL pix_valid is x at cycle 5 (idle)
   FOURSTATE FAIL pix_rgb: pix_valid was never high on a checked cycle
   FOURSTATE FAIL the frame did not finish in 60000 cycles
   FOURSTATE FAIL wdu_slice: 10 of 15 checks failed, 5 of 8 control outputs unknown, 60267 cycles checked
   FOURSTATE FAIL pix0_valid is x at cycle 8 (cfg_rst_n alone)
   FOURSTATE FAIL wdu_top: 35 of 42 checks failed, 8 of 12 control outputs unknown, 100851 cycles checked

With ``rst`` taken out of the demosaic gate's enable in ``wdu_slice``, the
fault of finding R6, the output checks saw nothing, as an unknown enable
makes the gated clock rise from 0 to X, which the flops take as an edge.
The gate checker failed both levels in the first low phase:

.. code-block:: text

   FOURSTATE FAIL clock gate wdu_slice_reset_x_tb.dut.u_demosaic_gate.u_gate.u_gate_x_check enable is x at 1.0 ns
   FOURSTATE FAIL wdu_slice: 1 of 15 checks failed, 0 of 8 control outputs unknown, 42335 cycles checked
   FOURSTATE FAIL wdu_top: 1 of 42 checks failed, 0 of 12 control outputs unknown, 45921 cycles checked

Two more copies fail the data check alone. In the first, the output
register of ``wdu_pixel_output`` takes ``out_sof`` from the FIFO entry
even when the FIFO is empty, so the first pixels read an entry not yet
written. In the second, the register port returns the hold register's
value on a write as well, and the first access of the bench is a write
before any read has loaded it:

.. code-block:: text

   FOURSTATE unknown pix_sof on 5 of 40959 cycles with pix_valid high, first: pix_sof is unknown with pix_valid high at cycle 1312 (traffic)
   FOURSTATE FAIL wdu_top: 8 of 42 checks failed, 0 of 12 control outputs unknown, 45921 cycles checked
   FOURSTATE unknown reg_rdata on 3 of 15 cycles with reg_ack high, first: reg_rdata is unknown with reg_ack high at cycle 313 (traffic)

4 Not Checked
=============

The placed slice netlist was not run, since the kit has no model for its
tap cells, and neither was the top's netlist or a netlist of the changed
copies. Each run covers one start-up with both resets asserted together
for the minimum four cycles. No reset or abort falls within a frame,
``cfg_rst_n`` is asserted alone only for the 36 ns after the release of
``rst_n``, and ``scan_en`` stays at 0. The simulation has zero delays, so
it says nothing of the gate latch's timing. The benches were not tried in
Verilator.
