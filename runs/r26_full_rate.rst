===============================================
r26 Full rate with the lines of CQs in step
===============================================

1 Cause
=======

Fault 3 after release 1.0: with the lines of 16 active CQs filling in
step, the block took 895 to 902 completions per 1,000 cycles
(``r24_full_rate.rst``). A per-cycle trace of the issue credit and the
drain (temporary ``$display`` lines, not in the tree) showed two causes.

* The drain freed a slot only every eight to nine cycles. A beat needs both
  macros of its pair, and in a round of lines in step every CQE goes to the
  same line offset, so every write of the round went to the same macro of a
  pair. A half of a beat in that macro waited up to eight cycles for a free
  read cycle. The 16 lines of a round took 136 cycles or more to drain,
  longer than the 128 cycles of a round, so free slots fell to 0.
* The issue credit counted every completion in P1 to P5, every waiting
  completion and every handshake of the cycle as a new slot, although at
  the peak they all joined open slots.

With the credit made exact alone (the second attempt of ``r24_full_rate.rst``
plus the handshakes judged at the ports), 16 CQs in step took 932 to 965 per
1,000 cycles, and the trace showed ``free_slots`` at 0 at the end of each
round:

.. code-block:: text

    TR 23297000 free=5 infl=4 wait=1 wjoin=0 push=1 pnew=1 other=0 rdy=00
    TR 23301000 free=2 infl=2 wait=0 wjoin=0 push=0 pnew=0 other=0 rdy=00
    TR 23305000 free=0 infl=0 wait=0 wjoin=0 push=0 pnew=0 other=0 rdy=00

and the drain waiting on one macro while the writes of the round hit it:

.. code-block:: text

    DR 22704000 need=2 done=0 have=0 whit=1000 pair=1 w=01
    DR 22705000 need=2 done=0 have=0 whit=1000 pair=1 w=01
    DR 22708000 need=2 done=0 have=0 whit=1000 pair=1 w=01
    DR 22709000 need=2 done=2 have=0 whit=0001 pair=1 w=01

2 Mend
======

Commit 50f878b changes the coalescer, the drain, the ingress and the top
level.

* Drain mapping: an odd slot keeps its even CQEs in the odd macro of its
  pair, so the writes of a round alternate between the two macros and no
  half of a beat waits more than a cycle.
* Pair choice: a new slot goes to the pair with the fewest closed slots
  still to drain, then the fewest open slots, so writes keep off the pair
  that the drain reads.
* Issue credit: the coalescer matches the CQ numbers of the two oldest
  waiting completions of each queue, and of the handshakes of the cycle,
  against the open slots. A completion whose CQ has an open slot, with no
  operation of its CQ and no timer operation in P2 to P5, joins that slot,
  counts no slot and issues without one. Age and pressure closes spare the
  slots so counted. While an operation of another source is pending, the
  readies count every completion as a new slot, and a newly pending
  operation waits one cycle while completions wait, so that no join that
  the readies counted can end unseen.

The contribution of each part was measured on the rate case of 16 CQs in
step (first windows, B latency 1 / 8 / 32 / 128):

================================================ ===========================
RTL                                              Completions per 1,000
================================================ ===========================
Release 1.0 and r25                              895 / 895 / 895 / 900
Exact credit                                     932 / 936 / 946 / 965
Exact credit and pair choice                     942 / 919 / 951 / 947
Exact credit and drain mapping, old pair choice  1000 / 1000 / 1000 / 999
All three (commit 50f878b)                       1000 / 1000 / 1000 / 1000
================================================ ===========================

The builds of the middle rows were steps of the work and did not yet hold
back a newly pending operation of another source.

The check in the top level stops a simulation when a completion that the
credit counted as joining takes a new slot. It was seen to stop a run of a
build in which the coalescer reported every waiting completion as having an
open slot (not in the tree)::

    [2119000] %Error: aswan_cqc.sv:899: Assertion failed in aswan_cqc_tb.dut: completion counted as joining an open slot took a new slot
    %Error: rtl/aswan_cqc.sv:899: Verilog $stop

3 Bench
=======

``many_cqs`` (commit fc1b4c8) requires 1,000 completions in every window for
16 CQs in step at B latency 1 to 128 and line offsets 0, 3 and 5, for 17 in
step, and for 24 at random offsets, and shows 18 in step and 26. Commands::

    make build/tb/verilator/Vaswan_cqc_tb
    build/tb/verilator/Vaswan_cqc_tb +test=many_cqs +seed=N +period_ns=1

The windows, seeds 1 to 4 (the same at each seed unless a range is given):

======================================= ===================== ======================
Case (windows per 1,000)                Release 1.0           Commit fc1b4c8
======================================= ===================== ======================
16 CQs, offset 0, B 1 / 8 / 32          895                   1000
16 CQs, offset 0, B 128                 900 to 902            1000
16 CQs, offset 5, B 64                  895                   1000
16 CQs, offset 3, B 1                   not run               1000
16 CQs, random, B 128                   1000                  1000
17 CQs, offset 0, B 128                 not run               1000
18 CQs, offset 0, B 128                 not run               934 to 938
24 CQs, random, B 32 and 128            not run               1000
26 CQs, offset 0, B 128                 644 to 696            744 to 801
26 CQs, random, B 128                   870 to 880            1000 (989 to 1000 at
                                                              other draws)
======================================= ===================== ======================

A temporary copy of the rate cases with N from 17 to 26 (not in the tree)
gave, on seeds 1 to 4, 1,000 in every window up to 17 CQs in step and up to
24 at random offsets at B latency 32 and 128, 934 to 946 for 18 in step, 878
to 900 for 19, 988 to 1,000 for 25 and 959 to 1,000 for 26 at random
offsets. The interface and the specification state these counts.

The twelve runs pass at 32 slots on seeds 1 to 3 (36 runs), and
``many_cqs`` and ``core_reset`` on seed 4. The workload figure stays 1,000.

``core_reset`` failed its set-up at seed 2 on the new RTL (no event waited
on ``ev_valid`` at any traffic fall), as the second attempt had at seed 1.
The set-up had relied on an event fired by chance in the last 40 cycles.
It now arms a CQ with CQEs pending while AW and W still flow and waits up
to 200 cycles for the event, and passes on seeds 1 to 4.

At other sizes (``make bench-slots`` builds of commit fc1b4c8, seed 1), the
rate cases show:

=================================== ============================ ===========================
Case                                SLOTS = 16                   SLOTS = 48
=================================== ============================ ===========================
16 CQs in step, B 1 to 128          245 to 334                   1000
SLOTS / 2 CQs in step               860 to 870 (8 CQs)           1000 (24 CQs)
SLOTS / 2 + 2 CQs in step           748 to 774 (10 CQs)          1000 (26 CQs)
SLOTS - 8 CQs, random, B 128        813 to 843 (8 CQs)           911 to 939 (40 CQs)
SLOTS - 8 CQs, random, B 32         804 to 820 (8 CQs)           1000 (40 CQs)
Workload figure                     908                          1000
=================================== ============================ ===========================

At 16 slots one macro pair holds every slot, so the drain always shares its
pair with the writes. At 48 slots 40 CQs at B latency 128 need more than the
32 streams of the tracker.

4 Event bound at 16 slots
=========================

After commit 50f878b, ``make bench-slots`` failed the backpressure run at
16 slots, seed 34: an event offered 81 cycles after its handshake, against
the bound of 48 for hits. A trace showed the arm doorbell of CQ 547 taken in
the cycle in which the evict of CQ 547 entered P1. The doorbell missed two
cycles behind the evict, waited 64 cycles for the write-back and the fill,
and fired its event 7 cycles after it issued again. The bench had judged the
doorbell a hit from the cache as seen on the context-store port at the
handshake. The design acts as specification 10 states, so the fault was the
bench's. Commit ebcf950 leaves untimed the events of a CQ whose firing
handshake lies in the issue window of an evict of that CQ, as the hit
watches of completions already did. Seed 34 then passes (worst event 9
cycles), seeds 1 to 40 at 16 slots pass (worst 16 cycles), and with
``+event_bound=8`` seed 34 still fails on an event of 9 cycles.

Seed 31 failed the same check by one cycle before commit 50f878b. It was the
same race one step removed: a doorbell of another CQ waited behind the
doorbell that missed and issued 42 cycles after its handshake. That case is
not left untimed, and it does not show on the present RTL in seeds 1 to 40.

5 Open
======

* The event check can still time an operation that waited behind another
  operation's miss in the doorbell queue (seed 31 above).
* The other eleven runs pass at 16 and 48 slots on seed 1. The core_reset
  set-up, which failed at 48 slots before its change, passes.
