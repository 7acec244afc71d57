==========================================
r15 Layout with the new grid and sign-off
==========================================

1 Setup
=======

The frozen RTL (97884ea) was laid out again by the flow of commit fd74663,
with the grid of record r14 and the late-branch bypass of the clock and ECO
stages (bbcc2cf), in 15 minutes at 8 threads. A layout r14 with a 10 um
mesh pitch came first and was replaced by this one before any sign-off run.
The table gives the stages, with the placer's timer after each and
sign-off's extraction at the ECO.

=============== ======== ======== ======== ======== ========= ========
Stage           WNS ps   TNS ns   Hold FF  Hold SS  Cells     Util. %
=============== ======== ======== ======== ======== ========= ========
placement       +5.5     0        n/a      n/a      72,680    54.8
clock tree      +28.7    0        +9.3     +16.6    77,948    56.3
global route    +26.2    0        +9.3     +24.5    80,298    56.8
detailed route  +26.2    0        +5.7     +22.5    80,298    56.8
ECO             +20.7    0        +6.6     +25.3    80,889    57.0
=============== ======== ======== ======== ======== ========= ========

The clock stage bypassed two single-load buffers (branches 30.4 and 28.7 ps
after the mean in its estimate); the ECO stage found none to bypass.
Detailed routing and the ECO ended with no router violation and no antenna
violation.

2 Own checks
============

The own checks on the ECO'd netlist gave the figures below.

================================= ================ ==============
Figure                            Measured         Target
================================= ================ ==============
Full-load power, TT               24.76 mW         n/a
Partial-load power, TT            7.72 mW          n/a
Partial, share of full load       31.2%            at most 35%
Idle, share of full load          2.0%             at most 15%
Macro enables in the idle window  0                0
Flops behind clock gates          99.8%            at least 92%
Flops clocked in idle             33               about 100
SLVT share of cells               7.4%             at most 35%
Scan chains shifted clean         16 of 16         16
Control outputs unknown           0                0
Clock insertion, clk, SS          128 to 206 ps    n/a
Utilization after the ECO         57.0%            n/a
================================= ================ ==============
Static drop at 1.25 times full load, scaled by the own check from the
sign-off run's worst rail, is 2.10% against 3% (14.7 mV).

3 Whole sign-off runs
=====================

The sign-off command ran every check on this layout twice with
``--record`` (4 threads). The first run, on the configuration of commit
fd74663, passed every check item but two: ir and clocks each failed only
their ``pending/*`` item, because their rows in ``signoff/pending`` no
longer covered a failure. With those rows removed (commit 8cae0f1) the
second run, 68 minutes, ended with ``SIGNOFF PASS``: 28 checks passed and 6
were not applicable. Its verdict lines are in
``reports/r15b_signoff.log.txt``, the first run's in
``reports/r15_signoff.log.txt``, and selected items in
``reports/r15_checks.txt``. Both runs gave the same figures, below.

=============================== ============================== ==============
Figure                          Measured                       Limit
=============================== ============================== ==============
Setup slack, func, SS           +27.5 ps (axi_wready to a      0
                                data macro's address)
Hold slack, FF                  +5.5 ps                        0
Static drop, VDD                1.65%, 11.6 mV at tag2         2.4%
Static drop, VSS                1.68%, 11.7 mV at tag0         2.4%
Port skew, clk, SS              24.4 ps, 0 of 4,222 over       50 ps
Clock slew, TT                  31.7 ps                        60 ps
DRC                             0 violations, 258 rules        0
Lines, branches covered         99.5%, 97.9%                   90%
Mutants, all and control        26 of 30, 18 of 20             85%, 70%
Power, workload window          82.7 mW                        n/a
=============================== ============================== ==============

The worst drop of both rails still lies at the tag macros, 5 mV inside
the limit. The first run's port-skew item read the late end of
the tree at ``u_fill.queue_fill_cqn[1][13]``, not at the ungated registers
of r12.

4 Not checked
=============

The antenna check does not apply to the kit. No equivalence check ties this
layout's netlist to the RTL other than the sign-off command's equiv and rtl
checks, which passed. The bench ran at ``SLOTS`` = 32 only; ``make
bench-slots`` still fails at 16 (finding B1).
