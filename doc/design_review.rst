==============================
Aswan-CQC Design Review
==============================

1 Review
========

The plan of the block was reviewed before design work by reviewers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it and reported only faults that they could show.
A second reading of the plan added the four cases S1 to S4, and the
protocol models added the counterexamples M1 to M8. The specification
(doc/spec.rst) and the interface document (doc/interface.rst) state the
corrected behaviour. Each row names the
testbench run (``+test=NAME``), protocol model (``make model``), make target
or sign-off check that covers it.

2 Findings
==========

The findings are listed below with their failing case, severity, fix and
cover.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - 32 slots and 32 cached CQs. After 32 first CQEs every slot is open
       with one CQE. The issue credit holds completion 33, so slots close
       only by age, ticks later. With 30 active CQs throughput falls to 0.4
       per cycle.
     - high
     - The oldest open slot closes whenever free plus draining slots fall
       below six. Full throughput is stated for the active CQs
       measured (specification 7).
     - ``+test=many_cqs`` (40 CQs, progress and every CQE, and the close
       order in cases pressure_close, pressure_last and pressure_spread),
       ``+test=workload`` (figure at 16 CQs)
   * - R2
     - Both ports offer every cycle and each issues every second cycle. A
       completion with two entries ahead is written in cycle 10, later with
       higher-priority operations.
     - high
     - A completion waits at most two cycles before issue (ready drops
       first), and one that has waited one cycle wins over every other
       operation. A hit is written in cycle 6 to 8.
     - Eight-cycle assertion in every run, ``+test=workload``,
       ``+test=arm`` (timer burst under load)
   * - R3
     - A miss in set 5 evicts way 2 and waits. A second miss in set 5
       prefers the now invalid way 2 and fills it too. The first CQ's new
       context is overwritten, and its next refill rewrites ring entries.
     - high
     - Each miss status register holds its set and way from the evict
       until the fill is written, and victim choice skips them.
     - model/pipeline.m (``make model``), ``+test=miss``
   * - R4
     - Not-recently-used bits in the single-port tag macros need a write in
       a cycle in which all four are read. Updating only on fill lets the
       busiest CQ of a set be evicted.
     - high
     - 256 not-recently-used flops in the lookup unit, set on each hit and
       fill. The tag macros hold valid and tag only.
     - ``+test=miss`` (hot CQ never evicted)
   * - R5
     - One PI record per data B gives 0.25 writes per cycle, 32
       outstanding at B latency 128, the whole table, and 985 completions
       per 1,000 cycles.
     - high
     - One PI record in flight per stream, later advances folded. 48
       outstanding writes, one kept for PI records.
     - ``+test=workload`` (B latency 128, at least 1,000)
   * - R6
     - An arm with PI beyond CI on a drained CQ fires an event that waits for
       a PI record that is never written. The same holds for overflow on a
       drained ring, expiry after the slot aged out, and events behind a B
       error.
     - high
     - An event for a CQ with no slot and no stream leaves at once. A B
       error sends one write-error event at once and drops the waiting
       events.
     - ``+test=arm``, ``+test=overflow``, ``+test=berror``,
       model/message.m (``make model``)
   * - R7
     - 32 CQs hold all streams. A 33rd CQ's burst at the head of the single
       write queue waits for a stream, while the streams wait for PI
       records queued behind it. Deadlock.
     - high
     - PI records have their own queue and a kept outstanding entry, and
       go first at AW once one has waited 24 cycles. A burst joins AW only
       with a stream and an entry.
     - model/message.m (``make model``), ``+test=many_cqs``
   * - R8
     - With the pair taken from ``s[4]``, slot 33 maps to pair 0, rows 4 to
       7, which are slot 1's. The third pair is never used.
     - medium
     - Pair ``s / 16``. 48 slots use two slot address macros.
     - ``make bench-slots`` (``SLOTS`` 16, 32 and 48)
   * - R9
     - An allowance of about 600 ungated flops is 15 to 24% of the flop
       clock load at full load, which breaks the idle budget.
     - medium
     - At most about 100 flops clocked in idle. Registers and counters sit
       behind unit gates.
     - ``+test=idle`` activity on the routed netlist, with the gated-flop
       and idle power scripts
   * - S1
     - The receive port streams one completion per cycle. An evict takes
       one P1 slot, so every later completion waits one cycle and then
       beats the fill, which never issues. Doorbells starve too, consumer
       indices freeze and rings overflow.
     - high
     - Every other operation may lose P1 for four cycles at the head of its
       queue. Then both completion readies are held low, the accepted
       completions issue, and it issues within 16 cycles.
     - ``+test=miss`` (send miss while the receive port streams at full
       rate)
   * - S2
     - The tag macros have no reset. After a core reset a completion for
       CQ 5 hits its old context and writes to a ring that software has
       moved. At power-up random valid bits can hit.
     - high
     - After every core reset all 64 rows of the four tag macros are
       written to zero (64 cycles). Readies stay low and APB accesses fail
       until it ends.
     - ``+test=core_reset`` (stale tags), gate-level bench from random
       start states (sign-off ``gatesim``)
   * - S3
     - Bursts for CQEs 0-7 and 8-15 are outstanding. The first B is
       SLVERR, the second OKAY, and a PI record of 16 is written over lost
       CQEs. An evicted CQ loses the error, and a refill publishes PI again.
     - high
     - A B error freezes the safe PI, discards the CQ's unissued data and
       requests an error operation, which fills the context if needed and
       sets its error state. The stream is held until that operation has
       passed.
     - ``+test=berror``, model/message.m (``make model``)
   * - S4
     - ``presetn`` falls in the setup window of a ``clk`` edge while a
       write is in the core half of the bridge. The write strobe goes
       metastable and sets part of a core register.
     - high
     - Both edges of ``presetn`` reach ``clk`` through an ordinary two-flop
       synchronizer. The bridge's address, data and write-control
       registers have no reset and stay stable until the core half is
       reset. The request is a level (four-phase handshake), because a
       toggle cleared by ``presetn`` could repeat the last access.
     - ``+test=apb_reset``, sign-off ``crossings``

3 Findings of the protocol models
=================================

Each rule that the protocol models showed to be needed stays behind a
constant in its model, and the model fails without it. The counterexamples
are listed below. ``make model`` runs both models with every rule in
place, and each row names the testbench case that repeats its failing case
on the RTL. The cases are named in the comments of the bench runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - ``FIXED_RECORD_QUEUE`` (message model). CQs 1 and 2 own both streams
       and the burst of CQ 0 heads the single AW queue, so the PI records
       of their OKAY responses queue behind it and no stream ever frees.
     - high
     - PI records have their own queue and a kept outstanding entry, and a
       burst joins AW only with a stream and an entry (as R7).
     - ``make model``, ``+test=many_cqs``
   * - M2
     - ``FIXED_ERROR_FREEZE`` (message model). Of two bursts on one stream
       the first fails and the second is acknowledged OKAY, and a PI record
       of 2 covers the lost CQE 0.
     - high
     - A B error freezes the stream's safe PI, and no PI record of the CQ
       is written after it.
     - ``make model``, ``+test=berror`` case error_first_of_two
   * - M3
     - ``FIXED_ERROR_DISCARD`` (message model). The second slot still waits
       for a stream when the first burst fails, takes a fresh stream after
       the error, and its OKAY response moves the PI record past the loss.
     - high
     - The CQ's closed slots are discarded at the head of the drain, the
       error operation discards every slot of the CQ, and the stream is
       held until nothing of the CQ is left.
     - ``make model``, ``+test=berror`` case error_discard_waiting
   * - M4
     - ``FIXED_ERROR_HOLD`` (message model). The stream frees at the failing
       B before the error operation has passed, so a later event of the CQ
       finds no slot and no stream and leaves at once with no PI record.
     - high
     - The stream is held until the error operation has passed P5, and
       events that fire in between are dropped.
     - ``make model``, ``+test=berror`` case error_hold_stream
   * - M5
     - ``FIXED_ERROR_FILL`` (message model). The CQ is evicted without the
       error state while its burst is in flight. The error operation finds
       it uncached and is dropped, and after a refill its events leave
       with no PI record.
     - high
     - The error operation misses and fills the context like any
       operation, then sets its error state.
     - ``make model``, ``+test=berror`` case error_after_evict
   * - M6
     - ``FIXED_VICTIM`` (pipeline model). Both ports miss into an empty set
       one cycle apart, and both misses take the still invalid way 0.
     - high
     - A miss status register holds its way from the miss until the fill
       is written, and victim choice skips it even when it is invalid.
     - ``make model``, ``+test=miss`` cases R3 and R3_late
   * - M7
     - ``FIXED_WAIT`` (pipeline model). The receive port streams to a
       cached CQ and every completion has waited one cycle, so a ready fill
       loses P1 for ever.
     - high
     - After four lost cycles both completion readies drop until the
       operation has issued (specification, section 5.2).
     - ``make model``, ``+test=miss`` case starvation
   * - M8
     - ``FIXED_PARK`` (pipeline model). Two misses hold both miss status
       registers, and a third miss rewinds and issues again every second
       cycle as a waited completion, so the fill that would free a register
       never issues.
     - high
     - A source that misses with both registers busy waits without issuing
       until one frees.
     - ``make model``. The bench has no directed case with three sources
       missing at once.

The models leave out an invalidate followed at once by a miss to the same
CQ, whose fill request could pass the write-back. The request queue to
``cs_`` keeps the invalidate's write-back ahead of that fill, and
``+test=config`` case invalidate_then_miss covers it.

4 Findings of the layout runs
=============================

The own checks on the routed netlist found one fault of the clock plan,
listed below. Its fix changed the clock gating, so the row gives the case
that the power check measures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - One completion per eight cycles. Open slots wait for their age
       close, and the coalescer and tracker unit gates stay open in every
       cycle while any slot is open or any stream is live. About 3,700
       clock sinks below them toggle, and partial load draws 49.7% of full
       load against 35%.
     - high
     - The coalescer's gate opens only for its own events, ticks and
       closes, and storage that changes on few events sits behind store
       gates below the unit gates (specification, section 12).
     - ``make check-power`` on the routed netlist (run r10), bench
       assertions that no store is written behind a closed gate

5 Findings after RTL freeze
===========================

Six faults were found in the frozen RTL after its sign-off: B1 by the
bench at other ``SLOTS`` values (``make bench-slots``), B2 by a probe written
while looking for a test for a surviving mutant (``runs/r07_function.rst``,
section 6), B3 by the proof of the pipeline's unit gate
(``runs/r17_gating_proof.rst``, section 5), B4 by the bench run with every
clock gate open and compared port by port with the gated design
(``make gating-sim``, ``runs/r20_gating_sim.rst``), B5 by the proof of the
ingress gate (``runs/r17_gating_proof.rst``, section 6), and B6 by the proof
of the tracker's gate (``runs/r17_gating_proof.rst``, section 7). Their
failing runs are the reasons for the RTL changes after the freeze.
Synthesis, layout and the whole sign-off run were made again on the changed
RTL (runs r16, r19 and r21).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - ``SLOTS`` = 16, random ready stalls. The send port is blocked on a
       miss, so its queued completions drop out of the slot credit, and the
       receive port's ready is raised on credit that covers only its own
       completions. In the cycle in which the miss releases the send port,
       its queued completion issues first, counts as a waited one and takes
       that credit. The receive completion taken in the same cycle issues
       three cycles after its handshake and is written in cycle 9 to 11.
     - medium
     - Fixed in ``cqc_ingress``: in the cycle of the release and while a
       backlog drains, a port issues only on credit beyond the other
       port's waiting completions and its raised ready, and its backlog
       does not count as waited. Before the fix, the backpressure run at
       ``SLOTS`` = 16 failed on seeds 1, 10, 11, 20, 22, 23, 32 and 37 of
       1 to 40 (a CQE written 9 to 11 cycles after its handshake). After
       it, the twelve runs pass at ``SLOTS`` = 16 and 48, at 16 on seeds 2
       to 6 and at 32 on seeds 1 to 9, and the backpressure run at 16 on
       seeds 1 to 40. The same path existed at ``SLOTS`` = 32, where no run
       had reached it.
     - ``make bench-slots`` (the twelve runs at ``SLOTS`` = 16 and 48, and
       the backpressure run at 16 on seeds 1 to 40)
   * - B2
     - Event credit at 2, both completion readies high and ``ev_ready``
       high, as when twelve events wait on PI records under a long B
       latency. A data burst of another CQ is answered with SLVERR, and
       both ports hand over a hit in the cycle of that B handshake. The
       write-error event takes the wait entry kept back for it, and the
       credit, still the free entries minus two, falls by one in the cycle
       after the ports raised ready on it. The send CQE waits for credit
       and is written in cycle 9.
     - medium
     - Fixed in ``cqc_order``: while a write-error event holds its entry,
       the credit keeps back only the entry for the request from P5, and
       the B response of a second new error waits until that event has
       left (specification, sections 8.3 and 8.4). The case fails on the
       RTL before the fix and passes after it.
     - ``error_credit`` in ``+test=berror``
   * - B3
     - An event operation that writes nothing back (a completion or doorbell
       that misses, an evict, or a timer or invalidate operation on a CQ no
       longer cached) leaves P5 while the pipeline holds nothing else. The
       count of event operations in flight holds it for the cycle after P5,
       as section 5.3 of the specification says, but the pipeline's gate
       closes in that cycle, so the count stays at one until the next
       operation enters P1. Meanwhile the ports see one event credit less.
       Near a full wait table a completion port can hold its ready low
       where the credit would allow it. The credit is never overrun.
     - low
     - Fixed in ``cqc_context``: the unit stays active while the count is
       not zero. The proof compares the lookup and context units behind
       the pipeline's gate against the same units clocked in every cycle.
       Before the fix it fails in frame 71 on the count alone, and every
       other output is equal. After it, the proof ends equivalent.
     - ``unit_pipeline`` in ``make gating-proof``
   * - B4
     - The ingress is idle with both completion readies low and credit for
       exactly one completion (event or slot credit at one), as in the
       berror and many_cqs runs. Clocked, the unit raises the ready of one
       port, alternating between the ports each cycle. Its gate closes
       instead, because the enable compares the readies only with the
       goal for two completions, which is low. A port then holds ready
       low until the credit reaches two or a completion is offered, and
       the tie order of the ports changes. The credit is never overrun.
     - low
     - Fixed in ``cqc_ingress``: the unit stays active while the ports are
       enabled and the credit covers fewer than two completions. Before
       the fix, the bench with every gate open differed from the gated
       design in ``cpl_rx_ready`` on the berror and many_cqs runs of seeds
       1 to 4. After it, all 48 runs are equal at every output port.
     - ``make gating-sim``, and ``front_ingress`` in ``make gating-proof``
   * - B5
     - A timer or evict request stands while the ingress grants other
       sources, so its wait count rises. The request is withdrawn without
       a grant (a timer request cancelled by an update of its CQ), and the
       ingress goes idle in the next cycle. Its gate closes before the
       count clears, so the next request of that source expires early and
       holds the completion readies low sooner than the ungated design.
     - low
     - Fixed in ``cqc_ingress``: the unit stays active while any wait count
       is not zero. The proof of the ingress gate with the pipeline's
       answers modelled fails in seven cycles before the fix and ends
       equivalent after it. No bench run reaches the case.
     - ``front_ingress`` in ``make gating-proof``
   * - B6
     - An event request that needs no stream (a doorbell that fires an
       event on a CQ with no open slot) enters the idle tracker and leaves
       in the next cycle. In that cycle ``event_credit`` loads the free
       count of the waiting table, which still holds the entry. The
       tracker then has nothing to do and its gate closes, so the credit
       stays one low until the next request, allocation, burst, issue or
       B response clocks the unit.
     - low
     - Fixed in ``cqc_order``: the unit stays active for one cycle after
       its last busy cycle. Before the fix the gate proofs of the tracker
       with the drain, and with the coalescer and the drain, fail in 5 and
       7 cycles on ``event_credit``. After it neither proof gives a
       verdict within 3,600 s, and a bounded search finds no difference
       within 7 cycles of reset. The tracker alone is proved at 4 streams,
       8 entries and 16 slots under assumptions T2 to T5, and with the
       fault put back it fails at every size. No bench run reaches the
       case.
     - ``unit_order_drain_closes`` and ``unit_back`` in
       ``run_proofs.py`` (``runs/r17_gating_proof.rst``, sections 7.2,
       7.5 and 7.7), ``order_invariants_hold_small`` and
       ``bad_order_invariants_hold_small`` in ``make gating-proof``, and
       the B6 probe of ``make gating-sim``
