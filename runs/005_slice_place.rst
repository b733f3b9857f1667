.. ===========================================================================
.. 005_slice_place.rst
.. Slice placement at eight cache columns
.. ===========================================================================

===========================================================
Run 005: Slice Placement, Eight Cache Columns, Closed Ports
===========================================================

1 Run
=====

The slice was rebuilt with ``make place-slice`` from commit 7ed4fd0. Two RTL
changes separate it from run 004. WINDOW_COLUMNS went from 12 to 8 and the
output FIFO from 32 to 16 entries, after the slice testbench's workload run
measured 817 pixels per kcycle at 8 columns against the target of 750 (835
at 12). The slice ports are now closed by a registered copy of the reset
instead of the ``rst_n`` pin, which removes the pin-to-pin paths that set the
WNS of runs 002 and 004.

2 Results
=========

The figures of the run are listed below beside those of run 004. Timing is
setup at SS with the derates and 30 ps of uncertainty, with ideal clocks.

======================== ======================== ========================
Figure                   Run 004                  Run 005
======================== ======================== ========================
Synthesized cells        25,419                   25,076
Flops                    6,506                    6,507
Die                      142.830 x 213.300 um     142.722 x 213.030 um
Placed cells             27,462                   26,842
Setup WNS                -202.5 ps                +15.0 ps
Setup TNS                -513.8 ps                0.0 ps
Hold WNS (ideal clocks)  not reported             -5.3 ps
SLVT share (placed)      4.2%                     7.2%
Utilization              54.6%                    54.6%
======================== ======================== ========================

The placed timing meets the trial netlist's bound (WNS no worse than
-50 ps) with 15 ps to spare. The worst setup paths are now inside the
demosaic's blue blend and the write buffer's pointer to the bank 0 even
macro::

  Startpoint: u_demosaic.u_blend_blue.lower[5]$_DFF_P_
  Endpoint: u_demosaic.u_blend_blue.blend_high[9]$_DFF_P_
     15.0   slack (MET)
  Startpoint: u_raw_ring.u_write_packer.u_write_buffer.read_pointer[1]$_SDFFE_PP0P_
  Endpoint: u_raw_ring.u_bank_scheduler.u_ring_bank0_even.u_macro
     17.3   slack (MET)

The hold misses (worst -5.3 ps) are port-to-register paths with ideal
clocks and zero minimum input delay. They are left to hold repair after the
clock tree.

3 Not Checked
=============

The clock tree, repair after the tree, routing and the full sign-off were
not run. The equivalence check of this netlist was not run in this record.

.. image:: 005_slice_place.png
   :width: 50%
