====================================================
r07 Bench, coverage and mutants of the trial netlist
====================================================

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

5 Survivors on the RTL of a0be8d5
=================================

The mutant check of the sign-off configuration on the RTL of a0be8d5 left
five survivors, 3, 6, 7 and 29 over all modules and 91 in control logic.
Case recent_pair was added to the ``miss`` run for mutant 6. It fills ways 0
to 2 of set 6, hits a lone CQ in way 0 of set 7, and then fills way 3 of set
6. That fill must keep only ways 3 and 2 marked, so the next miss in the set
evicts way 0. Mutant 6 copies into the last way of set 6 the way of every
hit or fill in another set, never its own, so it keeps way 0 marked and
evicts way 1.

The outcome for each survivor is given below. The reasons come from the RTL
and are not proofs.

========= ==================== ==============================================
Survivor  Place                Outcome
========= ==================== ==============================================
6         cqc_lookup.sv:308    Caught by recent_pair in ``+test=miss``, which
                               reports that the miss of CQ 106 did not evict
                               way 0 (CQ 6)
3         cqc_timer.sv:159     Entry 64 stays marked from the load of its
                               expiry until the stop of its timer operation,
                               six cycles after that operation issues. A miss
                               in set 0 whose victim choice falls in those
                               cycles still avoids way 1. The ports cannot
                               tell this from the other order of the miss and
                               the expiry, which the interface leaves free. A
                               second request needs the first timer operation
                               to wait 12 to 15 cycles after its load, and it
                               fires an early event only if an arm doorbell
                               and a CQE of the CQ issue in the four cycles
                               between the two. That stimulus is legal but
                               was not built, because the load cycle shows at
                               no port
7         cqc_context.sv:157   Reserved bit 62 of the dynamic half. Every
                               entry that an operation reads was written by a
                               fill or is replaced by forwarding. Fills must
                               carry the reserved bits as 0 and no operation
                               sets them
29        cqc_ingress.sv:716   Keeps both completion readies high while a
                               write-error event holds event credit and the
                               ingress clock is off. The RTL of a0be8d5
                               broke the hit bound in the cycles just
                               before (section 6, finding B2), so no case
                               was added for the mutant itself
91        cqc_coalesce.sv:266  An idle P5 keeps its last operation, an error
                               operation, whose discard marked the same slots
                               while it was valid. A slot is allocated only
                               by a valid CQE in P5, which replaces that
                               operation, so the stale discard marks nothing
                               new
========= ==================== ==============================================

The sign-off command's mutant check, run with ``--only mutants`` and 4
threads on the working tree with this case, drew the same 30 and 20 mutants
and printed these lines.

.. code-block:: text

   all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (3 others proved equivalent)

On the RTL of a0be8d5 with this case, the twelve runs passed on seeds 1 to
6 and took 2.1 s together on seed 1.

6 Hit bound at a write error
============================

A probe for mutant 29, not kept in the bench, held twelve completion events
on PI records with a B latency of 3,000 cycles, so the event credit stood at
2 and both completion readies were high with the ingress clock off. A data
burst of another CQ was then answered with an error response, and both ports
offered a hit in the same cycle, from one cycle before that B handshake to
four after it. ``ev_ready`` stayed high throughout. With both hits taken in
the cycle of the B handshake (cycle 1,882), the send CQE of CQ 7bd was
written in cycle 9, counting its handshake as 1, and the receive CQE in
cycle 6. The send completion waited three cycles for issue, against the two
cycles of the specification (sections 5.2, 5.3 and 5.6) and the 6 to 8
cycles of the interface (section 9). The bench's own hit check failed on it.

The table gives the cycle in which each CQE was written, by the cycle of the
pair's handshake relative to the B handshake. From three cycles after it,
the ports took the pair in two different cycles.

=============== =================== ======================
Handshake       Send CQE written    Receive CQE written
=============== =================== ======================
-1              7                   6
0               9                   6
1               8                   6
2               7                   6
=============== =================== ======================

With ``ev_ready`` held low instead, so that the write-error event cannot
leave, pairs taken in the cycle of the B handshake and the two after it
were written in cycle 12. The interface excludes that case from the hit
figures, because ``ev_ready`` was low.

This is finding B2 of the design review (section 5 there), fixed in
``cqc_order`` at commit 95de0c6. Case error_credit in the ``berror`` run
builds the situation three times, with the pair taken one cycle before, in
and one cycle after the error B handshake, and checks that each pair was
taken in the intended cycle. On the RTL of a0be8d5 the send CQE of the pair
taken in the handshake cycle is written in cycle 9, so the run ends BENCH
FAIL on seeds 1 to 6 and the other eleven runs pass. With the fix, the three
pairs are written in cycles 7, 7 and 8, and the twelve runs pass on seeds 1
to 6. The twelve runs then take 3.2 s together on seed 1.

A first version of the case put its twelve waiting CQs in sets 0 to 11. On
seed 3 it evicted a CQ of the later traffic whose CQEs are dropped after a
write error, and the bench then timed a receive CQE that waited behind that
CQ's refill as a hit (64 cycles). The bench adds dropped CQEs to none of
its lists of CQEs not yet buffered, so the eviction did not hold the
receive port's timing. The case now uses sets 17 to 19, which no other case
uses.

The same gap then failed ``berror`` on seed 9 with the case as committed (a
receive CQE written 82 cycles after its handshake, behind the refill of a
CQ in error). The bench now keeps each dropped CQE that was taken as a hit
as not yet issued until a younger CQE of its port reaches the buffer, and
an evict or fill of its CQ then holds the port's timing as for a written
CQE. A dropped CQE still issues in order and, once its CQ is evicted,
misses and waits for the refill with every younger operation of its port,
which the interface excludes from the hit figures. The rule is
conservative: over seeds 1 to 12, ``berror`` times 4,621 hits instead of
4,733, and every other run times as many as before. With this change the
twelve runs pass on seeds 1 to 12 (also the moved case on seed 3), the
``berror`` run still fails on the ``cqc_order`` of a0be8d5 on seeds 1 to
12, and the workload run's log is unchanged.

After the fix of B2 the whole sign-off run of record r16 drew the same
mutants and left survivors 3, 7 and 29 over all modules and 91 in control
logic (27 of 30 and 19 of 20 caught). For mutant 29 the reason now reads
from the RTL as follows; it is not a proof and no case was run for it.
While the ingress unit is clocked, its readies follow the credits each
cycle, and the mutated ``ready_goal`` then only keeps the unit clocked
when the credits are short. The mutant changes a port only if the event
credit falls while the unit sleeps with both readies high. Every event that
enters the wait table comes from an operation that the issue credit
already counts, except a write-error event, and since the fix that event
takes the entry kept back for it without lowering the credit. So the
credit can no longer fall while the unit sleeps, and the mutant costs only
clock power.

7 Timer expiry loaded twice
===========================

Case expiry_reload was added at the end of the ``arm`` run for survivor 3.
The mutant is drawn for entry 64 (way 1 of set 0) alone. Loading its expiry
into the request register no longer clears its timed mark, which then stays
until the stop of its timer operation is applied, six cycles after that
operation issues. If the operation issues 12 to 15 cycles after the load,
the search comes back to the entry's group before the stop and loads the
same expiry again. The second operation fires an event only if the CQ is armed with CQEs
pending once more when it reaches P4.

The case sets TICK to 200 and AGE to 3. The target CQ takes way 1 of set 0,
behind a filler in way 0, and a probe CQ takes way 0 of set 48, the group of
the search just before the target's. Both have a moderation count of 20 and a
period of two ticks, and their timers start in the same cycle. The probe's
expiry is found first and holds the request register for one cycle, so the
target's is found 17 cycles later. The probe's timer event closes its slot,
and the data burst of that slot leaves 14 cycles after the probe's load,
which marks the point at the ports. Eleven events of a holder CQ in set 33
wait for a PI record that the bench holds back, and the probe's event waits
for its own record. The event credit then stays one short of what a timer
operation needs while both completion readies are high. The held record is
released 8 cycles after the probe's burst, so the target's timer operation
issues 12 cycles after its load, in the cycle in which a CQE of the target
is taken. An arm doorbell with CI equal to the new PI is taken three cycles
later. Because a completion issues within two cycles of its handshake, the
doorbell issues after the CQE in every order that the interface allows, and
the case runs four such rounds.

The reference model was changed in two places. An arm doorbell on a CQ that
is already armed no longer restarts the model's timer, because the interface
(section 5.3) loads the counter only when the CQ becomes armed with CQEs
pending, and the RTL keeps it running. When the model takes a timer event,
it also replays the operations handshaked in the issue window before it as
if they had issued after the timer operation. Where that leaves the CQ armed
with CQEs pending, one more completion event is allowed, no earlier than the
replayed arm or CQE plus (mod_period - 1) * TICK. An earlier one fails. On
the unchanged design the doorbell starts a second timer and its event leaves
one to two ticks later.

The outcome for mutant 3 is given below. A round is on aim when the target's
data burst leaves 28 cycles after the probe's.

======================== ====================== ===========================
RTL                      ``arm`` run            Rounds
======================== ====================== ===========================
unchanged                pass on seeds 1 to 12  45 of 48 on aim
mutant 3                 fail on seeds 1 to 12  4 of 4 on aim and caught,
                                                on seed 1
======================== ====================== ===========================

In the three rounds that missed, the search stood at the target's group at
the tick, so the target's expiry was found first. The mutant run of the
sign-off command printed these lines for mutant 3 on seed 1.

.. code-block:: text

   expiry_reload round 0: target data burst 28 cycles after the probe's (28 aimed)
   ERROR cycle 9743: timer event of CQ c0 left 99 cycles before the lower bound of its re-armed timer
   BENCH FAIL timer event of CQ c0 left 99 cycles before the lower bound of its re-armed timer (4 errors)

The second operation issued after the doorbell, and its event left 30 cycles
after the first, where the model allowed it only from 200 cycles after the
doorbell's handshake. The sign-off command's mutant check, run with ``--only
mutants`` and 4 threads on the working tree with this case, drew the same 30
and 20 mutants as before and printed these lines.

.. code-block:: text

   all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (3 others proved equivalent)

The figures before and after the case are given below.

==================== =========== =========== ====== =========================
Draw                 Before      After       Bar    Caught by the case
==================== =========== =========== ====== =========================
all modules          27 of 30    28 of 30    26     3, in ``+test=arm``
control logic        19 of 20    19 of 20    14     none
==================== =========== =========== ====== =========================

Survivors 7, 29 and 91 stand. The twelve runs pass on seeds 1 to 12 (144 of
144), the workload run still prints ``FIGURE completions_per_kilocycle
1000``, and the twelve runs take 3.0 s together on seed 1.

The aim rests on latencies read from the RTL, the 14 cycles from a load to
the probe's burst and the path from the answered record to the event credit,
which do not show at the ports. The case prints the distance between the two
bursts, and the ``arm`` run fails when none of its four rounds is on aim.
That check was seen to fail once: with the held record answered 20 cycles
after the probe's burst instead of 8, the bursts left 36 to 40 cycles apart
and the run ended ``BENCH FAIL expiry_reload: no round reached its window``
on seed 1. Over seeds 1 to 16 each run had three or four rounds on aim. The
distance shows only when the target's first timer operation issued. The
CQE and the doorbell are offered at fixed cycles after the probe's burst,
and no port shows whether the second load fell between them. Only entry 64 and a
second load 16 cycles after the first are tried. An operation that waits 28
to 31 cycles would give a second load after 32 cycles, which no case builds.
The replay in the model covers CQEs, doorbells, timers and evicts but not
dropped CQEs or the overflow and error states, and the PI of an event allowed
by the replay is not compared with the PI records. The case was not run on
the netlists, since gate simulation was not run.
