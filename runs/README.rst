==============
Aswan-CQC runs
==============

1 Run table
===========

Every run that decided something is listed below, failed ones too. Slack is
the worst setup slack of mode ``func`` at SS (0.63 V, 100 C) with 5% OCV, as
the placer's timer reports it after the named stage. Hold, overflow and DRC
columns stay empty until the clock tree and routing exist.

===== ========= =============== ========= ========== ====== ========= ===== ======= ========= =====================================
Run   RTL       Stage reached   WNS (ps)  TNS (ns)   Hold   Overflow  DRC   Cells   Util. %   Record
===== ========= =============== ========= ========== ====== ========= ===== ======= ========= =====================================
r01   234d4e5   detailed place  -968      -733       n/a    0 (est.)  n/a   92,472  55.4      r01_first_placement.rst
r02   234d4e5   detailed place  -973      -752       n/a    0 (est.)  n/a   92,257  55.4      r01_first_placement.rst (try 2)
r03   3b82d8e   synthesis       -106      -28        n/a    n/a       n/a   64,603  n/a       r03_slots_choice.rst
r04   3b82d8e   detailed place  +36       0          n/a    0 (est.)  n/a   72,540  54.9      r04_placed_met.rst
r05   a4b18d5   detailed route  +2.6      0          +8.2   0         0     82,271  56.7      r05_first_route.rst
r06   a4b18d5   detailed route  +17.1     0          +7.8   0         0     80,782  56.8      r06_scan_fixed_layout.rst
r08   a4b18d5   sign-off        met       0          -5.0   0         0     80,782  56.8      r08_signoff.rst
r09   a4b18d5   ECO, sign-off   +30.6     0          +3.1   0         0     81,233  56.9      r09_eco.rst
r10   97884ea   ECO             +9.1      0          +9.1   0         0     80,723  56.9      r10_store_gates.rst
r11   97884ea   sign-off (x2)   +22.7     0          +5.5   0         0     80,723  56.9      r11_signoff.rst
r12   97884ea   ECO, sign-off   +5.2      0          +8.8   0         0     82,150  57.2      r12_grid_edges.rst
r13   97884ea   ECO, checks     met       0          +6.0   0         n/a   79,874  56.8      r13_edge_clearance.rst
r14   97884ea   ECO             +15.9     0          +10.1  0         0     79,911  56.8      r14_grid_mesh.rst (10 um mesh)
r15   97884ea   ECO, sign-off   +27.5     0          +5.5   0         0     80,889  57.0      r15_signoff.rst
r16a  a0be8d5   ECO             +6.6      0          +7.0   0         0     80,538  56.9      r16_post_freeze_fixes.rst (B1 only)
r16b  95de0c6   ECO             -38.1     -0.49      +9.2   0         0     81,388  57.2      r16_post_freeze_fixes.rst (one-buffer macro clocks)
r16   95de0c6   ECO, sign-off   +40.6     0          +1.9   0         0     80,454  57.0      r16_post_freeze_fixes.rst
r18   95de0c6   sign-off        +40.6     0          +1.9   0         0     80,454  57.0      r18_signoff.rst (layout r16, bench ef4dd5f)
r19   cd8fc49   ECO, sign-off   +14.4     0          +9.9   0         0     79,831  56.9      r19_b3_fix.rst
r21   47217c1   ECO, sign-off   +25.0     0          +7.3   0         0     79,333  56.8      r21_b4_b6_fix.rst
r22   47217c1   placement       +21.6     0          n/a    n/a       n/a   71,838  54.7      r22_channel_blockage.rst (flow 2482e1e)
r22   47217c1   ECO, sign-off   +33.1     0          +9.7   0         0     78,998  56.7      r22_channel_blockage.rst (flow 2482e1e)
r23   47217c1   ECO, sign-off   +33.1     0          +9.7   0         0     78,998  56.7      r23_release.rst (release 1.0, commit 97de8a8)
r24a  47217c1   IR only         n/a       n/a        n/a    n/a       n/a   78,998  56.7      r24_bump_array.rst (layout r23, one 50 um bump array)
r24b  47217c1   IR only         n/a       n/a        n/a    n/a       n/a   78,998  56.7      r24_bump_array.rst (layout r23 with the 6.25 um mesh)
r25a  b12a419   ECO, sign-off   +17.3     0          +10.1  4         0     79,179  56.6      r25_signoff.rst (section 2, failed crossings)
r25   d89aa15   ECO, sign-off   +31.0     0          +10.2  1         0     79,612  56.7      r25_signoff.rst (not signed off: full-rate fault open)
r26   50f878b   ECO, sign-off   +29.1     0          +10.3  5         0     85,926  58.6      r26_signoff.rst (SIGNOFF PASS, every mend after release 1.0)
r27   50f878b   release run     +29.1     0          +10.3  5         0     85,926  58.6      r27_release.rst (layout r26, SIGNOFF PASS with the release bars)
r28   58332c3   ECO, sign-off   +4.3      0          +9.4   not kept  0     87,561  59.0      r29_record_hold.rst (section 2, SIGNOFF PASS, own power check failed)
r29   d85474c   ECO, sign-off   +15.75    0          +7.2   4         0     87,703  59.1      r29_signoff.rst (SIGNOFF PASS, own power check failed: 35.55%)
r30a  9192775   ECO, checks     +20.8     0          +4.4   8         0     88,470  59.2      r30_signoff.rst (section 2, ECO hold margin 5 ps; slack and electrical only)
r30   9192775   ECO, sign-off   +18.28    0          +7.7   8         0     89,395  59.4      r30_signoff.rst (SIGNOFF PASS, every own check passes: partial 29.97%)
===== ========= =============== ========= ========== ====== ========= ===== ======= ========= =====================================

In a row whose stage names sign-off, the slack and hold are sign-off's own
figures over every mode and corner, and the DRC column is sign-off's drc
check. The pictures of the placed and routed layouts are in ``pictures/``,
and ``signoff.csv`` holds the main figures of the last whole run, which the
sign-off command writes with ``--record``. The files ``rNN_margins.txt``
and ``rNN_timing_model.txt`` are generated files, written by ``make
margins`` (``checks/margins.py``) and ``make model-record``
(``checks/timing_model.py``) on the build of record rNN, and are kept as
they were written.

Records that made no layout are these: ``r07_function.rst`` for the bench,
coverage and mutants with the cases added for survivors and findings, and
``r17_gating_proof.rst`` for the proofs that the store gates and unit gates
keep each unit's function, ``r20_gating_sim.rst`` for the bench with
every clock gate open, and ``r24_context_change.rst``,
``r24_reset_readies.rst``, ``r24_full_rate.rst`` and ``r26_full_rate.rst``
for the faults found after release 1.0, each with its bench
cases on the release RTL and after the mend. ``r29_record_hold.rst`` holds
the next faults with layouts r28 and r29, and
``r29_rate_sweep.txt`` is the output of ``make rate-sweep`` on the RTL of
r29, written by ``scripts/rate_sweep.py`` and kept as written.
``r30_signoff.rst`` holds the mend of the tracker's clock enable with
layout r30, and ``r30_rate_sweep.txt`` the output of ``make rate-sweep`` on
its RTL, kept as written, with the sweep of 16 CQs at random offsets that
the target has run since commit 56697b2 appended from a run of its own. ``r24_full_rate_join_credit.patch`` is the RTL of
a trial that is not in the design, written by ``git diff`` as that record
says.
