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

2 Placement of two instances
============================

Each instance is placed in orientation R0 only. The block's pins lie on the
routing tracks of M4 to M7, whose pitches are 48 and 64 nm, so the tracks
repeat every 0.192 um from the block's origin. In a copy mirrored about
either axis, the pins of the two layers on one edge (M5 and M7 on the south
edge, M4 and M6 on the west and east edges) fall on two track grids that no
origin can meet together, because the mirrored offsets differ by 8 nm modulo
16 nm. A mirrored copy would also move the keep-out to another corner and
swap the pin sides. Mirrored copies are therefore not allowed.

The block's supply pins are its M9 straps, and it is fed at the points where
the chip's bumps land on them. The bumps form one array on a 50 um pitch,
VDD and VSS alternating along its rows and columns. The table below gives
the bump centres that the block was signed off with, relative to its
origin.

============ ========== ========== ========== ==========
Row y (um)   x = 12     x = 62     x = 112    x = 162
============ ========== ========== ========== ==========
164          VDD        VSS        VDD        VSS
114          VSS        VDD        VSS        VDD
64           VDD        VSS        VDD        VSS
14           VSS        VDD        VSS        VDD
============ ========== ========== ========== ==========

An instance's origin must therefore lie 12 um west and 14 um south of a VSS
bump centre of the chip's array, and a multiple of 0.192 um from the origin
of the chip's tracks, so that its pins stay on them. Offsetting it by 50 um
in one direction only would swap VDD and VSS at every bump.

The outline of 213.192 x 177.660 um is not a multiple of the bump pitch. A
second instance keeps its bump map when its origin is offset from the first
by 50a um in x and 50b um in y with a + b even. It keeps its pins on the
chip's tracks only when the offset is also a multiple of 0.192 um, and the
smallest offset that is both is 600 um. The placements below follow from
these two rules.

===================================== ============ ========== ======================
Second instance                       Offset (um)  Gap (um)   Pins on chip tracks
===================================== ============ ========== ======================
East of the first, bumps only         300 in x     86.808     No, M7 off
North of the first, bumps only        200 in y     22.340     No, M4 off
East of the first, bumps and tracks   600 in x     386.808    Yes
North of the first, bumps and tracks  600 in y     422.340    Yes
===================================== ============ ========== ======================

At 300 um the M7 pins of the second instance are 32 nm off the chip's
tracks, and at 200 um its M4 pins are 32 nm off. If the chip's router
accepts such pins, the closer placements can be used. An offset of 250 um
in x (a gap of 36.808 um, pins 16 nm off on M5 and M7) swaps VDD and VSS at
every bump of the second instance. Each bump site covers whole straps of
both nets (section 10), so the grid can be fed that way, but the drop of
that map has not been computed. The keep-out and the pin sides are the same
in both instances.

3 Clocks and resets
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

Outside reset, ``clk`` may be stopped and restarted together with the
block's partners on ``clk``. An APB access then completes only once ``clk``
runs. ``pclk`` may be stopped at any time, or stay stopped from power-up
with ``presetn`` low. The APB port is used only after ``presetn`` has been
low for four ``pclk`` cycles with ``pclk`` running.

The chip's clock tree must balance its sinks against the block's clock
insertion delay. Port budgets count from the mean clock arrival at the
block's registers, which the table below gives per corner, measured from the
clock port at sign-off run r30. The port registers arrive within the
spread shown of that mean.

======= ============= ============= ============= =============================
Clock   SS (ps)       TT (ps)       FF (ps)       Port registers against mean
======= ============= ============= ============= =============================
clk     266.7         198.1         160.4         within 17.4 ps at SS
pclk    93.2          68.4          54.3          within 3.0 ps at SS
======= ============= ============= ============= =============================

The block keeps a hold margin of 7.7 ps at FF in both modes, on the input
``cpl_rx_cqe[74]``, and 28.4 ps at SS (sign-off run r30). Flat
timing of two instances with the chip was seen to read hold inside a block
4 to 6 ps worse than the block alone, which this margin covers.

4 Ports
=======

The block was timed with the drivers, loads and budgets below, and the chip
must keep within them. Budgets are external delays at 1.0 ns, counted from
the mean clock arrival of section 3, with a minimum external delay of 0 for
hold.

============================ ========= ================================================
Ports                        Budget    Environment
============================ ========= ================================================
``cpl_``                     350 ps    Inputs driven by BUFx2_ASAP7_75t_R, outputs 5 fF
``db_``, ``ev_``             450 ps    Same
``cs_``                      400 ps    Same
``axi_``                     550 ps    Same
``apb_`` (on ``pclk``)       4 ns      Same, on a 10 ns clock
``scan_in``, ``scan_out``    3 ns      Same, in scan_shift on 10 ns clocks
============================ ========= ================================================

``pclk`` is asynchronous to ``clk``. The block bounds every path between the
two clocks to one ``clk`` period and needs no timing between them at the
chip. Each reset may be applied alone, with the clocks running as section 3
describes. ``scan_en`` and
``test_mode`` are static within a mode: both 0 in ``func`` and both 1 in
``scan_shift``. The chip must not switch them while the clocks run.

5 Tied signals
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

6 Host memory
=============

Each ring starts on a 4 KB boundary and holds 2^n CQEs of 32 bytes, with n
from 3 to 18. The PI record is written in the 64 bytes that directly follow
the ring, at ring base plus ring size in bytes, as a one-beat write with
only its first four byte strobes set. Software must reserve those 64 bytes
with the ring. For rings of 128 CQEs or more the record lies on the next 4
KB page.

7 Context store
===============

The context store takes evict and fill requests in order and answers fill
requests only, in order, with the 128-bit context. A fill that follows an
evict of the same CQ must return what the evict wrote. To change a context,
software invalidates the cached copy with the CMD register, waits for CMD
busy to clear and for STATUS.idle, and then rewrites the context in the
store. Busy clears once the completions and doorbells taken before the CMD
write have acted on the context and the context has been written back.
STATUS.idle then also covers the CQ's outstanding writes, an error operation
that one of them caused, and every fill or write-back still waiting at the
store. The block drives every ``cs_`` output from a flop, and
``cs_rsp_ready`` is low during a core reset and the tag sweep after it.

8 Scan
======

Each instance has 16 scan chains, with inputs ``scan_in[15:0]`` and outputs
``scan_out[15:0]`` on the east edge. Chains 0 to 14 are on ``clk`` and hold
at most 1,153 flops each, and chain 15 is on ``pclk`` and holds 68. The four
flops of the reset synchronizers are not scanned. In scan shift mode
``scan_en`` and ``test_mode`` are both 1 and both clocks run at 100 MHz,
with 3 ns budgets at the ports. Chains invert, because the ASAP7 scan flop
has only QN. ``test_mode`` holds every macro disabled, so the macros are not
tested through the chains.

9 Keep-out
==========

The 25 x 25 um north-east corner of the outline is kept free for the chip's
process and voltage monitor. The block has no cells, macros or routing below
M8 there, and no pins on the 25 um of the north and east edges that border
it. The block's M8 and M9 power mesh runs over the corner, so the monitor
connects on M1 to M7 from outside the block's north or east edge.

10 Power
========

The supply is 0.7 V at TT. The M8 and M9 mesh meets the bumps of section 2.
The block's supply pins are its M9 straps, 2 um wide on a pitch of 6.25 um
(50 / 8) per net. Every bump site of section 2 lies a quarter of that pitch
from a strap of each net, so its 16 um pad covers two whole M9 straps of
each net, and the chip must join each bump to the straps of its own net
only.

The limit on static drop is 3% per rail at 1.25 times full load, and it
covers the block's grid and the chip's grid above the bumps together. The
block's own drop, from the bump to the worst cell pin, is given below with
what it leaves for the chip (sign-off run r30; the 1.25 x figure is the
full-load drop scaled linearly).

====== ============= ============== ===================== =========================
Rail   Full load     1.25 x         Left for the chip     Worst at
====== ============= ============== ===================== =========================
VDD    1.94%         2.43%          0.57% (4.0 mV)        Tag macro ``u_tag0``
VSS    2.04%         2.55%          0.45% (3.2 mV)        Tag macro ``u_tag0``
====== ============= ============== ===================== =========================

The chip's grid between the bump and the block's straps must therefore drop
no more than 3.0 mV on either rail at 1.25 times the block's full load. The
full load includes the configured macro power, an estimate (``doc/power.rst``).

The process and voltage monitor reaches the keep-out on M1 to M7 from
outside the block's north or east edge, as section 9 describes. Its supply
comes from the chip's mesh above the corner.

11 Hand-off views
=================

The block is handed over with the views below, each built by ``make views``
from the final routed database. The folder is ``build/views``.

============================== ====================================================
View                           Content
============================== ====================================================
``aswan_cqc.gds``              Final layout. The kit's SRAM macros have no layout,
                               so their cells are empty and must be replaced by the
                               memories' own layout
``aswan_cqc.lef``              Abstract: pins on their edges and layers, M1 to M8
                               obstructed, the keep-out open on M1 to M7, the M9
                               straps as the VDD and VSS pins
``aswan_cqc_{ss,tt,ff}.lib``   Timing model per corner, each written with that
                               corner alone loaded
``aswan_cqc.v``                Final netlist with scan
``aswan_cqc_{ss,tt,ff}.spef``  Parasitics of the final layout, from the sign-off
                               extraction of each corner
``aswan_cqc_func.sdc``,        The block's own constraints of each mode as signed
``aswan_cqc_scan_shift.sdc``   off, written flat
============================== ====================================================

The timing models were written from a copy of the ``func`` constraints
without ``set_driving_cell``, because the model would otherwise count the
port driver into every arc. The chip must therefore give the instance its
own drivers. The models' setup and hold checks include the block's 5% OCV
derates, but their clock-to-output arcs do not, so the chip must apply its
cell derates to the model instance too. Without them, clock-to-output reads
up to about 5% kinder than the routed block.

The SDC views keep the drivers and loads. Their port budgets refer to a
register clock pin of each clock (``-reference_pin``), chosen at SS as the
register nearest the mean arrival, so the chip's own timing of the block's
ports needs the netlist and SPEF beside them.

The extraction gives the same parasitics at every corner, so the three SPEF
files differ only in their headers. The SRAM macros have only a typical
Liberty view, timed at the other corners with a 10% derate, so every figure
in the timing models and in the power note (``doc/power.rst``) that rests on
them is an estimate.
