==============================================
r24 One 50 um bump array and a 6.25 um mesh
==============================================

1 Cause
=======

The requirements place the bumps on a 50 um pitch and limit static IR drop
to 3% per rail at 1.25 times full load. Up to release 1.0 the grid stage
and the sign-off configuration put each net on a 50 um lattice of its own,
VSS from (18.5, 47.5) um and VDD 25 um further in both directions. The
neighbouring bumps of that map stand 35.4 um apart, VDD and VSS do not
alternate along a row, and 28 bumps (12 VSS, 16 VDD) fed a die on which a
50 um array holds 16. The 1.65% and 1.68% of record r23 were therefore
measured with one bump per 2,500 um2 of each net, where a 50 um package
gives one per 5,000 um2.

2 Bump array and grid
=====================

The bumps now form one 50 um array with VDD and VSS alternating along rows
and columns. Four columns and four rows fit with their 16 um pads on the
die (3 x 50 + 16 = 166 um against 213.2 and 177.7 um). The array starts
with a VSS bump at (12.0, 14.0) um, so its top row at y = 164 um crosses
the north-west macros with the tag column between a VDD bump at x = 12 um
and a VSS bump at x = 62 um.

With alternating nets one M9 strap can no longer run under every bump of
its column, because the bumps of a column alternate too. The grid stage
now sets each mesh strap a quarter pitch from the bump centres, VSS on one
side and VDD on the other, with the bump pitch a whole multiple of the
mesh pitch. Each pad then covers two whole M9 straps of each net wherever
it stands, and bumps.toml feeds a bump on both straps of its own net at
five points each (160 points). The mesh pitch went from 50 / 7 to 50 / 8 =
6.25 um, the finest whole fraction of the bump pitch that keeps the 1.0 um
gap that 2 um straps need (1.125 um). The array's place was chosen with a
resistive estimate of the M8 and M9 mesh alone, with the cells and macros
of layout r23 as loads, scaled to the drop of record r23. The estimate is
not part of the project, and the figures below are all sign-off's.

3 Runs
======

Both runs read a rebuild of the release 1.0 layout (``make eco`` on the
release RTL and flow), whose workload power came out at 82.28 mW as in
record r23. Run r24a kept that layout's grid (mesh at
50 / 7 um) and changed only the feed points, to the straps of each net
under the pads of the new array. Run r24b rebuilt the supply grid of a copy
of the ECO'd database with the grid stage of commit 0db4b1e (``pdngen
-ripup``, the old supply pins removed, then ``flow/grid.tcl``), with cells
and signal wiring unchanged, and wrote its DEF. Before each run every feed
point was checked to lie on an M9 strap of its own net and on none of the
other, and the grid stage reported both nets connected. Each ran the
sign-off command with its own configuration, equal to the committed one
apart from the sources:

.. code-block:: text

   signoff run CONFIG -D build=BUILD --only power,ir -j 2 --out OUT

The lines of r24b:

.. code-block:: text

   PASS  power        4 of 4 items passed, 655 s
   drop/VDD pass 1.8681 % (at most 2.4), 13.1 mV at u_lookup.u_tag0.u_macro (31.315, 171.552)
   drop/VSS pass 1.9573 % (at most 2.4), 13.7 mV at u_lookup.u_tag0.u_macro (31.315, 171.168)
   static drop at 1.25 times full load 2.45%, at most 3.0%: pass

The last line is the own IR check (``checks/ir.py``) on the report of the
run. The table compares the three maps.

===== ========================= ========= ======== ======== ============= ======================
Run   Map                       Mesh      VDD 1 x  VSS 1 x  Worst 1.25 x  Peak (VDD, VSS)
===== ========================= ========= ======== ======== ============= ======================
r23   two lattices, 28 bumps    50 / 7    1.65%    1.68%    2.10%         ``u_tag2``, ``u_tag0``
r24a  one array, 16 bumps       50 / 7    1.84%    2.24%    2.80%         ``u_tag1``, ``u_tag0``
r24b  one array, 16 bumps       50 / 8    1.87%    1.96%    2.45%         ``u_tag0``, ``u_tag0``
===== ========================= ========= ======== ======== ============= ======================

The bump map alone kept the limit, but only 0.2% below it on VSS at 1.25
times. The finer mesh brought VSS down by 0.28% and left VDD 0.03% higher,
so the worst rail is 2.45% at 1.25 times against 3%, which leaves 3.9 mV for
the chip's grid above the bumps. The drop peaks at the tag macros as
before. The power of r24b (82.284 mW) differs from r24a (82.277 mW)
because the extraction sees the new M8 straps above the M7 wiring. The
sign-off grid check (``--only grid``) passed on the layout of r24b, 7 of 7
items.

4 Not checked
=============

The layout of r24b is not a run of the flow: its placement and routing are
those of release 1.0 under a new M8 and M9 mesh, and it was neither timed,
nor checked by DRC, LVS or routing. The new mesh moves M7 to M8 vias and
the coupling of M7 wires to M8, which the next layout from the floorplan
will time and check. An instance offset that swaps VDD and VSS at every
bump (integration notes, section 2) was not computed.
