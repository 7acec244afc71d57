=============================================================
r26 Layout of the full-rate mend, and its whole sign-off run
=============================================================

1 What the layout carries
=========================

Layout r26 is built from RTL commit 50f878b with the flow and configuration
of commit c966303. It carries every mend after release
1.0: the context change and the single write-back (faults 1 and 2), the
port readies in reset (fault 4) and the bump array (fault 5), all already
in layout r25 (``r25_signoff.rst``), and now the full rate with lines in
step (fault 3, ``r26_full_rate.rst``). No ECO or metal change of an earlier
layout was needed.

``make eco`` built synthesis, floorplan, grid, placement, clock tree,
routing, sign-off's extraction and the ECO stage at 8 threads in about 16
minutes. Stage figures (the flow's own timer, ``func`` at SS):

=================== ============ ========= ======= =========
Stage               Setup (ps)   Hold FF   Cells   Util. %
=================== ============ ========= ======= =========
synthesis estimate  -69          n/a       73,230  n/a
placement           -55.0        n/a       79,181  56.7
clock tree          +3.8         +9.6      83,700  58.1
global route        +9.7         +10.0     85,363  58.5
detailed route      +11.3        +8.6      85,363  58.5
ECO                 +11.3        +10.5     85,926  58.6
=================== ============ ========= ======= =========

Global routing left five adjusted overflow edges, and detailed routing
ended with 0 violations and 0 antenna violations. The placed worst paths
end at the tracker's stream counts (``u_order.stream_held``), 105 endpoints
below zero, worst -55.0 ps; the clock tree stage repairs them. The new
compare of the issue credit adds about 6,000 cells against r25 (79,612
routed cells), and the port path of the completion CQ numbers into the
readies is now the block's worst setup path.

2 Whole run r26
===============

``make signoff SIGNOFF_JOBS=6`` ran the extraction for the views, the views
(with the read-back of the abstract, which passed), the whole run with
``--record`` at 6 threads and ``make checks`` on its report, at commit
c966303, in 59 minutes. The verdict lines are in
``reports/r26_signoff.log.txt``, the items of ir, clocks, slack, bench,
coverage, mutants, gatesim, drc and goals in ``reports/r26_checks.txt``,
and the own checks in ``reports/r26_own_checks.txt``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1034 s
   PASS  gatesim      24 of 24 items passed, 1808 s
   PASS  mutants      2 of 2 items passed, 2362 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aswan_cqc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures of r26 against r25:

================================= =============== ================
Figure                            r25             r26
================================= =============== ================
Setup slack, every mode, SS       +31.0 ps        +29.1 ps
Hold slack, every mode            +10.2 ps        +10.3 ps
IR drop VDD / VSS at full load    1.94% / 2.04%   1.94% / 2.05%
Same, times 1.25                  2.42% / 2.55%   2.42% / 2.57%
Cells after synthesis             67,150          73,218
Cell area                         12,912 um2      13,613 um2
Excepted endpoints                9,774           9,790
Power of the workload (sign-off)  84.06 mW        84.80 mW
Coverage, lines / branches        not measured    99.5% / 97.8%
Mutants, all / control            not measured    26 of 30 / 18 of 20
================================= =============== ================

The mutant survivors are 0, 1, 8 and 30 of all modules and 91 and 92 of
control logic::

   survivor 0 (all): rtl/cqc_fill.sv:305: u_lookup.p3_hit stuck at 1 as the condition of 'p3_hit ? entry_match[1] : mshr_match[1]', in the logic of u_fill.command_wait_index
   survivor 1 (all): rtl/cqc_coalesce.sv:325: u_coalesce.join_valid[1] stuck at 1 in 'join_valid[1] & (join_slot[1] == 6'(k))', in the logic of u_coalesce.join_hold
   survivor 8 (all): rtl/cqc_context.sv:156: bit 62 of 'dynamic_read_data[p3_way[1]]' stuck at 0, in the logic of u_context.p3_state
   survivor 30 (all): rtl/cqc_ingress.sv:960: u_ingress.event_at_least[2] stuck at 1 in 'accept_enable & slot_at_least[2] & event_at_least[2]', in the logic of u_ingress.ready_goal
   survivor 91 (control): rtl/cqc_fill.sv:278: 'error_hold_way == p3_way' inverted in [...], in the logic of u_fill.error_entry
   survivor 92 (control): rtl/cqc_coalesce.sv:288: u_coalesce.p5_op[128] stuck at 1 in 'p5_op.valid & (p5_op.discard | (p5_op.op == OP_ERROR))', in the logic of u_coalesce.discard_request

Survivor 1 keeps the last join slot spared from age closes for good. Commit
4018a27 adds a case at the start of ``arm`` that needs the first slot after
reset to close by age after three completions joined it; a build with the
mutant fails it. Survivor 8 is bit 62 of the dynamic context, a reserved
bit. Survivor 30 leaves the event credit out of the ingress's idle ready
goal, which only decides whether the unit's clock stays on. Survivor 91 is
the one of release 1.0. Survivor 92 repeats the discard of the last P5
operation's slot while P5 is empty, which an error operation has already
discarded. Survivor 0 makes an invalidate that waits for a fill watch the
miss status register of the hit way; a test would bound CMD busy after the
fill returns while the other register stays busy. None of 0, 8, 30, 91 and
92 has a new test yet. The mutants of this draw are not those of release
1.0, whose survivors 7, 28 and 29 are not in it.

The release run r27 (``r27_release.rst``) ran the mutants again with the
case of commit 4018a27 in the bench, and survivor 1 survived it. In the
mutated netlist the stuck-at acts on one unrolled term only, the spare of
slot 25, and the join slot returns to 0 once the completions have issued,
so the mutant spares slot 25 for a cycle at most while a completion that
did not join names it. The case catches the form in which every slot's
term is stuck, which the build named above carried, and no port test that
would see a one-cycle delay of an age close was written.

The equivalence of the RTL with the routed netlist (check ``rtl``) notes
that 13 of 54,602 compare points rest on 20,000 random cycles:
``u_coalesce.lightest_pair``, ``u_coalesce.slot_closing[0]``,
``u_coalesce.slot_closing[1]`` and 10 more.

3 Own checks and other runs
===========================

* ``make checks`` on the report of the recorded run: scan, xprop, power,
  gating and ir pass. Partial load is 34.56% of full load against 35%
  (31.8% on r25); idle 2.7%.
* ``make gating-proof`` with front_ingress, store_coalesce,
  unit_coalesce_two_frame, store_drain and unit_drain: all five equivalent,
  after the wrappers followed the new ports (commit 1dbb630). The ingress
  wrapper compares the join slot only with its valid: its register loads
  every cycle in the ungated design, and before that change the proof
  failed on it (``first output that differs: join_slot (frame 2)``). The
  other 21 cases were not run on this RTL.
* ``make gating-sim`` (Verilator, twelve runs at seeds 1 to 4): gated
  against open equal on 48 of 48 runs, and ``gating-sim PASS``. Its probes
  of findings B3 to B6 now take the fixes out of the present units (commit
  ae2e9ef), since the units as they were no longer build against the
  present ports.
* ``make bench-slots`` and the rate figures: ``r26_full_rate.rst``.
* ``make margins MARGINS_RUN=r26`` (``r26_margins.txt``): the smallest
  timing margin is hold in ``func`` at FF, +10.3 ps, at a scan input of the
  tracker (``u_order.b_ring``).
* ``make model-record`` (``r26_timing_model.txt``): RESULT PASS at SS, TT
  and FF. Every port group agrees within 3.3 ps, and no port reads more
  than 2 ps kinder than the block. The inputs ``cpl_rx_valid`` and
  ``cpl_tx_valid``, 6.4 to 17.2 ps too kind on r25, no longer time through
  the full adder arc that the view writer skips.
* ``make assumption-sim`` (Verilator): no assumption fired in 48 runs, and
  each of the 4 failing cases stopped on its assertion, ``bad_r2`` among
  them, which did not stop on r25 (``ASSUMPTION SIM PASS``).
* A rebuild of commit 10f965e (which changes only the scan stage's warning
  limit) from a fresh clone into an empty build folder, ``make eco`` at 8
  threads in 11 minutes, gave the synthesis netlist, the routed DEF and the
  ECO's DEF and netlist of r26 byte for byte.

4 Not run
=========

* The 26 gate-proof cases together.
