========================================================
r20 Bench with every clock gate open, findings B4 and B5
========================================================

1 Cause
=======

The clock gates are meant to stop a unit only while stopping it changes
nothing at the ports (specification, section 12). The proofs of record r17
left the gates of the fill, ingress and timer units unsettled, with traces
that had not been read. A gate that closes a cycle too early can move a
ready or an event by a cycle without breaking the bench's reference model,
as finding B3 showed, so a passing bench says little about the gates.

2 Method
========

``make gating-sim`` (``checks/gating_sim/``, ``mk/gating_sim.mk``) builds the
bench twice in Verilator: once as it is, and once with the kit's gate cell
replaced by a model in which the gated clock follows the clock. A module
bound into ``aswan_cqc`` writes every output port in the first cycle and at
every change, counting ``clk`` and ``pclk`` cycles apart. The twelve runs
of the bench run on seeds 1 to 4 in both builds, and the records are
compared cycle by cycle. The stimulus reacts to the outputs, so the two
builds see the same stimulus until their outputs part.

The timer's unit gate stays working in the open build. Its expiry search
advances only in cycles in which the timer unit is clocked (specification,
section 9), so a timer clocked in every cycle finds an expired counter in
another cycle and fires its event at another time, as the bench's case
scan_hold in the ``arm`` run checks. That gate is proved on its own, with
the search kept behind it (record r17, section 6).

The check fails when a run of either build does not end ``BENCH PASS``,
when a record is missing, empty or cut short, when an output port is absent
from a record, when the open build did not run the open model or kept any
gate but the timer's, or when any run differs. Its failing case is a copy
of ``cqc_drain.sv`` in which the ring gate loses its PI record term, the
same variant as the proof target's, and the check fails if that copy shows
no difference on any run. Four probes build the unit as it was before the
commit that fixed a finding about a gate (B3, B4, B5 and B6) and report
where they differ. They do not decide the verdict. The B6 probe was added
after the fix of that finding (section 6).

3 Result on the RTL of cd8fc49
==============================

With every gate open, the timer's too, 12 of the 48 runs differed. Opening
one gate at a time, with a gate model that reads the gates to open from
the command line, tied each difference to one gate.

============== ======== ============== ===================================== ===========
Run            Seeds    First cycle    First port that differs (open/gated)  Gate
============== ======== ============== ===================================== ===========
``arm``        1 to 4   4,054 to 5,400 ``cpl_tx_ready``, ``ev_valid``        timer
``berror``     1 to 4   16,025 to      ``cpl_rx_ready`` 1/0                  ingress
                        16,618
``many_cqs``   1 to 4   6,246 to 6,409 ``cpl_rx_ready`` 1/0                  ingress
============== ======== ============== ===================================== ===========

With the ingress and timer gates working and the other 13 gates open, all
48 runs were equal. The open build failed the ``arm`` run on every seed
(``timer event of CQ 5e took 27 cycles after its arm doorbell, 16 in an
earlier round``), which is the specified behaviour of the timer's gate
described above.

The ingress difference is finding B4 (design review, section 5). At cycle
16,606 of ``berror`` seed 1, both completion readies were low, the event
credit covered exactly one completion, and the ingress was idle. Clocked,
the unit raises the ready of one port and alternates the ports every cycle
(``allow_one`` without ``allow_two``). Its enable compared the readies only
with the goal for two completions, which was low, so the gate closed and
both readies stayed low until a completion was offered. In ``many_cqs`` the
same followed from a slot credit of one. The credit is never overrun, but a
completion is taken a cycle later and the tie order of the ports changes.
Commit 29b1f8a keeps the ingress clocked while the ports are enabled and
the credit covers fewer than two completions.

4 Finding B5
============

The proof of the ingress gate with the pipeline's answers modelled (record
r17, section 6) then failed in seven cycles on the RTL of 29b1f8a. A timer
request and an evict request stood while the ingress granted another
source, so their wait counts rose. Both were withdrawn without a grant,
the ingress went idle, and the counts stayed standing behind the closed
gate. The next request of those sources expired early in the gated copy
and won arbitration sooner than in the ungated one. The timer withdraws a
request when an update of its CQ cancels it (``cqc_timer``, ``cancel``).
Commit d44d966 keeps the ingress clocked while any wait count is not zero.
No bench run reaches this case: the probe of the ingress before d44d966
shows no difference on any of the 48 runs.

5 Result on the RTL of d44d966
==============================

``make gating-sim`` passed with 4 jobs in 7 minutes (builds 170 s, runs
258 s). The table gives each comparison over the 48 runs, which cover
564,470 ``clk`` cycles and 56,471 ``pclk`` cycles of every output port.

============================================= ================== ================
Build compared with the open build            Runs that differ   Role
============================================= ================== ================
The design as written                         0 of 48            verdict
Drain ring gate without its PI record term    44 of 48           failing case
Context unit before cd8fc49 (B3)              0 of 48            probe
Ingress before 29b1f8a (B4, also lacks B5)    9 of 48            probe
Ingress before d44d966 (B5)                   0 of 48            probe
============================================= ================== ================

The failing case differs on every run but ``idle``, first at cycle 893 of
``miss`` seed 1, where the gated copy sends a PI record beat from a ring
entry that was never written (``axi_wstrb`` 0 against f). Most of its runs
then stop on the coalescer's assertion ``CQE written with no free slot``.
The B4 probe differs on ``berror`` and ``many_cqs`` of every seed and on
``arm`` seed 4. The B3 probe, as before its fix, shows nothing at these
ports on these seeds.

6 Result on the RTL of 47217c1
==============================

Finding B6 (design review, section 5) was found by the proof of the
tracker's gate (record r17, section 7) and fixed in commit 47217c1, which
keeps the tracker clocked one cycle past its last busy cycle. A probe of
the tracker as it was before that commit was added to the check. On the
RTL of 47217c1 ``make gating-sim`` passed with 4 jobs in 10 minutes
(seven builds in 239 s, runs 383 s), while the layout flow ran beside it.

============================================= ================== ================
Build compared with the open build            Runs that differ   Role
============================================= ================== ================
The design as written                         0 of 48            verdict
Drain ring gate without its PI record term    44 of 48           failing case
Context unit before cd8fc49 (B3)              0 of 48            probe
Ingress before 29b1f8a (B4, also lacks B5)    9 of 48            probe
Ingress before d44d966 (B5)                   0 of 48            probe
Tracker before 47217c1 (B6)                   0 of 48            probe
============================================= ================== ================

The B6 probe shows no difference on any run. By a reading of the ingress
(record r17, section 7.2), the stale event credit changes a decision only
when the events in flight, the unissued completions and the port readies
add up to exactly 13, which these runs do not reach at a moment when the
tracker's gate has closed on a stale credit.

7 Not checked
=============

- Equal ports over these 48 runs are evidence, not a proof. The share of
  the design's states that the stimulus reaches was not measured, and
  findings B3, B5 and B6 are examples of gate faults that these runs miss.
- The timer's unit gate is not compared in this check (section 2).
- Only ``SLOTS`` = 32 and mode ``func`` ran. The scan mode and the timing
  of the gate's latch are left to the scan and timing checks.
- The bench builds at ``-O0`` to keep the builds within about four
  minutes. The bench under sign-off builds at ``-O1``.
