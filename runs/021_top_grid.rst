.. ===========================================================================
.. 021_top_grid.rst
.. Top power grid against its drop budget
.. ===========================================================================

===========================================
Run 021: Top Power Grid and its Static Drop
===========================================

1 Run
=====

Run 018 measured 7.78% of static drop on VDD and 8.25% on VSS at the top,
against its share of 2.5%, and found V6 spacing and M6 and M7 maximum width
markers in the grid's via stacks. The grid was redesigned from the budget of
section 15.2 of the specification, and each version was judged with the
drop check alone (``signoff run ... --only ir``) before the top was routed
again.

Each version was built by the top's grid stage on the pin stage's database,
and its supply nets were put in place of the grid of the routed top of run
017, without fill cells, in a scratch DEF. The drop check then ran on that
DEF with bump sources written for the new grid by
``scripts/bump_sources.py``. The routed top of run 017 itself, without its
fill, gave 7.78% and 8.25% again, so fill does not move the figure. Each
drop check took about 18 minutes on four threads.

2 Cause
=======

The check draws each slice's current at the middle of each of its 79 M6
supply pins. The current of a slice therefore reaches one north-south line
through the slice's middle, and the top must carry it sideways from the bump
columns to that line. In run 018 the M8 straps of the top grid stopped at
the slices' halos, since the slice grid's stacks from M6 to M9 reserve M7
and M8 over a slice, so over the slices only the slices' own 0.288 um M6
pins ran east-west. The stacks stood where the 1.6 um M9 straps, 10.8 um
apart, crossed the pins, up to 5 um from a pin's middle.

A resistive model of the M8 and M9 mesh with each slice's current on its
middle line (a scratch script, not kept) reproduced 17 to 20 mV for the
second version below, and showed that neither the M9 width nor its pitch
moves the figure much: the east-west width over the slices does.

3 Versions
==========

The versions and their drop are listed below. The figures are estimates,
since they rest on the slices' power from a run with typical-only SRAM
data.

=== ===================================================== ========= ========= ================================
No. Grid                                                  VDD       VSS       Output
=== ===================================================== ========= ========= ================================
0   Run 017: 1.6 um M8 and M9 straps every 10.8 um, M8    7.78%     8.25%     scratch, not kept
    cut at the slices
1   2.0 um M9 pairs every 6.444 um, a pair centred on     5.08%     6.86%     scratch, not kept
    each slice's middle, stacks of at most five columns,
    M8 still cut at the slices
2   As 1, with 1.8 um M8 straps over the slices in the    2.82%     3.12%     scratch, not kept
    bands between the pin pairs, from one slice grid for
    each orientation
=== ===================================================== ========= ========= ================================

Version 2 went into the routed top, where routing called for two more
changes. First the M9 pairs stood 1.08 um apart, so that the outermost
pairs of a slice fell clear of its sides and the slice grids' M8 straps
ended over the slice, and the narrow M9 pieces that pdngen drew between the
last strap and the notch's west edge were removed. The routed top then
gave 3.57% on VDD and 4.03% on VSS, worst at a clock buffer in the rows
beside the notch (612.9, 404.2), which had lost their VDD strap with those
pieces. The grid of run 022 therefore has 1.62 um M9 straps, 1.6 um apart
and shifted 0.26 um west, so that no strap meets a slice's side or the
core's edge at the notch, and the grid stage fails on any M9 piece narrower
than a strap. Its drop on the routed top is given in the record of run 022.

4 Deck Rules
============

Every stack's M6 and M7 landings stay within the 640 nm maximum width: the
stacks to the slice pins hold five columns of cuts, and those from M5 to M8
in the top's rows five rows. The wide-cut V6 rule, whose cuts stand 34 nm
apart against the 45 nm that V6 spacing needs, is not used. The M8 straps
keep 1.09 um from the stacks' M8 landings on the slice pins, since an M8
strap longer than 1 um needs 1 um to any other M8.

5 Open
======

The drop stays above 2.5% on both rails. Over a slice, east-west current
has only the M8 straps, one of 1.8 um every 10.8 um for each net, and the
slice's 0.288 um pins. Wider or more M8 straps over a slice would cover its
pin pairs and cut off the stacks to the other net's pin. Wider M6 pins, or
pins in several segments each fed at its own middle, need a slice rebuild
and a new sign-off of the slice and its ECO, which were not started.
