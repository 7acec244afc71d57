=====================================================
r29 PI records behind the drain, and checks in scan
=====================================================

1 Cause of the lost completion
==============================

With 16 CQs whose lines fill in step, both ports offering every cycle and a
B latency near the round of 128 cycles, the block lost about one completion
in 1,665 cycles (999 in some 1,000-cycle windows). A per-cycle trace of the
slot credit and the drain (a scratch probe of the bench, not in the tree)
at line offset 5 and B latency 128 showed the PI records of the previous
round falling due just as its lines closed again. Records had priority at
AW, so after the first burst of the round eight records took AW in a row
while closed slots queued (``closed_q``), and the drain freed no slot from
cycle 2849 to 2863 while 16 new lines opened:

.. code-block:: text

    P 2841 free=16 infl=0 wait=1 rdy=11 closed_q=3 addr=0 jobs=1 aw=1R sent=0
    P 2848 free=16 infl=4 wait=2 rdy=00 closed_q=6 addr=4 jobs=3 aw=0R sent=0
    P 2854 free=11 infl=4 wait=2 rdy=00 closed_q=8 addr=4 jobs=3 aw=1R sent=0
    P 2859 free=6  infl=4 wait=1 rdy=10 closed_q=7 addr=1 jobs=4 aw=1- sent=0
    P 2863 free=2  infl=1 wait=1 rdy=10 closed_q=5 addr=2 jobs=4 aw=1- sent=1

With 6 free slots and four completions in P2 to P5 that each open a line,
the readies could take only one completion, and the waiting entry of the
queue was lost. At B latencies below about 120 the records fall due before
the lines close and nothing is lost.

2 Mend, layouts r28 and r29
===========================

Commit 58332c3: at AW the data bursts go first, and once a PI record has
waited 32 cycles the records go first until none waits. The wait count is
on the drain's unit clock, which stays on until the count clears. Layout
r28 was built from this RTL. Its ECO put a hold buffer on the fanout of
``cpl_rx_cqn[10]`` and ended at -2.4 ps at sign-off (``signoff run --only
slack``); with the ECO's repairs keeping 10 ps of setup in hand (commit
f8260ea) the whole sign-off run of r28 ended ``SIGNOFF PASS aswan_cqc: 28
passed``, setup +4.3 ps, but the own power check failed: 35.28% of full
load at one completion per 8 cycles, against 35% (34.56% on layout r26).

``make rate-sweep`` then failed at 16 slots: with 8 CQs in step at line
offset 7 and B latency 65 to 80 a PI record reached AW 81 cycles after the
B that made it due, past the 80 cycles of interface 9. Commit d85474c
shortens the hold to 24 cycles; a scratch build of that RTL kept the bound
in the whole 16-slot sweep and still took 1,000 per 1,000 cycles with 16
CQs in step at every offset and latency. Layout r29 is built from it, and
its sign-off run is recorded in ``r29_signoff.rst``.

3 Before and after
==================

Sweeps of the scratch probe (seed 1, B latency 1 to 128, line offsets 0 to
7, TICK and AGE at reset values, windows after 3,400 cycles) before and
after the mend with the 32-cycle hold, and the new cases of ``many_cqs``:

=============================== ===================== =====================
Case                            RTL 4bbc154 (before)  RTL 58332c3 (after)
=============================== ===================== =====================
16 in step, latencies short     1 to 3 of 128 per     0 of 1,024
                                offset
16 in step, lowest window       984                   1,000
17 in step, latencies short     85 to 111 of 128 per  55 to 84 of 128 per
                                offset                offset
17 in step, lowest window       972                   987
18 in step, lowest window       not run               923
24 at random offsets            1,000                 1,000
``many_cqs`` new cases          5 of 8 fail           8 of 8 pass
=============================== ===================== =====================

The figures of the documents come from ``make rate-sweep`` on the RTL of
layout r29 (section 5). Interface 5.5 stated full rate for up to 17 CQs in
step. That count is not met before or after the mend, so interface 5.5,
specification 6.2, 7 and 17 now state 16 and give the floors of 17, 18 and
26 CQs.

Two further causes of slow draining at 17 CQs were seen in the traces and
tried in scratch builds, and are not in the design: new lines allocated in
the macro pair that the drain reads, which halves the drain's beat rate
while the lines of a round open, and a slot freed only at the W handshake
of its last beat rather than when that beat is loaded. With both, 17 CQs in
step still took 993 to 997 at some latencies (B latency 46 to 80).

4 Checks in scan shift
======================

In test mode the core reset follows ``rst_n`` through the bypass, so the
RTL checks ran at every edge of scan shift on shifted state. Commit 71500ee
turns every check off while ``test_mode`` is 1; ``core_reset`` now shifts
random scan data eight times in mid-traffic at 100 MHz and restarts through
both resets (commit 9b3395a). On the RTL of 6a56c6c the run stops at seeds
1 to 4 on the tracker's check "B response on a stream with no write
issued" (117 of 256 episodes in a longer trial; the top-level join check
fired in 4 of 160); on 71500ee it passes at seeds 1 to 12.

The simulator also showed the join check firing at the first clock edge of
every run, while the core reset was still unknown, and ``make bench-sim``
passed such a run because it read only the last line. The check now waits
for a known reset (commit b41c06f), and ``bench-sim`` also needs the
simulator's exit status (commit 4bbc154), seen to fail on the RTL of
9b3395a.

5 Rate sweep on the RTL of layout r29
====================================

``make rate-sweep RATE_JOBS=4`` on the bench built at commit 910e4d9 (RTL
d85474c) wrote ``r29_rate_sweep.txt`` in this folder (generated by
``scripts/rate_sweep.py``, kept as written). Seed 1, B latency 1 to 128,
five 1,000-cycle windows after 3,000 cycles, TICK and AGE at reset values:

=========================== ============================================
Case                        Completions per 1,000 cycles
=========================== ============================================
32 slots, 16 CQs in step    1,000 at every offset and B latency
32 slots, 17 CQs in step    986 to 1,000; 56 to 88 latencies short per
                            offset
32 slots, 18 CQs in step    916 to 953
32 slots, 26 CQs in step    662 to 808
32 slots, 24 at random      1,000
32 slots, 26 at random      948 to 1,000 (13 latencies short)
48 slots, 26 CQs in step    1,000 at every offset and B latency
48 slots, 40 at random      915 to 1,000 (12 latencies short)
16 slots, 8 CQs in step     860 to 870 at offsets 0 to 6, 770 to 870 at
                            offset 7
=========================== ============================================

A run of 40 CQs at random offsets at 48 slots over B latency 97 to 128
(the same bench, ``+sweep_cqs=40 +sweep_offset=-1``) held 1,000 in every
window up to B latency 116; at 117 it took 995 and at 128 at least 915.
The 32-slot figures with the 32-cycle hold of layout r28 differ by a few
completions (17 in step at least 981, 18 at least 923, 26 at least 679).

The throughput with events on 10% of completions (interface 9) was
measured again on this RTL by the workload run: 782, 788 and 784
completions per 1,000 cycles at seeds 1, 2 and 3, the same as with the
32-cycle hold.

6 The backpressure run and the doorbell window
==============================================

``make bench`` on the same RTL failed ``backpressure`` at seed 1 (seeds 2
to 8 passed): the evict of CQ 4c7 at cycle 3380 held CI 16, while the
doorbell with CI 2a had been taken 78 cycles before, past the bench's
72-cycle issue window. A trace (``+trace``) showed the doorbell queue
stalled behind fills from cycle 3185. A doorbell of CQ 487 taken at 3251,
while 487 was cached, was still queued when 487 was evicted at 3302, so it
missed and held the doorbell of 4c7 until its fill returned at 3369; 4c7
was evicted at 3380 before its doorbell issued, and the refilled context
later held CI 2a. Interface 5.8 allows this order, so the RTL was not
changed. The bench tracked a doorbell's miss only when its CQ was not
cached at the handshake; commit bffe5c8 adds a doorbell blocker at each
evict of a CQ with a doorbell in the issue window. ``backpressure`` then
passed at seeds 1 to 12, and the twelve runs of ``make bench`` passed.

Before that commit ``make bench-slots`` also failed at 16 slots,
``backpressure`` seed 20 (an event offered 56 cycles after its handshake,
bound 48); a doorbell's event is timed only while no doorbell blocker
stands. After it, ``make bench-slots`` passed: the twelve runs at 16 and
at 48 slots, and ``backpressure`` at 16 slots on seeds 1 to 40. That seed
20 was the same order was not traced.

7 Not checked
=============

* The rate sweeps use seed 1 only; other seeds were run for 16 CQs in step
  at seeds 2 and 3 in the scratch probe.
* The scan case runs at RTL and, in sign-off, on the netlists; with the
  chains stitched in layout only the netlists shift through real chains.
