=============================================================
r22 Full blockage in the data macro channels, and sign-off
=============================================================

1 Cause
=======

Layout r21 reached the end of placement with a worst setup slack of
-470.3 ps in ``func`` at SS, although the repair of that stage had ended at
+21.1 ps. The stages after it met timing, and the loss was not traced in
record r21. Its worst path ends at ``u_order.stream_listed[0][4]`` through
a ripple chain of four ``FAx1`` full adders with an inverter between each.

The placement database of r21 was read again stage by stage. The slack was
+21.1 ps after repair, with the mode pins free or under case analysis
alike, and -472.5 ps after detailed placement, so legalization alone lost
it. The adders of the chain stayed within 2.4 um of where repair left them,
but the inverters between them moved about 26 um north, out of the south
macro row:

============== ======================== ======================== ==========
Cell           After repair (um)        After legalization (um)  Moved (um)
============== ======================== ======================== ==========
``_106738_``   164.501, 46.447 (FA)     166.860, 46.440          2.4
``_106739_``   165.195, 46.358 (INV)    168.534, 72.090          25.9
``_106741_``   165.924, 46.137 (INV)    167.994, 72.900          26.8
``_106743_``   165.927, 45.641 (INV)    171.774, 69.390          24.4
============== ======================== ======================== ==========

The cells had been placed in the channel between the data macros 2 and 3,
which the floorplan covered with a blockage of 50% density. The count of
cells in the two channels was 716 and 1,366 after global placement, 757
and 1,360 after repair, and 0 and 0 after detailed placement. The legalizer
treats a density blockage as a full one, so it moved every cell that the
placer and repair had left there, up to 36.6 um (average 0.7 um, 7% more
wire length). The channels therefore held no cells in any routed layout,
and the blockage only misled the global placer.

2 Fix
=====

Commit 2482e1e makes the channel blockage full from the floorplan on. Its
size is unchanged: 15 um of the 20 um channel, short of the end caps along
the macros. The RTL is that of commit 47217c1, as in r21, and synthesis was
not run again.

``make eco views THREADS=8`` ran from the floorplan on in 25 minutes, while
the synthesis result was kept. The table gives the placer's timer after
each stage (sign-off's extraction at the ECO) against r21.

================= ================== ================== ========== ==========
Stage             WNS r21 (ps)       WNS r22 (ps)       Cells r22  Util. %
================= ================== ================== ========== ==========
placement         -470.3             +21.6              71,838     54.7
clock tree        +16.4              +9.3               76,798     56.1
global route      +16.2              +13.5              78,366     56.5
detailed route    +24.2              +22.7              78,366     56.5
ECO               +24.3              +22.7              78,998     56.7
================= ================== ================== ========== ==========

Legalization now moves cells by 0.2 um on average and 23.8 um at most, and
adds 1% of wire length. Global routing leaves 1 edge over its adjusted
capacity, against 23. Detailed routing ended with no violation. Its hold
slack at FF was -1.2 ps, and the ECO re-routed 1,408 nets, after which the
timer gives +10.1 ps at FF and +24.7 ps at SS, with no router violation.

3 Whole sign-off run
====================

The sign-off command ran every check on layout r22 with ``--record`` at 4
threads, in the main checkout, and ended with ``SIGNOFF PASS aswan_cqc: 28
passed`` in 113 minutes, while a CI trial and the proof trials ran beside
it. The verdict lines are in ``reports/r22_signoff.log.txt`` and the items
of the checks ir, clocks, slack, coverage, mutants and drc in
``reports/r22_checks.txt``, written by ``scripts/report_excerpt.py``.
The table compares it with the run of r21.

=============================== ============================== ============================== ==============
Figure                          r21                            r22                            Limit
=============================== ============================== ============================== ==============
Setup slack, func, SS           +25.0 ps                       +33.1 ps (``u_ingress`` to the 0
                                                               address of tag macro 3)
Hold slack, FF                  +7.3 ps                        +9.7 ps (``apb_paddr[9]``)     0
Hold slack, SS                  +31.0 ps                       +24.7 ps                       0
Static drop, VDD and VSS        1.65%, 1.68%                   1.65%, 1.68%                   2.4%
Port skew, clk, SS              16.9 ps                        17.8 ps                        50 ps
Clock slew, TT                  31.3 ps                        27.2 ps                        60 ps
DRC                             0 violations                   0 violations                   0
Lines, branches covered         99.3%, 97.6%                   99.3%, 97.6%                   90%
Mutants, all and control        27 of 30, 18 of 20             27 of 30, 19 of 20             85%, 70%
Wire length                     755,539 um                     714,345 um                     n/a
Power, workload window          82.5 mW                        82.3 mW                        n/a
=============================== ============================== ============================== ==============

This whole run read the bench of commit 2482e1e, which holds case
own_fill, so mutant 112 is caught within it. Survivors 7, 28 and 29 over
all modules and 91 in control logic are those of record r21, section 3.

4 Own checks
============

``make checks`` against this run's report passed. The table gives their
figures against those of layout r21.

================================= ================ ================ ==============
Figure                            r21              r22              Target
================================= ================ ================ ==============
Full-load power, TT               24.49 mW         24.23 mW         n/a
Partial load, share of full load  32.36%           31.91%           at most 35%
Idle, share of full load          2.62%            2.54%            at most 15%
Flops behind clock gates          99.81%           99.81%           at least 92%
Flops clocked in idle             33               33               about 100
Macros enabled in idle            0                0                0
SLVT share of cells               6.89%            7.41%            at most 35%
Scan chains shifted clean         16 of 16         16 of 16         16
Control outputs unknown           0                0                0
Drop at 1.25 x full load          2.10%            2.10%            3%
Clock insertion, clk, SS          144 to 265 ps    140 to 248 ps    n/a
Utilization after the ECO         56.75%           56.65%           n/a
================================= ================ ================ ==============

5 Other runs on this commit
===========================

The runs below were made beside the sign-off run.

============================= =========================================== ==========
Target                        Result                                      Record
============================= =========================================== ==========
CI trial (``.ci/run``)        7 of 7 steps pass at commit 2482e1e in a    this record
                              fresh clone with an empty ``HOME``, in 24
                              min beside the sign-off run
``make assumption-sim``       48 of 48 runs pass with R1, T1, T2 and F1   r17, 7.6
                              to F10 bound, both failing cases stop on
                              their assertion (simulator, 36 s)
``make gating-sim``           48 of 48 runs equal, failing case differs   r20
                              on 44 (simulator, 5 min)
============================= =========================================== ==========

6 Rebuild
=========

A clone of commit f9ad8d9 ran ``make eco views THREADS=8`` into an empty
build folder, synthesis included, in 33 minutes. Its netlists and DEFs
equal those of the main checkout byte for byte: the synthesis netlist, the
placed DEF, the routed DEF and netlist, and the DEF and netlist after the
ECO. The two GDS files have the same length and the same records but for
the dates in the header of the library and of its 283 cells.

7 Not checked
=============

- Whether the legalizer's handling of a density blockage is intended was
  not looked into. The floorplan no longer relies on it.
