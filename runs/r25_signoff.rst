===================================================================
r25 The mends after release 1.0 in one new layout, and its sign-off
===================================================================

1 What the layout carries
=========================

Layout r25 is the one new layout after release 1.0. It carries, on RTL
commit d89aa15 and the flow and configuration of commit 78028fc:

* the context change with work of the CQ pending and the single write-back
  of an invalidate (faults 1 and 2, ``r24_context_change.rst``),
* the port readies and valids gated with the core reset synchronizer
  (fault 4, ``r24_reset_readies.rst``), with the two corrections of
  section 2 below,
* one 50 um bump array with VDD and VSS alternating and the M8 and M9 mesh
  at 6.25 um (fault 5, ``r24_bump_array.rst``).

Fault 3, the full rate with lines filling in step, is not mended
(``r24_full_rate.rst``). Its failing cases stay in the bench run
``many_cqs``. No ECO or metal change of an earlier layout was needed, so no
such script or patch is left outside the flow.

``make eco`` built synthesis, floorplan, grid, placement, clock tree,
routing, sign-off's extraction and the ECO stage at 8 threads. Stage
figures (the flow's own timer, ``func`` at SS):

=================== ============ ========= ======= =========
Stage               Setup (ps)   Hold FF   Cells   Util. %
=================== ============ ========= ======= =========
placement           +12.0        n/a       73,024  54.9
clock tree          +8.7         +9.6      77,179  56.1
global route        +15.5        +10.1     78,902  56.6
detailed route      +30.5        +5.2      78,902  56.6
ECO                 +30.5        +10.3     79,612  56.7
=================== ============ ========= ======= =========

Global routing left one adjusted overflow edge (four on r25a), and detailed
routing ended with 0 violations and 0 antenna violations.

2 First whole run (r25a) and what it found
==========================================

The first layout (RTL of commit b12a419, before the corrections below) was
judged by a whole sign-off run without ``--record``. It ended
``SIGNOFF FAIL`` with these findings besides the full-rate fault:

* ``design`` failed ``bench/inside``: the bench's new latency check read
  ``dut.p4_op`` and ``dut.p4_cqe`` inside the design, so the bench also did
  not build for gate-level simulation, power, IR and mutants. Commit
  2c3bd13 times each event from the firing handshake that the reference
  model names, with no reference inside the design; commit 96b2194 then
  starts the clock at the last record B that may release the event, after
  ``core_reset`` failed the check at seeds 2 and 4 on events that had
  correctly waited for a later PI record (4 cycles after that B, against a
  reported 142 and 88).
* ``crossings`` counted 4,578 unlisted crossings from ``rst_n`` into clk
  registers, and ``record`` showed 18,964 excepted endpoints against 9,728.
  Synthesis had mapped the test bypass of the core reset as an OA222 with a
  consensus term once the nine port gates loaded it, and case analysis of
  ``test_mode`` cannot block ``rst_n`` through that term. Commit d89aa15
  gates the ports with the synchronizer's second flop ahead of the bypass;
  synthesis then maps the bypass as AO22 and AO21, and commit fc1d825 makes
  the register unit count handshakes before the port gates.
* Its figures: setup +17.3 ps, hold +10.1 ps, 79,179 cells.

3 Whole run r25
===============

``make signoff`` ran the extraction for the views, the views (with the
read-back of the abstract, which passed) and the whole run with
``--record`` at 4 threads, at commit 78028fc. The verdict lines are in
``reports/r25_signoff.log.txt``; the items of ir, clocks, slack, bench,
coverage, mutants, gatesim, drc and goals in ``reports/r25_checks.txt``.

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed
   OPEN  bench        15 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL aswan_cqc (not signed off): 24 passed; failed: gatesim; open: bench, coverage, mutants

Every failed or open item is the full-rate fault: the run ``many_cqs``
fails its rate cases on the RTL (895 completions per 1,000 cycles with 16
CQs in step) and on both netlists in the same way; coverage and mutants
need every run to pass, so neither was measured. The two gate-level items
were not yet on the pending list when the run started; they were added
after it (commit d6ba131), and the run of section 4 checks them. All other checks passed, the lock check among them.

Main figures of r25 against r23:

================================= =============== ================
Figure                            r23             r25
================================= =============== ================
Setup slack, every mode, SS       +33.1 ps        +31.0 ps
Hold slack, every mode            +9.7 ps         +10.2 ps
IR drop VDD / VSS at full load    1.65% / 1.68%   1.94% / 2.04%
Same, times 1.25                  2.06% / 2.10%   2.42% / 2.55%
Cells after synthesis             66,399          67,150
Cell area                         12,877 um2      12,912 um2
Excepted endpoints                9,728           9,774
Power of the workload (sign-off)  82.28 mW        84.06 mW
================================= =============== ================

The IR figures are sign-off's own on the new bump map (16 bumps, 8 of each
net); the worst point is at the tag macro ``u_tag0`` on both rails. The
limit of the configuration is 2.4% at full load, which is 3% at 1.25 times.

4 Runs after the recorded run
=============================

* ``signoff run ... --only gatesim,design,bench`` at commit 4d00a96, with
  the pending rows of commit d6ba131 and the bench's latency check of
  commit 96b2194: design passes, bench and gatesim are open on
  ``many_cqs`` only (``SIGNOFF PARTIAL``, 1 passed; open: bench, gatesim).
* ``make checks`` on the report of the recorded run: every own check passed
  (``reports/r25_own_checks.txt``).
* ``make margins`` (``r25_margins.txt``): the smallest timing margin is
  hold in ``func`` at FF, +10.2 ps, at a scan input of the ingress.
* ``make model-record`` (``r25_timing_model.txt``): FAIL. The model reads
  the input setup of ``cpl_rx_valid`` and ``cpl_tx_valid`` 6.4 to 17.2 ps
  more kindly than the block at every corner; every other port group
  agrees. On release 1.0 every group agreed within 0.37 ps. The worst
  setup paths from both inputs pass through a full adder's arc from its
  carry output to its sum output, which the view writer skips while the
  layout's timer follows it: written again with that arc disabled, the
  views came out unchanged and the timer gave the views' figures to
  0.01 ps at SS (``tools/README.rst``, section 5). The views are not
  corrected.
* ``make bench-slots``: at 16 and 48 slots every run passes but
  ``many_cqs`` (611 and 455 completions per 1,000 cycles in its
  ``SLOTS`` - 6 case in step), and ``backpressure`` at 16 slots fails at
  seed 31 of 40 on the event bound (49 cycles against 48), not traced.
* ``make gating-sim`` (Verilator, 12 runs at seeds 1 to 4): gated against
  open equal on 48 of 48 runs, and its failing case differs on 44 of 48.
  It ends FAIL because ``many_cqs`` fails in both builds and because
  ``core_reset`` failed the latency check at seeds 2 and 4 before commit
  96b2194.
* ``make assumption-sim``: no assumption fired in any run. It ends FAIL:
  ``many_cqs`` fails at every seed, ``core_reset`` at seeds 2 and 4 (as
  above), and the failing case ``bad_r2`` of assumption R2 no longer stops
  on its assertion in ``miss`` seed 1 since the context-change cases start
  from an empty cache (commit 9a63eb1). R2 was seen to stop that case
  before that commit (``r17_gating_proof.rst``, section 10). This is a
  listed miss.
* ``make gating-proof`` with ``front_fill``, ``front_ingress`` and
  ``unit_regs_command``: all three equivalent after commit 7e607c3. The
  other 23 cases were not run on this RTL.
* A trial of ``.ci/run`` in a fresh clone of commit f5b8322 with a bare
  environment: 7 of 7 steps passed in 7 minutes at 8 threads; the function
  step's sign-off run ends ``SIGNOFF PARTIAL`` with bench, coverage and
  mutants open on the pending rows.
* The bench against the release RTL (6cddb3f) fails all seven
  context-change cases of ``miss`` at seed 1; on the layout's RTL ``miss``
  passes at seeds 1 to 8.

5 Not run
=========

* No release run: the release bars allow nothing open, and the full-rate
  fault is open.
* The 26 gate-proof cases together.
