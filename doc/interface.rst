==========================
Aswan-CQC Interface
==========================

1 Design
========

Aswan-CQC (level ``aswan_cqc``) takes CQEs from the send and receive
completion ports, writes them to the completion queue (CQ) rings in host
memory over a 512-bit AXI4 write port, publishes each ring's producer index
(PI) in a PI record, and raises events. CQ contexts are cached in the block
and filled from, and evicted to, an external context store. Doorbells carry
the consumer index (CI) and the arm request from software. Registers are
reached over APB.

This document gives what is seen at the ports and registers. Internal
structure is in the specification (doc/spec.rst) and is not needed to verify
the block. The parameter ``SLOTS`` (16, 32 or 48, normally 32) sets the
number of coalescing slots and changes only throughput and the PARAMS and
STATUS registers.

2 Conventions
=============

2.1 Clocks and handshakes
-------------------------

Every port is on ``clk`` except the APB port, which is on ``pclk``. The two
clocks are asynchronous. Every output of the block is driven from a flop, so
no output depends combinationally on an input in the same cycle, except that
a falling reset takes the readies and valids low at once (section 8).

A valid/ready port transfers one item in each cycle in which valid and ready
are both high at the rising edge of ``clk``. When the block asserts a valid,
it holds valid and the payload unchanged until the transfer. The block
requires the same of the agents that drive its inputs. A ready may be low in
any cycle, except where this document guarantees otherwise.

2.2 Terms
---------

The terms below are used throughout.

============== ================================================================
Term           Meaning
============== ================================================================
size           Ring size in CQEs, 2^log2_size, with log2_size from 3 to 18
ring position  PI mod size, the index of a CQE in its ring
line           256 bytes of a ring, eight CQEs, address PA[53:8]
slot           A 256-byte buffer that collects CQEs of one line of one CQ
stream         An AXI ID (0 to 31) held by one CQ while it has writes outstanding
issue          An operation entering the lookup pipeline, one per cycle
cached         The CQ's context is held in the block's context cache
============== ================================================================

3 Ports
=======

3.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below. Resets are active low,
asserted asynchronously and released synchronously inside the block.

============== ===== ====== ====== ============================================
Port           Width Dir    Clock  Meaning
============== ===== ====== ====== ============================================
``clk``        1     in            Core clock, 1.0 ns
``rst_n``      1     in     async  Core reset
``pclk``       1     in            APB clock, 10 ns, asynchronous to ``clk``
``presetn``    1     in     async  APB reset
``scan_en``    1     in     clk    Scan shift enable, 0 in functional mode
``test_mode``  1     in     clk    Test mode, 0 in functional mode
``scan_in``    16    in     clk    Scan chain inputs, chain 15 on ``pclk``
``scan_out``   16    out    clk    Scan chain outputs, chain 15 on ``pclk``
============== ===== ====== ====== ============================================

In functional mode ``scan_en`` and ``test_mode`` must be 0. In scan shift
mode both are 1 and both clocks run at 10 ns. ``test_mode`` bypasses the
reset synchronizers and holds every memory disabled. ``scan_out`` is 0 in
the RTL and carries the chains once scan is inserted in layout.

3.2 Completions
---------------

The send port ``cpl_tx_`` and the receive port ``cpl_rx_`` are identical.
One transfer is one CQE for one CQ.

================ ===== ====== ====== ==========================================
Port             Width Dir    Clock  Meaning
================ ===== ====== ====== ==========================================
``cpl_*_valid``  1     in     clk    A completion is offered
``cpl_*_ready``  1     out    clk    The block accepts the completion
``cpl_*_cqn``    16    in     clk    CQ number
``cpl_*_cqe``    256   in     clk    CQE, written to host memory unchanged
================ ===== ====== ====== ==========================================

The two ports together sustain one completion per cycle, and either port
alone also sustains one completion per cycle. Completions of one port keep
their order. Between the ports the order is set by the arbiter, and each CQE
receives its own ring position in that order. Each accepted completion
counts in CNT_CPL, including one that is later dropped.

A completion port's ready is low while the core is in reset or
initialising (section 8), while CTRL.ENABLE is 0, and otherwise whenever the
block must hold new completions back. That happens to keep every accepted
completion within two cycles of its issue, to wait for a free coalescing
slot or event room, after a miss of that port (until the fill has been
written and the completions accepted behind the miss have all issued), and
when another operation has waited its limit (section 5.9). Each completion
port queues four completions.

3.3 Doorbells
-------------

The doorbell port carries consumer index updates and arm requests.

============== ===== ====== ====== ============================================
Port           Width Dir    Clock  Meaning
============== ===== ====== ====== ============================================
``db_valid``   1     in     clk    A doorbell is offered
``db_ready``   1     out    clk    The block accepts the doorbell
``db_cqn``     16    in     clk    CQ number
``db_ci``      24    in     clk    New consumer index
``db_arm``     1     in     clk    Request an event for the next CQE
============== ===== ====== ====== ============================================

Doorbells keep their order. A doorbell to an uncached CQ misses and fills
its context like a completion. ``db_ready`` is low in reset and
initialisation, while CTRL.ENABLE is 0, while the doorbell queue (two
entries) is full, and after a doorbell miss until the fill returns.

3.4 Events
----------

Events leave on the port below.

============== ===== ====== ====== ============================================
Port           Width Dir    Clock  Meaning
============== ===== ====== ====== ============================================
``ev_valid``   1     out    clk    An event is offered
``ev_ready``   1     in     clk    The event is taken
``ev_eqn``     8     out    clk    Event queue number from the CQ's static context
                                    when the event fired
``ev_cqn``     16    out    clk    CQ number
``ev_kind``    2     out    clk    Event kind (table below)
============== ===== ====== ====== ============================================

The event kinds are listed below. Kind 3 is never sent.

==== ============= ============================================================
Kind Name          Cause
==== ============= ============================================================
0    completion    Moderation count reached, moderation timer expired, arm
                   doorbell with PI not equal to CI, or an armed CQ with CQEs
                   pending evicted or invalidated
1    overflow      First CQE dropped because the ring was full
2    write error   First error B response of the CQ's stream
==== ============= ============================================================

The event queue holds eight events. While ``ev_ready`` stays low the block
goes on accepting operations until its event storage is committed, and then
holds back every operation that could raise an event. Completion and
doorbell readies then drop. No event is lost.

3.5 Context store
-----------------

The context store holds every CQ's context. The block sends requests and
receives fill responses on the port below.

================= ===== ====== ====== =========================================
Port              Width Dir    Clock  Meaning
================= ===== ====== ====== =========================================
``cs_req_valid``  1     out    clk    A request is offered
``cs_req_ready``  1     in     clk    The store takes the request
``cs_req_evict``  1     out    clk    1 evict (write back), 0 fill (read)
``cs_req_cqn``    16    out    clk    CQ number of the request
``cs_req_data``   128   out    clk    Evict: {dynamic, static} context. Fill: 0
``cs_rsp_valid``  1     in     clk    A fill response is offered
``cs_rsp_ready``  1     out    clk    The block takes the response
``cs_rsp_data``   128   in     clk    {dynamic, static} context of the fill
================= ===== ====== ====== =========================================

Every output of the port is driven from a flop, and ``cs_rsp_ready`` is low
during a core reset and the tag sweep that follows it. The store must apply
requests in the order in which it takes them, and answer fill requests
only, in order, each with one response. A fill that
follows an evict of the same CQ must return the evicted context. The block
has at most two fills outstanding. ``cs_rsp_ready`` may be low, and the store
must then hold the response. The evict of a miss precedes its fill request,
and requests of the two misses may interleave. Fill latency has no upper
limit, and the testbench uses up to 64 cycles.

3.6 AXI4 write
--------------

Data bursts and PI records leave on the AXI4 write port below. AWSIZE is
always 64 bytes (3'b110) and AWBURST always INCR, so they are tied at
integration and are not ports. Other AXI4 write signals (AWLOCK, AWCACHE,
AWPROT, AWQOS, WID) are not used.

================ ===== ====== ====== ==========================================
Port             Width Dir    Clock  Meaning
================ ===== ====== ====== ==========================================
``axi_awvalid``  1     out    clk    A write address is offered
``axi_awready``  1     in     clk    The slave takes the address
``axi_awid``     5     out    clk    Stream of the CQ (0 to 31)
``axi_awaddr``   54    out    clk    Byte address, bits [5:0] always 0
``axi_awlen``    8     out    clk    Beats minus one, 0 to 3
``axi_wvalid``   1     out    clk    A data beat is offered
``axi_wready``   1     in     clk    The slave takes the beat
``axi_wdata``    512   out    clk    Two CQEs, or the PI record
``axi_wstrb``    64    out    clk    Byte strobes, one per WDATA byte
``axi_wlast``    1     out    clk    Last beat of the burst
``axi_bvalid``   1     in     clk    A write response is offered
``axi_bready``   1     out    clk    The block takes the response
``axi_bid``      5     in     clk    Stream of the write
``axi_bresp``    2     in     clk    OKAY, EXOKAY, SLVERR or DECERR
================ ===== ====== ====== ==========================================

A data burst covers the part of one line from the first to the last CQE
present in its slot. With the CQEs at line offsets ``first`` to ``last``
(each 0 to 7) and the line address ``line`` (PA[53:8]), the fields are given
below.

================ ==============================================================
Field            Data burst
================ ==============================================================
AWADDR           line * 256 + (first / 2) * 64
AWLEN            last / 2 - first / 2 (0 to 3)
Beat k           Line beat first / 2 + k, holding offsets 2j and 2j + 1
WDATA[255:0]     CQE at offset 2j
WDATA[511:256]   CQE at offset 2j + 1
WSTRB[31:0]      All set when the CQE at offset 2j is in the burst, else 0
WSTRB[63:32]     All set when the CQE at offset 2j + 1 is in the burst, else 0
WLAST            On the last beat only
================ ==============================================================

The CQEs of a burst are consecutive, so the strobes are contiguous. The data
of a half whose strobes are clear is unspecified. A burst never crosses a
ring wrap or a 4 KB boundary, because a ring is 4 KB aligned and a line
never spans either. A PI record is written as below.

================ ==============================================================
Field            PI record
================ ==============================================================
AWADDR           ring_base * 4096 + size * 32
AWLEN            0
WDATA[31:0]      {8'h00, PI}
WDATA[511:32]    0
WSTRB            64'h0000_0000_0000_000F
WLAST            1
================ ==============================================================

The ordering rules of the port are these:

* A CQ with writes outstanding holds one stream, and all its data bursts and
  PI records carry that stream as AWID. Two CQs never hold one stream at the
  same time. A stream is free again at the B response of its last
  outstanding write.
* At most 48 writes are outstanding (AW handshakes not yet answered by a B
  handshake), and at most 32 streams are held.
* W beats follow the order of the AW requests and bursts never interleave.
  The first beat of a burst is offered no earlier than the cycle in which its
  AW request is first offered.
* The slave must return the B responses of one AXI ID in the order of its AW
  requests. Responses of different IDs may come in any order. A B response
  with an ID that has no write outstanding is not allowed.
* ``axi_bready`` is low during a core reset and the tag sweep. Otherwise it
  is low only while the block's two-entry B buffer is full, which happens
  while a new write error waits for room for its event, or for the
  write-error event before it to leave on ``ev_``.

3.7 APB
-------

The APB port is an APB3 completer on ``pclk``.

================ ===== ====== ====== ==========================================
Port             Width Dir    Clock  Meaning
================ ===== ====== ====== ==========================================
``apb_psel``     1     in     pclk   Access selected
``apb_penable``  1     in     pclk   Access phase
``apb_pwrite``   1     in     pclk   1 write, 0 read
``apb_paddr``    12    in     pclk   Byte address, bits [1:0] must be 0
``apb_pwdata``   32    in     pclk   Write data
``apb_prdata``   32    out    pclk   Read data, valid with PREADY of a read
``apb_pready``   1     out    pclk   Access complete
``apb_pslverr``  1     out    pclk   Access failed, valid with PREADY
================ ===== ====== ====== ==========================================

Every access crosses into ``clk`` by a four-phase request and acknowledge
handshake, and PREADY rises once the acknowledge has returned. The access
phase lasts 5 to 7 ``pclk`` cycles, counting its first cycle as 1. The registers are on ``clk``. PSLVERR is
set, with PRDATA 0 and no effect, for:

* an address not in the register map (section 7),
* an address with bits [1:0] not 0,
* a write to a read-only register,
* a CMD write while a command is busy,
* any access while the core is in reset or initialising.

4 Completion queue state
========================

4.1 Context layout
------------------

A context is 128 bits, the dynamic half in bits 127:64 and the static half in
bits 63:0, as ``ctx_dynamic_t`` and ``ctx_static_t`` in ``cqc_pkg``. The
same layout is used in ``cs_req_data`` and ``cs_rsp_data``. The static half
is laid out as follows.

=========== ============== ====================================================
Context bit Field          Meaning
=========== ============== ====================================================
63          reserved       0
62:61       mod_period     Moderation timer in ticks, 1 to 3, 0 no timer
60:55       mod_count      CQEs per event, 0 and 1 both mean every CQE
54:47       eqn            Event queue number
46:42       log2_size      Ring size as a power of two, 3 to 18
41:0        ring_base      Ring base address PA[53:12]
=========== ============== ====================================================

The dynamic half is laid out as follows.

=========== ============== ====================================================
Context bit Field          Meaning
=========== ============== ====================================================
127:121     reserved       0
120:115     pending        CQEs since the last event, saturating at 63
114         error          Write error state
113         overflow       Overflow state
112         armed          Armed for a completion event
111:88      ci             Consumer index, wraps at 2^24
87:64       pi             Producer index, wraps at 2^24
=========== ============== ====================================================

Fill responses must have the reserved bits at 0 and log2_size from 3 to 18.
Evict requests carry the reserved bits as 0. An evict carries the newest
state, which includes every operation on the CQ issued before the evict.

4.2 Ring and PI record
----------------------

A ring holds size CQEs of 32 bytes from ``ring_base * 4096``. The CQE with
producer index PI is written at ``ring_base * 4096 + (PI mod size) * 32``.
The PI record is the 32-bit word that directly follows the ring, at
``ring_base * 4096 + size * 32``, and holds the 24-bit PI in bits [23:0] and
0 in bits [31:24]. Software must reserve the 64 bytes that follow the ring
for it. The PI record only ever advances, and it never covers a CQE whose
data has not been acknowledged with an OKAY or EXOKAY B response.

5 Operation
===========

5.1 Completions
---------------

A completion for CQ n is handled as follows, in the order of issue, with the
state left by every operation issued before it:

1. If the CQ is in its error state, the CQE is dropped. PI does not move and
   nothing is counted but CNT_CPL.
2. Else if the CQ is in its overflow state, or (PI - CI) mod 2^24 >= size,
   the CQE is dropped, PI does not move and CNT_OVF increments. If the CQ was
   not yet in its overflow state, it enters it and one overflow event
   (kind 1) fires, whatever the arm state.
3. Else the CQE is written at ring position PI mod size, PI increments by
   one, and pending increments (saturating at 63). If the CQ is armed and
   pending is at least mod_count (at once for mod_count 0 or 1), a
   completion event (kind 0) fires, the CQ disarms and pending clears.

The overflow and error states are left only by software (section 5.8). A
dropped CQE never reaches host memory and never advances the PI record.

5.2 Doorbells
-------------

A doorbell for CQ n first sets CI to ``db_ci``. If ``db_arm`` is set and PI
is not equal to CI, a completion event (kind 0) fires at once, whatever
pending, pending clears and the CQ stays unarmed. If ``db_arm`` is set and
PI equals CI, the CQ arms. A doorbell without ``db_arm`` does not change the
arm state. A doorbell never leaves the overflow or error state. In the error
state a doorbell sets only CI, and armed and pending keep their values.

5.3 Moderation timer
--------------------

One global tick divides ``clk`` by TICK. Each cached CQ has a 2-bit tick
counter, loaded with mod_period when the CQ becomes armed with pending above
0 (a CQE of an armed CQ with pending at 0, an arm with pending above 0, or
a fill of a context in that state). It counts ticks down only while the CQ
stays armed with pending above 0. When it reaches 0, a timer operation
issues. It fires a completion event if the CQ is armed with CQEs pending
when it issues, also when an arm and a CQE came after the expiry was found,
and the CQ then disarms and pending clears. Otherwise the CQ is not due and
the operation has no effect. The event therefore fires between
(mod_period - 1) * TICK and mod_period * TICK cycles after the later of the
arm and the first pending CQE, plus up to 17 cycles to find the expiry,
plus its wait for the arbiter (section 5.9) and behind expiries found
before it. The search for expired counters stands still while no counter
runs and resumes where it stopped. A sequence of operations repeated on an
otherwise idle block at the same phase of the tick therefore takes the same
time from each arm to its event from the second run on, whatever idle time
lies between the repeats. mod_period 0 disables the timer. A timer operation
for a CQ that is no longer cached has no effect and causes no fill.

5.4 Events
----------

An event carries the PI of its CQ when it fires (its event PI). Completion
and overflow events leave in one of two ways:

* at once, when the CQ has no open or draining slot and no stream,
* otherwise after the B response of a PI record of the CQ whose value is at
  least the event PI.

A write-error event leaves at once. Events of one CQ leave in the order in
which they fired. Events of different CQs may leave in any order. An event
PI is compared with a record PI on its low 11 bits, which is exact because
the two never lie more than 1,023 CQEs apart (specification, section 8.3). A CQ in its
error state raises no completion or overflow event, and its events that were
waiting for a PI record when the error arrived are dropped.

5.5 Coalescing and bursts
-------------------------

CQEs of one CQ collect in a slot that covers one line. A CQ has at most one
open slot. The slot closes, and then drains as one burst, on the first of:

* the CQE at line offset 7 is written,
* the CQ's next CQE falls in another line, including a ring wrap,
* an event fires for the CQ, or a flush, invalidate, evict or error
  operation passes for it,
* its age reaches AGE ticks (between (AGE - 1) * TICK and AGE * TICK cycles
  after it opened),
* it is the oldest open slot and free plus draining slots fall below six.

Closed slots drain one at a time, the oldest allocated first among those
that close in the same cycle. With full lines (TICK and AGE at their reset
values, so that no slot ages out before it fills) and B latency 1 to 128
cycles, the block with 32 slots sustains one completion per cycle for up to
16 active CQs whose lines fill in step (fresh rings at PI = CI), at any
line offset. Over every line offset and B latency from 1 to 128, 17 active
CQs in step take at least 986 completions per 1,000 cycles and 18 at least
916. More in step take less, because N lines that close together need
about 2N slots until they drain. At random line offsets the rate depends
on the draw. Of 1,280 draws over B latency 1 to 128 (``make rate-sweep``),
16 active CQs took 1,000 in every one, 24 in all but 2 (970 the lowest)
and 26 in all but 134 (910 the lowest). With more active CQs lines close
early and throughput falls, but every accepted CQE is still written or
dropped as specified.

5.6 PI records
--------------

When the B response of a data burst returns, the CQ's safe PI advances to
the PI that follows the burst's last CQE. A PI record holding the safe PI is
written whenever the safe PI is beyond the last PI record issued and the
stream has no PI record in flight. Advances made while a record is in flight
fold into the next one, written after its B response. When a CQ stops
receiving CQEs, its last PI record therefore equals its PI, unless a write
error stopped it. This holds unless software rewrites a CQ's PI in the store
while the CQ still has writes outstanding, which it must not do (section
5.8).

5.7 Write errors
----------------

A B response with SLVERR or DECERR, on a data burst or a PI record, is a
write error. CNT_WERR counts every one. The first write error of a stream:

1. sends one write-error event (kind 2) for the CQ at once,
2. drops the completion and overflow events of the CQ that wait for a PI
   record or wait with a slot that is discarded, and those that fire before
   the error operation has passed,
3. freezes the safe PI, so no PI record is queued for the CQ after the
   error,
4. discards the CQ's data not yet queued for AW, including its open slot
   and every CQE of the CQ issued before the error operation below,
5. issues an error operation that sets the CQ's error state, filling the
   context first (with an evict of a victim if needed) if it is not cached
   and then writing it back, so the CQ is not left cached.

Bursts and a PI record of the CQ already queued for AW still go out, and
such a record covers only acknowledged data. Later write errors of the same
stream only count. The stream stays held
until the error operation has passed and nothing of the CQ is left on it (no
write outstanding and no PI record queued), so no write of the CQ can start
on a fresh stream in between. Error operations are taken while CTRL.ENABLE
is 0. Because the
error state is part of the context, it is kept across evicts and refills.
Timer operations and evicts of a CQ in its error state fire no event and
leave armed and pending unchanged.

5.8 Misses, fills and evicts
----------------------------

An operation whose CQ is not cached misses. The miss takes one of two miss
status registers and picks a victim way in the set (cqn[5:0]) in this order:

1. an invalid way, lowest first,
2. a way not recently used and without a pending event (armed with pending
   above 0 and a timer), lowest first,
3. a way not recently used, lowest first,
4. any way but the last one hit or filled in the set, lowest first.

A way held by the other miss status register or by an invalidate is never
chosen, and neither is the last way hit or filled. A way filled for a miss
is skipped until the operation that missed on it has issued again, unless
no other way is left. A way is marked used when it hits or is filled. When
that would mark all four ways of a set, only that way and the way used
before it stay marked.

Every miss sends an evict operation through the pipeline. If the victim
way is valid, the evict invalidates it, closes the victim's open slot,
fires a completion event if the victim is armed with CQEs pending, and
sends the context on ``cs_`` with ``cs_req_evict`` = 1. The fill request
then leaves with ``cs_req_evict`` = 0 and ``cs_req_data`` = 0. The
response passes the pipeline as a fill operation, which writes the tag and
the context. The missed operation and the younger operations of its source
then issue again in order, and the port takes no new completion until they
have all issued. Operations of other sources go on, except that an
operation for a CQ with a fill pending waits for that fill. If both miss
status registers are busy, a missing operation waits until one frees.
CNT_MISS counts fill requests.

To change a context, software invalidates the cached copy (CMD command 2),
waits until CMD busy clears and STATUS.idle is 1, then rewrites the context
in the store. When busy clears, every completion and doorbell taken before
the CMD write has acted on the context, the context has been written back on
``cs_`` and the CQ is not cached. Writes of the CQ that are still outstanding
finish after the invalidate. When STATUS.idle is 1 they have been answered,
and an error operation that one of them caused has written the CQ back. No
completion or doorbell for the CQ may arrive between the CMD write and the
rewrite, because it would fill the old context again. This is the only way
to leave the overflow and error states.

5.9 Arbitration bounds
----------------------

One operation issues per cycle. Operations are completions, doorbells, timer
operations, APB commands, evicts, fills and error operations. A completion
issues within two cycles of its handshake unless it, or an older operation
of its port, waits for a fill. The other sources are served in a fixed
order (fill, evict, timer, command, error, doorbell), ahead of fresh
completions but behind a completion that has waited one cycle. Each of
their operations may lose P1 for four cycles at the head of its queue. It
then holds both completion readies low, the completions already accepted
(at most three) issue, and it goes ahead of every source whose wait has not
expired. It therefore issues within 16 cycles of reaching the head of its
queue, and a doorbell within 32 cycles of its handshake. These bounds
exclude waits for a fill, a miss status register, a free slot, event room
or a free context-store request entry.

6 Requests that meet
====================

Operations from the three ports, the timer, the APB command register, the
context store and the B channel meet in one pipeline. The outcome of each
meeting is given below. Where the order between sources is free, either
order is correct and the testbench must accept both outcomes. A completion
issues within 2 cycles of its handshake and a doorbell within 32 cycles of
its handshake, unless a miss or event room holds it, so outside that window
the order follows the handshakes.

.. list-table:: Outcome where requests meet
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Arm doorbell against a CQE to the same CQ
     - Order free. Doorbell first with PI equal to CI: the CQ arms, and the
       CQE fires the event if mod_count is 0 or 1, otherwise the count or
       timer does. CQE first: PI moves past CI, so the arm fires the event
       at once. Either way exactly one event fires for the pair, never two
       and never none.
   * - Doorbell (CI) against a completion to the same CQ
     - Order free. The ring-full check of the CQE uses the CI in effect at
       its issue, so a CQE near a full ring may be written or dropped.
   * - Send against receive to the same CQ
     - Order free between the ports. Each CQE takes its own ring position,
       consecutive in issue order. Order within a port is kept.
   * - Back-to-back completions to one CQ
     - Consecutive ring positions at one per cycle, with no stall.
   * - Two operations miss on the same CQ
     - One fill. Both sources wait for it and issue again in order.
   * - Two misses in one set, the first fill outstanding
     - Different ways. The way held by the first miss is skipped, so
       neither fill overwrites the other.
   * - Evict against traffic to the victim CQ
     - Operations issued before the evict are in the evicted context and in
       its slot, which closes. Later ones miss, and their fill follows the
       evict on ``cs_``, so it returns the evicted state.
   * - Fill against traffic to other CQs of the set
     - Unaffected, except a way held by a miss is never chosen again.
   * - Flush against a CQE to the same CQ
     - Order free. The flush closes the slot open at its issue. A later CQE
       of the same line opens a new slot, so the line is written by two
       bursts with disjoint strobes, in PI order, on one stream.
   * - Invalidate against traffic to the CQ
     - As an evict. Later operations on the CQ miss and fill.
   * - A miss right after an invalidate of the same CQ
     - The fill request leaves on ``cs_`` after the invalidate's
       write-back, so the fill returns the written-back context.
   * - Two misses in one set from three sources at once
     - A way just filled for a miss is skipped until its operation issues
       again. Only when no other way is left is it evicted, and its
       operation then misses and fills again.
   * - Command on an uncached CQ
     - No effect and no fill. If a fill for the CQ is pending, an
       invalidate waits for it and then acts.
   * - Age or credit close against a CQE to the same slot
     - Order free. The CQE either joins the slot or opens a new one. Host
       memory ends the same.
   * - Timer expiry against a count event or an evict
     - Exactly one completion event for the arm. The later of the two finds
       the CQ not due (section 5.3) and does nothing.
   * - B error with events waiting
     - One write-error event at once. Waiting events of the CQ are dropped.
   * - B error with a later burst acknowledged OKAY
     - The PI record stays at the last value queued before the error and
       never covers the lost CQEs.
   * - B error for a CQ no longer cached
     - The error operation fills the context, sets its error state and
       writes the context back.
   * - B error while CTRL.ENABLE is 0
     - The error operation is taken and issues as usual.
   * - Event against the last B of its CQ's stream
     - An event that reaches a slot whose stream has already freed leaves
       at once, or is dropped if that stream had a write error.
   * - B error against CQEs already in the pipeline
     - CQEs of the CQ issued before the error operation are discarded.
       Later ones are dropped by the error state.
   * - Ring full
     - The CQE is dropped, the CQ enters overflow and one overflow event
       fires. Later CQEs are dropped without an event.
   * - Doorbell freeing space on a full ring
     - Does not leave overflow. Only software recovery does (section 5.8).
   * - Ring wrap
     - Position size - 1 is followed by position 0, a new line and a new
       slot. PI and CI wrap at 2^24 and the full check is modulo 2^24.
   * - APB command against a running command
     - The CMD write fails with PSLVERR and has no effect.
   * - ``ev_ready`` held low
     - Operations that can raise an event are held, so completion and
       doorbell readies drop. No event is lost.

7 Registers
===========

The registers are 32 bits wide, on ``clk``, and reset by ``rst_n`` only.
Unused bits read as 0 and are ignored on write. Byte addresses are given
below, and ``cqc_pkg`` names them (``REG_CTRL`` and so on).

======= ========= ====== ========== ===========================================
Address Name      Access Reset      Content
======= ========= ====== ========== ===========================================
0x000   CTRL      RW     0x00000001 [0] ENABLE. 0 holds completion and
                                    doorbell readies low
0x004   TICK      RW     0x000003E8 [15:0] tick interval in ``clk`` cycles,
                                    0 acts as 1
0x008   AGE       RW     0x00000002 [1:0] slot age limit in ticks, 0 acts
                                    as 1
0x00C   CMD       RW     0x00000000 Write: [31:30] command, [15:0] cqn.
                                    Read: [31] busy
0x010   STATUS    RO     see below  [0] ready, [1] command busy, [2] idle,
                                    [13:8] free slots, [21:16] outstanding
                                    writes
0x014   PARAMS    RO     see below  [7:0] SLOTS, [15:8] 48, [23:16] 32
0x020   CNT_CPL   RO     0          Completions accepted on both ports
0x024   CNT_EV    RO     0          Events sent (``ev_`` handshakes)
0x028   CNT_OVF   RO     0          CQEs dropped for ring full or overflow
                                    state
0x02C   CNT_MISS  RO     0          Fill requests sent
0x030   CNT_WERR  RO     0          B responses with SLVERR or DECERR
======= ========= ====== ========== ===========================================

Counters wrap at 2^32. Two completions in one cycle add two to CNT_CPL.
Every counter changes one cycle after the handshake or event that it
counts, so a read sees the counts of the cycles before its access by one.

CTRL.ENABLE at 0 stops only new completions and doorbells. Accepted
operations finish, fills, evicts, timer, command and error operations still
issue, slots still close by age and drain, and events still leave. A new TICK value applies from the next tick, and a new AGE value from
the next tick of every slot.

The CMD commands are listed below. A command issues only after every
completion, doorbell and error operation taken before the CMD write has
passed its tag compare, and takes effect when its operation passes the
pipeline. CMD busy is set by the write. A flush clears it once its
operation has passed P5. An invalidate clears it once its evict request has
been taken on ``cs_``. If a fill for the CQ is pending, or a miss or an
error operation is already writing the entry back, the invalidate waits
until that is done and looks the CQ up again. When the CQ is not cached,
busy clears once every write-back queued ahead of the invalidate has been
taken on ``cs_``. An invalidate waits for event room, because its evict can
fire an event.

======= ========== ============================================================
Command Name       Effect on a cached CQ
======= ========== ============================================================
0       none       No effect, busy is not set
1       flush      Close the CQ's open slot, which then drains
2       invalidate Write the context back over ``cs_`` (``cs_req_evict`` = 1)
                   and invalidate the entry, as an evict
3       none       No effect, busy is not set
======= ========== ============================================================

The STATUS fields are these. ready is 1 once the tag sweep after a core
reset is done. Because every access fails while the core initialises, a read
that succeeds always shows ready at 1. idle is 1 when no slot is open or
draining, no write is outstanding, no stream is held, no fill is pending and
no request waits for ``cs_``. free slots counts slots neither open nor
draining (``SLOTS`` when idle), and outstanding writes counts data bursts
and PI records queued for AW or sent, and not yet answered by a B
handshake. PARAMS reads 0x0020_3020 at 32 slots.

8 Reset
=======

8.1 Core reset
--------------

``rst_n`` low resets the core domain: registers, counters, pipeline, slots,
the tracker and the event queue. Cached contexts, open slots, outstanding
writes and queued events are abandoned, and nothing is written back to the
store. The AXI slave and the context store must be reset or quiesced with
the block.

Every ready and valid output on ``clk`` falls with ``rst_n``, without
waiting for a ``clk`` edge, and stays low while ``rst_n`` is low, so no port
transfers an item at a rising edge at which ``rst_n`` is low. After
``rst_n`` rises, the reset synchronizer releases the core two cycles later.
The block then writes zero to all 64 rows of the four tag macros (64
cycles), so no stale or random context can hit, and sets STATUS.ready. The
core is then ready, and the readies rise between 66 and 72 cycles after
``rst_n`` rises. Until then no port accepts a transfer, and every APB access
completes with PSLVERR and no effect. An APB access in flight when ``rst_n``
falls completes with PSLVERR, unless the registers answered it before the
fall, in which case it completes with that answer. ``rst_n`` must be held low
for at least four ``clk`` cycles with ``clk`` running.

8.2 APB reset
-------------

``presetn`` low resets the APB half of the bridge and, through a two-flop
synchronizer on ``clk``, its core half. PREADY is low while ``presetn`` is
low. An access in flight is abandoned. A register write in flight when
``presetn`` falls either takes effect whole or not at all, and no other
register changes, because the bridge's address, data and write-control
registers have no reset and stay stable until the core half has seen the
reset. Core registers, counters and traffic are not affected. An access that
starts in the first ``pclk`` cycle after ``presetn`` rises completes
normally. ``presetn`` must be held low for at least four ``pclk`` cycles
with ``pclk`` running and for at least two ``clk`` cycles.

8.3 Outputs in reset
--------------------

The state of every output in each reset is given below. Payload outputs are
meaningful only with their valid and may hold any value in reset.

=================================== ================== ========================
Output                              ``rst_n`` low or   ``presetn`` low alone
                                    initialising
=================================== ================== ========================
``cpl_tx_ready``, ``cpl_rx_ready``  0                  Unchanged
``db_ready``                        0                  Unchanged
``ev_valid``                        0                  Unchanged
``cs_req_valid``, ``cs_rsp_ready``  0                  Unchanged
``axi_awvalid``, ``axi_wvalid``     0                  Unchanged
``axi_bready``                      0                  Unchanged
``apb_pready``                      Completes accesses 0
``apb_pslverr``                     1 with PREADY,     0
                                    unless answered
                                    before the fall
``apb_prdata``                      0, unless answered 0
                                    before the fall
``scan_out``                        0                  0
=================================== ================== ========================

9 Figures for verification
==========================

The figures below bound what the testbench may check at the ports. The
completion figures for a hit hold while ``ev_ready`` stays high from the
handshake to the write, because an operation held for event room (section
3.4) can also hold a completion that was already taken.

============================================== ================================
Figure                                         Value
============================================== ================================
Completion, handshake to issue (hit)           at most 2 cycles
Completion, handshake to CQE written (hit)     6 to 8 cycles, counting the
                                               handshake cycle as 1
Throughput, both ports offering                1,000 completions per 1,000
                                               cycles with 16 cached CQs
                                               whose lines fill in step,
                                               with full lines (section
                                               5.5)
Throughput with events on 10% of completions   782 to 788 completions per
                                               1,000 cycles in the workload
                                               of specification 8.3 (16
                                               CQs at PI 0, runs of eight
                                               per port to a random one of
                                               its own eight CQs, TICK 64,
                                               AGE 2, B latency 64 after the
                                               last W beat, an arm doorbell
                                               to a random CQ with CI 1 to
                                               24 behind after every tenth
                                               completion); not a floor
Operation issue to its event on ``ev_valid``   at least 7 cycles
Event, from the handshake of the completion    at most 48 cycles
or doorbell (hit) that fires it, or from the
B response that releases it, to ``ev_valid``,
with ``ev_ready`` high and no other event
waiting
PI record, from the B response after which it  at most 80 cycles
is due to its AW request, with AWREADY and
WREADY high and fewer than 48 writes
outstanding
Timer expiry, tick to arbiter                  at most 17 cycles
Other operation, head of queue to issue        at most 16 cycles
Doorbell, handshake to issue                   at most 32 cycles
Outstanding writes                             at most 48
Streams held                                   at most 32
Fills outstanding                              at most 2
Event queue                                    8 events
Events fired and not yet sent                  at most 24 (16 waiting, 8
                                               queued)
Context-store requests queued                  at most 3
Core initialisation after ``rst_n`` rises      66 to 72 ``clk`` cycles
APB access phase                               5 to 7 ``pclk`` cycles
============================================== ================================
