=============================================
r11 Whole sign-off runs of the frozen layout
=============================================

1 Setup
=======

The sign-off command ran every check twice on the ECO'd layout of r10 (RTL
97884ea), at 4 threads, each time on a copy of the built files so that the
flow could go on beside it. Run A read the layout as r10 left it. Run B read
the same layout after the ECO stage had renamed its port buffers (flow of
commit 14404f5), with ``--record``. Both took about 75 minutes.

2 Result
========

The table gives the checks whose verdicts differ from PASS or that decided
something. Every other check passed in both runs: lock, size, structure,
placement, design, grid, crossings, lvs, equiv, electrical (13 of 13),
corners, coverage, bench, macros, gatesim (24 of 24), rtl, routing, clocks,
constrained, sdc, exceptions, drc (80 windows of 396) and goals.

=========== ============ ============ ===================================================
Check       Run A        Run B        Line
=========== ============ ============ ===================================================
parasitics  FAIL         PASS         A: 16 of 83,086 loaded nets without parasitics,
                                      all at the port buffers that the ECO restored
power       ERROR        PASS         A: instance ``axi_bid\[2\]_port_buffer25627:A``
                                      not found in the parasitics
ir          ERROR        FAIL         B: drop/VDD 13.872% (at most 2.4), 97.1 mV at
                                      ``u_lookup.u_tag0.u_macro`` (31.3, 171.6); drop/VSS
                                      refused the feed point (212.5, 12.5), on no wire
slack       PASS         PASS         setup +22.7 ps, hold +5.5 ps
mutants     OPEN (23/30) OPEN (25/30) run A compiled the bench before the two new cases
record      ERROR        N/A          A: no row in runs/signoff.csv; B wrote it
=========== ============ ============ ===================================================

Run B ended with ``SIGNOFF FAIL``: 26 checks passed, ir failed, and mutants
is open on the pending list.

3 Diagnosis and fix
===================

- Port buffers: the ECO stage named each restored port buffer after its
  port, brackets included (``axi_bid[2]_port_buffer``), and a bracket in an
  instance name reads as a bus bit in the DEF and the SPEF. The stage now
  replaces every character other than a letter, digit or underscore
  (commit 14404f5). Run B confirms the fix.
- IR on VDD: the M8 mesh carries VDD at y = 37.5, 87.5 and 137.5 um, and the
  core ends at 176.6 um. Cells and macros in the 40 um strip above the last
  VDD strap drew VDD through M5 to M7 over that distance, and the tag
  macros in the north-west corner read 97 mV. The same gap stood along the
  south and west edges for VDD and along the east edge for both nets.
- IR on VSS: the VSS bump column at x = 212.5 um lay inside the die of the
  first outline but beyond the last strap of the fixed outline (core edge
  212.1 um), and sign-off refused it.

The grid stage now adds an edge strap for each net along every core edge
that lies more than 12.5 um from its nearest mesh strap, writes the bump
feed points itself, and leaves out bumps without a strap (commit 7496cd8).
Each bump is fed at five points along its M9 strap under the 16 um pad, in
place of one point at its centre. Record r12 gives the layout and the whole
run that followed.
