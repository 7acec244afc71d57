===========================
r29 layout and sign-off run
===========================

1 Layout
========

Layout r29 is built from RTL d85474c (PI records wait at most 24 cycles
behind data bursts, ``r29_record_hold.rst``) with the flow of commit
f8260ea, whose ECO keeps 10 ps of setup in hand. It was first built in a
second checkout, and then rebuilt by ``make eco`` into an empty build
folder at commit 910e4d9 on a new machine, 8 threads. The two builds gave
the same stage figures:

================== ============ ============ ================= ========
Stage              Setup, SS    Hold, FF     Cells             Util. %
================== ============ ============ ================= ========
Detailed placement -112.4 ps    n/a          81,361            57.1
Clock tree         +5.3 ps      +9.3 ps      85,589            58.5
Global route       +14.9 ps     +10.1 ps     87,157 (4 edges   59.0
                                             over after
                                             adjustment)
Detailed route     +14.5 ps     +6.1 ps      87,157, 0 router  59.0
                                             violations
ECO                +6.3 ps      +10.1 ps     87,703, 1,168     59.1
                                             nets routed again
================== ============ ============ ================= ========

The placed slack misses the guide of -50 ps on paths that the clock tree
stage repairs; layout r28, whose RTL differs only in the hold of 32 cycles,
placed at +1.5 ps.

2 Sign-off run
==============

``make signoff SIGNOFF_JOBS=6`` at commit d1cbe74, on the build of section
1, ended::

   SIGNOFF PASS aswan_cqc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== =======================================
Figure (report of the run)          Value
=================================== =======================================
Worst setup slack                   +15.75 ps (``func``, SS); TT +136.2,
                                    FF +177.4; ``scan_shift`` SS +161.3
Worst hold slack                    +7.22 ps (FF, both modes); SS +28.0,
                                    TT +16.8
Clock skew / slew (TT)              37.7 ps / 33.0 ps
Port skew                           14.0 ps
Mean clock arrival, ``clk``         265.5 ps SS, 197.4 ps TT, 160.2 ps FF
Mean clock arrival, ``pclk``        89.7 ps SS, 66.1 ps TT, 52.7 ps FF
Static IR drop, worst rail          2.046% (14.3 mV, VSS at ``u_tag0``)
DRC, router violations              0, 0
Placed cells, utilization           87,703, 59.1%
Power of the workload (sign-off)    85.80 mW
Coverage, lines / branches          99.46% / 97.91%
Mutants, all / control              26 of 30 / 18 of 20
Bench runs on the RTL               107 s in all (guide 40 s)
=================================== =======================================

The mutant survivors are 0, 1, 8 and 30 of all modules and 91 and 92 of
control logic, the same as in run r26. The bench time was taken while the
gate-proof, bench-comparison and slot runs used the other cores; the same
twelve runs take about 22 s in Verilator on an idle core. The run recorded
its figures in ``signoff.csv``.

3 Own checks on the report
==========================

``make checks`` after the run (the last step of ``make signoff``):

======== ======= ==============================================================
Check    Result  Figures
======== ======= ==============================================================
scan     pass    16 chains clean: 14 of 1,153 flops, one of 1,146, pclk 68
xprop    pass    0 unknown outputs after reset, RTL and routed netlist
power    FAIL    idle 0.725 mW, 2.81% of full load (at most 15%); partial
                 9.176 mW, 35.55% of full load 25.81 mW (at most 35%)
gating   pass    99.81% of flops gated (17,327 of 17,360), 33 clocked in idle,
                 SLVT 10.93% (9,586 of 87,703)
ir       pass    2.046% at full load, 2.558% at 1.25 times (at most 3%)
======== ======= ==============================================================

The power check failed in the same way on layout r28 (35.28%); on layout
r26 it passed at 34.56%.

4 Partial-load power
====================

The power check's per-instance reports (``build/checks/power``) were summed
by clock subtree and by register group; this is a reading of the reports,
not a check.

=================================== ========= ========= =========
Standard-cell power, TT             Idle      Partial   Full load
=================================== ========= ========= =========
Clock tree                          0.483 mW  4.897 mW  10.11 mW
Registers                           0.042 mW  2.975 mW  9.147 mW
Logic                               0.005 mW  1.114 mW  6.367 mW
Leakage                             0.196 mW  0.190 mW  0.185 mW
=================================== ========= ========= =========

Against layout r26 the clock tree grew by 0.57 mW at partial load and
0.94 mW at full load; the RTL between r26 and r29 changed the drain's AW
order only, so the growth is mostly in the tree that the new placement
gave. At partial load the tracker's unit clock is on in every cycle of
the window: its subtree takes 0.93 mW at both loads, and its registers
without a gate of their own (stream and queue state such as
``stream_listed``, ``stream_held`` and ``queue_ring``, about 1,000 flops)
take about 1.1 mW at both loads, because writes are outstanding all the
time at one completion per eight cycles. The subtrees of the ingress and
pipeline unit gates take 75% and 88% of their full-load power at partial
load. Leakage is 2%
of the partial figure, so a swap of threshold voltages cannot recover the
0.15 mW that the limit needs. A mend would clock the tracker's stream and
queue state only in cycles with an issue, a B response or a PI record,
which changes a unit gate and its proofs; it is not in this layout.

5 Other runs on this RTL
========================

* ``make bench`` and ``make bench-slots`` at commit bffe5c8: every run
  passes, and ``backpressure`` at 16 slots on seeds 1 to 40.
* ``make rate-sweep`` (``r29_rate_sweep.txt``, ``r29_record_hold.rst``,
  section 5).
* ``make gating-proof PROOF_JOBS=3`` at commit 1b1e57e, all 26 cases: 25
  as expected, ``front_ingress`` undecided at the 1,200 s limit of its
  induction, and undecided again alone. Run alone with a limit of 3,000 s
  it ended equivalent in 2,650 s; commit 1f976e7 sets that limit.
* ``make gating-sim BENCH_CHECK_SIM=verilator GATING_SIM_JOBS=3`` (twelve
  runs at seeds 1 to 4): ``gating-sim PASS``, gated and open equal on 48
  of 48 runs.
* ``make assumption-sim BENCH_CHECK_SIM=verilator``: ``ASSUMPTION SIM
  PASS``, 48 of 48 runs with the assumptions bound, and 4 of 4 failing
  cases stop on their assertion.
* The workload run at seeds 1 to 3: 1,000 completions per 1,000 cycles,
  and 782, 788 and 784 with events on 10% of completions.
