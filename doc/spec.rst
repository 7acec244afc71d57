============================
Aswan-CQC Specification
============================

1 Design
========

Aswan-CQC is the completion-queue context cache and CQE coalescer of one port
of a 400G RDMA NIC. It takes completions from the send and receive engines,
looks up the completion queue (CQ) context in a 256-entry cache, collects
each 32-byte CQE in a 256-byte coalescing slot, and writes full or closed
slots to the CQ ring in host memory over a 512-bit AXI4 write port. The
producer-index (PI) record of a CQ is written only after the B responses of
its data, and an event leaves only after the B response of the PI record
that covers it. Misses fill from, and evict to, an external context store.
Doorbells update the consumer index (CI) and arm the CQ for an event.

The NIC carries two instances, one per port, which are independent of
each other. The block is implemented flat as one level, ``aswan_cqc``, in ASAP7 at
1.0 GHz, with about 79,200 placed cells and twelve SRAM macros. The
parameter ``SLOTS`` sets the number of coalescing slots (16, 32 or 48) and is
32, for the reasons given in section 17. What is seen at the ports and registers is specified in the
interface document (doc/interface.rst), which this document does not repeat.
The design review and its tests are listed in doc/design_review.rst, and the
integration notes are in doc/integration.rst.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, listed below. SDC clock names equal the port names
in every mode.

========= ====== ============ ================= ===============================
Clock     Port   func         scan_shift        Uncertainty setup / hold
========= ====== ============ ================= ===============================
Core      clk    1.000 ns     10.0 ns           30 ps / 10 ps
APB       pclk   10.0 ns      10.0 ns           300 ps / 10 ps
========= ====== ============ ================= ===============================

``pclk`` is asynchronous to ``clk``. Only the APB bridge and its reset
synchronizer run on ``pclk``. Every other flop is on ``clk``.

2.2 Resets
----------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, asserted asynchronously and released through a two-stage reset
synchronizer (``cqc_reset_sync``) in their own domain. These synchronizers
hold the only asynchronous flops of the design. Every other flop has a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous
one. Flops that hold only data qualified by a valid flag have no reset.

A core reset alone abandons cached contexts, open and draining slots,
outstanding writes and queued events, and returns the registers and
counters to their reset values. Nothing is written back to the context
store. The AXI slave and the context store must be reset or quiesced with
the block, and software must reinitialise every CQ. The four tag macros have
no reset and hold random valid bits at power-up, so after every core reset
the block writes zero to all 64 rows of the four tag macros, one row a cycle
in all four at once, before any port's ready rises or any APB command runs.
Without that sweep a completion could hit a stale or random context and
write its CQE to a ring that the host has reused. STATUS.ready shows its
end. While the core is in reset or initialising, every core ready and valid
output is low and every APB access completes with PSLVERR and no effect,
so no port accepts a transfer while the logic behind it is in reset. The
flops behind those outputs reset only at the next clock edge, so each output
is also gated with the core synchronizer's second flop, which clears as soon
as ``rst_n`` falls. The gate takes the flop ahead of the test-mode bypass, so
in func mode ``rst_n`` reaches no register but through the synchronizer.

An APB reset alone abandons an APB access in flight and leaves the core
registers, counters and traffic unchanged. Both edges of ``presetn`` reach
``clk`` through an ordinary two-flop synchronizer (``cqc_sync``), which
resets the core half of the bridge synchronously. The reset is therefore
never an untimed input to the running core. The bridge's address, data and
write-control registers on ``pclk`` have no reset, so they stay stable until
the core half has seen the reset, and a write in flight either completes
whole or not at all. While ``presetn`` is low, PREADY is low.

2.3 Modes
---------

The block has two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``scan_shift``, both are 1 and both clocks run at 100 MHz. ``scan_en`` drives
the SE pin of every clock gate, so every flop is clocked while shifting.
``test_mode`` bypasses the reset synchronizers and holds every macro
disabled (chip enable, read enable and write enable low), so shifting never
writes a memory.

3 Ports
=======

Ports are grouped by interface. Every interface except APB is on ``clk``.
Each budget is the external delay at the block boundary, measured from the
mean clock arrival at the registers. Signals and their meaning are given in
the interface document.

===================== ========= ====== ===== ================
Interface             Prefix    Edge   Pins  Budget
===================== ========= ====== ===== ================
Send completions      cpl_tx\_  west   274   350 ps
Receive completions   cpl_rx\_  west   274   350 ps
Doorbells             db\_      west   43    450 ps
Events                ev\_      east   28    450 ps
Context store         cs\_      south  277   400 ps
AXI4 write            axi\_     south  657   550 ps
APB                   apb\_     east   81    4 ns on pclk
APB clock and reset             east   2
Scan and test         scan\_    east   34    3 ns in scan_shift
Core clock and reset            north  2
===================== ========= ====== ===== ================

Host addresses are 54 bits. AWSIZE (64 bytes) and AWBURST (INCR) are fixed,
so they are tied at integration and are not ports. The block has 1,672
signal pins.

4 Units
=======

The RTL has one module per file. SRAMs, clock gates and synchronizers sit
behind wrappers (``cqc_sram_*``, ``cqc_clock_gate``, ``cqc_sync``,
``cqc_reset_sync``). The units are listed below. The front half (ingress to
timer, configuration and the top) hands one operation a cycle to the back
half (coalescer to events) in P4.

============= ================ ================================================
Unit          Module           Function
============= ================ ================================================
Ingress       cqc_ingress      Two completion queues of four entries and a
                               doorbell queue of two, with speculative
                               issue and rewind, the arbiter and the
                               issue credits
Lookup        cqc_lookup       Tag read and compare over four ways, hit way,
                               256 not-recently-used flops, miss detection,
                               tag sweep after reset
Context       cqc_context      Static and dynamic arrays, the 3-entry
                               forwarding match, PI increment, ring-full
                               check, arm and moderation decision
Fill          cqc_fill         Two miss status registers, victim choice,
                               3-entry request queue to ``cs_``
Coalescer     cqc_coalesce     Slot match array, slot state and age
                               counters, age matrix, pair choice, CQE
                               write
Drain         cqc_drain        Data and slot address macros, closed-slot
                               queue, beat assembly, AW and W channels
Tracker       cqc_order        32 streams, 48 outstanding writes, B
                               handling, PI record queue, 16-entry event
                               wait table
Events        cqc_event        8-entry event queue and the ``ev_`` port
Timers        cqc_timer        Global tick, 2-bit counter per cached
                               context, expiry search and requests
Configuration cqc_apb,         APB completer on ``pclk``, request and
              cqc_regs         acknowledge handshake into ``clk``, registers
                               and counters on ``clk``
============= ================ ================================================

The write-ordering tracker is the one control-heavy unit. The front and back
exchange the signals below besides the P4 operation (``p4_op_t`` and
``p4_cqe``).

===================== ========== ==============================================
Signal                Direction  Meaning
===================== ========== ==============================================
free_slots[6:0]       back>front Slots neither open nor draining, registered
event_credit[3:0]     back>front Free event wait entries minus two
error_req_*           back>front Error operation request for a CQ (B error),
                                 with ``error_req_ready`` back
tick                  front>back One-cycle pulse per tick
age_limit[1:0]        front>back AGE register
back_idle             back>front No slot open or draining, no write
                                 outstanding
outstanding[5:0]      back>front Outstanding writes
werr_pulse            back>front One B response with an error
===================== ========== ==============================================

5 Lookup pipeline
=================

5.1 Stages
----------

Every operation passes one pipeline in order, one per cycle. Operations are
completions, doorbells, timer operations, APB commands (flush and
invalidate), evicts, fills and error operations. The stages are these.

====== ========================================================================
Stage  Work
====== ========================================================================
C0     Port handshake. The transfer is written into its ingress queue
P1     Arbitration. Set index (cqn[5:0]) to the four tag macros, or a tag
       write by a fill, evict or the reset sweep
P2     Tag compare (cqn[15:6] and valid). On a hit the read address
       {way, set} goes to the static macro and to the one dynamic macro that
       holds the entry. A fill writes the static entry here. On a miss the
       source rewinds
P3     Context data. The 3-entry match against P4, P5 and the first
       previous write-back finds the newest dynamic state. Victim choice
       and miss status register decision for a miss
P4     PI + 1 (24 bits), ring-full check, moderation count, arm and event
       decision. The CQE is read from its ingress entry. The operation
       passes to the back, which matches its slot against the CQ number
P5     Slot decision (with a bypass from the operation ahead), CQE written
       into a data macro, dynamic write-back, slot address written on
       allocation, event request to the tracker
====== ========================================================================

As in section 4 of "The Research on Leakage Power Controlling Policies for
On-Chip L2 Cache" (Zhou et al., Acta Electronica Sinica, 2008), whose tag
arrays stay active while each data sub-array is controlled on its own, the
tags are read first and only the hit entry's data macros are enabled. A miss
therefore enables no static or dynamic macro.

5.2 Arbitration
---------------

The arbiter chooses one operation a cycle in this order:

1. a completion that has waited one cycle since its handshake, the longer
   wait first and the ports alternating on a tie,
2. a fill, evict, timer, command or error operation, or a doorbell, in that
   order of priority, where an operation whose wait has expired (below)
   goes ahead of every one whose wait has not,
3. a fresh completion, alternating between send and receive.

A completion port drops ready before its queue would hold a completion for
more than two cycles, so a completion waits at most two cycles between its
handshake and its issue, and one port alone still sustains one completion per
cycle. Each completion queue holds four entries and the doorbell queue two.
An entry stays in its queue from its handshake until its operation has
passed the P2 tag compare, because a miss must be able to issue it again.
Error operations come from a one-entry register and are taken while
CTRL.ENABLE is 0, because a write error must reach the context whatever
the setting.

Completions alone would starve the other operations. When the receive port
streams one completion per cycle and an evict takes one P1 slot, every later
completion waits one cycle and then wins, so a fill or a doorbell would never
issue. Every other requester therefore counts the cycles in which it
requests with its credits met and loses. At a count of four its wait has
expired, and both completion readies are held low while any expired
request stands. The completions already accepted issue first (at most
three, in the cycle of the expiry and the two after it), then the expired
requesters issue in their order of priority. A requester that has issued
starts its count again, so it can expire again five cycles later at the
earliest. The doorbell, the last in priority, can therefore lose to the
first cycle of its request (section 5.3), four cycles of wait, three
accepted completions and eight expired operations (fill, evict and timer
twice, command and error once), and issues within 16 cycles of reaching the
head of its queue. The other sources issue sooner.
A doorbell issues within 32 cycles of its handshake, since the entry ahead
of it takes at most 16. These bounds exclude waits for a fill, a miss
status register or credit.

5.3 Issue credits
-----------------

No stage stalls after issue. A completion joins the open slot of its CQ
when that slot is open at its issue and no operation of its CQ, and no
timer operation, stands in P2 to P5. The coalescer compares the CQ numbers
of the two oldest unissued completions of each queue with the slot match
array every cycle, and spares a slot found this way from age and pressure
closes until the completion has passed P5 (in P2 and P3 by its slot index,
in P4 by its CQ). Every other completion may open a slot. A completion is
issued only when it joins or ``free_slots`` covers every completion in P2
to P5 that may open a slot plus this one, and when ``event_credit`` covers
every operation in P1 to P5 that can raise an event plus this one. The
counts in flight are registered, and an event operation is counted for one
cycle after P5, because the tracker takes its request a cycle later.

A completion port raises ready only when the same credits also cover the
completions it has accepted and not yet issued, and those of the
handshakes in the cycle, so the two-cycle bound holds. A handshake is
judged from the port's CQ number against the open slots that age and
pressure cannot close in that cycle, against P2 to P5 and against the
waiting completions. Two completions of one CQ that wait together both
count as opening a slot. An operation of another source ends the join of a
completion of its CQ, so while any other source requests, the readies count
every waiting and new completion as opening a slot, and a request that was
not there in the previous cycle waits one cycle while completions wait.

A port that a miss blocks (section 5.5) takes its queued completions out of
these counts, so the other port may raise ready on credit that covers only
its own. In the cycle in which the block is released, and while the
released port's backlog drains, that port issues only on credit beyond the
other port's waiting completions, and one more while that ready is high, and its
backlog does not count as waited in the order of section 5.2. The
completions that the other port accepted meanwhile therefore keep their
two-cycle bound (design review, finding B1).

A doorbell, timer, evict or invalidate operation leaves event credit for
the completions waiting and for one more completion on each port whose
ready is high. The readies stand in for the handshakes of the cycle, which
arrive too late for the arbiter. Without this reserve, an arm doorbell
every other cycle under full load could take the credit that an accepted
completion needs within its two cycles. An evict also needs a free entry in
the request queue to ``cs_`` (section 10).

5.4 Forwarding and the PI loop
------------------------------

The dynamic state is read in P2 and written back in P5. A read does not see
a write made in the same cycle, and the macro holds every older write. P3
therefore compares the entry index {way, set} of its operation with P4, P5
and the first previous write-back, newest first, and P4 takes the state
from the matching register (P5, the first or the second write-back
register, since each has moved on by one) or from the read. In P4 the state selected from the
operation one ahead arrives late in the cycle, and the 24-bit increment
follows the select in the same cycle. This one-cycle loop lets back-to-back
completions to one CQ take consecutive PIs without a stall. It is kept to a one-hot 4-to-1 select and a 24-bit
increment.

A fill writes the tag in P1, the static entry in P2 and the dynamic entry
in P5, so an operation right behind it reads the new tag and static entry
from the macros and the new dynamic state through forwarding.

5.5 Rewind on miss
------------------

A miss is found in P2. The missed operation and the younger operations of
its source are cancelled (the younger one in P1, if any) and the source's
read pointer returns to the missed entry. In P3 the miss takes a miss
status register, or finds the register that already holds its CQ, or finds
both busy. The source then waits, without issuing, until that register's
fill has been written, or in the last case until either register frees. A
source that spun on a full pair of registers would win P1 as a waited
completion and starve the fill that frees one. An operation of another
source to a CQ with a fill pending also finds no tag and waits for that
fill in the same way. Operations of other sources to other CQs go on.
Within one source the order is therefore kept.

The completions that stood behind a miss have no latency bound. When their
port is released they issue as fresh completions, behind the waiting ones
of the other port, and the port accepts nothing new until they have all
issued. Otherwise a new completion could wait behind them past its two
cycles. The way filled for a miss is kept from eviction until the
operation that missed issues again (section 10).

5.6 Completion latency
----------------------

A completion that hits is written into a data macro in cycle 6 to 8, counted
from its handshake cycle as cycle 1. The count is one cycle in C0, zero to
two cycles of wait, and one cycle in each of P1 to P5, the write taking
place in P5. Only the queue entry travels down the pipeline. The CQE stays
in its ingress entry and is read in P4, which is safe because the entry is
released at the P2 commit and the earliest handshake that can reuse it
falls in the operation's P4 cycle. The limit of eight cycles holds for every completion that hits
and whose source is not rewinding. A miss adds the fill round trip.

6 Memories
==========

6.1 Macros
----------

The twelve macros are the ASAP7 platform's fake SRAMs. Each type has its own
wrapper, which gates its enables with ``test_mode``, and its own behavioural
model in the testbench (tb/macros). The macros at 32 slots are these.

=============== ================== ======= ================== ================
Instance        Macro              Words   Content            Access
=============== ================== ======= ================== ================
u_tag0..3       fakeram7_64x28     64x28   Valid and tag      All four read
                                           cqn[15:6]          in P1, one
                                                              written by fill
                                                              or evict
u_static        fakeram_256x64     256x64  Static context     Read on a hit,
                                                              written by fill
u_dyn0..1       fakeregfile_128x64 128x64  Dynamic context    One read on a
                (1R1W)                                        hit, written in
                                                              P5
u_slot_addr     fakeregfile_32x46  32x46   Line address       Written at
                (1R1W)                     PA[53:8] of a slot allocation, read
                                                              by the drain
u_data0..3      fakeram7_64x256    64x256  CQEs, eight per    One write a
                                           slot               cycle, drain
                                                              reads
=============== ================== ======= ================== ================

The wrappers are ``cqc_sram_tag``, ``cqc_sram_static``,
``cqc_sram_dynamic``, ``cqc_sram_slot_addr`` and ``cqc_sram_data``. Entry
{way, set} is row {way, set} of the static macro, and row {way[0], set} of
dynamic macro way[1]. The tag macros hold valid and tag only. The
not-recently-used bits are 256 flops in the lookup unit, because all four
tag macros are read on every cycle and cannot take a bit update on a hit
without losing throughput.

The macros and their areas from the platform's LEF views are given below.

================== ============= ====== ================
Macro              Size (um)     Count  Area (um2)
================== ============= ====== ================
fakeram7_64x28     14.63 x 6.00  4      351.1
fakeram_256x64     16.72 x 42.00 1      702.2
fakeregfile_128x64 8.36 x 33.60  2      561.8
fakeregfile_32x46  6.08 x 16.80  1      102.1
fakeram7_64x256    33.25 x 46.80 4      6,224.4
Total                            12     7,941.7
================== ============= ====== ================

Every macro has its pins on one edge, on M4.

6.2 Slot mapping
----------------

A slot ``s`` holds the CQEs of one ring line, each at offset ``o`` = PI[2:0].
Its pair of data macros is ``s / 16``, its macro within the pair is
``o[0] ^ s[0]``, and its row is {s[3:0], o[2:1]}. One row of each macro of a pair
therefore holds one 512-bit beat. The sizing parameter ``SLOTS`` is 16, 32
or 48, with two data macros per 16 slots and one 32x46 slot address macro
per 32 slots or part of 32 (row ``s mod 32`` of macro ``s / 32``). The pair
is not taken from ``s[4]``, because at 48 slots that maps slots 32 to 47 onto
the rows of slots 0 to 15. The configurations are these.

===== ============ ================== ============ ==========================
SLOTS Data macros  Slot address       Macros       Full-rate active CQs,
                   macros             in total     lines in step
===== ============ ================== ============ ==========================
16    2            1                  10           none (section 19)
32    4            1                  12           16
48    6            2                  15           26
===== ============ ================== ============ ==========================

7 Coalescing and drain
======================

A ring base is 4 KB aligned and a ring holds at least eight CQEs, so a
256-byte line never crosses a ring wrap or a 4 KB boundary. CQEs of one CQ
arrive in PI order, so a CQ has at most one open slot, and the slot match
array (one entry per slot) compares only the CQ number. The match is made
in P4 and the decision in P5. An operation that follows one of its own CQ
takes the open slot from the decision of the operation ahead, because the
P4 match could not see that slot's allocation. The open slot of a CQ always
holds its CQE at PI - 1, so a CQE joins it exactly when PI[2:0] is not 0,
and otherwise allocates a new slot. A slot closes when its offset 7 is
written, when the CQ's next CQE falls in another line, when an event, an
APB command, an evict or an error operation passes for the CQ, or when its
2-bit age counter reaches the AGE limit.

Each slot has an age counter, cleared at allocation and advanced by the
tick while the slot is open. A 32 x 32 age matrix (496 flops, one per pair
of slots) records the allocation order. It gives the oldest open slot for
the pressure close below, and the order in which closed slots enter the
drain queue, one a cycle, the oldest first when several close together.
Age and pressure closes spare the slots of the CQ in P4 for one cycle, so
an open slot found by the P4 match is still open in P5, and the slots that
the issue credit counts as joined (section 5.3). New slots go to the macro
pair with the fewest closed slots still to drain, and among those to the
pair with the fewest open slots, so the CQE writes keep off the pair that
the drain reads. The pair is chosen from registers that follow the slot
state a cycle late.

The coalescer also closes the oldest open slot whenever free and draining
slots together fall below six. Six is the pipeline depth P1 to P5 plus the
completion to be issued, each of which may need a new slot (section 5.3).
With at least six slots free or draining, the draining ones free within a
burst time and the issue credit never waits on an age counter. Without this
rule, 32 cached CQs with one CQE each would hold every slot open, no
completion could issue, and slots would close only by age, ticks later.

When the lines of N active CQs fill in step, N lines close within N cycles
while N new lines open, so about 2N slots are busy at the peak, less the
lines that drain meanwhile at four to five cycles each. At 32 slots the
bench measures full rate with up to 16 active CQs in step at any line
offset and B latency (17 take at least 986 per 1,000 cycles and 18 at
least 916). At random line offsets the rate depends on the draw, and 24
active CQs took 1,000 in all but 2 of 1,280 draws (interface, section
5.5). With more, lines close early, and
throughput is bounded by the tracker's outstanding writes over the B
latency. For example, half-full lines with one PI record per burst allow
48 / 128 writes per cycle, 0.19 bursts of four CQEs, or 0.75 completions per
cycle.

Closed slots drain in the order in which they entered the drain queue. A
burst covers the beats from the first to the last CQE present, with WSTRB
set per 32-byte half, so AWLEN is 0 to 3. The drain reads both macros of a
pair in a cycle in which neither is written, and otherwise the free one, so
it reads at least 256 bits a cycle, the input rate of one 32-byte CQE a
cycle. An even slot keeps its even CQEs in the even macro of its pair and
an odd slot in the odd one, so CQEs of neighbouring slots at one line
offset alternate between the macros, and a run of writes into the pair
blocks neither half of a beat for more than a cycle. The W register
assembles each beat straight from the macro outputs, one half at a time. A
CQE write replaces the output of its macro, so a half that has not yet been
taken is read again. W beats follow the AW
order and may be offered before their AW handshake, as AXI allows, but
never before their AW request is first offered. A slot is free again once
its last beat has been accepted.

8 Write ordering and events
===========================

8.1 Streams and outstanding writes
----------------------------------

A CQ with writes outstanding owns a stream, and its AWID is the stream
number. Its data bursts and PI records all carry that AWID, so its B
responses return in issue order while other streams may reorder. The tracker
holds 32 streams and 48 outstanding writes, with one entry kept for PI
records. A data burst is queued for AW only once it holds a stream and an
outstanding entry, and a burst is granted only while two entries are free.
The head burst of the drain is matched against the streams in one cycle and
granted from the registered match in the next, so at most one burst is
granted every two cycles. Full lines need one burst every eight cycles. PI
records have their own queue. Without it, 32 CQs holding all streams and a
burst of a 33rd CQ at the head of a single queue would deadlock, because
the streams wait for PI records queued behind that burst. At AW the data
bursts go first, because every beat that waits keeps a slot busy, and once
a record has waited 24 cycles the records go first until none waits. With
the lines of 16 CQs in step, PI records that fall due while the lines close
then no longer hold back the drain. No record waits more than 24 cycles
behind bursts; a longer hold would take a record past the bound of
interface 9 at 16 slots.

The tracker size follows from the full load. With full lines there is one
four-beat burst and at most one PI record per eight completions, so 0.25
writes a cycle. At the B latency of 128 cycles that keeps 0.25 x 128 = 32
writes outstanding. The tracker gives half as much again, 48. With a PI
record per data B instead, as first planned, 32 entries would have been the
whole table and the throughput about 985 completions per 1,000 cycles.

8.2 PI records
--------------

When the B response of a data burst returns, the CQ's safe PI advances to
the end of that burst. Each outstanding data entry holds the advance of its
burst over the stream's previous burst as a 4-bit step, at most 8 CQEs. A
new stream starts its safe PI at the end of its first burst, and that
burst's B adds a step of zero. The safe PI is exact unless software moves a
CQ's PI (by rewriting its context) while the CQ still has writes
outstanding. A stream has at most one PI record in flight, and later
advances fold into the next record, written when its B returns. The PI
record is the 32-bit word at ring base plus ring size in bytes, holding the
PI, written as one beat. AW order sets W order, and W never interleaves.

8.3 Events
----------

An event request carries the CQ's PI and enters a 16-entry event wait
table in the tracker. If the CQ has no slot and no stream, all its CQEs and
its PI record are already acknowledged, and the event is ready at once.
Otherwise it waits on the CQ's newest slot. When that slot's burst is
granted, the event moves to the stream, and it becomes ready at the B
response of a PI record with a value at least its PI, or when the stream
frees. An event on a slot whose stream has already freed is ready at once,
and is dropped if that stream was in error. Without these rules, an arm
after the ring has drained, an overflow on a drained ring or a timer expiry
after the slot aged out would wait for ever for a PI record that is never
written. The oldest ready event goes to the 8-entry event queue first, so
events of one CQ leave in the order in which they fired.

Event and record PIs are compared on their low 11 bits. This is exact
because an event and a PI record of one stream are never more than the CQEs
in flight apart: 48 outstanding bursts of 8, ``SLOTS`` slots of 8 and the
five pipeline stages, 645 CQEs at 32 slots and 773 at 48, below 2^10.

``event_credit`` is the number of free wait entries minus two, at most 15.
One entry stays back for a write-error event and one for the request that
may arrive from P5 in the next cycle, which the issue credit no longer
counts. While a write-error event holds its entry, the credit is the free
entries minus one (section 8.4). Each event holds its entry until the B response of the PI record
that covers it, at least two B latencies after its CQE, so the table limits
the rate of events. The workload run measured 782 to 788 completions per
1,000 cycles (seeds 1 to 3, ten windows each) with 16 cached CQs on fresh
4,096-entry rings at PI 0 with moderation off, each port sending runs of
eight completions to a random one of its own eight CQs, TICK 64 and AGE 2, a B
latency of 64 cycles after the last W beat, and after every tenth
completion an arm doorbell to a random one of the 16 CQs with a CI 1 to 24
CQEs behind those in host memory, so that it fires at once. Other spreads
of the completions and doorbells give other figures, and the rate falls as
the B latency grows. The full rate
of section 17 is measured in a window of the workload that raises no
events.

8.4 Write errors
----------------

A B error (SLVERR or DECERR) on a data burst or a PI record is handled at
the stream:

1. One write-error event (kind 2) enters the wait table, ready at once,
   in the entry kept back for it (section 8.3). Until that event has left
   the table, ``event_credit`` keeps back only the entry for the request
   from P5, so the credit on which the ports raised ready does not fall
   with the error. A new error is taken from the two-entry B buffer only
   while two wait entries are free and no write-error event is in the
   table, so ``axi_bready`` drops while the buffer is full.
2. The events waiting on that stream are dropped, as are the events waiting
   on a slot of the CQ that is discarded, and events that fire before the
   error operation has passed.
3. The safe PI freezes. No PI record is queued for the CQ after the error,
   so the host never sees a PI that covers CQEs lost by the error, even
   when a later burst of the same stream is acknowledged OKAY. A record
   already queued for AW still goes out and covers only acknowledged data.
4. The CQ's closed slots are discarded without a write when they reach the
   head of the drain, because their CQ's stream is in error.
5. An error operation is requested from the front (``error_req_*``). It
   passes the pipeline like any operation, misses and fills the context
   first if the CQ is not cached, sets the CQ's error state, and discards
   every slot of the CQ, the open one included. A context that it filled is
   then written back, with the error state, so the CQ is not left cached.
6. The stream stays held until the error operation has passed P5 and
   nothing of the CQ is left on it (no burst or PI record outstanding or
   queued). Only then does it free, so no CQE of the CQ issued before the
   error operation can start on a fresh stream.

The error state is part of the context, so it survives an evict and refill.
In that state the CQ's CQEs are dropped and it raises no completion or
overflow events. Only software leaves it, by invalidating the cached copy
and rewriting the context in the store.

8.5 Arm and overflow
--------------------

An armed CQ fires one completion event and disarms. A doorbell with ``arm``
set and a PI beyond its CI fires at once, and otherwise arms the CQ. Because
doorbells and completions pass one pipeline with forwarding, an arm that
races a CQE fires exactly one event whichever issues first. A CQE that would
make PI minus CI exceed the ring size is dropped, the CQ enters its overflow
state, and one overflow event fires whatever the arm state.

9 Moderation timers
===================

The timers follow the decay-counter scheme of "The Research on Leakage Power
Controlling Policies for On-Chip L2 Cache" (section 4): one global counter
and a 2-bit saturating local counter per entry. The global tick counter
divides ``clk`` by TICK (1,000 cycles at reset) and runs on the ungated
clock. Each cached context has a 2-bit counter that holds the ticks left
until expiry. It is loaded with the moderation period (1 to 3) when the
context becomes armed with CQEs pending (the first unreported CQE of an
armed CQ, an arm with CQEs pending, or a fill of such a context), counts
down on each tick, and is stopped when the context is no longer armed with
CQEs pending or is evicted. The start and stop are decoded in P5 from the
written-back state and applied a cycle later.

A counter at zero has expired. The expiry search covers 16 contexts a
cycle, round robin, because a search over 256 does not fit the clock. The
first expired context of the group is loaded into a one-entry request
register, so an expiry reaches the arbiter at most 17 cycles after its
tick. The search advances only in cycles in which the timer unit is clocked,
that is while a counter runs, a start or stop is applied or a request is
held. In other cycles it holds its place and later resumes from there, so
the idle time before a timer starts does not move the point of the round at
which its expiry is found. A timer operation names its set and
way. The tag read in P1 gives its CQ number. The operation fires an event if
the context is armed with CQEs pending when it issues, also when an arm and
a CQE came after the expiry was found. Otherwise, or on an invalid way, it
is a no-operation. The event therefore fires between
period minus one and period ticks after the context became armed with CQEs
pending, plus up to
17 cycles, plus the wait at the arbiter (section 5.2) and behind the
expiries found before it.
An event also fires when a CQE of an armed context brings the pending
count to at least the moderation count.
The counters also mark the contexts armed with CQEs pending, which victim
choice avoids.

The slot age counters (section 7) use the same tick, and a slot closes when
its counter reaches AGE.

10 Misses, fills and evictions
==============================

A miss allocates one of two miss status registers in P3 and picks a victim
way. Every miss then sends an evict operation through the pipeline, even
into an invalid way, so that the fill request always follows the evict in
the same order. The victim is chosen in this order:

1. an invalid way,
2. a not-recently-used way without a pending event,
3. a not-recently-used way,
4. any way but the last way used.

A way held by a miss status register, an invalidate or an error write-back
is never chosen,
and neither is the last way used in the set (2 bits per set). A way filled
for a miss is kept until the operation that missed on it issues again,
unless no other way is left, which needs misses of three sources in one set
at once. Without that, a busy set could evict the new context before its
missed completion retried. The lowest way of the chosen group is taken.

The 256 not-recently-used bits and the last way used are updated in P3 on
each hit and fill. When marking the current way would mark all four ways of
a set, only the current way and the way used before it stay marked. Keeping
the second spares a busy CQ whose hits paused while another way of the set
was filled and hit. Each miss status register holds its set and way from
the miss until the fill is written, so two misses in one set never take
the same way. Without that, a second miss could prefer the way just
invalidated by the first, and the second fill would overwrite the first
CQ's new context.

The evict operation reads the victim through the pipeline, so forwarding
gives it the newest state. If the victim way is valid, it invalidates the
tag in P1, closes the victim's open slot, fires a completion event if the
victim is armed with CQEs pending, and in P5 puts the 128-bit context
(dynamic half above static half) into the request queue with the fill
request behind it. Into an invalid way, only the fill request is queued.
The request queue to ``cs_`` has three entries, and an evict issues only
while one is free. An entry holds an evict, a fill or
both, and entry 0 drives the port from its flops, evict first. The store
serves requests in order. The fill response is held in one register
(``cs_rsp_ready`` is low while it is full, in reset and during the tag
sweep) and enters the pipeline as a fill operation, which writes the tag
in P1, the static entry in P2 and the dynamic entry in P5, and starts the
way's counter if the context is due. The miss status register frees in
that P5, and the missed source issues again. Operations of other sources
continue unless they target a CQ with a fill pending.

An invalidate command issues once the completions, doorbells and error
operation taken before the CMD write have passed P2, and passes the pipeline
as a lookup. If the CQ hits in a way that nothing else holds, an evict
operation with close follows from the fill unit, ahead of the evicts of
misses. It waits for event credit like any evict, and CMD busy clears once
its evict request has been taken on ``cs_``. The way stays held for two
cycles after the evict's grant, because a lookup that read the tags in the
evict's P1 or the cycle before chooses its victim in that time. If a miss
status register holds the entry or fills the CQ, or an error write-back
holds the entry, the invalidate looks up again once it is free. If the CQ is
not cached, busy clears once the write-backs queued ahead have been taken on
``cs_``. A later miss to the same CQ queues its fill behind the
invalidate's write-back, so the fill returns the written-back context. An
error operation that filled its CQ is followed in the same way by an evict,
which writes the error state back.

A CQ's stream, slots and waiting events do not depend on its cache entry. A
victim with writes outstanding keeps its stream, and its PI records and
events are written and released as usual after the evict.

11 Configuration
================

Registers live in the core domain. An APB access crosses by a four-phase
request and acknowledge handshake, with the request and acknowledge each
passing a two-flop synchronizer. The request is a level, so a reset of the
APB half can drop it but never raise one. A toggle handshake is not used,
because a toggle cleared by ``presetn`` could repeat the last access.
Address, data and write control are held stable while the request is
pending, and PREADY rises after the acknowledge returns. The core half of
the bridge is reset only by the synchronized ``presetn``, so it still
answers while the core is in reset or initialising, and the registers then
return PSLVERR. The counters take the port handshakes and the other pulses
through a register on the ungated clock, so they lag the handshakes by one
cycle. The registers hold the enable, tick interval, slot age limit,
CQ command (flush, invalidate), status, parameters and counters for
completions, events, overflows, misses and write errors. The register map
is in the interface document, section 7.

12 Power and clock gating
=========================

Unit clock gates (``cqc_clock_gate``) near the root stop each unit while it
is idle, woken by activity detectors on its inputs. Register-bank gates
inferred in synthesis stop pipeline stages without a valid operation and
storage without a write. At least 92% of flops sit behind a gate, and at
most about 100 flops are clocked in idle. Those are the tick counter (16),
the input valid and activity detectors (about 20), the synchronizers of
the APB bridge (about 10) and the two reset synchronizers (4). In idle only
those flops and the ungated clock trunk toggle, and no macro is enabled.
The tag sweep after reset enables the tag macros for 64 cycles, which ends
before the idle window.

A unit gate stays open while its unit has work in flight, which at partial
load is more than half of the cycles for the pipeline, the ingress and the
coalescer. Storage that changes only on a few events therefore sits behind
a store gate of its own,
a second ``cqc_clock_gate`` below the unit gate. Each store gate's enable is
built from registered or shallow signals, and every write condition of the
storage behind it implies the enable. The table below lists the store gates.

================================ ======================================= ==========================================================================================================
Store gate                       Storage behind it                       Enable
================================ ======================================= ==========================================================================================================
``u_coalesce.u_gate_slot_store`` Slot descriptions, allocation order     Reset, or a CQE write in P5
``u_order.u_gate_stream_store``  Stream fields, write lists, entry steps Reset, a head burst, a pending record line, a safe-PI update, an issued write, a queued record or a held B
``u_order.u_gate_wait_store``    Waiting-event table and its age order   Reset, a request from P5, a held B or any waiting entry
``u_drain.u_gate_rings``         Closed-slot, address and job rings      Reset, a close, a head burst, a PI record or a held address
``u_lookup.u_gate_recent``       Not-recently-used bits and last way     Reset, or a hit or fill recorded in P3
================================ ======================================= ==========================================================================================================

The coalescer's unit gate opens for an operation in P4 or P5, a request,
line or close in flight, a slot closing, a sent or dropped slot, a slot that
has reached its age limit, or an open slot together with a tick or slot
pressure. Open slots that wait for their age close need no clock between
ticks. The gate also stays open for the cycle after each of these, for the
registers that follow the slot state a cycle late (the lightest macro pair).

The tracker's unit gate opens for a request, a line, a head burst, an
issued write, a B response or a B held in its ring, a PI record taken or
waiting in the record queue, a stream that can free, an error request
raised or taken, an event that leaves, a waiting event that moves, readies
or drops on the state of its slot or stream, the pulses that follow these
by a cycle, and a change of the idle status. Writes that are only
outstanding need no clock. The gate also stays open for the cycle after
each of these, for the credit and status registers. At one completion per
eight cycles it is open in at most half of the cycles (``make
bench-gate-duty``).

Idle, partial (one completion per eight cycles) and full-load standard-cell
power are compared on the routed netlist at TT, with activity from the
testbench runs idle, partial and workload. The targets are idle at most 15%
and partial at most 35% of full load.

For IR, a macro counts as 4 mW (64x256 and 256x64) or 1.5 mW (the others)
times its enable duty in the full-load run. The duties below are estimates
from the pipeline and are replaced by the counts of the workload run.

=================== ===== ========== ========== =================
Macro               Count Power (mW) Duty       Contribution (mW)
=================== ===== ========== ========== =================
64x28 tag           4     1.5        1.0        6.0
256x64 static       1     4.0        1.0        4.0
128x64 dynamic      2     1.5        up to 1.0  up to 3.0
32x46 slot address  1     1.5        0.25       0.4
64x256 data         4     4.0        about 0.5  8.0
Total               12                          about 21
=================== ===== ========== ========== =================

Each data macro takes a quarter of the CQE writes and a quarter of the drain
reads, one each per CQE.

13 Scan
=======

Full scan has 16 chains, 15 on ``clk`` and one on ``pclk`` (chain 15), so no
chain changes clock. The four flops of the two reset synchronizers have an
asynchronous reset, are bypassed by ``test_mode`` and stay off the chains.
Synthesis gives 17,350 scan flops, of which 68 are on ``pclk``, so the
17,282 on ``clk`` make balanced chains of at most 1,153 flops. The
chain length is derived again from the flop count of each netlist. The
first plan's 900 followed from an estimate of 13,500 flops. ``scan_en``
drives the clock gates' test enable and is buffered as a tree. ``test_mode``
bypasses the reset synchronizers and holds the macros disabled. The ASAP7
scan flop has only QN, so chains invert. No chain ends on a synchronizer's
first stage. Chains are stitched by location after the first global
placement.

14 Floorplan
============

14.1 Outline
------------

The outline is a 1.2:1 rectangle at 53% starting utilization, derived below
from the netlist of the frozen RTL (commit 97884ea, 66,709 cells before
scan and layout). The core is inset 1.08 um from the die edge. The outline
is fixed at RTL freeze and given to the floorplan as numbers.

===================================== ========================================
Item                                  Value
===================================== ========================================
Standard cells with scan              11,712 um2
Macros (section 6.1)                  7,941.7 um2
Sum                                   19,653.7 um2
Core area at 53%                      19,653.7 / 0.53 = 37,083 um2
Die at 1.2:1, rounded to rows, sites  213.192 x 177.660 um (37,876 um2)
Core                                  211.032 x 175.500 um (37,036 um2)
Utilization of the core               19,653.7 / 37,036 = 53.1%
Keep-out                              25 x 25 um = 625 um2
Utilization outside the keep-out      19,653.7 / 36,411 = 54.0%
===================================== ========================================

The first plan's 190 x 158 um came from an estimate of 8,000 um2 of cells
for about 50,000 placed cells. The outline stays as fixed at freeze. The
RTL of layout r30 fills the same core to 55.3% at the floorplan, and
the layout check holds it within three points of 53%.

14.2 Regions
------------

The regions follow the data flow from the completion ports in the west,
through the pipeline in the centre, to the AXI port in the south.

================================ ===========================================
Region                           Content
================================ ===========================================
West strip above the data row    Completion and doorbell queues, arbiter
North-west                       Tag, static, dynamic and slot address
                                 macros, pins facing east to the pipeline
Centre                           Pipeline P2 to P5, slot match array
South row, 18 um above the edge  Four data macros as two mirrored pairs,
                                 pins facing a channel inside each pair
                                 that holds its muxes
South strip                      AXI AW and W registers, B input,
                                 context-store registers, tracker
East                             Event queue, APB bridge, registers, scan
                                 ports
North-east corner                25 x 25 um keep-out for the chip's process
                                 and voltage monitor, no cells, macros or
                                 routing below M8, with a 1 um placement
                                 halo
================================ ===========================================

Every macro has its pins on its west edge in R0. The north-west macros are
placed MY or R180 so that their pins face east. In each data pair the west
macro is MY and the east macro R0, so their pins face the common channel.
Macros keep R0, MY, MX or R180, so their M4 pins stay on track. The data
row spans four macros of 33.25 um and two channels within 213.2 um. The
middle 15 um of each 20 um channel is a full placement blockage, which
leaves the routes into the pins room at the channel's mouth. The cells
that drive the pins stand in the strips beside the macros and above the
row.

14.3 Pins
---------

Pins sit on the edges given in section 3. The west edge carries 591 signal
pins over 177.7 um, an average of 0.30 um each, and the south edge 934 over
213.2 um, 0.23 um each or about 4.7 M5 tracks (48 nm pitch). West and east
pins use the horizontal layers M4 and M6, south and north pins the vertical
layers M5 and M7. No pin lies on the 25 um of the north and east edges that
border the keep-out. ``clk`` sits at the centre of the north edge.

15 Power grid
=============

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and an M8 and M9
mesh under one array of bumps on a 50 um pitch, VDD and VSS alternating
along its rows and columns. The layers below M8 stop at the keep-out.
Signals use M1 to M7, and M8 and M9 carry only power.

The static IR limit is 3% per rail at 1.25 times full-load power. Static
drop is linear in load, so that is 3% / 1.25 = 2.4% at full load, the limit
that sign-off applies, or 16.8 mV at the TT supply of 0.7 V. The design is
one flat level, so the limit is not divided between levels inside the
block. The drop above the bumps belongs to the chip.

The macros draw most of the current that the drop is computed from. The
sign-off command adds the configured macro power (section 12) to the power
that each macro's Liberty view gives for the full-load run, so a 64x28 tag
macro counts 2.5 + 1.5 = 4.0 mW on 14.6 x 6.0 um, more than 20 times the
mean density of the die. The four tag macros, the static and dynamic
context macros and the slot-address macro sit in the north-west quarter
(section 14), which draws about half of the block's current. The grid is
sized for that load.

The table below gives the grid's layers. Each net repeats at the pitch
given, with the other net halfway between.

======== ============ ============ ==========================================
Layer    Width (um)   Pitch (um)   Use
======== ============ ============ ==========================================
M1, M2   0.018        row          Rails
M5       0.120        4.32         Vertical straps, vias to the macros' M4
                                   supply bars
M6       0.288        8.64         Horizontal straps
M7       0.544        5.40         Vertical straps, below the width of the
                                   narrowest macro (6.08 um)
M8, M9   2.000        6.25         Mesh, the widest strap that the rules
                                   allow, at the bump pitch divided by eight
======== ============ ============ ==========================================

The mesh pitch is the finest whole fraction of the bump pitch that keeps the
1.0 um gap that the rules require between 2 um straps. At 50 / 8 = 6.25 um
the straps of the two nets stand 3.125 um apart with a gap of 1.125 um,
and 50 / 9 would leave 0.78 um.

Over the tag, context and slot-address macros, M5 and M6 straps stand at a
pitch of 1.08 um, so that each macro reaches M7 through dozens of vias of each
net. An M7 strap of each net crosses every such macro. The larger data
macros keep the core grid's M5 straps.

Four columns and four rows of bumps fit with their 16 um pads on the die
(3 x 50 + 16 = 166 um against 213.2 and 177.7 um), which gives 8 VSS and 8
VDD bumps. The array is set towards the south-west corner, so that its top
row crosses the north-west macros with the tag column between a VDD bump at
x = 12 um and a VSS bump at x = 62 um. The table below gives the net of each
bump centre, measured from the die origin.

============ ========== ========== ========== ==========
Row y (um)   x = 12     x = 62     x = 112    x = 162
============ ========== ========== ========== ==========
164          VDD        VSS        VDD        VSS
114          VSS        VDD        VSS        VDD
64           VDD        VSS        VDD        VSS
14           VSS        VDD        VSS        VDD
============ ========== ========== ========== ==========

Every bump centre stands a quarter mesh pitch (1.5625 um) from an M9 strap
of each net, and the bump pitch is eight mesh pitches, so each pad covers
two whole M9 straps of each net, whatever its place in the array. A bump is
joined to the straps of its own net only. Sign-off feeds it at five points
along 14 um of each of them, those inside the core, 160 points in all. With
this map the worst rail drops 2.04% at full load, 2.55% at 1.25 times
(run r30, each rail in the integration notes, section 10). With a mesh
strap of each net within 10 um of every core edge, the edge straps of the
grid script are not needed; the script still adds one where an edge lies
more than 15 um from a strap of a net.

16 Timing budgets
=================

Setup is timed at SS (0.63 V, 100 C), hold at FF and SS, power and IR at TT.
Cells and nets carry a 5% OCV derate and the SRAM macros 10%, because their
only Liberty view is typical (0.7 V, 25 C). Every figure that rests on the
macro timing or power is therefore an estimate.

Port budgets are the external delays of section 3, measured from the mean
clock arrival at the registers. The internal share of a 1.0 ns cycle at each
budget is given below, before the 5% derate and the flop's setup time.

============== ======== ========================================= ===========
Interface      Budget   Internal share (1,000 - budget - 30 ps)   Use
============== ======== ========================================= ===========
Completions    350 ps   620 ps                                    Straight to
                                                                  queue flops
Doorbells      450 ps   520 ps                                    Queue flops
Events         450 ps   520 ps                                    Output flops
Context store  400 ps   570 ps                                    Port flops
AXI4           550 ps   420 ps                                    Port flops
                                                                  in the
                                                                  south strip
============== ======== ========================================= ===========

Every output is driven from a flop, and every input reaches its first flop
through little logic, so most of each budget is spent on the wire from the
edge.
The APB port has 4 ns on a 10 ns ``pclk``. Paths between ``clk`` and
``pclk`` are bounded by a maximum delay of one ``clk`` period without clock
latency and excluded from hold, because the handshake holds the bridge data
stable for at least the two synchronizer cycles before the core half
samples it. In ``scan_shift`` every port has 3 ns on the 10 ns clocks.

Each SRAM macro is clocked through a chain of buffers of its own from the
root buffer of its clock net, with the stages spread along the way to its
clock pins. A single buffer fed from a far net of the register tree came
about 70 ps after the registers at FF, because wire delay does not shrink
there, and the hold that the fast path from ``axi_wready`` to the data
macros' addresses then needed took its setup margin at SS. The chain's
length is set in the clock tree stage so that the macro is clocked at the
mean arrival of the registers on the same net, as estimated after
placement. The data and slot-address macros meet that target. The tag,
static and dynamic macros sit far from the roots of their gated nets, and
their chains are at the shortest length of one buffer and still arrive
late.

The table below gives each macro group's clock arrival at sign-off
against the mean arrival of the registers that drive and read it, per
corner (run r30, ``runs/r30_margins.txt`` section 9).

=================== ======= =============== =============== ===============
Macros              Count   SS (ps)         TT (ps)         FF (ps)
=================== ======= =============== =============== ===============
Data 64x256         4       -8.2 to +9.4    -13.3 to -1.7   -17.8 to -8.9
Slot address 32x46  1       +0.4            -6.1            -12.0 to -11.9
Tag 64x28           4       +29.6 to +36.4  +19.0 to +23.5  +12.8 to +16.2
Static 256x64       1       +44.3           +30.6           +22.6
Dynamic 128x64      2       +57.1 to +66.0  +38.4 to +45.3  +27.8 to +33.9
=================== ======= =============== =============== ===============

A late macro clock gives the paths into the macro setup margin and takes it
from the paths out of it. In run r30 the worst setup path of the block
runs from ``axi_bvalid`` into the enable of the tracker's unit gate
(``u_gate_order``, +18.3 ps at SS), and the worst hold path runs from the
input ``cpl_rx_cqe[74]`` into the ingress (+7.7 ps at FF).

The design is one flat level, so flat timing across a hierarchy does not
apply.

17 Main sizes and margins
=========================

The sizes derived in the sections above are collected below. Figures that
rest on the macros' timing or power views are estimates (section 16).

================================ ============================ =================
Size                             Derivation                   Section
================================ ============================ =================
SLOTS 32                         16 active CQs need 16 slots  7, 17
                                 plus the credit of six
Outline 213.2 x 177.7 um         (11,712 + 7,942) / 0.53 at   14.1
                                 1.2:1
Outstanding writes 48            0.25 writes a cycle x 128    8.1
                                 cycles x 1.5
Streams 32                       one per active CQ with       8.1
                                 writes, 16 active in step
                                 at full rate
Slot credit 6                    P1 to P5 plus the            7
                                 completion to issue
Active CQs at full rate 16       measured, lines in step at   7
                                 every offset and B latency
                                 (26 for 32 slots - 6 not
                                 met)
Completion latency 6 to 8        C0 + 0 to 2 wait + P1 to P5  5.6
Wait limit 4, issue within 16    4 + 3 + 8 cycles of loss     5.2
Forwarding match 3               P4, P5, first write-back     5.4
Expiry to arbiter 17 cycles      256 / 16 groups + request    9
                                 register
Event wait table 16, credit - 2  one write-error event, one   8.3
                                 request from P5
PI compare on 11 bits            645 CQEs in flight < 2^10    8.3
Event queue 8                    one event per eight          8.3
                                 completions at full load,
                                 with ``ev_`` back-pressure
Store request queue 3            two miss status registers    10
                                 and an invalidate
IR 2.4% at full load             3% / 1.25                    15
Chain length 1,153               17,282 flops on clk / 15     13
================================ ============================ =================

The first plan estimated 13,500 flops and about 50,000 placed cells.
Synthesis gives about 74,000 cells and 17,360 flops, and placement about
82,100 cells (layout r30). ``SLOTS`` = 16 comes nearest the cell estimate
(about 57,000 cells in synthesis of the release 1.0 RTL), but the workload keeps 16 CQs active, which need 16
slots plus the credit of six, and the bench measures 908 completions per
1,000 cycles at 16 slots against the goal of 1,000. At 32 slots it measures
1,000. Nothing was padded or cut to reach a size. The throughput limit with
frequent events (section 8.3) is the other measured limit of the design.

18 Protocol models
==================

The message and pipeline protocols of sections 5, 8 and 10 are model-checked
in Murphi, with ``make model`` outside CI. The message model (model/message.m)
holds data bursts, B responses reordered across IDs, PI records, events, B
errors, streams running out, and fills and evicts on the context store. An
unexpected message is an error. The pipeline model (model/pipeline.m) holds
P1 to P5 cycle by cycle with all tables, forwarding, rewind on miss, fill
and evict operations and the two miss status registers. Both check
ownership, data, order and deadlock at the smallest size at which requests
collide. Their sizes, results and what they leave out are recorded with the
models (model/README.rst). Each counterexample is a row of the design
review with its testbench case.

The decisions below were taken in the models and bind the RTL.

* The dynamic array read in P2 returns the value from before the P5 write of
  the same cycle, so the match needs P4, P5 and the first previous
  write-back (section 5.4).
* A miss to a CQ that already holds a miss status register allocates none
  and waits for that fill. A source that misses with both registers busy
  waits, without issuing, until one frees.
* A miss status register frees when its fill writes the dynamic array in
  P5. The fill request of a miss leaves after its evict operation.
* Fills, evicts and doorbells have a bounded wait at P1, after which both
  completion readies drop. The models drop the readies after two lost
  cycles. The RTL uses a count of four for each requester (section 5.2), so
  a requester loses P1 to completions at most seven cycles in a row, within
  the eight that the models' starvation property allows.
* A B error discards the open slot of the CQ and its closed slots that wait
  for a stream, and no PI record of the CQ is queued after it.
* The tracker keeps the stream of a CQ with a B error until the error
  operation has passed the pipeline, not only until its last B. Events
  raised in between are dropped.
* A CQ in the error state fires no completion or overflow event.

19 Verification plan
====================

The testbench is self-checking and written from the interface document by
someone other than the RTL's author. A reference model checks every port
cycle by cycle: every CQE in host memory, every PI record, every event and
its order, and every context-store request. The AXI slave reorders B
responses across IDs with latency up to 128 cycles, and the context store
answers in order within 64 cycles. An assertion checks the eight-cycle
limit on every completion that hits, in every run. The runs are these.

=================== ===========================================================
Run                 Content
=================== ===========================================================
+test=workload      Full load, both ports offering a completion to one of 16
                    cached CQs (eight per port) every cycle, all slots
                    draining, B latency up to 128. Prints ``FIGURE
                    completions_per_kilocycle N`` over at least 10,000
                    cycles, target 1,000, then the rate with events on 10%
                    of completions at B latency 64. Activity for power
+test=partial       One completion per eight cycles
+test=idle          Reset, configuration, then idle. No macro enabled
+test=miss          Misses and evictions, two misses in one set while the
                    first fill is outstanding, a hot CQ never evicted, a send
                    miss while the receive port streams at full rate. The
                    context change of interface 5.8 with a fill, an error
                    operation, a write-back or completions and doorbells of
                    the CQ pending, and a miss that reads the tags as the
                    invalidate's evict issues
+test=arm           Arm races, moderation count and timer, arm after drain,
                    expiry after the slot aged out, expiry search held
                    across idle gaps
+test=overflow      Ring full, overflow state and event, ring wrap, overflow
                    after drain
+test=backpressure  Random ready and valid stalls on every port
+test=berror        B errors with events waiting, error after eviction,
                    PI record not advanced past lost CQEs
+test=core_reset    Core reset falling at points inside a cycle, idle and at
                    full load with every input valid high, and no ready or
                    valid high at an edge while ``rst_n`` is low. Eight
                    stops of both clocks in mid-traffic, each followed by
                    500 to 3,000 cycles of ``scan_shift`` with random scan
                    data and a restart through both resets. Core reset
                    alone in mid-traffic, an access in the first cycle after
                    it ends, stale tags after reset
+test=apb_reset     APB reset alone in mid-traffic and mid-access, an access
                    in the first cycle after it ends
+test=config        Registers, counters, PSLVERR cases, flush and invalidate
                    against traffic
+test=many_cqs      40 active CQs with B latency 128, forward progress and
                    every CQE in memory, pressure closes. Full rate with 16
                    cached CQs whose lines fill in step, at every line
                    offset near the B latency of one round, or at random
                    offsets, and with ``SLOTS`` - 8 at random offsets
                    (required at 32 slots), and the figures of
                    ``SLOTS`` / 2 + 1, ``SLOTS`` / 2 + 2 and ``SLOTS`` - 6
                    CQs in step
=================== ===========================================================

The slot tests also run with ``SLOTS`` at 16 and 48 outside the sign-off
configuration, through ``make bench-slots``. At 16 slots one macro pair
holds every slot, so the drain shares its pair with every write, and 8 CQs
in step take at least 770 completions per 1,000 cycles. At 48 slots 26 CQs
in step take 1,000, and 40 at random offsets took 1,000 in 1,164 of 1,280
draws (901 the lowest), where they need more than 32 streams. These figures come from
``make rate-sweep`` over every line offset and B latency from 1 to 128,
and at random offsets over ten draws at each B latency.

The sign-off command checks the testbench on the RTL and netlists, coverage
(90% of lines and branches from RTL freeze), mutants, equivalence,
clock-domain crossings, timing in both modes at the slow and fast corners,
electrical rules, placement, routing, the power grid, static IR, DRC and
LVS. The project's own scripts cover the rest:

* a scan shift simulation through every chain,
* a short four-state simulation in which no control output is unknown after
  reset,
* idle, partial and full-load standard-cell power at TT with their ratios,
* the share of flops behind clock gates and the flops clocked in idle,
* the SLVT share of cells (at most 35%),
* macro enable counts in the idle run,
* static IR at 1.25 times full load,
* utilization, clock skew and insertion delay,
* the placed design and the flow's settings against this floorplan and scan
  plan (utilization, keep-out, pin sides, macro orientation, chains,
  routing layers).

Flat timing across a hierarchy is not run, because the design has one level.
