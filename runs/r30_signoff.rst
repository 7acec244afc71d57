===========================
r30 layout and sign-off run
===========================

1 Cause and mend
================

On layout r29 the own power check failed at partial load: 9.176 of 25.81 mW,
35.55% of full load against the limit of 35% (``r29_signoff.rst``, section
4). The tracker's activity held its unit gate open while any stream was
valid, any event waited or the back end was not idle. At one completion per
eight cycles writes are outstanding in every cycle, so the unit was clocked
in every cycle of the window, and its clock subtree and its stream and queue
registers without a gate of their own drew about 2 mW at both loads.

RTL 9192775 names the cycles in which one of the tracker's registers can
change instead: input events, a B in the ring, a record taken or popped, a
stream that can free, an error request raised or taken, an event that
leaves, a waiting event that moves, readies or drops on map or stream
state, the pulses of the cycle before, and a change of the idle status.
Outstanding writes alone keep the clock stopped, and the cycle after the
last of these stays open, as the fix of finding B6 requires. The unit
enables of the other units were read: they name work in flight (pipeline
stages, ingress buffers, slots closing, drain rings), and their duties are
unchanged (section 5).

2 Layout
========

Layout r30 is built by ``make eco`` into an empty build folder on 8 threads
from RTL 9192775 with the flow of commit b127436, whose ECO repairs hold to
8 ps in place of 5 ps. A first build with 5 ps read +6.2 ps at FF after its
ECO and +4.4 ps at the sign-off command's slack check (``signoff run
--only slack,electrical``, on ``cpl_rx_cqe[160]``); the stages before the ECO
gave the same figures in both builds.

================== ============ ============ ================= ========
Stage              Setup, SS    Hold, FF     Cells             Util. %
================== ============ ============ ================= ========
Detailed placement -58.2 ps     n/a          82,129            57.3
Clock tree         -0.5 ps      +9.4 ps      86,395            58.7
Global route       +3.5 ps      +10.0 ps     87,921 (8 edges   59.1
                                             over after
                                             adjustment)
Detailed route     +19.2 ps     +6.3 ps      87,921, 0 router  59.1
                                             violations
ECO                +18.8 ps     +10.0 ps     89,395, 3,293     59.4
                                             nets routed again
================== ============ ============ ================= ========

The placed slack misses the guide of -50 ps by 8 ps; the clock tree stage
repairs it. The pictures are ``pictures/r30_routed.png`` and
``pictures/r30_congestion.png``.

3 Sign-off run
==============

``make signoff SIGNOFF_JOBS=6`` at commit 07a1669, on the build of section
2, ended::

   SIGNOFF PASS aswan_cqc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 35 source files that the report lists as inputs are unchanged at
commit a68bba1, the commit that the README names.

=================================== =======================================
Figure (report of the run)          Value
=================================== =======================================
Worst setup slack                   +18.28 ps (``func``, SS, ``axi_bvalid``
                                    to ``u_gate_order.u_icg/ENA``); TT
                                    +132.3, FF +173.4; ``scan_shift`` SS
                                    +309.0
Worst hold slack                    +7.70 ps (FF, both modes,
                                    ``cpl_rx_cqe[74]``); SS +28.4, TT +16.3
Clock skew / slew (TT)              30.4 ps / 33.1 ps
Port skew, SS                       17.4 ps (``clk``), 3.0 ps (``pclk``)
Mean clock arrival, ``clk``         266.7 ps SS, 198.1 ps TT, 160.4 ps FF
Mean clock arrival, ``pclk``        93.2 ps SS, 68.4 ps TT, 54.3 ps FF
Static IR drop, worst rail          2.036% (14.25 mV, VSS at ``u_tag0``)
DRC, router violations              0, 0
Placed cells, utilization           89,395, 59.4%
Power of the workload (sign-off)    85.09 mW
Coverage, lines / branches          99.47% / 97.91%
Mutants, all / control              26 of 30 / 14 of 20
Bench runs on the RTL               43.6 s in all (guide 40 s)
=================================== =======================================

The survivors of all modules are 0, 1, 8 and 30, as in run r29. In control
logic 91 and 92 survive as before, and four of the new draw's mutants in
the tracker's activity survive: 100 (``~stream_in_flight[s]`` stuck at 1 in
the stream release term), 103 (``stream_error_done[31]`` stuck at 1 there),
106 (``stream_held[s] == 0`` inverted there) and 107 (``entries_free ==
OUTSTANDING`` stuck at 1 in the next idle status). Mutants 100 and 107
change nothing where the invariants of the tracker's gate proof hold (a
record in flight is a held write, and with no valid stream every entry is
free); that proof holds at 4 streams and 8 entries only. Mutants 103 and
106 change the cycles in which the unit is clocked and were not proved to
keep the function. A clock enable shows at no port, so the sign-off bench
does not see them. Mutant 106 opens the gate while streams hold writes, and
``make bench-gate-duty-fails`` shows the duty check failing on it (section
5). The run recorded its figures in ``signoff.csv``.

4 Own checks on the report
==========================

``make checks`` after the run (the last step of ``make signoff``):

======== ======= ==============================================================
Check    Result  Figures
======== ======= ==============================================================
scan     pass    16 chains clean: 14 of 1,153 flops, one of 1,146, pclk 68
xprop    pass    0 unknown outputs after reset, RTL and routed netlist
power    pass    idle 0.7205 mW, 2.86% of full load (at most 15%); partial
                 7.549 mW, 29.97% of full load 25.19 mW (at most 35%)
gating   pass    99.81% of flops gated (17,327 of 17,360), 33 clocked in idle,
                 SLVT 10.16% (9,082 of 89,395)
ir       pass    2.036% at full load, 2.545% at 1.25 times (at most 3%)
======== ======= ==============================================================

The power check failed on layout r29 and passes on r30. Its figures by
cell class, at TT:

=================== ========== ========== ========== ==========
Class               r29 part.  r30 part.  r29 full   r30 full
=================== ========== ========== ========== ==========
Clock tree          4.897 mW   3.996 mW   10.11 mW   9.464 mW
Registers           2.975 mW   2.255 mW   9.147 mW   9.072 mW
Logic               1.114 mW   1.132 mW   6.367 mW   6.492 mW
Leakage             0.190 mW   0.166 mW   0.185 mW   0.161 mW
Total               9.176 mW   7.549 mW   25.81 mW   25.19 mW
=================== ========== ========== ========== ==========

5 Other runs on this RTL
========================

* ``make bench-gate-duty`` (partial run, seed 1): the tracker's unit-gate
  enable is high in 3,187 of 7,600 cycles (41.9%), at most half being the
  check's limit; 2,049, 3,085 and 2,418 at seeds 2 to 4. On the RTL of
  layout r29 (commit 220282c) it is high in 7,600 of 7,600 and the check
  fails. The other gates read the same on both RTLs: ingress 75.5%,
  pipeline 87.8%, coalescer 55.3%, drain 44.7%, timer 25.5%, fill 12.8%,
  registers 12.6%, events 0.3%, APB 0%.
* ``make bench-gate-duty-fails``: with mutant 106 the tracker's enable is
  high in 6,535 of 7,600 cycles (86.0%) and the check fails, as it must.
* ``make bench`` and ``make bench-slots``: every run passes, and
  ``backpressure`` at 16 slots on seeds 1 to 40; ``core_reset`` at seeds 1
  to 12 and ``miss`` at seeds 1 to 8 pass. The workload run at seeds 1 to 3
  gives 1,000 completions per 1,000 cycles, and 782, 788 and 784 with
  events on 10% of completions.
* ``make gating-proof PROOF_JOBS=3``: all 26 cases end as expected
  (``order_invariants_hold_small`` proved by 2-induction in 192 s with the
  invariants as they were, ``bad_order_invariants_hold_small`` a
  counterexample of 2 frames, ``store_order`` equivalent in 1,648 s,
  ``front_ingress`` in 1,531 s).
* ``make gating-sim BENCH_CHECK_SIM=verilator GATING_SIM_JOBS=3``:
  ``gating-sim PASS``, gated and open equal on 48 of 48 runs, the failing
  case differs on 44 of 48. Its B6 probe reversed the diff of commit
  47217c1, which no longer applies, and stopped the comparison before any
  run; commit 2b6e43d makes the probe drop ``busy_last`` as the proofs' B6
  case does, and it differs on 13 of 48 runs (information only).
* ``make assumption-sim BENCH_CHECK_SIM=verilator``: ``ASSUMPTION SIM
  PASS``, 48 of 48 runs, 4 of 4 failing cases stop on their assertion. In
  the simulator (the default) every run ended ``BENCH PASS`` but was
  judged failed, because the simulator's last line was its count of
  further warnings of one kind; the comparison takes the last line of the
  log as the verdict (``tools/README.rst``, section 1.1).
* ``make rate-sweep`` (``r30_rate_sweep.txt``): the in-step figures equal
  those of r29 (16 CQs in step at 32 slots and 26 at 48 slots 1,000 at
  every line offset and B latency 1 to 128; 17 at least 986, 18 at least
  916). At random offsets, over 1,280 draws each: 16 CQs 1,000 in every
  draw, 24 in all but 2 (970 the lowest), 26 in all but 134 (910), and 40
  at 48 slots in 1,164 (901).
* ``make margins`` and ``make model-record`` (``r30_margins.txt``,
  ``r30_timing_model.txt``): both pass; no port of the timing models reads
  more than 2 ps kinder than the block at SS, TT or FF.

* A trial of ``.ci/run`` in a fresh clone of commit 2b6e43d with a bare
  environment and an empty home folder passed all 8 steps in 22 minutes,
  with the margin and timing-model records running beside it.

6 Not run
=========

No release run was made of layout r30. The per-subtree
reading of section 4 of ``r29_signoff.rst`` was not repeated.
