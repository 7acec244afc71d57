================================================
r24 Port readies and valids at the fall of rst_n
================================================

1 Cause
=======

Every ready and valid output on ``clk`` came straight from a flop with a
synchronous reset (``cqc_ingress``, ``cqc_fill``, ``cqc_order``,
``cqc_drain``, ``cqc_event``). The core reset synchronizer clears as soon
as ``rst_n`` falls, so the core takes its reset at the next rising edge,
but those flops fall only at that edge. At the first edge after the fall
the readies were still high, so a sender holding valid handed over an item
that the reset then discarded. The valids were still high at the same edge
too, so a receiver could take an evict or a burst of the abandoned state.
The interface allowed this ("within one clk cycle of rst_n falling",
section 8.1), the requirements do not.

2 Mend
======

The top level gates the nine outputs with the synchronizer's output
``core_reset_n``, as PREADY is gated with the APB synchronizer's output:
``cpl_tx_ready``, ``cpl_rx_ready``, ``db_ready``, ``cs_rsp_ready``,
``axi_bready``, ``ev_valid``, ``cs_req_valid``, ``axi_awvalid`` and
``axi_wvalid``. Each is one AND gate after its flop (``axi_bready`` one
three-input gate, with the sweep flag it already had). The units are not
changed. The flops inside keep their synchronous reset and still see their
own ungated value, which is reset at the same edge.

Interface 2.1 and 8.1, specification 2.2 and the reset comment of
``constraints/common.sdc`` were changed to match. Interface 8.3 already
gives 0 for every one of these outputs while ``rst_n`` is low.

3 Test
======

The ``core_reset`` run now opens with eight core resets, each falling at a
different point between two rising edges: at 0.10, 0.35, 0.60 and 0.85 of
the cycle with the block idle and enabled (every ready high), and at 0.20,
0.45, 0.70 and 0.95 under full load with doorbells, with the context store,
event and AXI receivers held for 40 cycles and a doorbell missing on a
spare CQ, so that every output valid waits. Every input valid is raised
with ``rst_n``. The run fails at each of the next five edges at which any
of the nine outputs is high, and it fails its set-up unless each of them
was high at the edge before some fall. The checks join the existing run
because the sign-off's design check allows at most twelve bench runs (a
thirteenth run failed it with "13 runs (at most 12)").

The bench's monitor of the reset window also checks every edge while
``rst_n`` is low, where it skipped the first two edges after each fall.
Only the first two edges after power-up stay unchecked, because the
synchronizer has no clear until then.

4 Results
=========

The commands were these, the first in a copy of the test commit with the
release RTL, the others on the mended RTL.

::

    make build/tb/verilator/Vaswan_cqc_tb
    build/tb/verilator/Vaswan_cqc_tb +test=core_reset +seed=1 +period_ns=1
    make bench BENCH_THREADS=2
    build/tb/verilator/Vaswan_cqc_tb +test=core_reset +seed=N +period_ns=1
    build/tb/verilator/Vaswan_cqc_tb +test=apb_reset +seed=N +period_ns=1

On the release RTL every reset fails at the first edge.

::

    rst_n falls 0.10 cycle into the cycle (idle), high at the edge before: cpl_tx_ready cpl_rx_ready db_ready cs_rsp_ready axi_bready
    ERROR cycle 326: rst_n low at edge 1 after it fell 0.10 cycle into the cycle (idle), high: cpl_tx_ready cpl_rx_ready db_ready cs_rsp_ready axi_bready
    ...
    rst_n falls 0.70 cycle into the cycle (traffic), high at the edge before: cpl_tx_ready cs_rsp_ready axi_bready ev_valid cs_req_valid axi_awvalid axi_wvalid
    ERROR cycle 5083: rst_n low at edge 1 after it fell 0.70 cycle into the cycle (traffic), high: cpl_rx_ready cs_rsp_ready axi_bready ev_valid cs_req_valid axi_awvalid axi_wvalid
    ...
    BENCH FAIL rst_n low at edge 1 after it fell 0.10 cycle into the cycle (idle), high: cpl_tx_ready cpl_rx_ready db_ready cs_rsp_ready axi_bready (8 errors)

After the mend no output is high at any edge while ``rst_n`` is low.

::

    rst_n falls 0.10 cycle into the cycle (idle), high at the edge before: cpl_tx_ready cpl_rx_ready db_ready cs_rsp_ready axi_bready
    ...
    rst_n falls 0.45 cycle into the cycle (traffic), high at the edge before: cpl_tx_ready cpl_rx_ready cs_rsp_ready axi_bready ev_valid cs_req_valid axi_awvalid axi_wvalid
    ...
    checked 774 completions, 2413 CQEs in memory, 354 PI records, 8 events, 0 evicts, 96 fills
    BENCH PASS

The table gives the runs.

===================================== ==================== ====================
Run                                   Release RTL          Mended RTL
===================================== ==================== ====================
``core_reset``, seed 1                FAIL, 8 of 8 resets  PASS
``make bench``, 12 runs, seed 1       not run              PASS, 12 of 12
``core_reset``, seeds 2 to 4          not run              PASS, 3 of 3
``apb_reset``, seeds 2 to 4           not run              PASS, 3 of 3
===================================== ==================== ====================

5 Timing, test mode and sign-off inputs
=======================================

In ``func`` the new gates add paths from ``u_core_reset_sync.second_stage``
to nine output ports, timed against the port budgets of the locked limits
(350 ps for ``cpl_``, 400 ps for ``cs_``, 450 ps for ``db_`` and ``ev_``,
550 ps for ``axi_``). The flop also drives the core's reset tree, so the
layout must give the ports a branch of their own, and the flop becomes a
register on port paths, whose clock arrival the clocks check holds near the
mean. The fall itself passes the synchronizer's clear pin, which the timer
does not follow, so its delay to the ports is not timed in ``func``. In
``scan_shift`` ``test_mode`` bypasses the synchronizer, ``rst_n`` reaches
the gates directly, and the existing bound of one period from ``rst_n``
(10 ns) covers those paths.

No crossing entry was added. The new paths end at output ports, not at
registers, and PREADY has had the same structure since release 1.0 with no
entry of its own.

6 Not checked
=============

- No synthesis, layout or timing run was made, so the port paths above and
  the crossings, structure and clocks checks on them were not run.
- ``make bench-slots``, the gate-level bench and the mutant check were not
  run. Only the sign-off's design check ran (``--only design``), on the
  list of twelve runs.
- The gating proof's model of the top (``checks/gating_proof``) still
  builds ``axi_bready`` without the reset gate. The gate is outside every
  unit clock gate, so the proof's outcome should not change, but it was not
  run.
- No fall closer to an edge than the gate's own delay was simulated. The
  bench has no gate delays.
