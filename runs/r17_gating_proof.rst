================================================
r17 Proof that the store gates keep the function
================================================

1 Cause
=======

The store gates of commit 97884ea (specification, section 12) were never
proved to keep the function of the RTL. Both equivalence runs of record r10
ended without an answer, one because registers paired by name differed in
states that reset never reaches, the other because a search from reset ran
out of time. Only the bench and its write-implies-enable assertions covered
the gates.

2 Method
========

Each proof compares two copies of one unit of the current RTL (95de0c6). In
the reference copy every store gate of the unit is forced open, with its
enable tied to 1. In the other copy the gates work as written. Both copies
share every input, every unit output is compared in every cycle, and a
miter of the two is handed to ABC's ``dprove`` as an AIGER file. The scripts
are in ``checks/gating_proof/`` and ``make gating-proof`` runs them, outside
CI.

The gate cell is replaced by its clock-enable form. The kit's cell latches
ENA | SE while CLK is low and gives GCLK = CLK & latch. Because the enable
is timed to the rising edge, a flop behind the gate loads D exactly when the
enable is high at that edge, so the script turns each gated flop into a flop
on the unit's clock with a hold multiplexer. Nested gates multiply their
enables. The script stops with an error if a gated clock reaches anything
but a flop, a gate or a macro clock pin.

Both copies power up in the same arbitrary state. In the first cycle every
flop shows a free input named after its register, shared by the two copies,
and the unit's reset is forced high. After that cycle reset is a free input.
``scan_en`` and ``test_mode`` are held at 0. The macros are cut at their
pins. Their read data are free inputs shared by both copies, and each input
pin is compared while the macro acts on it (address and write enable while
the chip enable is high, write data while both are high).

The failing case is a copy of ``cqc_drain.sv`` in which the ring gate's
enable loses its ``record_valid`` term. The target requires it to end "not
equivalent" with a counterexample, and requires every other proof to end
"equivalent". A time-out or an undecided answer fails the target.

3 Result
========

The target passed. It ran the five cases two at a time in 33 minutes, on a
machine shared with other jobs, with Yosys 0.69 (``read_slang`` built in)
and ABC 1.01. The table gives each case with the flop bits of one copy and
the share behind store gates.

======================= ========== ============= ========= ========= ================
Case                    Flop bits  Behind gates  Model s   ABC s     Verdict
======================= ========== ============= ========= ========= ================
Coalescer               3,305      2,448         138       1.8       equivalent
Tracker                 6,775      5,376         348       1,647     equivalent
Drain                   1,603      624           7         0.1       equivalent
Lookup                  551        384           60        0.1       equivalent
Drain, weakened gate    1,603      624           6         0.03      not equivalent
======================= ========== ============= ========= ========= ================

The verdict lines were these::

    store_coalesce   Networks are equivalent.  Time =     1.84 sec
    store_order      Networks are equivalent.  Time =  1647.15 sec
    store_drain      Networks are equivalent.  Time =     0.14 sec
    store_lookup     Networks are equivalent.  Time =     0.09 sec
    bad_store_drain  Output 0 of miter ".../bad_store_drain/miter" was asserted in frame 2.

The target was run again in a second checkout at commit 95de0c6's RTL,
three cases at a time, and gave the same verdicts in 35 minutes, the
tracker's ABC run taking 1,751 s.

The counterexample of the failing case has three cycles. Cycle 0 is the
reset, ``record_valid`` is high alone in cycle 1, and in cycle 2 the
address of data macro 1 differs, because the gated copy took a record job
from a ring entry that was never written.

Signal correspondence alone proves the coalescer, drain and lookup once
ABC's retiming is turned off (``dprove -r -m``). In a first run from an
all-zero state this took the coalescer from 128 s to 1.2 s. In that form
the tracker's miter was stopped after 1,150 s without an answer, so its
proof keeps the retiming and ends in the induction step. It took 1,266 s
from the all-zero state and 1,647 s here, so the target allows 3,600 s for
each ABC run.

The unit gates were then compared the same way. The gated copy has the unit
gate, with the enable that ``aswan_cqc.sv`` gives it, above its store gates,
and the reference copy has every gate open. A term of the enable that is
not a port of the unit is a free input (the context unit's activity for the
lookup, the unmasked B valid for the tracker). These cases are not part of
the target.

=============== ============= ======== ==============================================
Unit gate       Verdict       ABC s    First difference
=============== ============= ======== ==============================================
Drain           equivalent    0.7      none
Lookup          not equiv.    7.1      cycle 66, after the 64-cycle tag sweep
Tracker         not equiv.    0.06     cycle 3, output ``active``
Coalescer       undecided     1,079    none found, PDR stopped at 900 s
=============== ============= ======== ==============================================

Both failures come from unconstrained inputs, not from a fault shown in
the top. In the lookup trace, ``p1_op`` and ``p1_cqn`` change in cycle 65
with ``p1_valid`` low and the gate closed. The bounded search that names
the differing output ran out of time here, but the P2 operation registers
load every cycle, so the reference copy's ``p2_op`` and ``p2_entry`` follow
the inputs and the gated copy's do not. That proof needs the assumption
that every unit reading the P2 outputs qualifies them with ``p2_valid``. In the tracker trace, ``drain_idle`` falls in cycle 2 while
no wake term is high. ``back_idle`` samples ``slots_idle`` and
``drain_idle`` every cycle without either being a wake term, so ``active``
differs in cycle 3. That proof needs the assumption that neither input
falls while the tracker's gate is closed. In the top ``slots_idle`` falls
only together with ``line_valid``, a wake term, but the same was not
shown for ``drain_idle``.

For the coalescer, the bounded search before induction covered one cycle
before its conflict limit, the induction left 1,268 of 6,609 latches
unproved, and PDR gave no answer in its 900 s.

4 Not checked
=============

- The coalescer's unit gate (undecided) and the gates of the ingress,
  fill, timer, register and tracker units are not proved (section 5).
- The whole top with its macros cut was not attempted.
- Only ``SLOTS`` = 32 was proved, in mode ``func``. Scan mode and the enable
  timing to the gate's latch, on which the clock-enable form rests, are
  left to the timing checks.
- Undriven nets are tied to zero in both copies, and a macro is taken to do
  nothing at an edge without its enable.
- The enables of the unit gates are copied from ``aswan_cqc.sv`` into
  ``proof_models.sv`` and ``proof_groups.sv``, and a change of the top is
  not followed there.

5 Unit gates
============

The scripts were then extended to the unit gates at the scope at which the
top relies on them. A case builds each unit behind its unit gate, with the
enable that ``aswan_cqc.sv`` gives it, and compares it with the same units
clocked in every cycle with every gate open. Units that share a gate, or
whose outputs feed another unit's enable, are wrapped together as in the
top (``proof_groups.sv``). A term of an enable that comes from outside the
case is a free input. Two clocks, as in the APB bridge, are free ticks.

The pipeline case (lookup and context behind one gate) ended not
equivalent in frame 71 on the RTL of 95de0c6. After a completion that
misses has left P5, the count of event operations in flight holds it for
one more cycle, as section 5.3 of the specification says, but the gate
closed in that cycle and the count stayed at one. Compared without that
output, the case ended equivalent. This is finding B3 of the design review
(section 5 there), fixed in ``cqc_context`` at commit cd8fc49, after which
the case ends equivalent.

The table gives each case on the fixed RTL, with the model and ABC times.
The cases that end equivalent were added to ``make gating-proof``.

=================================== ================ ============= ==============================================
Case                                Verdict          Time (s)      First difference and what it needs
=================================== ================ ============= ==============================================
Drain                               equivalent       6 / 0.7       none
Event                               equivalent       1 / 0.05      none
APB bridge and synchronizers        equivalent       0.4 / 0.01    none
Lookup and context (pipeline gate)  equivalent       47 / 5.3      none, after the fix of B3
Registers                           not equivalent   1 / 0.04      frame 4, ``command_req_valid``, after a
                                                                   ``command_done`` with no grant before it,
                                                                   which the top never gives
Fill                                not equivalent   6 / 0.06      frame 2, ``active``; not analysed
Ingress                             not equivalent   13 / 0.25     frame 2, ``active``, with credit inputs
                                                                   changing while the gate is closed; not
                                                                   analysed
Timer                               not equivalent   631 / 28      by frame 5, ``request_valid``; not analysed
Tracker and drain                   not equivalent   324 / 0.55    frame 3, ``back_idle``, after ``close_valid``
                                                                   while ``slots_idle`` is high, which the top
                                                                   never gives
Coalescer                           undecided        138 / 1,079   PDR stopped at 900 s
Coalescer, drain and tracker        not run
=================================== ================ ============= ==============================================

``make gating-proof`` with the four store-gate cases, the failing variant
and the four unit-gate cases that end equivalent passed on the RTL of
commit cd8fc49 in 30 minutes, three cases at a time, the tracker's store
case taking 1,480 s in ABC.

The registers and tracker cases fail on inputs that the top does not give,
by a reading of the RTL named in the table. Each needs an assumption that
is not proved. The fill, ingress and timer traces were not analysed, so a
fault behind them is not ruled out.
