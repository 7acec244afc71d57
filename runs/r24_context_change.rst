================================================
r24 Context change with work of the CQ pending
================================================

1 Faults
========

Faults 1 and 2 after release 1.0 concern the documented context change: CMD =
invalidate, wait for CMD busy to clear and for STATUS.idle, rewrite the
context in the store. The four cases of fault 1 share one cause. Neither
the invalidate nor CMD busy nor STATUS.idle waited for work of the CQ that
was pending in the block:

* a fill of the CQ (1a), since an invalidate that did not hit was done at
  its lookup,
* an error operation, which filled and cached the old context after the
  invalidate (1b, also when the failing write was still outstanding at the
  invalidate, as interface 5.8 allows),
* a write-back of the CQ by a miss, still waiting at ``cs_`` (1c),
* completions and doorbells taken before the CMD write but held behind
  another CQ's miss (1d).

In fault 2 the invalidate's hold on its way ended at its evict's grant. A
miss whose P1 tag read came in that cycle or the one before reached its
victim choice with the way still valid and no longer held, picked it, and
wrote the CQ back a second time with a second completion event.

2 Mend
======

The mend is in the RTL commit named in the table of section 4.

* A CMD command now issues only after every completion, doorbell and
  error operation taken before the CMD write has passed the P2 commit. The
  ingress marks its queue positions in the command's first request cycle.
  This covers 1d and makes the completion of 1a act before the invalidate.
* An invalidate that finds a fill of its CQ pending, or its entry held by a
  miss or by an error write-back, looks the CQ up again once that miss
  status register or write-back is free (``command_retry`` re-raises the
  request, CMD busy stays set). An invalidate that finds nothing cached is
  done once every write-back queued ahead of it has been taken on ``cs_``.
  This covers 1a and 1c.
* An error operation that had to fill its CQ is followed by a write-back of
  the CQ (evict tag 2'b11, no fill, not a command). An error operation
  that comes after an invalidate, from a write that was still outstanding,
  therefore no longer leaves the old context cached in its error state
  (1b, both variants). Interface 6 and specification 8.4 now say so.
* The invalidate's hold, and the new error write-back's hold, stay two
  cycles after the evict's grant, so every later victim choice sees the
  evict's tag write (fault 2).
* STATUS.idle also needs the fill unit to be quiet: no fill pending, no
  hold and no request waiting for ``cs_``.

The same pattern was looked for elsewhere. A miss status register holds its
way from allocation until its fill has passed P5, long after its evict's
tag write, so its evict has no such window. Timer operations choose no
victim. A flush chooses no victim and, on an uncached CQ, has nothing to
close after a pending fill, so it keeps completing at P5. It is ordered
behind the operations taken before the CMD write like the invalidate.

3 Test
======

Run ``context_change`` (new, in BENCH_RUNS and design.json) holds seven
cases. Each follows the documented sequence, then checks that the CQ is out
of the cache, that the operations taken before the CMD write are in host
memory and in the context written back, and that four CQEs sent after the
rewrite land in the new ring. ``hold_release`` runs 72 rounds, the
completion to a fifth CQ of the set placed 24 to 47 cycles after the APB
write of the invalidate, at store latencies 1, 24 and 64, and requires one
write-back and one completion event of the armed victim per round. The
bench can now hold the B responses of one CQ's data bursts.

The berror case ``error_after_evict`` checked that the error operation of
an uncached CQ leaves it cached. It now checks that the error state is in
the store and the CQ is not cached, as the mend and the documents have it.

The run on the release RTL (commit 6cddb3f), bench built from the same
sources into a separate folder, then on the mended RTL:

.. code-block:: text

   build/tb/verilator/Vaswan_cqc_tb +test=context_change +seed=1 +period_ns=1

Lines of the release RTL's output:

.. code-block:: text

   ERROR cycle 685: fill_pending: CQ 41 still cached or filling after invalidate, busy and idle
   ERROR cycle 685: fill_pending: 1 CQEs of CQ 41 taken before the invalidate are not in host memory at idle
   ERROR cycle 864: AW address 364a0000100000 is in no ring of a current CQ
   ERROR cycle 2205: error_waiting: CQ 42 still cached or filling after invalidate, busy and idle
   ERROR cycle 3035: error_late: CQ 45 still cached or filling after invalidate, busy and idle
   ERROR cycle 3941: evict of CQ 46: static half 0018a87d00000d00, programmed 001a2b3480001200
   ERROR cycle 4208: CQE 10 of cached CQ 42 never written to the buffer
   ERROR cycle 4745: CQ 47 ring position 64 holds CQE 26, expected 27 or 28
   hold_release: 72 rounds, 3 with a second write-back or event
   BENCH FAIL fill_pending: CQ 41 still cached or filling after invalidate, busy and idle (46 errors)

The trace of the release RTL shows the doubled write-backs two cycles
apart, for example ``46177 cs evict cq 2eb6`` and ``46179 cs evict cq
2eb6``, one round at each store latency. The berror run on the release
RTL fails its changed check (``the error operation of an uncached CQ did
not fill its context, set its error state and write it back``).

The table compares the cases.

=================== ======== ================= ===================
Case                Fault    Release RTL       Mended RTL
=================== ======== ================= ===================
fill_pending        1a       FAIL (5 errors)   pass
error_waiting       1b       FAIL (1 error)    pass
error_late          1b       FAIL (1 error)    pass
writeback_waiting   1c       FAIL (8 errors)   pass
completion_behind   1d       FAIL (3 errors)   pass
doorbell_behind     1d       FAIL (6 errors)   pass
hold_release        2        FAIL (9 errors)   pass, 0 of 72 rounds
=================== ======== ================= ===================

4 Results after the mend
========================

================ ==================================================================
Commit           Content
================ ==================================================================
773f0b7          bench: run context_change, berror expectation
36c26cd          RTL mend, gating proof wrappers
8e4cd8d          documents
================ ==================================================================

* ``make bench BENCH_THREADS=2``: all 13 runs pass at seed 1, FIGURE
  completions_per_kilocycle 1000.
* Seeds 2 to 8 of miss, arm, berror, many_cqs, context_change, config and
  workload: all pass.
* ``make bench-slots``: all 13 runs pass at ``SLOTS`` = 16 and 48, and
  backpressure at 16 slots on seeds 1 to 40.

5 Not run or left open
======================

* Synthesis and timing were not run. The new terms are registered or come
  from flops, except one more 6-bit set compare (the error write-back's
  hold) beside the invalidate's in the victim choice of P3.
* No layout, no sign-off, no gating proof and no ``make gating-sim`` run.
  The proof wrappers carry the new ports only. The fill unit's ``active``
  covers the new state (re-lookup wait, write-back count, error hold and
  the ``store_idle`` register), and the ingress's covers the command mark.
* The command now waits for the completions held behind a miss, so CMD
  busy can last a fill round trip longer than before.
