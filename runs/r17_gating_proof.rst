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

- The unit-gate proofs of sections 6 and 7 rest on what they assume of
  the units around them: the fill and ingress cases on the wrappers of
  section 6, the register case on R1 and the tracker cases on T1 and T2
  (section 7.4). R1, T1 and T2 held as assertions on the bench's twelve
  runs at seeds 1 to 4 (``make assumption-sim``, section 7.4), which is
  evidence, not a proof. The models of the wrappers of section 6 held on
  the same runs as F1 to F10 (section 7.6), but F8 was never put to the
  test there.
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
is not proved. The fill, ingress and timer traces are read in section 6,
where the ingress case led to findings B4 and B5.

6 Front units
=============

The traces of the fill, ingress and timer cases of section 5 were read
against the RTL, and each case was then settled at the scope at which the
top relies on it. A wrapper in ``proof_front.sv`` gives the unit the answers
of the units around it, with the top's unit gate above it, and the copy
with every gate open carries the same wrapper, so its monitors agree with
the gated copy's until an output differs. The table gives each case on the
RTL of commit d44d966.

================= ================ ============= =================================================
Case              Verdict          Time (s)      What the case assumes
================= ================ ============= =================================================
``unit_timer``    equivalent       597 / 0.8     nothing beyond section 2; the expiry search
                                                 keeps its gate in the open copy
``front_fill``    equivalent       5 / 0.7       grants only for standing requests; a fill done
                                                 only for an MSHR granted and not yet done, one
                                                 at a time, either MSHR first
``front_ingress`` equivalent       13 / 861      a commit or a rewind in the cycle after every
                                                 completion, doorbell or error operation in P1,
                                                 and at no other time; fill and command requests
                                                 held until their grant
================= ================ ============= =================================================

Timer. The shortest trace (5 frames) shows the expiry search of the gated
copy holding its group while the unit is idle and that of the open copy
moving on, so an expired counter is found in another cycle and
``request_valid`` differs. Section 9 of the specification makes the search
advance only in cycles in which the unit is clocked, and the bench's case
scan_hold checks it, so the open copy is not the reference for that
register. The model keeps ``scan_group`` behind its real gate in the open
copy (``KEEP_GATED`` in ``run_proofs.py``) and opens every other flop. The
case then ends equivalent.

Fill. In the shortest trace ``mshr_done`` of an idle MSHR sets a kept way
in the open copy only. In the top ``mshr_done`` comes from an OP_FILL in P5
(``cqc_context``), which the ingress issues only on a grant of a request
from an MSHR in state READY (``cqc_fill``, ``fill_req_valid``), and that
grant makes the MSHR busy, which holds the gate open until its fill is
done. ``proof_fill`` gives the unit exactly such grants and dones.

Ingress. On the RTL of cd8fc49 the trace showed the event credit falling
to one completion while the readies were low, which is finding B4, also
found by the bench with every gate open (record r20). After its fix the
shortest trace was a commit with nothing issued, which the lookup never
gives (``p2_commit`` follows ``p1_enter`` by one cycle). ``proof_ingress``
answers every operation that can commit with a commit or a rewind in the
next cycle, drops it when a rewind of the same source kills it in P1, as
``cqc_lookup`` does, and holds the fill and command requests until their
grant, as ``cqc_fill`` and ``cqc_regs`` do. The timer and evict requests
stay free to drop. On the RTL of 29b1f8a this case ended not equivalent in
7 frames after 260 s of ABC: a timer request and an evict request were
withdrawn without a grant and left their wait counts standing behind the
closed gate, which is finding B5 (record r20, section 4). After its fix the
case ended equivalent in 861 s. A run of the same RTL with the fill and
command requests free found no difference within 28 frames and gave no
answer in 1,200 s of PDR.

A group of the ingress, lookup, context and fill units, each behind its
own gate, was also tried on the RTL of cd8fc49. It ended not equivalent in
1,248 s on a command request withdrawn without a grant, which the
registers never do, and was not kept.

The assumptions of ``front_fill`` and ``front_ingress`` rest on the reading
of the RTL given above and are not proved. Section 7.6 checks them on the
bench.

7 Back units
============

The register, tracker and coalescer cases of section 5 were taken up again
on the RTL of commit cd8fc49, with Yosys 0.69, ABC 1.01 and Verilator 5.046.
Each shortest trace was found with ABC's ``bmc3``, which tries one frame
after another. The new cases follow the existing groups in
``run_proofs.py``, and their wrappers are in ``proof_back_env.sv``. Both
copies of a miter carry the same wrapper, so a monitor in it sees the same
ports in both until an output differs. The table gives every case run, with
the model and ABC times.

=============================== ================ ============= ==============================================
Case                            Verdict          Time (s)      First difference
=============================== ================ ============= ==============================================
``unit_regs``                   not equivalent   1 / 0.03      frame 4, ``command_req_valid``
``unit_regs_command``           equivalent       1 / 0.7       none, with assumption R1
``unit_order_drain``            not equivalent   276 / 0.5     frame 3, ``back_idle``
``unit_order_drain_closes``     not equivalent   323 / 5       frame 4, ``event_credit``, with T1 and T2
``unit_back``                   not equivalent   453 / 109     frame 6, ``event_credit``, by ``bmc3``
``unit_coalesce``               no answer        127 / 185     stopped early, section 5 has the full run
``unit_coalesce_two_frame``     equivalent       147 / 160     none
=============================== ================ ============= ==============================================

7.1 Registers
-------------

The trace has five frames. Frame 0 is the reset. In frame 1 a write of 2 to
bits 31:30 of ``REG_CMD`` starts an invalidate, so ``command_busy`` and
``command_req_valid`` rise (``cqc_regs.sv`` lines 150 to 167). In frame 2
``command_done`` is high with no grant, so ``command_busy`` falls and the
request stays up. In frame 3 ``command_grant`` is high while nothing holds
the gate open, because ``active`` counts ``command_busy`` but not the
request (line 220). The ungated copy drops the request and the gated copy
keeps it, so ``command_req_valid`` differs in frame 4.

The top never gives a done before its grant. The grant is the arbiter's
pick of the command request, which needs ``command_req_valid``
(``cqc_ingress.sv`` lines 454 and 549), and it puts an ``OP_INVAL`` or
``OP_FLUSH`` into P1 (lines 589 to 591). The done at the top is the OR of
two sources (``aswan_cqc.sv`` line 272), and each comes from that operation
alone. A flush is done in P5 (``cqc_context.sv`` line 442). An invalidate is
done in P3 if it misses or its entry is held (``cqc_fill.sv`` line 265), and
otherwise when the store request of the evict that it leaves is sent
(lines 298, 477 and 500). Commands and evicts are never rewound
(``cqc_lookup.sv`` line 231), so one grant gives one done, at least two
cycles later. A new command can start only after that done, because a
write of ``REG_CMD`` fails while the unit is busy (``cqc_regs.sv`` lines
112 to 114).

``unit_regs_command`` wraps the unit behind its gate with the top's enable,
``bridge_active`` being a free input as before. A monitor sets a flag when
``command_grant`` meets ``command_req_valid`` and passes ``command_done``
only while the flag is set, clearing it with the done that it passes. The
case ended equivalent::

    unit_regs_command  Networks are equivalent.  Time =     0.66 sec

7.2 Tracker and drain
---------------------

The trace of ``unit_order_drain`` has four frames, and ``bmc3`` found none
shorter. In frame 1, right after the reset, ``close_valid`` is high while
``slots_idle`` is high. The drain counts the closed slot (``cqc_drain.sv``
line 120), so ``drain_idle`` is low in frame 2 (line 693). The tracker
sampled both idle inputs high in frame 1, so ``back_idle`` is high in
frame 2, no wake term is high and its gate is closed. The ungated copy
samples the low ``drain_idle`` (``cqc_order.sv`` line 928), and
``back_idle`` differs in frame 3.

The top never gives a close while every slot is free. ``close_valid`` is
``slot_closing`` a cycle late (``cqc_coalesce.sv`` lines 479 to 485), and a
slot starts closing only while it is open or being allocated (line 371). A
slot stays busy until the drain sends or drops it (line 364), which the
drain does only after it has taken the close. The free count follows the
allocations and releases (lines 432 to 438), so ``slots_idle`` (line 441) is
low with every ``close_valid``.

``unit_order_drain_closes`` is the case of section 5 with one more
monitor, which drops ``close_valid`` while ``slots_idle`` is high. Its
``dprove`` gave no answer in 1,800 s, because its bounded search stopped at
three frames. ``bmc3`` found a trace of five frames in 5 s, on
``event_credit``.

- In frame 1 an event request arrives that is not on a slot, for a CQ with
  no stream, so its waiting entry is ready at once (``cqc_order.sv`` lines
  460 to 464 and 798 to 800).
- In frame 2 the event leaves with ``event_ready`` high. ``event_credit`` is
  loaded from a free count that still holds the entry (lines 909 and 924).
- In frame 3 no wake term is high, the waiting table is empty and
  ``back_idle`` is high, so the gate is closed (lines 933 to 935). The
  ungated copy loads ``event_credit`` from the full count.

The top can give this sequence. A doorbell that fires an event on a CQ with
no open slot and no stream reaches the tracker as such a request
(``cqc_coalesce.sv`` lines 524 and 535), and no term of the tracker's enable
(``aswan_cqc.sv`` lines 837 and 838) follows the event's departure. In an
otherwise idle back end, ``event_credit`` then stays one below the ungated
design's (13 against 14, or 14 against 15 while a write-error entry is
kept back) until a request, an allocation, a burst, an issue or a B
response clocks the tracker. The lower credit cannot overfill the waiting
table. It goes only to the ingress, where by a reading of lines 405 to 444
it changes a decision only through ``credit_event_other``, when the events
in flight, the unissued completions and the port readies add up to exactly
13. That needs at least six unissued completions. Whether the top reaches
that state, and so whether a port of ``aswan_cqc`` differs, was not shown.

``unit_back`` wires the coalescer to the drain and the tracker, so that
``slots_idle`` and ``close_valid`` come from their producer. Its ``dprove``
gave no answer in 1,800 s. ``bmc3`` then found a trace of seven frames in
109 s, and the search per output named ``event_credit`` in frame 6. An
event request from the coalescer leaves the tracker in frame 4, and nothing
clocks the tracker in frame 5. It is the same difference, with the
coalescer as the producer.

No assumption was added to hide the credit, because the top gives it.
The stale credit is finding B6 (design review, section 5). Commit 47217c1
keeps the tracker clocked for one cycle after it falls idle, and section
7.5 gives the cases on that RTL.

7.3 Coalescer
-------------

One-step signal correspondence (``scorr``) merges every register of the two
copies but one. Of the 1,269 latches left, 1,268 belong to the ungated
copy, which stands for both, and one is the gated copy's ``lightest_pair``,
the pair of data macros with the fewest open slots (``cqc_coalesce.sv``
lines 195 to 216). The register is loaded from ``slot_open`` in every
clocked cycle, so it follows the open slots a cycle late. In the gated copy
it is right only because a change of ``slot_open`` is always followed by a
clocked cycle, a fact over two cycles that one-step induction cannot use.
It is not data held behind a valid bit, so no comparison was masked.
Two-step correspondence (``scorr -F 2``) on what is left proves the pair and
empties the network in 18 s, once its conflict limit per node is raised
from 1,000 to 100,000. PDR with a longer limit and SymbiYosys were not run.

``unit_coalesce_two_frame`` builds the same unit behind the same enable as
``unit_coalesce``, as a group so that it can carry its own ABC script
(``scorr``, ``scorr -F 2 -C 100000``, then ``&cec -m``). A network that
keeps any latch fails the last step. The case ended equivalent::

    i/o = 3712/    1  lat = 6608  and = 105984  lev =160
    i/o = 3712/    1  lat = 1269  and =  22120  lev =102
    i/o = 3712/    1  lat =    0  and =      0  lev =  0
    Networks are equivalent.  Time =     0.00 sec

Two altered copies of the coalescer were run through the same script. With
``busy_last`` taken out of ``active`` the case still ended equivalent, since
a change of ``slot_open`` is always followed by a cycle with ``line_valid``
or ``slot_closing`` high. With an age tick of open slots no longer keeping
the unit busy, the script left 5,812 latches and ended not equivalent,
although ``bmc3`` found no trace within eight frames in 300 s.

7.4 Assumptions and target
--------------------------

The assumptions of the new cases are listed below. Each is written as an
assertion in ``assumptions_back.sv``, bound into ``cqc_regs`` or
``aswan_cqc``. ``make assumption-sim`` (``run_assumption_sim.py``) builds
the bench with the file bound into the design and runs the twelve runs on
seeds 1 to 4; a run passes only when it ends ``BENCH PASS`` and no
assertion fired. Its failing case is a copy of the top whose command done
also follows any waiting command request, and its ``config`` run must stop
on R1. On the RTL of commit 47217c1 all 48 runs passed and the failing case
stopped on R1 at 4,909 ns. This is evidence over the bench's stimulus, not
a proof of the assumptions.

- R1: ``command_done`` of ``cqc_regs`` is high only after a grant of a
  waiting command, and once per grant (``regs_command_assumption``).
- T1: ``close_valid`` is never high while ``slots_idle`` is high
  (``back_slots_assumption``).
- T2: ``slots_idle`` falls only in a cycle with ``line_valid`` high, as
  already taken in section 5 (``back_slots_assumption``).

``unit_regs_command`` and ``unit_coalesce_two_frame`` were added to
``PROOF_NAMES``. ``make gating-proof`` with its 16 cases passed on the RTL
of commit 47217c1 in about 50 minutes, three cases at a time beside the
whole sign-off run of record r21. The tracker's store case took 2,978 s and
the ingress case 1,326 s; every other case ended within 900 s.

7.5 Tracker after the fix of B6
-------------------------------

The two tracker cases were run again on the RTL of commit 47217c1, each
with its default ``dprove`` and a limit of 3,600 s, and then with ``bmc3``
and with two-step signal correspondence on the same miters. None of them
ended with a verdict.

=============================== ======================== ======================== ==========================
Case                            ``dprove``               ``bmc3``                 ``scorr``, ``scorr -F 2``
=============================== ======================== ======================== ==========================
``unit_order_drain_closes``     no answer in 3,600 s     no output asserted in    first ``scorr`` unfinished
                                (model 498 s)            7 frames, 1,200 s        after 3,000 s
``unit_back``                   no answer in 3,600 s     no output asserted in    first ``scorr`` unfinished
                                (model 707 s)            7 frames, 1,200 s        after 3,000 s
=============================== ======================== ======================== ==========================

Before the fix ``bmc3`` found the traces of section 7.2 in 5 frames (5 s)
and 7 frames (109 s). After it, no trace exists within 7 frames of reset.
That is a bounded result and no proof: the tracker's gate stays unsettled,
and the two cases are not in ``PROOF_NAMES``. The tracker's store case
takes 1,500 to 3,000 s of the same retimed ``dprove`` alone. A longer limit
for these two cases was not tried. Section 7.7 takes the tracker alone.

7.6 Front assumptions on the bench
----------------------------------

The wrappers of section 6 give the fill and ingress units the answers of
the units around them, and ``proof_pipeline`` of section 5 masks the
lookup's P1 valid with ``sweep_done``. Every way in which these models
constrain an input that the top drives itself is an assumption. Each is
written as an assertion in ``assumptions_front.sv`` and bound into
``aswan_cqc`` or ``cqc_regs``. The checkers sample on the free-running
clock, because a unit's own clock stops while its gate is closed, and each
starts once it has seen a reset. The table lists them.

==== ================= ==================================================== ===========================
Id   Case              Assumption                                           Checker
==== ================= ==================================================== ===========================
F1   ``front_ingress`` a completion, doorbell or error operation in P1      ``front_answer_assumption``
                       that no rewind of its own source kills gets exactly
                       one of ``p2_commit`` and ``p2_rewind`` in the next
                       cycle
F2   ``front_ingress`` ``p2_commit`` and ``p2_rewind`` are low in every     ``front_answer_assumption``
                       other cycle
F3   ``front_ingress`` with a commit or a rewind, ``p2_source`` is the      ``front_answer_assumption``
                       ``p1_source`` of the cycle before
F4   ``front_ingress`` ``fill_req_valid`` of ``cqc_fill`` stays high until  ``fill_request_assumption``
                       ``fill_grant``
F5   ``front_ingress`` ``command_req_valid`` of ``cqc_regs`` stays high     ``regs_request_assumption``
                       until ``command_grant``
F6   ``front_fill``    ``fill_grant`` only with ``fill_req_valid``          ``fill_grant_assumption``
F7   ``front_fill``    ``evict_grant`` only with ``evict_req_valid``        ``fill_grant_assumption``
F8   ``front_fill``    at most one bit of ``mshr_done`` is high             ``fill_done_assumption``
F9   ``front_fill``    ``mshr_done`` only for an MSHR whose fill was        ``fill_done_assumption``
                       granted in an earlier cycle and not yet done
F10  ``unit_pipeline`` ``p1_valid`` is low while ``sweep_done`` is low      ``lookup_sweep_assumption``
==== ================= ==================================================== ===========================

Three constraints of the models are not written as assertions.
``proof_ingress`` drives ``p2_source`` with the P1 source of the cycle
before in every cycle, while the top's ``p2_source`` is the lookup's P2
register, which holds while the pipeline gate is closed. The ingress reads
it only together with a commit or a rewind (``cqc_ingress.sv`` lines 149,
204 to 207, 277, 278, 314 and 315), so F3 is checked in those cycles only.
``proof_pipeline`` passes ``p2_source`` on only with a commit or a rewind,
which rests on the same reading of the ingress and on ``cqc_fill.sv`` line
127. That is a fact about how the two units use the signal, and no
assertion on the signal can show it. The gates of the wrappers take ``scan_en`` tied
to 0, as in section 2, and the bench ties it to 0 as well.

A second failing case was added. ``bad_f2`` is a copy of ``cqc_lookup.sv``
with ``p1_enter`` equal to ``p1_valid``, so an operation that the rewind of
its source should kill in P1 enters P2 and is answered. Its ``miss`` run
must stop on F2. The failing case of R1 is kept as ``bad_r1``. The two
cases and the design are built side by side, one core each.

``make assumption-sim`` passed on the RTL of commit 47217c1, with
Verilator 5.046, at seeds 1 to 4. All 48 runs ended ``BENCH PASS`` with
both files bound. None of the 13 assertions of R1, T1, T2 and F1 to F10
fired, and both failing cases stopped on their assertion::

    pass  failing case bad_r1 (config seed 1) stops on assumption R1: [4909000] %Error: assumptions_back.sv:34: Assertion failed in aswan_cqc_tb.dut.u_regs.u_command_assumption: command done with no granted command waiting for it
    pass  failing case bad_f2 (miss seed 1) stops on assumption F2: [1461000] %Error: assumptions_front.sv:51: Assertion failed in aswan_cqc_tb.dut.u_front_answer_assumption: commit or rewind with no operation due from P1
    ASSUMPTION SIM PASS: 48 of 48 runs pass with the assumptions bound; 2 of 2 failing cases stop on their assertion

The target took 2 min 40 s: 121 to 125 s for the three builds and 34 s for
the 50 runs, four at a time.

How often each assertion was put to the test was counted in a separate
build with counters bound beside both files, over the same 48 runs, which
again all passed. The counters were not kept. The table gives the counts.

==================================================== ============ ==========
Condition                                            Count        Runs
==================================================== ============ ==========
cycles with an operation due in P2 (F1, F2)          125,887      44 of 48
operations killed in P1 by a rewind (F2)             383          44 of 48
commits and rewinds with a source other than 0 (F3)  70,579       44 of 48
cycles with a fill request left waiting (F4)         93           4 of 48
cycles with a command request left waiting (F5)      20           4 of 48
fill grants (F6, F9)                                 3,880        44 of 48
evict grants (F7)                                    3,928        44 of 48
fill dones (F8, F9)                                  3,880        44 of 48
cycles with both MSHRs owed a done (F8)              0            0 of 48
cycles of the tag sweep (F10)                        4,216        48 of 48
==================================================== ============ ==========

The four ``idle`` runs put no completion, doorbell, error or fill operation
into P1. A fill request waits only in the ``backpressure`` runs and a
command request only in the ``config`` runs. No run had granted fills of
both MSHRs outstanding at once, so F8 could not fire and the order of two
outstanding dones in F9 was never reached on the bench.

The checks are evidence over the bench's stimulus, not a proof of the
assumptions. ``make gating-proof`` was not run again, no seeds beyond 1 to
4 and no other slot count were run, and only F2 of the front assumptions
has a failing case.

7.7 Tracker with a smaller scope
--------------------------------

The tracker was then taken alone behind its unit gate, on the RTL of commit
47217c1, in the wrapper ``proof_order_idle`` (``proof_back_env.sv``). The
gate has the top's enable. The store gates are kept as written in both
copies, because ``store_order`` proves them with the unit clocked, so these
cases check the unit gate alone. Monitors in the wrapper give the idle
inputs as the coalescer and the drain give them. ``slots_idle`` falls only
with ``line_valid`` (T2), and ``drain_idle`` falls only in the cycle after
one with ``slots_idle`` low or ``record_valid`` high (T3). T3 follows from
T1 and from the drain, which leaves its idle state only on a close or a
record job (``cqc_drain.sv`` lines 108 to 121, 376 and 443 to 455).

Two forms were run. The miter form is the one of sections 5 to 7. The hold
form (``gating_model.py``, job option ``hold``) builds one copy with the
unit gate open and checks in every cycle that no flop behind the gate would
load a new value while the gate's enable is low. When that holds from
reset, the gated copy never leaves the ungated one, so a proof of the hold
form proves the miter. The converse does not hold, because a flop that
changes without effect at a port fails the hold form.

The small cases use a copy of ``cqc_order.sv``, made in the case's folder,
with 4 streams and 8 outstanding entries, at ``SLOTS`` = 16. The medium
case has 8 streams and 16 entries at ``SLOTS`` = 32. The waiting table
keeps its 16 entries in both. The record queue's pointers are cut to the
stream count, so that the queue wraps as it does at 32 streams. A result at
a reduced size is evidence for that size only.

With every other input free, k-induction of the small hold form failed at
depth 10 after 98 s. In its counterexample to induction the record queue
holds entries while no stream is queued or valid, and pops them with the
tracker idle, so ``queue_count`` moves behind a closed gate. By a reading
of the RTL, two inputs that the top never gives lead towards that state:
a B response on a stream with no write issued, which queues a PI record
for a stream that is not valid, and a head burst whose CQ changes between
its match and its grant, which lets two valid streams share a CQ. The
tracker asserts against the first. With ``ANSWERS`` set, the wrapper
passes an issue only for a stream that holds a grant or a taken record not
yet issued, and a B response only for a stream with a write issued and not
answered (T4). It also holds the head burst's fields unchanged until its
grant or drop (T5), as the drain's head stage does, while the burst's valid
stays free. The first runs of T5 also held the valid high until the grant
or drop, which the drain does not do while its address queue is full.

The hold form then needs invariants of the tracker to be inductive. With
``INVARIANTS`` set, the wrapper asserts the following beside the hold
check, and both are proved in the same run. No invariant is assumed.

- ``stream_held`` of each stream equals its writes owed an issue, issued,
  waiting in the B ring and in a record not yet taken.
- A stream that holds writes or is queued for a record is valid, and the
  held writes and ``entries_free`` add up to ``OUTSTANDING``.
- The record queue lists exactly the queued streams, once each, the B ring
  never counts 3, and both rings keep their write pointer a count ahead of
  their read pointer.
- Valid streams have distinct CQs, ``burst_looked`` equals the monitor's
  hold of the burst, and a waiting burst matched exactly the valid streams
  of its CQ.

Earlier tries of the induction at depth 4 failed on a B ring whose write
pointer disagreed with its count, a record queue holding one stream twice,
and a grant to the OR of two matched streams that shared a CQ. With the
full list the small hold form is 2-inductive.

The table gives every case run, with the model and engine times. The cases
are in ``run_proofs.py``. A case whose name begins with ``bad_`` has the B6
fault put back (``busy_last`` out of ``active``) and must fail. The
``order_invariants_`` cases run SymbiYosys 0.68 with ``smtbmc`` and yices
2.7.0 in mode ``prove`` as one process, so the depth is that of both the
bounded search from reset and the induction. Yosys 0.69 and ABC 1.01 ran
the rest. The ``order_answers_`` cases ran before T5 was added to
``ANSWERS``, and runs marked "first T5" held the burst's valid.

=================================== ================== ====================== ================================ ==============
Case                                Scope and size     Engine and limit       Result                           Time (s)
=================================== ================== ====================== ================================ ==============
``order_idle_small``                miter, small       ``dprove``, 3,600 s    no answer, its BMC reached       100 / 3,600
                                                                              4 frames
``order_idle_small``                miter, small       ``scorr``, then        4,097 latches left 4,035, then   100 / 277
                                                       ``scorr -F 2``         4,035
``bad_order_idle_small``            miter, small       ``dprove``             not equivalent in 5 frames,      99 / 0.2
                                                                              ``event_credit``
``order_hold_small``                hold, small        ``pdr``, 3,000 s       no answer, stopped by hand at    44 / 2,220
                                                                              frame 9
``order_hold_small``                hold, small        k-induction, depth 10  induction fails                  44 / 98
``order_hold``                      hold, full         ``pdr``, 3,000 s       no answer, stopped by hand at    217 / 281
                                                                              frame 2
``bad_order_hold_small``            hold, small        ``pdr``                counterexample in 4 frames       41 / 22
``order_answers_hold_small``        hold, T4 without   ``pdr``, 3,000 s       no answer, frame 8               49 / 3,000
                                    T5, small
``order_answers_hold``              hold, T4 without   ``pdr``, 3,000 s       no answer, frame 4               179 / 3,000
                                    T5, full
``order_answers_hold``              same               ``bmc3``, 1,800 s      bounded to 10 frames             179 / 1,800
``bad_order_answers_hold_small``    hold, T4 without   ``pdr``                counterexample in 4 frames       33 / 29
                                    T5, small
``order_invariants_hold_small``     with invariants,   k-induction, depth 4   proved                           50 / 202
                                    small
``order_invariants_hold_small``     same               k-induction, depth 2   proved                           48 / 185
``bad_order_invariants_hold_small`` same               k-induction, depth 4   counterexample in 4 frames       51 / 109
``order_invariants_hold_medium``    with invariants,   k-induction, depth 4   4 frames from reset pass in      65 / 2,888
                                    medium (first T5)                         99 s, induction stopped by
                                                                              hand after 2,722 s
``order_invariants_hold_medium``    with invariants,   k-induction, depth 2,  2 frames from reset pass in      68 / 2,400
                                    medium             2,400 s                27 s, induction no answer
``order_invariants_hold``           with invariants,   k-induction, depth 4   4 frames from reset pass in      282 / 4,294
                                    full (first T5)                           567 s, induction stopped by
                                                                              hand after 4,056 s
``order_invariants_hold``           with invariants,   k-induction, depth 2   2 frames from reset pass in      290 / 2,263
                                    full                                      95 s, induction stopped by
                                                                              hand after 1,940 s
``bad_order_invariants_hold``       same (first T5)    k-induction, depth 4   counterexample in 4 frames       291 / 993
``bad_order_invariants_hold``       same               k-induction, depth 4   counterexample in 4 frames       304 / 1,024
=================================== ================== ====================== ================================ ==============

The runs at depth 4 that were stopped by hand made room for the runs at
depth 2. The verdict lines of the small case at depth 2 and of its failing
case were these::

    SBY 18:22:40 [.../depth2/order_invariants_hold_small/sby] DONE (PASS, rc=0)
    SBY 18:25:20 [.../depth2/bad_order_invariants_hold_small/sby] DONE (FAIL, rc=2)

The failing cases show B6. An event request for a CQ with no stream is
ready at once in frame 1 and leaves with ``event_ready`` in frame 2. In
frame 3 nothing holds the gate open, while ``event_credit`` holds 13 and
the free count of 16 would load 14. The traces of the ``pdr`` cases have
the same request and ``event_ready`` in frames 1 and 2, and the miter case
names ``event_credit``.

At 4 streams, 8 entries and 16 slots the tracker's unit gate therefore
keeps its function under T2 to T5, and the B6 fault is found, also at the
full size. At 8 streams and at the full size the induction gave no answer,
so the tracker's gate stays unproved at the size of the design. The small
case and its failing case were added to ``PROOF_NAMES``. T3, T4 and T5 were
then written as assertions in ``assumptions_back.sv``
(``tracker_inputs_assumption``, bound into ``aswan_cqc``), T5 in its strict
form, with the burst's fields compared in every cycle of the wait, valid or
not. ``make assumption-sim`` passed with them in the simulator: 48 of 48
runs at seeds 1 to 4 with none of the 17 assertions fired, and a third
failing case, ``bad_t4``, a drain that reports each issue on the next
stream, stopped its ``workload`` run at seed 1 on T4 (1,266.5 ns). This is
evidence over the bench's stimulus, not a proof of T3 to T5.

``make gating-proof`` with its 18 cases, the two tracker cases included,
passed at commit bf4c961 in 49 minutes, three cases at a time beside a CI
trial. The tracker's store case took 2,918 s, the ingress case 1,308 s and
the small tracker case 210 s; every other case ended within 900 s.
The cases of section 7.5, with the coalescer and the drain, still leave the
B responses and the head burst's fields free, and whether a free B
response can make them differ at a port was not shown.

8 Survivor 91
=============

Mutant 91 of the sign-off command's mutant check (record r07, section 5)
lets a stale error operation in the coalescer's idle P5 keep marking the
slots of its CQ as discarded. ``survivor_91`` compares the coalescer with
that mutant against the coalescer as written, both behind the top's unit
gate and their store gates, from reset, with the macros cut as in section 2.
The wrapper ``proof_coalesce_p4`` (``proof_survivors.sv``) gives the unit
only P4 operations of the form that ``cqc_context`` builds, in which a CQE
write comes only with OP_CPL and a discard with every OP_ERROR and only
with it. The case ended equivalent (model 128 s, ABC 25 s), so the mutant
cannot show at the coalescer's outputs under any such operations.

Fed any operation (``survivor_91_free``, wrapper ``proof_coalesce_free``),
the same mutant ends not equivalent in 7 frames on ``slot_discard``, after
an operation that both writes a CQE and discards, which the context unit
never builds. That case is required to fail and is part of the target.

Survivor 28 of the run of record r21 (section 3 there) resets row 3 of the
tracker's age matrix in place of row 2. ``survivor_28`` compares the
tracker behind its unit gate, with every input free, with that mutant,
written as ``wait_older[(i == 2) ? 3 : i] <= '0;`` in the reset loop. On the
RTL of commit 47217c1 its ``dprove`` without retiming gave no answer within
3,600 s (model 488 s), so the case is a listed miss and is not in
``PROOF_NAMES``. The reading by which the mutant cannot show at a port
(record r21, section 3) is therefore not backed by a proof.

