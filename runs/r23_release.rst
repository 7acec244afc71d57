=================================================
r23 Release 1.0: one whole run at one commit
=================================================

1 Rebuild
=========

Release 1.0 is commit 97de8a8. It carries the outline goal of the locked
limits (``die_area_um2`` at most 37,876), the hand-off views of both modes,
the power split of the own checks, the bench whose model predicts drops
after a write error, and the record generators for margins and timing
models. RTL, constraints and flow are those of layout r22 (RTL 47217c1,
flow 2482e1e).

A clone of the commit was made into an empty build folder, and
``make eco`` built synthesis, floorplan, placement, clock tree, routing,
sign-off's extraction of the routed result and the ECO stage in
24 minutes at 8 threads. ``make signoff`` (the whole sign-off run
with ``--record``, then the views and the own checks) and ``make release``
(the whole run with ``--release``) then ran on that build, each at 4
threads, because the sign-off command refuses the two options in one run.
Both read the same layout.

The synthesized netlist, the routed and repaired DEFs and netlists came out
equal byte for byte to those of layout r22, and the GDS differs only in its
dates. The layout of r23 is therefore the layout of r22, and the flow stage
figures of record r22 (section 2 there) hold for it.

2 Sign-off
==========

``make signoff`` took 123 minutes after ``make eco``: sign-off's
extraction of the repaired layout for the views (17 minutes), the views, the
whole run with ``--record`` and the own checks. The run ended as below; its
verdict lines are in ``reports/r23_signoff.log.txt`` and the items of the
checks ir, clocks, slack, coverage, mutants, drc and goals in
``reports/r23_checks.txt``, written by ``scripts/report_excerpt.py``.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aswan_cqc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures written to ``signoff.csv`` equal those of record r22. The clone
stood in a cache folder with no locked files beside it, so the lock check
read N/A there. The goal check judged the outline from the locked limits
that the configuration includes (37,875.7 um2 against at most 37,876).

``make release`` was first started beside the recorded run. After 59
minutes, with 17 checks passed, the machine ran out of memory and its
out-of-memory killer ended that run (two runs of about 15 GB each, their
timers and a proof trial). It was started again 99 minutes after
``make signoff`` began, once the recorded run had passed its slack and IR
checks, with the out-of-memory killer set to take the release run first.
It ran at 4 threads on the same build from a second clone of the same
commit, placed beside the locked files, where make found every stage's
inputs unchanged:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS aswan_cqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 84 minutes. Its record check compared the run's
figures with ``signoff.csv`` as the recorded run wrote it, and passed. Its
verdict lines are in ``reports/r23_release.log.txt``. Every check that ran in
both runs passed in both, and the two reports give the same figures apart
from the bench's simulation time.


3 Own checks
============

The own checks ran at the end of ``make signoff`` on the routed netlist
and the report of the recorded run, and all five passed (scan, xprop,
power, gating, ir). Their lines are in ``reports/r23_own_checks.txt``.

================================ ============================ ===========
Figure                           r23                          Limit
================================ ============================ ===========
Scan chains shifted clean        16 of 16                     16
Unknown control outputs          0                            0
Idle, of full load (TT)          2.5% (0.61 of 24.23 mW)      15%
Partial, of full load (TT)       31.9% (7.73 of 24.23 mW)     35%
Flops behind a gate              99.8%                        92%
Flops clocked in idle            33                           about 100
Macro enables in idle            0                            0
SLVT share                       7.4%                         35%
Drop at 1.25 x, VDD and VSS      2.06% and 2.10%              3%
================================ ============================ ===========

The split of each load into clock tree, registers, logic and leakage, and
the macro figures beside it, are in ``doc/power.rst``.


4 Margins by class
==================

``make margins`` wrote ``r23_margins.txt`` from the report of the whole run
and from six own timing sessions on the routed layout with sign-off's
parasitics, one mode and corner each. Where both measure the same figure
they agree within 0.1 ps, except the setup of the ``cpl_`` inputs: the
sign-off tables keep one start point per endpoint, so a port path behind a
worse register path does not show there (+126.5 ps against +91.3 ps own).
The table gives the margin of each class.

================================ ============ =============================================
Class                            Margin       Worst item
================================ ============ =============================================
Setup, func, SS / TT / FF        +33.1 /      ``u_ingress.source_state`` to a tag macro's
                                 +127.3 /     address at SS; ``axi_wready`` to a data
                                 +170.6 ps    macro's enable at TT and FF
Setup, scan_shift, SS / TT / FF  +151.7 /     ``u_apb.held_address[10]`` to ``u_regs``
                                 +426.9 /     command registers (crossing bound)
                                 +579.6 ps
Hold, func and scan_shift, FF    +9.7 ps      ``apb_paddr[9]`` to ``u_apb.held_address[9]``
Hold, func and scan_shift, SS    +24.7 ps     ``u_order.map_stream`` shift path (SI)
Port input hold, four groups     +17.1 ps     ``cs_rsp_data[8]`` at FF; ``cpl_`` +20.9,
                                              ``db_`` +22.1, ``ev_`` +22.4 ps
Port input hold, three groups    +9.7 ps      ``apb_paddr[9]`` at FF; ``axi_`` +24.1,
                                              scan +12.5 ps
Port input setup, four groups    +58.7 ps     ``ev_ready`` at SS; ``cpl_`` +91.3 (own
                                              timing), ``db_`` +68.3, ``cs_`` +90.0 ps
Port input setup, three groups   +39.3 ps     ``axi_awready`` at SS; ``apb_`` +5,447,
                                              scan +186.2 ps
Skew at port registers           +32.2 ps     17.8 of 50 ps, ``u_lookup.sweep_done``
Clock slew at registers, TT      +32.8 ps     27.2 of 60 ps
Capacitance, FF                  +10.7 fF     12.4 of 23.0 fF at ``_094685_/Y``
Fanout                           no limit     64 loads at most
IR at 1 x / 1.25 x, VSS          +0.72 /      at tag macro ``u_tag0``
                                 +0.90 %
DRC, LVS                         0            0 violations, 0 shorts, 0 of 81,481 nets open
================================ ============ =============================================


Hold at FF is 9.7 ps in both modes, on the APB inputs (``apb_paddr[9]``,
``apb_pwrite``, ``apb_pwdata[30]`` into ``u_apb.held_*``). Their paths are
an input buffer and one hold buffer (31.2 ps), the capturing register is
clocked through another leaf of the APB unit gate 9.8 ps after the port's
reference register, and about 8.7 ps goes to the derates, 6.1 ps of it on
the clock segment that the port path shares with the capture path and that
the timer does not credit. Flat timing of two instances was seen to read
hold inside a block 4 to 6 ps worse than the block alone, and every class
keeps 9.7 ps or more at FF, so no class fell under 6 ps and the ECO stage
was not run again for hold. The next step for this class would be an ECO
hold margin of about 20 ps on the APB inputs, which have 5.4 ns of setup
slack, or clocking ``u_apb.held_*`` from the leaf of the reference register.

The smallest setup margin is +33.1 ps at SS, from ``u_ingress.source_state``
to a tag macro's address. The path has 24 stages and carries two hold
buffers (90.9 ps) that the macro's early hold needs, and 14.7 ps of its
slack goes to OCV on the clock paths beyond their common buffer.

Each macro is clocked through a buffer chain of its own. Section 9 of the
margins record gives each macro's clock arrival per corner against the mean
of the registers that drive and read it. The data and slot-address macros
are within -13.6 and +7.5 ps of that mean at every corner. The tag, static
and dynamic macros have chains of one buffer, the shortest, and still arrive
21.5 to 62.9 ps after it. Section 16 of the specification gives the reason
for the chains and these figures.

5 Hand-off views
================

``make views`` wrote the views from the repaired database in six sessions:
one timing model per corner with that corner alone loaded and sign-off's
parasitics of the repaired layout, one flat SDC per mode from that mode's
own constraints, and the abstract. What was read back, and how:

============================== ================================================
View                           Read back
============================== ================================================
``aswan_cqc.lef``              ``scripts/check_abstract.py`` against the routed
                               DEF: size equal to the die; 1,672 of 1,672 signal
                               pins on the same layer and edge (west 355 M4 and
                               236 M6, south 541 M5 and 393 M7, east 86 M4 and
                               59 M6, north one each on M5 and M7); two
                               obstruction rectangles on each of M1 to M7, open
                               over the keep-out (187.192, 151.66 to the
                               corner); one on M8; 29 of 29 VDD and 30 of 30 VSS
                               straps of M9 as pin shapes; no implant layer
``aswan_cqc_{ss,tt,ff}.lib``   ``make model-record`` (section 6)
``aswan_cqc_func.sdc``,        Equal, line for line, to the constraints that
``aswan_cqc_scan_shift.sdc``   sign-off applied, apart from one reference
                               register of ``clk`` whose arrival differs by
                               0.04 ps; read again without the sign-off
                               command's helper, setup and hold at SS within
                               1.0 ps of sign-off's (checked on the identical
                               views of the trial build)
``aswan_cqc_{ss,tt,ff}.spef``  Copies of sign-off's extraction; the three
                               corners are equal apart from their headers
``aswan_cqc.v``, ``.gds``      Copies of the repaired netlist and GDS
============================== ================================================

The abstract check fails on a copy with an M3 obstruction in the keep-out and
on one without the pin ``clk`` (``make views-check-fails``, run on the trial
build, whose views are equal byte for byte to these). ``make views-gds``
fails: the kit's SRAM macros have no layout, so their twelve cells in the GDS
are empty, as in every earlier GDS of the project.

6 Timing models against the block
=================================

``make model-record`` timed each corner's model and the routed block in the
same timer, each in a session of its own with one corner loaded and the same
copy of the ``func`` constraints without drivers, and wrote
``r23_timing_model.txt``. The model reads no port more kindly than the block
by more than 0.37 ps at any corner (``cs_req_cqn[4]`` clock-to-out minimum at
SS), against the limit of 2 ps, so the record passes. The largest
differences on the safe side are 9.4 ps on the ``apb_`` clock-to-out maximum
and 7.8 ps on the ``cpl_`` input setup at SS.

A first run on the views of layout r22, which were written on the flow's own
SPEF, failed at every corner, with the model up to 13.5 ps kinder than the
block on sign-off's parasitics; on the flow's SPEF the same models differed by
at most 0.28 ps. The views now read sign-off's extraction. The failing case
``make model-record-fails`` lowers the hold tables of ``ev_ready`` in a copy of
the FF model by 5 ps and fails on that port.

The models' setup and hold checks include the block's 5% derates, but their
clock-to-output arcs do not, so the chip must derate the model instance as its
own cells (``doc/integration.rst``, section 11).

7 Bench
=======

The bench's reference model now predicts which CQEs of a CQ in error are
dropped (commit 2428ab5). A dropped CQE taken as a hit is placed when its
port had nothing older waiting for a fill, and the model decides from the
context-store port whether it passed before an evict of its CQ. A drop that
is written after all (it issued before the error operation) is timed as a
hit. Each run prints its untimed hits by reason. Over seeds 1 to 12
``berror`` took 5,571 hit CQEs and timed 4,777 of them; 784 waited behind an
older completion waiting for a fill, which the interface excludes, and 10
remain behind a drop that the ports cannot place, against 112 before.
All twelve runs passed on seeds 1 to 16. ``make bench-late-drop`` builds an
ingress that holds a CQ's completions four cycles after its write error;
``berror`` fails on it (a CQE written 11 cycles after its handshake), and
the bench before this change passed it on seeds 1 to 16.

The sign-off command's coverage and mutant checks on this bench gave the
figures of r22 (99.3% of lines, 97.6% of branches, 27 of 30 and 19 of 20
mutants), with survivors 7, 28, 29 and 91. Survivors 7 and 28 now have
proofs at reduced scope (record r17, section 9).


8 Before and after
==================

The table compares record r23 with record r22, whose layout it rebuilt.

=================================== ============================== ==============================
Figure                              r22                            r23
=================================== ============================== ==============================
Commit of the whole run             main checkout, RTL 47217c1,    97de8a8, clone into an empty
                                    flow 2482e1e                   build folder
Verdict of the whole run            28 passed (lock compared)      27 passed, lock N/A (record);
                                                                   29 passed (release)
Outline goal                        not in the limits              37,875.7 of at most 37,876 um2
Setup, hold (worst of all corners)  +33.1 ps, +9.7 ps              +33.1 ps, +9.7 ps
Drop at full load, VDD and VSS      1.65%, 1.68%                   1.65%, 1.68%
Coverage, mutants                   99.3%, 97.6%; 27/30, 19/20     99.3%, 97.6%; 27/30, 19/20
Untimed hits in berror, seeds 1-12  112                            10
SDC views                           one mode, without drivers      both modes, as signed off
SPEF views                          the flow's own, one            sign-off's, one per corner
Timing models, kindest port         13.5 ps kinder than the block  0.37 ps
                                    on sign-off's parasitics
Abstract                            implant layers, keep-out       cut to pins and obstructions,
                                    obstructed, 2,504 pins under   keep-out open, M9 straps as
                                    obstructions                   pins, read back
Own checks                          5 of 5                         5 of 5, same figures
=================================== ============================== ==============================


9 Not run or not checked
========================

- The recorded run's clone stood where no locked files were beside it, so
  its lock check read N/A; the release run's clone compared the lock and
  passed.
- The first release run was ended by the out-of-memory killer (section 2).
  Two whole runs side by side need more than the machine's 47 GB.
- A trial of ``.ci/run`` in a fresh clone with an empty home folder passed
  its 7 steps at commit c5cf7ac in 18 minutes, after the release run.
  Later commits change only documents and records.
- ``make gating-proof`` was not run with all 26 cases together. The 18
  earlier cases passed at commit bf4c961 and the 8 new cases passed
  together (record r17, section 9). ``make assumption-sim`` (48 of 48 runs,
  3 of 3 failing cases) and ``make gating-sim`` (48 of 48) passed on the new
  bench, and ``make bench-slots`` passed its 24 runs at ``SLOTS`` = 16
  and 48 and the backpressure run at 16 on seeds 1 to 40.
- ``make views-check-fails`` and ``make views-gds`` ran on the trial build,
  whose views are equal byte for byte to these, and not on the build of
  r23. ``make views-gds`` fails, because the macros have no layout.
- The timing-model record compares one characterization point (0 ps input
  transition, 5 fF load) of the ``func`` mode for the six port groups. The
  resets, ``scan_en``, ``test_mode``, the scan ports and the ``scan_shift``
  mode were not compared.
- The margins record's failing case covers a report without its ``ir``
  section; its handling of an unparsed line was tried once by hand on a
  corrupted path report, and that of a missing file was not tried.
- The DRC deck ran on 80 of the die's 396 windows, as in every sign-off run
  of the project. Flat timing of two instances with a chip was not run.
- Every macro figure rests on typical-only views and configured macro
  power, so macro timing, power and IR are estimates.

