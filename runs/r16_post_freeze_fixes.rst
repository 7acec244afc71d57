===========================================================
r16 Fixes after the RTL freeze, macro clock chains, sign-off
===========================================================

1 RTL changes
=============

Two faults were found in the frozen RTL (97884ea), each by a failing bench
run, and fixed after the freeze (design review, section 5):

- B1, commit a0be8d5: ingress credit overcommitted in the cycle in which a
  port blocked on a miss is released. ``make bench-slots`` failed the
  backpressure run at ``SLOTS`` = 16 on 8 of 40 seeds.
- B2, commit 95de0c6: the event credit fell by one when a write-error event
  took the wait entry kept back for it, in the cycle after the ports had
  raised ready on that credit. Case error_credit of the ``berror`` run
  (commit c7d57df) fails on the RTL before the fix.

Synthesis of the changed RTL gave 66,759 cells with 17,213 registers (one
more than before, the flag of a held write-error entry), and an estimate
26 ps short of the clock, as at the freeze. The outline stayed as fixed at
the freeze.

2 Layouts
=========

Three layouts were made, each by the whole flow at 8 threads in about 15
minutes. The table gives the placer's timer after each stage (sign-off's
extraction at the ECO).

========== ================= ========= ========= ========= ========= ========
Layout     Stage             WNS ps    TNS ns    Hold FF   Hold SS   Cells
========== ================= ========= ========= ========= ========= ========
r16a (B1)  placement         -36.9     -0.10     n/a       n/a       72,766
r16a       global route      +1.7      0         +10.0     +30.3     79,954
r16a       ECO               +6.6      0         +7.0      +30.8     80,538
r16b (B2)  placement         +16.5     0         n/a       n/a       73,158
r16b       global route      -61.0     -0.88     +2.5      +26.6     80,613
r16b       ECO               -38.1     -0.49     +9.2      +27.9     81,388
r16        placement         +16.5     0         n/a       n/a       73,158
r16        clock tree        +9.0      0         +9.7      +11.0     78,285
r16        global route      +19.2     0         +10.0     +30.6     79,922
r16        detailed route    +30.1     0         +4.3      +21.6     79,922
r16        ECO               +30.2     0         +8.7      +30.7     80,454
========== ================= ========= ========= ========= ========= ========

A whole sign-off run on r16a was stopped once its slack check had passed,
because the fix of B2 followed. Its results are not used.

3 Cause and fix of the r16b setup miss
======================================

On r16b all 32 failing endpoints were the paths from ``axi_wready`` to the
address and enable pins of the four data macros and to the drain's beat
flags. The worst at the ECO::

    axi_wready (in)                          831.5 (550 ps after a 281.5 ps clock)
    hold27048/Y  hold26918/Y  input6327/Y ... four hold buffers, about 150 ps
    hold27051/Y (BUFx2_ASAP7_75t_R)         1238.2
    u_drain.g_data[0].u_data.u_macro/addr_in[4]   1241.9 against 1203.8   -38.1

The five drain macros were clocked by one buffer each, fed from a net of the
register tree whose driver stood at (146, 140) um, 75 um north of them and
up to 130 um across. At SS the data macro's clock arrived at 284 ps, with
the registers (mean 281 ps); at FF it arrived at 209 ps against the
registers' 141 ps, because the long wire's delay stays while cell delays
halve. The fast input path then needed 50 ps of macro hold plus 68 ps of
clock, and the hold buffers for it cost the setup at SS. Record r08 met the
same path as a hold miss and record r15 as the worst setup path.

The clock stage now gives each macro a chain of buffers from the root
buffer of its clock net, spread evenly towards its clock pins, and sets the
chain's length from a first trial so that the macro is clocked at the mean
arrival of the registers on that net at SS (``flow/clock.tcl``,
``attach_macro_clocks``). The drain macros got 9 to 11 stages, the
context and lookup macros, whose clock comes from a unit gate, 2 or 3. At
FF the data macros are now clocked at 136 to 145 ps, with the registers.
After the tree, about 1,000 fewer hold buffers were needed, and the ECO
ended at +30.2 ps.

4 Own checks
============

The own checks on the r16 routed netlist gave the figures below.

================================= ================ ==============
Figure                            Measured         Target
================================= ================ ==============
Full-load power, TT               24.69 mW         n/a
Partial-load power, TT            7.86 mW          n/a
Partial, share of full load       31.8%            at most 35%
Idle, share of full load          2.5%             at most 15%
Macro enables in the idle window  0                0
Flops behind clock gates          99.8%            at least 92%
Flops clocked in idle             33               about 100
SLVT share of cells               4.5%             at most 35%
Scan chains shifted clean         16 of 16         16
Control outputs unknown           0                0
Clock insertion, clk, SS          144 to 265 ps    n/a
Utilization after the ECO         57.0%            n/a
================================= ================ ==============

Idle power rose from 0.51 to 0.61 mW against r16a, because the macro
chains sit on the clock ahead of the unit gates and toggle in idle. The
macro duties of the workload run are those of r15, so the configured macro
power stays.

5 Whole sign-off run
====================

The sign-off command ran every check on the r16 layout (commit d117fef)
with ``--record`` at 4 threads and ended with ``SIGNOFF PASS``: 28 checks
passed and 6 were not applicable, in 69 minutes. Its verdict lines are in
``reports/r16_signoff.log.txt`` and selected items in
``reports/r16_checks.txt``.

=============================== ============================== ==============
Figure                          Measured                       Limit
=============================== ============================== ==============
Setup slack, func, SS           +40.6 ps (``tx_write`` to a    0
                                tag macro's address)
Hold slack, FF                  +1.9 ps (``scan_in[10]`` to a  0
                                scan input)
Static drop, VDD                1.65%, 11.6 mV at tag2         2.4%
Static drop, VSS                1.68%, 11.7 mV at tag0         2.4%
Port skew, clk, SS              23.3 ps, 0 of 4,222 over       50 ps
Clock slew, TT                  34.2 ps                        60 ps
DRC                             0 violations, 258 rules        0
Lines, branches covered         99.3%, 97.6%                   90%
Mutants, all and control        27 of 30, 19 of 20             85%, 70%
Power, workload window          82.7 mW                        n/a
=============================== ============================== ==============

The paths from ``axi_wready`` into the data macros, the worst of r15 and
r16b, now have 149 ps of setup slack at TT and are no longer the worst at
SS. The own IR check scales the worst rail to 2.10% at 1.25 times full load
(limit 3%). Mutant 6 is caught by case recent_pair; survivors 3, 7 and 29
over all modules and 91 in control logic stand, with the reasons of record
r07, section 5.

6 Not checked
=============

The antenna check does not apply to the kit. The hold slack at FF, 1.9 ps
on a scan input path that the ECO's own timer read as 8.7 ps, leaves little
for differences between the flow's and sign-off's timing. The bench ran at
``SLOTS`` = 32 under sign-off. ``make bench-slots`` passed outside it at
commit 6c3180a: the twelve runs at 16 and 48, and the backpressure run at 16
on seeds 1 to 40.

7 Rebuild from a fresh clone
============================

``make eco views THREADS=8`` with ``BUILD`` set to an empty folder, in a
fresh clone at commit 819abfd, rebuilt the layout in about 20 minutes. Its
placed, clock-tree and global-route DEFs, its routed summary, the ECO'd
DEF and netlist were byte for byte those that the sign-off run read, and
its GDS differed only in the creation dates of the library and its
structures. The first try, at fc6131c, stopped at ``route-rc``, which did
not pass the build folder to the sign-off command (fixed in 819abfd).

``make signoff THREADS=8`` then ran in the same clone at commit 056e553,
with no other folder beside it, on that build folder: the sign-off command
ended ``SIGNOFF PASS aswan_cqc: 28 passed`` in 66 minutes, with lock not
applicable (no locked limits beside the clone) and record 16 of 16 (the
figures equal those of ``signoff.csv``). The own checks that followed all
passed, with partial load at 31.83%, idle at 2.47% and the drop at 1.25
times full load at 2.10%, as in section 4.
