=========================
Aswan-CQC Power Note
=========================

1 Power at three loads
======================

Power is given for the routed netlist of layout r30 at TT
(0.7 V, 25 C), with the activity of three bench runs: idle (no traffic,
4,000 cycles), partial (one completion per eight cycles, 7,600 cycles) and
full load (the workload run, one completion per cycle, 10,000 cycles). The
figures come from the own power check (``make checks``) of run r30, which
annotates the bench activity on every net and splits standard-cell power
by cell class. The clock tree is every buffer, inverter and clock gate
between a clock port and the registers, including each macro's own clock
chain.

============ ========= ========== =========== ======== ========= ===========
Load         Total     Clock tree Registers   Logic    Leakage   Of full load
============ ========= ========== =========== ======== ========= ===========
Idle         0.72 mW   0.51 mW    0.04 mW     0.006 mW 0.17 mW   2.86%
Partial      7.55 mW   4.00 mW    2.26 mW     1.13 mW  0.17 mW   29.97%
Full load    25.19 mW  9.46 mW    9.07 mW     6.49 mW  0.16 mW   100%
============ ========= ========== =========== ======== ========= ===========

The limits are 15% of full load in idle and 35% at partial load, for
standard cells, and both are met. The store gates below the unit gates
(section 12 of the specification) keep the slot and stream storage
stopped. The tracker's unit gate opens only in cycles in which one of its
registers can change, so at partial load it is open in 41.9% of the cycles
(``make bench-gate-duty``) although writes are outstanding in every cycle.
The gates of the pipeline, the ingress and the coalescer are open in 88%,
76% and 55% of the cycles there, for the work in flight.

2 Macros
========

The twelve SRAM macros have only a typical Liberty view, so every macro
figure below is an estimate. Two figures are given, and neither is a
measurement of a memory. Both columns are from run r30.

============ ================================ ====================================
Load         Liberty power of the macros      Configured power times enable duty
============ ================================ ====================================
Idle         17.69 mW (1.55 mW leakage)       0 mW
Partial      39.07 mW                         2.75 mW
Full load    42.83 mW                         19.78 mW
============ ================================ ====================================

Liberty power is the macros' internal and leakage power from their views
with the bench activity. It changes little with load, because the views
charge most of it to the clock pin. The configured power counts 4 mW for a
64x256 or 256x64 macro and 1.5 mW for the others when enabled every cycle,
times the enable duty that the run measured. For IR, the sign-off
configuration gives each macro its configured power at the full-load duty
(21.3 mW for the twelve), and the sign-off command adds it to the Liberty
power. The IR load of 85.1 mW (run r30) therefore counts the macros twice
in part, which is on the safe side.

No macro is enabled in the idle run. The clocks of the four data macros and
of the slot-address macro still toggle in idle, because each macro is
clocked through its own chain from the root of ``clk`` (specification,
section 16), while the tag, static and dynamic macros sit behind unit gates.
The views give no power for a clock edge with the macro disabled, so this
cost of the chains is not in the figures above.

3 Clock gating and cells
========================

The figures below come from the own gating check of run r30 on the routed
netlist and the idle run.

=============================== ============== =============================
Figure                          Value          Limit
=============================== ============== =============================
Flops behind a clock gate       99.8% (17,327  at least 92%
                                of 17,360)
Flops clocked in idle           33             about 100
Macro enables in the idle run   0              0
SLVT cells                      10.2% (9,082   at most 35%
                                of 89,395)
=============================== ============== =============================

4 Static IR drop
================

Static drop is computed by the sign-off command at the full-load workload
(85.1 mW with the macros, TT), from the 16 bumps of the 50 um array
(integration notes, section 2) to every cell pin, and scaled linearly to
1.25 times that load by the own IR check (run r30).

====== =========== ============ ====== ===================================
Rail   Full load   1.25 x       Limit  Peak
====== =========== ============ ====== ===================================
VDD    1.94%       2.43%        3%     Tag macro ``u_tag0`` (31.3, 171.6 um)
VSS    2.04%       2.55%        3%     Tag macro ``u_tag0`` (31.3, 171.2 um)
====== =========== ============ ====== ===================================

The drop peaks at the tag macros in the north-west corner, which draw the
largest share of the configured macro power every cycle. The drop rests on
the macro power above, so it is an estimate too.
