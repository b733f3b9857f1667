.. ===========================================================================
.. 017_top_route.rst
.. First routed top, from placement to GDS
.. ===========================================================================

=============================
Run 017: First Routed Top
=============================

1 Run
=====

The top was taken from synthesis to GDS on the views of the slice of run
012: floorplan, pins, power grid, scan swap, placement with its own two
chains stitched by location, a clock tree balanced to the slice registers,
global and detailed routing, fill and the GDS merge with the slice layout.
The command was ``make route-top gds-top``, at four threads. Placement took
under a minute and routing about eight minutes. The picture
``017_top_route.png`` shows the routed top.

The clock tree builder reads each slice's insertion from its view, so the
top's registers are clocked with the slice registers and not with the
slice clock pins. The views give the latest register clock with the late
derate as that insertion, about 336 ps at SS against a mean of about
290 ps, and flat timing found the slice registers 36.8 ps ahead of the
top's (run 013). The stage now puts buffers before each slice clock pin
until the pin's arrival plus the slice's insertion target of 300 ps lies
within 10 ps of the top registers' mean. The figures of the tree stage, on
placement estimates, are listed below.

=============================== ==========
Figure                          Value
=============================== ==========
Top registers on clk            3,556
Mean register clock at SS       646.6 ps
Register clock spread at SS     15.7 ps
Mean slice clock pin at SS      349.7 ps
Slice clock pin spread at SS    12.4 ps
Buffers before slice clock pins 10
Hold buffers of the tree stage  812
=============================== ==========

2 Causes and Fixes
==================

2.1 Constraints
---------------

At the first placement the configuration reset missed by 3,490 ps: it kept
a 1 ns maximum delay to every register after it had taken the register
port's 4.5 ns outside. Its release is now an ordinary cfg_clk path. With
the tree built, the core reset missed by 865 ps, because its input delay
counted from a register's clock arrival of 860 ps while its only bound is
a maximum delay. It now counts from the clock edge. Chain 17 holds the
cfg_clk flops and is timed on cfg_clk. A lower slice's chain output leaves
it about 300 ps after its registers' clock and runs 250 um south, so in
func the scan ports take a quarter period outside, not a half (92 ps short
after the tree).

2.2 Outline
-----------

Each slice column had been snapped to the pin grid on its own, which left
one channel of 12.258 um. The columns now share one snapped pitch, and all
six column channels are 11.826 um.

2.3 Global route
----------------

The first global route overflowed in 12,150 gcells. The raw distributor
filled an exclusive region along the whole channel, so its gates and the
repair buffers were pushed out into the column channels, where they stood
in a cross at each junction and blocked the only way out between two
slices. The steps that followed are listed below.

=============================================================== ===============
Change                                                          Overflowed
=============================================================== ===============
Raw distributor in an exclusive region along the channel        12,150 gcells
Channel left free, column channels under soft blockages         5,009
Lane registers in zones of the channel's full height            11,461
Lane registers in zones of the channel's middle band            52
Same, placement density 0.45 in place of 0.60                   143
Same at 0.60, capacity reserve 0.10 in place of 0.15            20
No exclusive region below the notch                             3
Upper pixel stages in the north margin alone                    686
Notch pins facing the north margin, two-track pitch             3
Final run, on the views of run 012                              5
=============================================================== ===============

With the channel left free, the mesh lanes of the western slices sat near
the distributor and 305 of their output bits ran west through the channel.
In zones of the channel's full height the lanes' gates and buffers stood at
the zones' ends, and their detours overflowed there. In the middle band
they stand in the rows above and below their registers. The exclusive
region below the notch pushed its gates against its west edge, and the
south margin overflowed there. The upper pixel stages' region ran down the
gap east of slice 3, where their gates and port buffers were packed, and
without it the wires to the notch pins beside slice 3 still had to run
down that gap. All 136 pins of the vertical notch edge now face the north
margin. The routing stage now lets up to 20 gcells a track over pass to the
detailed router at the top (none at the slice), and the router cleared the
five of the final run.

2.4 Detailed route
------------------

The router walls off the notch as an obstruction on every layer. The 272
pixel pins touched it and each was a short with an end-of-line fault. One
track inside the edge they broke the 0.072 um spacing to wide metal, and
two tracks inside they route clean.

3 Results
=========

The routed top's figures are given below. Timing is on global-route
parasitics, with the slices by their views. The worst setup path of the
routed stage misses by 3.2 ps on those estimates, and the extracted figures
of the whole sign-off run are recorded in run 018.

=============================== ========================
Figure                          Run 017
=============================== ========================
Die                             949.320 x 474.660 um, L
Notch                           332.262 x 213.840 um
Channels                        11.880 um, 11.826 um
Cells without taps and fillers  20,280
SLVT cells                      14.5%
Global route overflow           5 gcells, one track each
Router violations               0
Wire length                     375,301 um
Setup WNS at SS                 -3.2 ps
Hold WNS at FF                  +11.7 ps
=============================== ========================

The top floorplan check (run 016's script) passed 19 of 19 checks on the
routed DEF. Flat timing of this layout with the slice of run 012 passed at
SS and FF (run 013).

4 Not Checked
=============

The timing above leaves out the paths inside the slices and rests on the
SRAMs' typical-only data, so it is an estimate. The ECO spare cells are not
placed yet.
