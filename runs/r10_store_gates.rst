==============================================
r10 Store gates for partial load, frozen RTL
==============================================

1 Cause
=======

The own power check on the first ECO'd layout of this session (RTL of
a4b18d5) gave partial load at 49.7% of full load, against 35%. The partial
trace showed the coalescer and tracker unit gates open in every cycle of
the window, the pipeline gate in 88% and the drain gate in 44%. Below the
coalescer and tracker gates about 3,700 clock sinks (flops without an
enable of their own, and bank gates) toggled whenever a slot was open or a
stream was live, which at one completion per eight cycles is all the time.

================= ============ ================ ==================
Unit gate         Open, share  Sinks below it   Sink-cycles share
================= ============ ================ ==================
tracker           100%         2,307            47%
coalescer         100%         1,380            28%
pipeline          88%          567              10%
drain             44%          829              7%
timer             25%          778              4%
ingress           38%          483              4%
================= ============ ================ ==================

2 Fix
=====

The RTL of commit 97884ea adds five store gates below the unit gates
(specification, section 12) and narrows the coalescer's gate to its own
events, ticks and closes plus one cycle after each. Each store write
condition implies its gate's enable by construction, and the bench asserts
this for the coalescer's and tracker's stores in every run. The bench
passes on seeds 1 to 12. This commit is the RTL freeze. The outline was
then fixed at the size that this netlist gave (213.192 x 177.660 um), and
the layout made again with the fixed outline was identical.

3 Result
========

The flow took 18 minutes at 8 threads, 11 of them in sign-off's extraction
of the routed database, which the ECO stage repairs against. The table
gives its stages, with the placer's timer after each and sign-off's
extraction at the ECO.

=============== ======== ======== ======== ======== ========= ========
Stage           WNS ps   TNS ns   Hold FF  Hold SS  Cells     Util. %
=============== ======== ======== ======== ======== ========= ========
placement       -19.3    -0.02    n/a      n/a      72,390    54.7
clock tree      +5.7     0        +9.1     +22.3    77,887    56.3
global route    +6.4     0        +8.3     +27.3    79,711    56.7
detailed route  +9.3     0        +5.0     +22.2    79,711    56.7
ECO             +9.1     0        +9.1     +27.4    80,723    56.9
=============== ======== ======== ======== ======== ========= ========

Global routing ended with 36 gcell edges over their adjusted capacity, all
with free tracks, and detailed routing with no violation. The own checks on
the ECO'd netlist gave the figures below, against the same checks on the
first layout of the session.

================================= ================ ================ ==============
Figure                            Before (a4b18d5) After (97884ea)  Target
================================= ================ ================ ==============
Full-load power, TT               25.36 mW         24.59 mW         n/a
Partial-load power, TT            12.61 mW         7.53 mW          n/a
Partial, share of full load       49.7%            30.6%            at most 35%
Partial clock power               7.02 mW          3.63 mW          n/a
Idle, share of full load          1.7%             2.0%             at most 15%
Flops behind clock gates          99.8% (r06)      99.8%            at least 92%
Flops clocked in idle             33 (r06)         33               about 100
SLVT share of cells               n/a              7.7%             at most 35%
Scan chains shifted clean         n/a              16 of 16         16
Control outputs unknown           n/a              0                0
================================= ================ ================ ==============

4 Not checked
=============

Two equivalence runs of the new netlist against the RTL of a4b18d5
(registers paired by name, clock gates as enables) ended without an answer.
Compared register by register, the tracker's stream-store gate differed
from the old enables where a safe-PI update select bit is set without its
valid, a state that the reset never reaches, and the run found no port that
showed a difference in its random cycles. Compared from reset in both
designs, the search used up its 1,500 s. Neither counts as a proof that the
store gates keep the function, which rests on the bench, its assertions and
sign-off's own checks of the frozen RTL (record r11).
