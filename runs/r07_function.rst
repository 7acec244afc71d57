===================================================
r07 Bench, coverage and mutants of the trial netlist
===================================================

1 Bench
=======

The twelve runs pass on seeds 1 to 12 (144 of 144) at commit 949634d of the
bench against the RTL of a4b18d5, with all twelve together taking 5 to 7 s
of simulation per seed. The workload prints ``FIGURE
completions_per_kilocycle 1000`` on every seed. Two earlier failures were
bench faults and were corrected there: the hot-CQ check of the miss run ran
on after its traffic had stopped, and the eight-cycle check counted a CQ as
cached at its fill response instead of at its fill operation, which the
interface allows 16 cycles more.

2 Coverage
==========

The sign-off command's coverage check passed at 99.46% of lines (1,673 of
1,682) and 97.84% of branches (724 of 740), against 90% each.

3 Mutants
=========

The mutant check still fails its first bar and passes its second. Two cases
were added to the bench, and the draw of the sign-off configuration now
catches 25 of 30 over all modules, one short of the bar of 26. The table
gives the figures before and after.

==================== =========== =========== ====== =========================
Draw                 Before      After       Bar    Run
==================== =========== =========== ====== =========================
all modules          23 of 30    25 of 30    26     sign-off ``--only mutants``,
                                                    4 threads
control logic        18 of 20    18 of 20    14     same run
all modules, CI      22 of 30    not run     26     CI trial in a fresh clone
==================== =========== =========== ====== =========================

The new cases are these.

================== ============== ===============================================
Case               Run            Checks
================== ============== ===============================================
age_own_counter    ``config``     Sixteen lone CQEs age out and leave their
                                  slots' counters at AGE, then eight reopen
                                  some of those slots. Every slot must drain
                                  two to three ticks after its CQE. Catches 20,
                                  where slot 19 read the counter of slot 23
pressure_spread    ``many_cqs``   Open slots are shaped so that the oldest one
                                  is in the first macro pair and younger ones
                                  sit in both pairs beside a draining slot. At
                                  ``SLOTS`` - 5 open slots only the oldest may
                                  close. Catches 0, which also closed slot 8
================== ============== ===============================================

The pressure case first went in ahead of the 40-CQ traffic of
``many_cqs``. That changed the tracker's entry use under that traffic, and
mutant 24 (an entry index in the tracker's link lookup), which the traffic
had caught, survived. The case now follows the traffic, and 24 is caught
again.

None of the five survivors over all modules was shown to reach a port in a
way that the interface does not also allow from the unchanged design. The
reasons below come from the RTL and are not proofs.

================ ============================ ===============================================
Survivor         Place                        Reason
================ ============================ ===============================================
3                cqc_timer.sv:159             Entry 64 keeps its timed flag after its
                                              expiry is loaded, until the timer operation's
                                              own stop clears it. The search finds it again
                                              only if that operation waited ten or more
                                              cycles for P1, and the second operation then
                                              finds the context disarmed and does nothing
6                cqc_lookup.sv:296            The last way used is read only when a set has
                                              no invalid way, or when all four ways are
                                              recent, and the fills that lead there each
                                              write it first
7                cqc_context.sv:157           Reserved bit 62 of the dynamic half. Fills
                                              must carry it as 0 and no operation sets it,
                                              so the macro never holds a 1 there
29               cqc_ingress.sv:709           Keeps both completion readies high one cycle
                                              longer when a write-error event takes the
                                              event credit while the ingress clock is off.
                                              With ``ev_ready`` low, two completions are
                                              then both taken and one is written 12 cycles
                                              after its handshake. In a trial bench that
                                              was not kept, the unchanged design did the
                                              same (11 cycles) for a pair one or two cycles
                                              earlier, and the bench does not time hits
                                              while events are refused
30               cqc_timer.sv:185             The timer's clock gate enable stuck on. The
                                              expiry search keeps turning while idle, so an
                                              expiry is found at another point of its
                                              16-cycle round, inside the 17 cycles allowed
90 (control)     cqc_coalesce.sv:265          The valid term of the discard stuck on. An idle
                                              P5 keeps the last operation, whose discard
                                              already marked the same slots, and no slot is
                                              allocated without a valid operation
112 (control)    cqc_ingress.sv:148           Not analysed again. Believed unobservable, as
                                              recorded before
================ ============================ ===============================================

Mutants 10 and 28 were proved equivalent in the final run. In an earlier run
of the same draw, 28 was set aside by rule instead, so the count of replaced
mutants can differ between runs. These figures were taken on the RTL of
a4b18d5, before the store gates of the frozen RTL; record r10 gives the
draw on the frozen RTL.

4 Expiry search case
====================

After the draw above, case scan_hold was added at the end of the ``arm``
run. It programs a CQ with a moderation count of 20 and a period of one
tick, sets TICK to 1 and runs five rounds. In each round one CQE drains
completely, then an arm doorbell with CI equal to PI starts the timer, and
the event leaves at once when the timer operation passes. The doorbell
handshakes fall at cycles 2, 7, 12, 1 and 6 modulo 16, so the idle gaps
before them differ. Rounds 1 to 4 must take the same number of cycles from
the doorbell handshake to the event handshake. Round 0 follows other traffic
and is not compared. The property is now stated in the specification
(section 9) and in the interface document (section 5.3): the expiry search
holds its place while the timer unit is not clocked.

The case was run on copies of the RTL with one mutant applied by hand. The
table gives the cycles of rounds 1 to 4 and the verdict of the run.

========================= ================== ==================================
RTL                       Rounds 1 to 4      ``arm`` run
========================= ================== ==================================
unchanged                 23, 23, 23, 23     pass on seeds 1 to 12, and at
                                             ``SLOTS`` 16 and 48
mutant 30                 16, 27, 22, 17     fail on seeds 1 to 12
mutant 3                  20, 20, 20, 20     pass
========================= ================== ==================================

The sign-off command's mutant check, run with ``--only
lock,design,bench,mutants`` and 4 threads on the working tree with this
case, drew the same 30 and 20 mutants and printed these lines.

.. code-block:: text

   all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

The figures before and after the case are given below.

==================== =========== =========== ====== =========================
Draw                 Before      After       Bar    Caught by the case
==================== =========== =========== ====== =========================
all modules          25 of 30    26 of 30    26     30, in ``+test=arm``
control logic        18 of 20    18 of 20    14     none
==================== =========== =========== ====== =========================

The item ``pending/*`` of the same check then failed, because the pending
row of the mutant check no longer covers a failure and must be removed.
Survivors 3, 6, 7 and 29 stand. Mutant 3 keeps a context timed from the
load of its expiry until its timer operation's stop, so the timer unit is
clocked for a few more cycles in every round. That moves the point of the
round by the same amount each time (20 cycles against 23), which the case
cannot tell from the unchanged design. A second request for the same context
needs the first timer operation to wait ten or more cycles for P1, as noted
above. Mutant 6 only matters before the first fill of a set, and that fill
takes an invalid way, which ignores the last way used. Mutant 7 needs a
reserved bit set in a fill, which the interface forbids. Mutant 29 was not
tested, because its one-cycle window lies next to the window in which the
unchanged design was seen to take 11 cycles.
