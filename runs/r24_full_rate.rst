=============================================
r24 Full rate with the lines of CQs in step
=============================================

1 Test
======

The bench run ``rate_phase`` (commit 924e422) measures the completions
taken in three windows of 1,000 cycles, after 400 cycles to settle. Both
ports offer every cycle, to the active CQs in turn. The CQs are fresh rings,
four to a set, at PI = CI, and there are no doorbells and no events. AWREADY
and WREADY stay high and the B latency is fixed. The cases are these.

========================= ========== ============ ============ ==============
Case                      CQs        Line offset  B latency    Required
========================= ========== ============ ============ ==============
sixteen, in step          16         0            1, 8, 32,    at ``SLOTS``
                                                  128          >= 22
sixteen, other phase      16         5            64           at ``SLOTS``
                                                               >= 22
sixteen, random phase     16         random       128          at ``SLOTS``
                                                               >= 22
slots less six, in step   SLOTS - 6  0            128          always
slots less six, random    SLOTS - 6  random       128          always
========================= ========== ============ ============ ==============

A case that is required fails the run when any window takes fewer than
1,000 completions. The run takes 2.8 s in Verilator.

2 Result on the release RTL
===========================

Commands, at commit 924e422::

    make build/tb/verilator/Vaswan_cqc_tb
    build/tb/verilator/Vaswan_cqc_tb +test=rate_phase +seed=1 +period_ns=1

The run fails. The windows are listed below.

.. code-block:: text

    rate 16 CQs, line offset 0, B latency 1: 895 895 895 completions per 1000 cycles
    rate 16 CQs, line offset 0, B latency 8: 895 895 895 completions per 1000 cycles
    rate 16 CQs, line offset 0, B latency 32: 895 895 895 completions per 1000 cycles
    rate 16 CQs, line offset 0, B latency 128: 900 902 902 completions per 1000 cycles
    rate 16 CQs, line offset 5, B latency 64: 895 895 895 completions per 1000 cycles
    rate 16 CQs, line offset random, B latency 128: 1000 1000 1000 completions per 1000 cycles
    rate 26 CQs, line offset 0, B latency 128: 688 696 644 completions per 1000 cycles
    rate 26 CQs, line offset random, B latency 128: 880 870 877 completions per 1000 cycles
    BENCH FAIL 895 completions in 1000 cycles with 16 CQs in step, B latency 1 (7 errors)

The workload run on the same build gives ``FIGURE
completions_per_kilocycle 1000``. Its CQs are drawn at random in runs of
eight, so their lines do not close in step. The other twelve runs pass at
seed 1.

``make bench-slots`` on the same RTL passes every other run at 16 and 48
slots and the backpressure run on seeds 1 to 40 at 16 slots. ``rate_phase``
fails at both sizes. The first window of each case is given below.

====================================== ================ ================
Case (first window per 1,000)          SLOTS = 16       SLOTS = 48
====================================== ================ ================
16 CQs, offset 0, B 1 / 8 / 32 / 128   320 311 301 254  1000 at each
16 CQs, offset 5, B 64                 320              1000
16 CQs, random, B 128                  228              1000
SLOTS - 6 CQs, offset 0, B 128         634 (10 CQs)     456 (42 CQs)
SLOTS - 6 CQs, random, B 128           711 (10 CQs)     900 (42 CQs)
====================================== ================ ================

3 Cause
=======

A per-cycle trace of the coalescer (16 CQs, offset 0, B latency 1) shows
the cycle of lines. The 16 lines close in 16 cycles, and 16 new lines open
in the next 16. The drain frees one slot every 7 to 9 cycles (cycles 1680,
1689, 1697, 1701, 1708, 1717 of the trace), because it reads 256 bits a
cycle while CQEs are written into the same macro pairs, so a four-beat
burst takes eight cycles. When the last new line opens, 30 of the 32 slots
are busy (16 open, 14 draining), and two are free.

The issue credit counts every completion in P2 to P5 as a new slot, and
the port readies also count the completions accepted and not issued and
those of the cycle. Both readies fall when fewer than five or six slots are
free, so issue stops from the twelfth new line until two more bursts have
drained, about 13 cycles in every 128. With the CQs at random offsets,
lines close one at a time and the credit is never short.

With exact knowledge of which completions open a slot, the cycle fits in
32 slots with two to spare. The completions in flight at the peak are the
second CQEs of their lines and join open slots. A credit that meets 1,000
must therefore know, for every completion in the queues, in P1 to P5 and
in the handshake of the cycle, whether its CQ has an open slot that it
will join. The PI is known only in P4 and the slot match is made in P4.

4 Trial of a partial credit
===========================

One trial was built and run, and is not in the tree. The coalescer matched
the CQ numbers of the next two entries of each port against the open slots,
and the ingress registered the result for the head of the next cycle. A head
whose CQ had an open slot, and no operation of its CQ in P2 to P5 or just
past P5, issued without slot credit, and the coalescer spared that slot from
age and pressure closes until P4. Only the completions that might open a
slot were counted in flight. The readies were left as they were.

============================== ====================== ======================
Case (windows per 1,000)       Release RTL            Trial
============================== ====================== ======================
16 CQs, offset 0, B 1          895 895 895            912 909 903
16 CQs, offset 0, B 8          895 895 895            918 918 918
16 CQs, offset 0, B 32         895 895 895            898 895 895
16 CQs, offset 0, B 128        900 902 902            913 910 910
16 CQs, offset 5, B 64         895 895 895            911 913 912
16 CQs, random, B 128          1000 1000 1000         1000 1000 1000
26 CQs, offset 0, B 128        688 696 644            687 679 655
26 CQs, random, B 128          880 870 877            938 944 956
Workload FIGURE                1000                   1000
============================== ====================== ======================

The trial passed the other twelve runs on seeds 1 and 2. It gained little,
because a completion usually issues in the cycle
after its handshake, before the match of its entry has been registered, and
because the readies still count the accepted completions as new slots.

5 Second attempt: a credit for completions that join
=====================================================

This attempt is not in the design. Its RTL change is kept as
``r24_full_rate_join_credit.patch`` beside this record (``git apply`` on
commit b12a419, written by ``git diff`` of the RTL of its branch). The
ingress judges, every cycle, the two oldest unissued completions
of each queue against the slot match array of the coalescer. A completion
is sure to join when its CQ has an open slot, no operation of the CQ and
no timer operation stands in P2 to P5. A completion picked on that
judgement enters the count in flight as joining, and only completions that
may open a slot are counted against ``free_slots``. The readies count a
waiting completion as joining only when no other candidate has its CQ. Age
and pressure closes spare the open slot of every candidate, and the slot
of a joining completion in P2 and P3 by its index (P4 was already spared
by CQ). The compare reads the queue and slot flops and ends in flops, and
the arbiter itself is unchanged. The count in flight moved from the context
unit into the ingress.

A check in the top level stops a run when a completion counted as joining
takes a new slot. The coalescer check ``CQE written with no free slot`` was
shown to stop a Verilator run on a build in which every completion was
counted as joining (issue credit broken on purpose, not in the tree)::

    [10347000] %Error: cqc_coalesce.sv:600: Assertion failed in aswan_cqc_tb.dut.u_coalesce: CQE written with no free slot
    %Error: rtl/cqc_coalesce.sv:600: Verilog $stop

Commands, on commit b12a419 with the patch applied::

    make build/tb/verilator/Vaswan_cqc_tb
    build/tb/verilator/Vaswan_cqc_tb +test=many_cqs +seed=1 +period_ns=1

The windows of the rate cases are listed below.

============================== ====================== ======================
Case (windows per 1,000)       Before                 After
============================== ====================== ======================
16 CQs, offset 0, B 1          895 895 895            946 952 944
16 CQs, offset 0, B 8          895 895 895            954 964 959
16 CQs, offset 0, B 32         895 895 895            946 955 944
16 CQs, offset 0, B 128        900 902 902            962 974 973
16 CQs, offset 5, B 64         895 895 895            953 964 958
16 CQs, random, B 128          1000 1000 1000         1000 1000 1000
26 CQs, offset 0, B 128        688 696 644            729 771 710
26 CQs, random, B 128          880 870 877            961 948 951
Workload FIGURE                1000                   1000
============================== ====================== ======================

6 Open
======

Fault 3 is still not mended, and ``many_cqs`` still fails at 16 CQs in
step. A per-cycle trace of the credit (16 CQs, offset 0, B latency 1) shows
why. At the end of each round that opens 16 lines, ``free_slots`` falls to
one or two. Both readies then fall, because the completions accepted in
that cycle are still on the ports and count as possible new slots, although
they are the second CQEs of their lines. Issue runs at about one completion
every two cycles for some ten cycles of every 128. Judging those
completions needs their CQ number compared in the handshake cycle, which
the timing of the input ports does not allow, or a deeper drain.

The 26-CQ figures above are measured with the patch. The interface 5.5 and
specification 7 figure (one completion per cycle with ``SLOTS`` - 6 active
CQs) is not met for lines in step. The documents state the counts measured
on the design without the patch (interface 5.5 and 9, specification 7 and
17).

With the patch, ``miss`` failed at seeds 3 and 4 in cases error_late and
doorbell_behind, whose set-ups rewrote the context of a CQ that an earlier
case had left cached. The same failure showed on the design without the
patch; the cases now start by invalidating every cached CQ, and ``miss``
passes at seeds 1 to 8 in the design.

``core_reset`` failed at seed 1 with the patch on its set-up check: no
event was waiting on ``ev_valid`` at any fall of ``rst_n`` (``never high at
an edge before rst_n fell: ev_valid``). This was not investigated; it does
not show without the patch.

``make bench BENCH_THREADS=4`` at seed 1 with the patch::

    pass  workload, partial, idle, miss, arm, overflow, backpressure,
          berror, apb_reset, config
    FAIL  core_reset: BENCH FAIL set-up: never high at an edge before rst_n fell: ev_valid (1 errors)
    FAIL  many_cqs: BENCH FAIL 946 completions in 1000 cycles with 16 CQs at line offset 0, B latency 1 (7 errors)
    FIGURE completions_per_kilocycle 1000

Seeds 2 to 4 of workload, backpressure and berror pass, and miss passes at
seed 2.

Not run: ``make bench-slots``, seeds 2 to 4 of many_cqs, synthesis and
timing of the new compare, and a check that the two-cycle bound of
interface 9 holds under doorbells of the same CQ (the bench's latency
checks passed in the runs that passed).
