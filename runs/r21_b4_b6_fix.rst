========================================================
r21 Fixes of findings B4 to B6, new layout and sign-off
========================================================

1 RTL changes
=============

Three faults of the unit clock gates were fixed after record r19 (design
review, section 5). Each was found by a check that compares a unit behind
its gate with the same unit clocked in every cycle.

====== ========== ============= ==================================================
ID     Commit     Unit          Found by
====== ========== ============= ==================================================
B4     29b1f8a    cqc_ingress   bench with every gate open (record r20)
B5     d44d966    cqc_ingress   proof of the ingress gate (record r17, section 6)
B6     47217c1    cqc_order     proof of the tracker gate (record r17, section 7)
====== ========== ============= ==================================================

B4 and B5 keep the ingress clocked while the credit covers fewer than two
completions and while a wait count of a requester is not zero. B6 keeps
the write-ordering tracker clocked for one cycle after it falls idle, so
that ``event_credit`` takes the free count of the cycle after an event
leaves. Each change only adds terms to a unit's enable.

On the RTL of 47217c1 the twelve bench runs pass on seeds 1 to 16 at
``SLOTS`` = 32 (192 runs), ``make bench-slots`` passes at 16 and 48,
``make gating-sim`` passes with every run equal (record r20, section 6)
and ``make assumption-sim`` passes (record r17, section 7.4).

Synthesis gave 66,411 cells with 17,214 registers (one more than r19, the
tracker's ``busy_last``), area 18,134.8 um2, and an estimate 24 ps short
of the clock. The outline stayed as fixed at the freeze.

2 Layout
========

``make eco views THREADS=8`` ran from an empty build folder, synthesis
included, in 25 minutes. The table gives the placer's timer after each
stage (sign-off's extraction at the ECO).

================= ========= ========= ========= ========= ======== =========
Stage             WNS ps    TNS ns    Hold FF   Hold SS   Cells    Util. %
================= ========= ========= ========= ========= ======== =========
placement         -470.3    -10.0     n/a       n/a       72,437   54.8
clock tree        +16.4     0         +9.2      +14.7     77,226   56.2
global route      +16.2     0         +10.1     +30.9     78,734   56.6
detailed route    +24.2     0         +7.5      +32.1     78,734   56.6
ECO               +24.3     0         +7.5      +32.3     79,333   56.7
================= ========= ========= ========= ========= ======== =========

Global routing left 23 gcell edges over their adjusted capacity, and
detailed routing ended with no violation. The ECO re-routed 1,383 nets
with no violation.

The placement figure is 394 ps worse than r19's. Its worst path ends at
``u_order.stream_listed[0][4]`` through a ripple chain of four ``FAx1``
full adders, each driving 5 fF at a slew near 190 ps, as the placement
report shows it after detailed placement. The repair of the clock tree
stage closed it, and the stage's worst slack was +16.4 ps. The adder
chain is synthesis's choice for the count; why it came out slower than in
r19 from a one-flop change of the tracker was not examined.

3 Whole sign-off run
====================

The sign-off command ran every check on layout r21 with ``--record`` at 4
threads, in the main checkout, and ended with ``SIGNOFF PASS aswan_cqc: 28
passed`` in 104 minutes, while the gating proofs and the CI trial ran
beside it. The lock check ran in the same run and passed, which is the
28th check against r19's 27. The verdict lines are in
``reports/r21_signoff.log.txt`` and the items of the checks ir, clocks,
slack, coverage, mutants and drc in ``reports/r21_checks.txt``, written by
``scripts/report_excerpt.py``.

The table below compares the run with that of r19.

=============================== ============================== ============================== ==============
Figure                          r19                            r21                            Limit
=============================== ============================== ============================== ==============
Setup slack, func, SS           +14.4 ps (``axi_wready`` to a  +25.0 ps (``axi_awready`` to   0
                                drain beat flag)               ``u_drain.axi_awaddr[23]``)
Hold slack, FF                  +9.9 ps (a scan input)         +7.3 ps (``u_coalesce.p5_cqe`` 0
                                                               to a data macro's input)
Hold slack, SS                  +27.0 ps                       +31.0 ps                       0
Static drop, VDD and VSS        1.64%, 1.68%                   1.65%, 1.68%                   2.4%
Port skew, clk, SS              18.4 ps                        16.9 ps                        50 ps
Clock slew, TT                  32.4 ps                        31.3 ps                        60 ps
DRC                             0 violations                   0 violations                   0
Lines, branches covered         99.3%, 97.6%                   99.3%, 97.6%                   90%
Mutants, all and control        28 of 30, 19 of 20             27 of 30, 18 of 20 (19 of 20   85%, 70%
                                                               with case own_fill)
Power, workload window          82.4 mW                        82.5 mW                        n/a
=============================== ============================== ============================== ==============

The mutant check draws its mutants from the RTL, and the changes of B4 to
B6 changed the draw. It left survivors 7, 28 and 29 over all modules and
91 and 112 in control logic, and proved 11, 96, 108 and 109 equivalent.
Mutants 7, 29 and 91 change the places of record r07's survivors (29 now
at line 729 of the changed ingress). Mutants 28 and 112 are new and are
read below.

Mutant 28 moves the reset of row 2 of the tracker's age matrix
(``wait_older``, ``cqc_order.sv`` lines 849 to 851) onto row 3, so row 2
keeps its value through a reset. Row 2 is read only by the release pick of
entry 2, which ``wait_valid[2]`` masks, and by its own clear path, and the
allocation of entry 2 writes every bit of the row (lines 854 to 858). By
that reading of the RTL and of the mutated netlist, the mutant and the
design hold the same state at every port from the first reset on. No
bench case can catch it. The proof case ``survivor_28`` (record r17,
section 8) compares the tracker with the mutant and gave no answer within
3,600 s.

Mutant 112 forces, for the send port only, the ingress's release of a
missed source by the fill of either miss status register
(``cqc_ingress.sv`` lines 146 to 168): the source skips the decision step
after its rewind and is released by the first fill done. The early retry
misses again on its own busy register, so order, data and counters stay
the same, but ``cpl_tx_ready`` rises for about two cycles while the send
miss still waits for its fill. The interface holds a port's ready low
after its miss until the fill has been written (section 3.2), and no run
checked that. Case own_fill (commit 91d0980, ``miss`` run) misses on the
receive port and then on the send port with a fixed fill latency of 40
cycles, so the receive fill frees the other register first, and fails if
``cpl_tx_ready`` is high while the send CQ's fill is outstanding. The
bench built against the sign-off's mutated netlist, with mutant 112
chosen, fails the ``miss`` run at seed 1 with::

    send port ready for 2 cycles while its miss on CQ 3c waited for the fill

On the design the twelve runs pass on seeds 1 to 16 (192 runs), taking
4.4 s together at seed 1. The sign-off command was then run with ``--only
lock,design,bench,coverage,mutants`` at commit 91d0980 and passed
(``reports/r21b_signoff.log.txt``, ``reports/r21b_checks.txt``):

.. code-block:: text

   all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (3 others proved equivalent)

Mutant 112 is caught by the ``miss`` run, and the coverage is unchanged.

Mutant 29 drops the event term from the ingress's ready goal
(``cqc_ingress.sv`` line 729), which only the unit's clock enable reads.
The gate can then close with both readies high while the event credit
covers fewer than two completions. A probe in the ``berror`` run, built
against the mutated netlist and not kept, showed the one case found: in
the cycle in which a write-error event leaves the tracker, the kept-back
count returns one cycle before the freed entry counts as free, so
``event_credit`` dips by one for that cycle (``cqc_order.sv`` lines 909,
910 and 924). Five cycles later the design drops ``cpl_rx_ready`` for one
cycle and the mutant keeps both readies high. The events, AXI traffic,
CQE data and order were the same, the issue and write bounds held, and no
more completions were taken than the event room covered. The interface
lets a ready be low in any cycle (section 2.1), so no check from the
specification can fail the mutant, and no case was added. The twelve
runs traced every handshake and every cycle with a ready low identically
for the mutant and the design on seeds 1 to 3.

4 Own checks
============

The own checks (``make checks`` against this run's report) passed on the
routed netlist of r21. The table gives their figures against those of
layout r19.

================================= ================ ================ ==============
Figure                            r19              r21              Target
================================= ================ ================ ==============
Full-load power, TT               24.36 mW         24.49 mW         n/a
Partial load, share of full load  31.94%           32.36%           at most 35%
Idle, share of full load          2.46%            2.62%            at most 15%
Flops behind clock gates          99.81%           99.81%           at least 92%
Flops clocked in idle             33               33               about 100
Macros enabled in idle            0                0                0
SLVT share of cells               7.62%            6.89%            at most 35%
Scan chains shifted clean         16 of 16         16 of 16         16
Control outputs unknown           0                0                0
Drop at 1.25 x full load          2.10%            2.10%            3%
Clock insertion, clk, SS          126 to 248 ps    144 to 265 ps    n/a
Utilization after the ECO         56.9%            56.75%           n/a
================================= ================ ================ ==============

The fixes of B4 to B6 keep the ingress and the tracker clocked in a few
more cycles. Idle power rose from 0.60 to 0.64 mW and the partial-load
share by 0.4 points, both well inside their targets.

Beside the sign-off run, on the RTL of 47217c1:

============================= =========================================== ==========
Target                        Result                                      Record
============================= =========================================== ==========
``make gating-proof``         16 of 16 cases as expected, about 50 min    r17, 7.4
``make gating-sim``           48 of 48 runs equal, failing case differs   r20, 6
                              on 44
``make assumption-sim``       48 of 48 runs pass, failing case stops on   r17, 7.4
                              R1
``make bench-slots``          pass at ``SLOTS`` = 16 and 48, and the      r07
                              backpressure run at 16 on seeds 1 to 40
Bench, seeds 1 to 16          192 of 192 runs pass                        this record
CI trial (``.ci/run``)        7 of 7 steps pass at commits 264c1a1 and    this record
                              458e83e (case own_fill), each in a fresh
                              clone with an empty ``HOME``, in 24 to 25
                              min beside other runs
============================= =========================================== ==========

5 Not checked
=============

- The tracker's unit gate is not proved after the fix of B6. Its two
  cases gave no verdict in 3,600 s, and a bounded search found no
  difference within 7 cycles of reset (record r17, section 7.5).
- Mutant 28 is a new survivor, unobservable by a reading of the RTL and
  the netlist (section 3). Its proof case gave no answer in 3,600 s. Mutant 29 shows only as
  ready timing that the interface leaves free, by one probe (section 3).
- The tracker's event credit dips by one for a cycle when a write-error
  event leaves, and the ingress then holds ``cpl_rx_ready`` low for one
  cycle more than the credit needs. This was found by the probe for
  mutant 29 and read in the RTL. It is within the interface and was not
  changed.
- The whole run read the bench of 47217c1. Case own_fill came after it,
  and only lock, design, bench, coverage and mutants ran on it.
- The placement figure of -470 ps was not traced here (section 2). The
  stages after it met timing. Record r22 traces it to the legalizer and
  the channel blockage.
- Layout r21 was built once, in the main checkout. It was not rebuilt in a
  second checkout to compare the results byte for byte, as r16 was.
