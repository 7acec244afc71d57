==============================================
r19 Fix of finding B3, new layout and sign-off
==============================================

1 RTL change
============

The proof of the pipeline's unit gate (record r17, section 5) showed that
the count of event operations in flight, which the context unit keeps for
the ingress credit, could stay at one after the pipeline's gate had
closed. The ports then saw one event credit less until the next operation
entered P1 (finding B3, design review, section 5). Commit cd8fc49 keeps
the context unit active while that count is not zero. The proof of the
pipeline gate then ends equivalent, and the twelve bench runs pass on seeds
1 to 16 at ``SLOTS`` = 32, and at 16 and 48 with ``make bench-slots``.

Synthesis gave 67,018 cells with 17,213 registers and an estimate 26 ps
short of the clock, as before. The outline stayed as fixed at the freeze.

2 Layout
========

The whole flow ran at 8 threads in 17 minutes, 11 of them in sign-off's
extraction of the routed database. The table gives the placer's timer
after each stage (sign-off's extraction at the ECO).

================= ========= ========= ========= ========= ======== =========
Stage             WNS ps    TNS ns    Hold FF   Hold SS   Cells    Util. %
================= ========= ========= ========= ========= ======== =========
placement         -76.2     -0.15     n/a       n/a       72,752   54.8
clock tree        +2.7      0         +9.6      +12.2     77,366   56.2
global route      +13.4     0         +10.0     +26.6     79,295   56.8
detailed route    +16.9     0         +8.2      +26.5     79,295   56.8
ECO               +16.8     0         +10.0     +26.5     79,831   56.9
================= ========= ========= ========= ========= ======== =========

Global routing left 24 gcell edges over their adjusted capacity, and
detailed routing ended with no violation. Placement came out 93 ps worse
than r16 from a one-term change of the RTL, and the clock tree and repair
stages closed it.

3 Whole sign-off run
====================

The sign-off command ran every check on layout r19 with ``--record`` at 4
threads and ended with ``SIGNOFF PASS aswan_cqc: 27 passed`` in 69
minutes. It ran in a second checkout with no locked limits beside it, so
the lock check did not apply there. It was run afterwards in the main
checkout on the same configuration and passed (section 5). The verdict
lines are in ``reports/r19_signoff.log.txt`` and the items of the checks
ir, clocks, slack, coverage, mutants and drc in ``reports/r19_checks.txt``,
written by ``scripts/report_excerpt.py``.

The table below compares the run with that of r18 on layout r16.

=============================== ============================== ============================== ==============
Figure                          r18 (layout r16)               r19                            Limit
=============================== ============================== ============================== ==============
Setup slack, func, SS           +40.6 ps (``tx_write`` to a    +14.4 ps (``axi_wready`` to a  0
                                tag macro's address)           drain beat flag)
Hold slack, FF                  +1.9 ps (``scan_in[10]``)      +9.9 ps (a scan input)         0
Hold slack, SS                  +9.6 ps                        +27.0 ps                       0
Static drop, VDD and VSS        1.65%, 1.68%                   1.64%, 1.68%                   2.4%
Port skew, clk, SS              23.3 ps                        18.4 ps                        50 ps
Clock slew, TT                  34.2 ps                        32.4 ps                        60 ps
DRC                             0 violations                   0 violations                   0
Lines, branches covered         99.3%, 97.6%                   99.3%, 97.6%                   90%
Mutants, all and control        28 of 30, 19 of 20             28 of 30, 19 of 20             85%, 70%
Power, workload window          82.7 mW                        82.4 mW                        n/a
=============================== ============================== ============================== ==============

The mutant check drew the same mutants, and survivors 7 and 29 over all
modules and 91 in control logic stand (record r07, sections 5 to 7).

4 Own checks
============

The own checks (``make checks`` against this run's report) passed on the
routed netlist of r19. The table gives their figures against those of
layout r16 (record r18).

================================= ================ ================ ==============
Figure                            r16              r19              Target
================================= ================ ================ ==============
Full-load power, TT               24.69 mW         24.36 mW         n/a
Partial load, share of full load  31.83%           31.94%           at most 35%
Idle, share of full load          2.47%            2.46%            at most 15%
Flops behind clock gates          99.81%           99.81%           at least 92%
Flops clocked in idle             33               33               about 100
Macros enabled in idle            0                0                0
SLVT share of cells               4.48%            7.62%            at most 35%
Scan chains shifted clean         16 of 16         16 of 16         16
Control outputs unknown           0                0                0
Drop at 1.25 x full load          2.10%            2.10%            3%
Clock insertion, clk, SS          144 to 265 ps    126 to 248 ps    n/a
Utilization after the ECO         57.0%            56.9%            n/a
================================= ================ ================ ==============

The SLVT share rose from 4.5% to 7.6% with the new layout; its cause was
not examined. The fix of B3 keeps the context unit clocked for one more
cycle after an event operation leaves the pipeline, and the idle and
partial-load shares moved by less than 0.2 points.

5 Not checked
=============

The lock check ran in the main checkout after the merge, on its own
(``--only lock``), because the whole run was made in a second checkout.
The bench ran at ``SLOTS`` = 32 under sign-off; ``make bench-slots`` passed
outside it on the fixed RTL. Setup slack at SS fell from 40.6 to 14.4 ps
with the new placement, on the paths from ``axi_wready`` into the drain,
which the macro clock chains of r16 had moved off the worst list.

