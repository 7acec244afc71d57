=========================================
r14 Mesh, macro grids and bumps for IR
=========================================

1 Cause
=======

On the r13 layout both rails read their worst static drop at the tag macros
(9.0% on VDD, 7.4% on VSS against 2.4%). The sign-off IR scripts of that run
list the power that each instance draws. The configured macro power is
added to the power of the macro's Liberty view, so a 64x28 tag macro counts
2.5 + 1.5 = 4.0 mW, the static macro 6.5 mW, each dynamic macro 6.4 mW and
the slot-address macro 5.8 mW. These eight macros stand in the north-west
quarter and draw about 41 mW, half of the block, through a grid whose mesh
had one 1.6 um strap of each net every 50 um. A map of the drop in 15 um
tiles showed 20 to 60 mV over that quarter and under 10 mV elsewhere, and
each macro sat up to 20 mV below the cells beside it.

2 Trials
========

Each trial rebuilt the grid on a copy of the r13 routed database, with the
signal wiring unchanged, and ran the sign-off command with ``--only
power,ir`` on it. DRC was not judged on these copies. Trials A to E kept
the database's old M9 supply pins, which kept the grid generator from some
new mesh straps next to them; from D2 on the old pins were removed first.
Before each run from E on, every feed point was checked to lie on an M9
strap of its net, and each net to be in one piece.

======= ================================================ =================== ===================
Trial   Grid                                             VDD worst           VSS worst
======= ================================================ =================== ===================
r13     1.6 um mesh, 50 um per net, edge straps           9.04%, tag1         7.45%, tag0
A       2.0 um mesh, 10 um per net                       5.49%, slot addr.   4.42%, slot addr.
B       A, M5 and M6 at 1.08 and 2.16 um over the four   not one piece       2.75%, tag2
        small macro types
C       B, M7 in the macro grid as well                  not one piece       not one piece
D       B, core M7 at 5.4 um instead of 10.8             3.52%, tag0         2.2%, tag2
D2      D without the old pins                           3.54%, tag0         2.2%, tag2
E       D2, macro M6 at 1.08 um, bumps from (40, 40) um  1.99%, tag0         2.82%, tag0
F       E, VSS bumps from (18.5, 47.5) um                2.43%, tag2         2.59%, tag0
G       F, mesh pitch 50 / 7 um                          1.65%, tag2         1.68%, tag0
======= ================================================ =================== ===================

In B the M6 straps over a dynamic macro (8.36 um wide) met no VDD strap of
the 10.8 um M7 grid, and in C the macro grid's own M7 straps over the tag
macros met no M8 strap, so a macro's supply stood alone. An M7 pitch of
5.4 um below the narrowest such macro (6.08 um) closes that. The bump
lattice decides the rest. With bumps from (12.5, 12.5) um the nearest VDD
bump lay 30 um from the tag column, with (40, 40) the nearest VSS bump, and
with VSS from (18.5, 47.5) and VDD 25 um further a bump of each net lies
within 18 um of the column's centre, with a VDD and a VSS row across the
data macros in the south. The finer mesh of G then took the cells around
the tag column from about 13 mV to 8 or 9 mV and the worst drop to 11.6 mV
(VDD) and 11.7 mV (VSS), both at tag macros, 1.65% and 1.68% against 2.4%.
Trial G passed the ir check (2 of 2 items).

3 Grid
======

The grid of this record (specification section 15) has the M8 and M9 mesh
at 2.0 um, the widest strap that the rules allow, on a pitch of 50 / 7 um
per net, the finest pitch of which the bump pitch is an odd multiple; M7 at
5.4 um; M5 and M6 at 1.08 um over the tag, context and slot-address macros;
and 12 VSS and 16 VDD bumps. The feed points in the sign-off configuration
are the file that the grid stage writes.

4 Late clock branch
===================

The r12 port-skew miss (76.3 ps at ``u_regs.miss_seen`` against 50 ps) came
from the 29 ungated registers of ``clk``: the tree builder balanced them
against the gated branches with two single-load buffers and came out late.
On r13 the same registers were 26 ps after the mean, inside the limit. The
clock stage now bypasses a single-load buffer of a branch whose registers
all come more than 10 ps after the clock's mean, as long as they stay later
than the mean less 10 ps, and the ECO stage repeats this on sign-off's
extraction. On the layout of this record the clock stage bypassed two
buffers (branches 30.4 and 28.7 ps late in its estimate) and the ECO stage
none.
