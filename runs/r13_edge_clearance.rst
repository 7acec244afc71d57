=============================================
r13 Edge straps with clearance (trial layout)
=============================================

1 Setup
=======

The grid stage now walks each edge strap inward from the core edge until it
clears every strap of the other net by 3 um, and adds a strap only where a
net's nearest mesh strap is more than 15 um from the edge (the commit of this
record). The floorplan DEF holds all five edge straps that the stage asked
for: VDD on M8 at 3.48 and 174.18 um and on M9 at 3.48 and 204.91 um, VSS
on M9 at 209.71 um. The frozen RTL was laid out again in 14 minutes at 8
threads. The table gives the stages with the placer's timer.

=============== ======== ======== ======== ======== ========= ========
Stage           WNS ps   TNS ns   Hold FF  Hold SS  Cells     Util. %
=============== ======== ======== ======== ======== ========= ========
placement       -16.7    -0.04    n/a      n/a      72,456    54.7
clock tree      +5.8     0        +8.8     +21.1    77,068    56.1
global route    +2.9     0        +2.0     +22.0    79,151    56.7
detailed route  +9.4     0        +4.0     +19.3    79,151    56.7
ECO             +9.5     0        +8.1     +26.7    79,874    56.8
=============== ======== ======== ======== ======== ========= ========

2 Sign-off checks run
=====================

Only the checks that the grid and the new placement could move were run,
each on a copy of the built files: power and ir on the routed DEF before
the ECO (``-D layout=final``), and slack, electrical, clocks and parasitics
on the ECO'd layout.

================ ========== ====================================================
Check            Verdict    Line
================ ========== ====================================================
power            PASS       4 of 4, 82.45 mW in the workload window
ir               OPEN       drop/VDD 9.0361% (at most 2.4), 63.3 mV at
                            ``u_lookup.u_tag1.u_macro``; drop/VSS 7.4463%,
                            52.1 mV at ``u_lookup.u_tag0.u_macro``
slack            PASS       42 of 42, worst hold +6.0 ps at FF (func)
electrical       PASS       13 of 13
parasitics       PASS       3 of 3
clocks           not judged the run was stopped before the check ended
================ ========== ====================================================

The VDD edge strap above the tag macros lowered the worst VDD drop from
13.7% (r12) to 9.0%, but both rails still read their worst drop at the tag
macros, about four times the limit. With every edge strap in place, the
cause is believed to lie in the tag macros' own supply: the four macros draw
1.5 mW each at an enable duty of 1.0 in a stack of about 15 x 30 um, and
reach the mesh through M5 straps of 0.12 um on a 4.32 um pitch and the M6
and M7 straps above them. This is a reading of the figures, not a measured
breakdown. A denser macro grid over the tag macros (wider or closer M5 and
M6 straps, M7 straps across the stack) is the next step, with a whole run.

3 Not checked
=============

The clocks check, whose port-skew item failed on r12, had not ended when
the session's time ran out, and the run was stopped; the setup slack figure
was not read from it. The whole sign-off run was not repeated on this
layout, so drc, lvs, grid,
gatesim, equiv and the other checks stand only for the layouts of r11 and
r12. The own checks were not run on it either; the README's power, gating
and scan figures remain those of r12.
