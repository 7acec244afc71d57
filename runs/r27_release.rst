====================================
r27 Release run of layout r26
====================================

``make release SIGNOFF_JOBS=6`` ran the whole sign-off with the release
bars on the build of layout r26 (RTL 50f878b), at commit 4018a27, in 46
minutes. Between the recorded run r26 (commit c966303) and this commit
only the bench (commits ebcf950 and 4018a27), the gate proofs' wrappers,
the gating simulation's probes, the documents and the records changed; the
layout's inputs did not, and ``make release`` reran no stage. The verdict
lines are in ``reports/r27_release.log.txt``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 655 s
   PASS  coverage     3 of 3 items passed, 745 s
   PASS  gatesim      24 of 24 items passed, 1763 s
   PASS  mutants      2 of 2 items passed, 2283 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS aswan_cqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the main figures with ``signoff.csv`` of run
r26 and found every one within its band; the figures are the same as
r26's (setup +29.1 ps, hold +10.3 ps, 73,218 cells after synthesis,
84.80 mW of workload power). The mutants' survivors are those of r26
(``r26_signoff.rst``, section 2).

Not run with this release: the 26 gate-proof cases together.
