==========================================
r12 Grid edge straps and the final layout
==========================================

1 Setup
=======

The frozen RTL (97884ea) was laid out again by the flow of commit 7496cd8,
whose grid stage adds six edge straps and writes the bump feed points
(record r11, section 3). The edge straps lie on M8 and M9 only, but the
placement still came out different: the placer's first timing read -234 ps
on the record-line adder from the drain's head stage into the tracker, which
the clock tree stage's repair mended. The table gives the stages, with the
placer's timer after each and sign-off's extraction at the ECO.

=============== ======== ======== ======== ======== ========= ========
Stage           WNS ps   TNS ns   Hold FF  Hold SS  Cells     Util. %
=============== ======== ======== ======== ======== ========= ========
placement       -234.3   -4.23    n/a      n/a      72,714    54.8
clock tree      +2.0     0        +7.7     +17.3    79,743    56.7
global route    -14.6    -0.02    +10.1    +21.7    81,625    57.1
detailed route  -1.2     0        +6.6     +22.2    81,625    57.1
ECO             -1.4     0        +7.9     +22.2    82,150    57.2
=============== ======== ======== ======== ======== ========= ========

Global routing ended with 10 gcell edges over their adjusted capacity, all
with free tracks, and detailed routing and the ECO with no violation. The
ECO's own figures come from the flow's extraction after its repair, which
read setup about 20 ps worse than sign-off on r10.

2 Own checks
============

The own checks on the ECO'd netlist gave the figures below.

================================= ================ ==============
Figure                            Measured         Target
================================= ================ ==============
Full-load power, TT               25.33 mW         n/a
Partial-load power, TT            7.70 mW          n/a
Partial, share of full load       30.4%            at most 35%
Idle, share of full load          1.9%             at most 15%
Macro enables in the idle window  0                0
Flops behind clock gates          99.8%            at least 92%
Flops clocked in idle             33               about 100
SLVT share of cells               6.7%             at most 35%
Scan chains shifted clean         16 of 16         16
Control outputs unknown           0                0
Clock insertion, clk, SS          130 to 210 ps    n/a
Utilization after the ECO         57.2%            n/a
================================= ================ ==============

3 Whole sign-off run
====================

The sign-off command ran every check on this layout with ``--record`` (flow
and configuration of commit 7496cd8, 4 threads, 64 minutes). It ended with
``SIGNOFF FAIL``: 25 checks passed, ir and clocks failed, and mutants is
open on the pending list. The table gives the checks that did not pass and
the main figures.

=========== ========== ===========================================================
Check       Verdict    Line
=========== ========== ===========================================================
ir          FAIL       drop/VDD 13.698% (at most 2.4), 95.9 mV at
                       ``u_lookup.u_tag0.u_macro`` (31.3, 171.6); drop/VSS 6.2231%,
                       43.6 mV at ``u_lookup.u_tag2.u_macro`` (31.3, 154.8)
clocks      FAIL       15 of 16: port_skew/func/SS/clk 76.3 ps (at most 50 ps),
                       ``u_regs.miss_seen`` at 319 ps against a mean of 243 ps,
                       4 of 4,222 port registers over
mutants     OPEN       25 of 30 over all modules (bar 26), control met (18 of 20)
slack       PASS       42 of 42, setup +5.2 ps, hold +8.8 ps
electrical  PASS       13 of 13
drc         PASS       3 of 3 on 80 of 396 windows
lvs         PASS       7 of 7 (metal traced to the cells' pins)
gatesim     PASS       24 of 24
coverage    PASS       3 of 3
=========== ========== ===========================================================

The other passing checks are lock, size, structure, placement, grid,
design, crossings, equiv, rtl, routing, parasitics, corners, power, macros,
exceptions, constrained, sdc, bench and goals. The own IR check scales the
worst rail to 17.1% at 1.25 times full load, against 3%.

4 Diagnosis
===========

The edge straps did not lower the drop at the tag macros. The DEF of this
layout holds the VSS edge straps on the north (y = 171.78 um) and east (x =
207.3 um) edges and the VDD edge straps on the south and west edges, but not
the VDD straps that the grid stage asked for on the north edge (y = 168.58
um) and the east edge (x = 204.1 um), each 1.6 um from the VSS edge strap;
the grid stage's log lists all six. The north-west corner thus still has no
M8 strap of VDD above y = 137.5 um, and cells there read about 70 mV of drop
with the tag macros' nodes at up to 96 mV. Two trial floorplans after the
run, with other insets and not kept, showed the same pattern: the grid
generator left out every edge strap that came within 1.6 um of a strap of
the other net, or overlapped one, and kept one that stood 2.1 um away,
without a warning in its log. The VSS drop is also highest at the tag
macros, although VSS has M8 straps at 162.5 and 171.8 um there, so a weak
connection of those macros' supply bars is not ruled out.

The next step is to place each edge strap with a clearance of a few
microns from every strap of the other net (mesh and edge straps alike),
confirm all of them in the DEF, look at the tag macros' M4 to
M5 vias, and lay out and sign off again. There was no time left in this
session for another layout and whole run.

The port skew miss is new with this layout: the register that samples the
miss pulse for the counters is clocked 76 ps after the mean of the port
registers. The layout of r11 passed the same check. It is left for the next
layout, with the clock tree stage or an ECO of that leaf.

5 Not checked
=============

The placement of this layout differs from r10 although only M8 and M9
changed; the cause was not looked for.

