===============================
Aswan-CQC Integration Notes
===============================

1 Block
=======

Aswan-CQC is a hard block of 213.192 x 177.660 um, delivered as one flat level
(``aswan_cqc``) with its own power grid up to M9. The NIC carries two
instances, one per port, and the two are independent. Each instance
has its own completion, doorbell, event, context-store, AXI and APB ports,
its own scan chains and its own APB window of 4 KB. AXI IDs 0 to 31 are
local to an instance, so the interconnect must keep the two instances'
responses apart. Ports and registers are specified in doc/interface.rst.

2 Clocks and resets
===================

The clocks and resets to connect are listed below.

========== ===================== ==============================================
Port       Source                Requirement
========== ===================== ==============================================
clk        NIC core clock        1.0 GHz, pin at the centre of the north edge
pclk       APB clock             100 MHz, asynchronous to clk
rst_n      Core reset            Asserted asynchronously, held low at least
                                 four clk cycles with clk running
presetn    APB reset             Asserted asynchronously, held low at least
                                 four pclk and two clk cycles, clocks running
========== ===================== ==============================================

Both resets are released through synchronizers inside the block, so their
release needs no timing at the chip.

A core reset abandons cached contexts, open slots, outstanding writes and
queued events, and writes nothing back. The integration must therefore reset
or quiesce, with the block, the AXI path (so that no B response for a write
issued before the reset arrives after it) and the context store (so that no
fill response arrives after it). Software must reinitialise every CQ in the
context store. After ``rst_n`` rises the block clears its tag macros for 64
cycles, and its readies rise 66 to 72 ``clk`` cycles after the release. APB
accesses fail with PSLVERR until then.

An APB reset alone leaves the core running and its registers unchanged. It
may be applied at any time.

3 Tied signals
==============

The AXI4 write signals below are not ports of the block and are tied at
integration.

========== ======== ===========================================================
Signal     Value    Reason
========== ======== ===========================================================
AWSIZE     3'b110   Every beat is 64 bytes
AWBURST    2'b01    INCR, bursts never cross 4 KB
AWLOCK     0        Normal access
AWCACHE    system   Set by the NIC's memory attributes
AWPROT     system   Set by the NIC's security attributes
========== ======== ===========================================================

In functional mode ``scan_en`` and ``test_mode`` are tied or driven to 0.

4 Host memory
=============

Each ring starts on a 4 KB boundary and holds 2^n CQEs of 32 bytes, with n
from 3 to 18. The PI record is written in the 64 bytes that directly follow
the ring, at ring base plus ring size in bytes, as a one-beat write with
only its first four byte strobes set. Software must reserve those 64 bytes
with the ring. For rings of 128 CQEs or more the record lies on the next 4
KB page.

5 Context store
===============

The context store takes evict and fill requests in order and answers fill
requests only, in order, with the 128-bit context. A fill that follows an
evict of the same CQ must return what the evict wrote. To change a context,
software invalidates the cached copy with the CMD register, waits for CMD
busy to clear and for STATUS.idle, and then rewrites the context in the
store. The block drives every ``cs_`` output from a flop, and
``cs_rsp_ready`` is low during a core reset and the tag sweep after it.

6 Scan
======

Each instance has 16 scan chains, with inputs ``scan_in[15:0]`` and outputs
``scan_out[15:0]`` on the east edge. Chains 0 to 14 are on ``clk`` and hold
at most 1,143 flops each, and chain 15 is on ``pclk`` and holds 68. The four
flops of the reset synchronizers are not scanned. In scan shift mode
``scan_en`` and ``test_mode`` are both 1 and both clocks run at 100 MHz,
with 3 ns budgets at the ports. Chains invert, because the ASAP7 scan flop
has only QN. ``test_mode`` holds every macro disabled, so the macros are not
tested through the chains.

7 Keep-out
==========

The 25 x 25 um north-east corner of the outline is kept free for the chip's
process and voltage monitor. The block has no cells, macros or routing below
M8 there, and no pins on the 25 um of the north and east edges that border
it. The block's M8 and M9 power mesh runs over the corner, so the monitor
connects on M1 to M7 from outside the block's north or east edge.

8 Power
=======

The supply is 0.7 V at TT. The M8 and M9 mesh meets bumps on a 50 um pitch,
with VDD and VSS alternating. VSS bumps stand at x = 18.5 + 50i um and
y = 47.5 + 50j um from the die origin and VDD bumps 25 um further in both
directions, 12 VSS and 16 VDD bumps in all. The block's supply pins are its
M9 straps, 2 um wide on a pitch of 50 / 7 um per net. At these positions
each bump lands on a strap of its own net, so the chip's bump map must keep
them. The block's static drop is within 3% per rail at 1.25 times its
full-load power, measured inside the block (2.1% in record r21). The drop
in the chip's grid above the bumps adds to it.

9 Hand-off views
================

The block is handed over with the views below, each built by the project's
make targets from the final routed database.

============ ==================================================================
View         Content
============ ==================================================================
GDS          Final layout with the macros merged
LEF          Abstract with pins, obstructions and the keep-out opening
Liberty      Timing model per corner (SS setup, FF and SS hold, TT power)
Netlist      Final Verilog netlist with scan
SPEF         Extracted parasitics of the final layout
SDC          Constraints per mode (func, scan_shift)
Power note   One page of idle, partial and full-load power
============ ==================================================================

The SRAM macros have only a typical Liberty view, timed at the other corners
with a 10% derate, so every figure in the timing models and the power note
that rests on them is an estimate.
