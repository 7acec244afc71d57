=========================================
r18 Whole sign-off with the mutant 3 case
=========================================

1 Cause
=======

Commit ef4dd5f added case expiry_reload to the ``arm`` run, which catches
mutant 3 (record r07, section 7), and changed the reference model's timer
rules. The bench is read by the function checks of the sign-off command,
so the whole run was made again. The RTL (95de0c6) and the flow (d117fef)
are unchanged, and the flow's stages found their inputs unchanged, so the
run read the layout of record r16.

2 Result
========

The sign-off command ran every check with ``--record`` at 4 threads on the
working tree of commit ef4dd5f and ended with ``SIGNOFF PASS aswan_cqc: 28
passed`` in 66 minutes. Its verdict lines are in
``reports/r18_signoff.log.txt``, and the items of the checks ir, clocks,
slack, coverage, mutants and drc are in ``reports/r18_checks.txt``, written
by ``scripts/report_excerpt.py``. The figures that it writes to
``signoff.csv`` are those of r16, so that file did not change.

The table below compares the two runs. Only the mutant figure moved.

=============================== ==================== ==================== ==============
Figure                          r16                  r18                  Limit
=============================== ==================== ==================== ==============
Setup slack, func, SS           +40.6 ps             +40.6 ps             0
Hold slack, FF                  +1.9 ps              +1.9 ps              0
Static drop, VDD and VSS        1.65%, 1.68%         1.65%, 1.68%         2.4%
Port skew, clk, SS              23.3 ps              23.3 ps              50 ps
Clock slew, TT                  34.2 ps              34.2 ps              60 ps
DRC                             0 violations         0 violations         0
Lines, branches covered         99.3%, 97.6%         99.3%, 97.6%         90%
Mutants, all                    27 of 30             28 of 30             85%
Mutants, control                19 of 20             19 of 20             70%
Gate simulation                 24 of 24             24 of 24             all
=============================== ==================== ==================== ==============

The mutant check drew the same mutants as in r16 and printed these lines.

.. code-block:: text

   all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (3 others proved equivalent)

Survivors 7 and 29 over all modules and 91 in control logic stand, with
the reasons of record r07, sections 5 and 6.

The own checks (``make checks`` against this run's report) then passed on
the same routed netlist with the figures of r16: partial load 31.83% and
idle 2.47% of full load (7.86 and 0.61 of 24.69 mW), 99.81% of flops behind
gates, 33 flops clocked in idle, 4.48% SLVT, 16 of 16 chains shifted clean,
no control output unknown after reset, and 2.10% of drop at 1.25 times
full load.

3 Not checked
=============

The bench runs at other ``SLOTS`` values are not part of the sign-off run.
``make bench-slots`` passed with the new case at commit ef4dd5f: the twelve
runs at 16 and 48, and the backpressure run at 16 on seeds 1 to 40. The
twelve runs at ``SLOTS`` = 32 passed on seeds 1 to 16 outside the command.

4 Function checks after commit 870ef94
======================================

Commit 870ef94 made the ``arm`` run fail when case expiry_reload never
reaches its window, after this run. The sign-off command's function checks
(``--only bench,gatesim,coverage,mutants``, 4 threads) then ran on that
bench and passed: bench 16 of 16, gate simulation 24 of 24, coverage 3 of
3, and mutants with 28 of 30 and 19 of 20 caught and the same survivors, in
19 minutes. That run is no sign-off. ``.ci/run`` in a fresh clone at the
same commit, with an empty ``HOME`` and no other folder beside it, passed
all 7 steps in 15 minutes.

