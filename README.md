# Aswan-CQC

Aswan-CQC is the completion-queue context cache and CQE coalescer of one port
of a 400G RDMA NIC. It takes send and receive completions through one lookup
pipeline at one completion per cycle, caches 256 CQ contexts in four ways,
collects 32-byte CQEs in 32 coalescing slots of 256 bytes, and writes them to
the CQ rings in host memory over a 512-bit AXI4 write port. A CQ's
producer-index record is written only after the B responses of its data, and
events leave only after the record that covers them. The block is one flat
level, `aswan_cqc`, in ASAP7 at 1.0 GHz with twelve SRAM macros; the NIC
carries two instances.

![Routed layout](runs/pictures/r12_routed.png)

The routed layout is 213.192 x 177.660 um: tag, static, dynamic and slot
address macros in the north-west, the four data macros as two mirrored pairs
in the south row, and the 25 x 25 um keep-out of the process and voltage
monitor in the north-east corner. M8 (horizontal) and M9 (vertical) carry the
power mesh under the bumps.

**Status: not signed off.** The RTL is frozen at commit 97884ea. The last whole
sign-off run (record r12) read the layout of that RTL laid out by the flow of
commit 7496cd8; its result and the open items are listed below and in
`signoff/pending`.

## Targets and results

The figures come from the frozen RTL (97884ea) laid out by the flow of commit
7496cd8 (run r12 in `runs/`), the whole sign-off run of that layout (record
r12), the own checks on its routed netlist, and the bench and mutant runs
named in each row.

| Target | Limit | Measured | Source | Met |
|---|---|---|---|---|
| Clock period at SS (0.63 V, 100 C), 5% OCV | 1.0 ns | +5.2 ps worst setup slack | sign-off r12, slack | yes |
| Hold at FF and SS, every mode | 0 ps | +8.8 ps worst hold slack | sign-off r12, slack | yes |
| Slew, capacitance and port buffers | Liberty and SDC | 13 of 13 | sign-off r12, electrical | yes |
| Static IR drop per rail | 3% at 1.25 x full load (2.4% at full load) | 13.7% on VDD and 6.2% on VSS at full load, at the tag macros (17.1% scaled to 1.25 x) | sign-off r12, ir | no |
| Clock skew at port registers | 50 ps | 76.3 ps at u_regs.miss_seen, 4 of 4,222 over | sign-off r12, clocks | no |
| DRC and LVS | no class beyond a stock block's | drc 3 of 3 (80 of 396 windows), lvs 7 of 7 | sign-off r12, drc and lvs | yes |
| Completions per 1,000 cycles at full load | 1,000 | 1,000 on seeds 1 to 12 | bench workload | yes |
| Completion to buffer write | 8 cycles | assertion holds on every hit, seeds 1 to 12 | bench | yes |
| Idle standard-cell power | at most 15% of full load | 1.9% (0.49 of 25.33 mW, TT) | own check, r12 layout | yes |
| Power at one completion per 8 cycles | at most 35% of full load | 30.4% (7.70 of 25.33 mW, TT) | own check, r12 layout | yes |
| Flops behind clock gates | at least 92% | 99.8% (17,179 of 17,212) | own check, r12 layout | yes |
| Flops clocked in idle | about 100 | 33 | own check, r12 layout | yes |
| Macros enabled in the idle run | 0 | 0 | own check and bench | yes |
| SLVT share of cells | at most 35% | 6.7% | own check, r12 layout | yes |
| Scan chains shifted | 16 | 16 of 16 clean (15 clk chains of about 1,143 flops, one pclk chain of 68) | own check, r12 layout | yes |
| Control outputs unknown after reset | 0 | 0 on RTL and routed netlist | own check, r12 layout | yes |
| Lines and branches covered | 90% each | 99.5% and 97.9% | sign-off r12, coverage | yes |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 | sign-off r12, mutants | no |
| Placed cells | about 50,000 (estimate) | 72,714 placed, 82,150 routed | layout r12 | estimate exceeded |

Clock insertion at SS is 130 to 210 ps on `clk` and 88 to 109 ps on `pclk`;
utilization after the ECO is 57.2% (own checks, r12 layout). The design is
one flat level, so flat timing across a hierarchy does not apply.

## Closed and open

RTL freeze: commit 97884ea. The outline was fixed at that commit's netlist
(213.192 x 177.660 um) and coverage runs in CI from then on. Later RTL
changes need a reason from a report, a review or a failing test; none has
been made.

Closed: the specification, interface, review table and integration notes
(`doc/`); the protocol models (`make model`); the full RTL at `SLOTS` = 32;
the bench with twelve runs, passing on seeds 1 to 12; the constraints of both
modes; synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO,
GDS and hand-off view stages; the own checks with their failing cases; CI
with coverage; partial-load power, which store gates below the unit gates
brought from 49.7% to about 30% of full load (`runs/r10_store_gates.rst`).

Open, each with its figure in `signoff/pending` or in the table above:

- Static IR drop (`aswan_cqc:ir`, own check `ir_125_load`): 13.7% on VDD
  and 6.2% on VSS at the tag macros in the north-west corner against 2.4%
  on the r12 layout, whose grid lacked two VDD edge straps. The grid of
  HEAD places every edge strap clear of the other net; on that trial
  layout (r13, checked only for power, ir, slack, electrical, parasitics
  and clocks) the drop is 9.0% on VDD and 7.4% on VSS, still at the tag
  macros, whose own supply grid is the next suspect
  (`runs/r12_grid_edges.rst`, `runs/r13_edge_clearance.rst`). IR has not
  passed on any layout yet.
- Port skew (`aswan_cqc:clocks`): 76.3 ps at `u_regs.miss_seen` against
  50 ps on the r12 layout; the r11 layout passed the same check.
- Mutants (`aswan_cqc:mutants`): 25 of 30 caught over all modules against a
  bar of 26 (control logic 18 of 20, met). Survivors 3, 6, 7, 29 and 30 are
  believed unobservable within what the interface allows
  (`runs/r07_function.rst`).
- `make bench-slots`: at `SLOTS` = 16 the backpressure run fails with a CQE
  written 9 cycles after its handshake; 32 (the shipped value) and 48 pass.
  The miss stays in and is not yet analysed.
- No equivalence proof ties the store-gated RTL to the RTL before it: two
  runs ended without an answer (`runs/r10_store_gates.rst`), and sign-off's
  rtl check rests 2 of 54,176 compare points on random cycles.

The design is larger than the plan's estimates: 17,212 flops and 82,150
routed cells against 13,500 and about 50,000. `SLOTS` = 16 would come
nearest the cell estimate but gives 894 completions per 1,000 cycles against
the goal of 1,000 (`runs/r03_slots_choice.rst`). Scan therefore uses 15 clk
chains of about 1,143 flops and one pclk chain of 68, where the plan allowed
900. Figures that rest on the typical-only SRAM views (macro timing, power
and IR) are estimates.

## Building and testing

The tools that the project needs are the sign-off command `signoff`, which
judges every result, and the four tools named in `tools/README.rst`
(synthesis, place and route, simulation, equivalence), with OpenROAD,
KLayout, Verilator, Yosys and rumur for pictures, the GDS stream, the bench
under sign-off and the protocol models. Everything that names a tool lives in
`tools/`.

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the sign-off command's lock, design, bench, coverage and
mutant checks, synthesis, the flow through global placement, equivalence of the
placed netlist with the RTL, the early sign-off run on the placed DEF, and the
layout check with its deliberately broken case. A trial of `.ci/run` in a
fresh clone with a bare environment passed all 7 steps at commit 7496cd8 in
14 minutes at 8 threads. The later commits change the own IR check (outside
CI), records and documents, and the grid's edge straps (d87e590), which CI's
placement reads; on that commit the layout check and the early sign-off run
passed in the working tree, and no full CI trial was run.

| Target | What it does |
|---|---|
| `make bench` | the twelve bench runs in the simulator under sign-off |
| `make model` | the two Murphi protocol models (outside CI, about six minutes) |
| `make synth`, `make equiv` | synthesis at SS and equivalence of a netlist with the RTL |
| `make place`, `make gds` | the flow to placement, or to the routed GDS |
| `make eco` | sign-off's extraction of the routed database (`make route-rc`), then the ECO stage on it and its GDS |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SPEF and SDC |
| `make checks` | the own checks: scan shift, X after reset, power, gating, IR |
| `make signoff` | every stage from a clean checkout to GDS, the sign-off command, then the own checks |

`build/` holds every result and is never committed; a stage reruns only when
the content of its inputs changes.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| `tb/` | self-checking testbench, reference model and macro models |
| `model/` | Murphi models of the write-ordering and pipeline protocols |
| `constraints/` | SDC of the modes `func` and `scan_shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, GDS and views |
| `scripts/`, `checks/` | the layout check and the project's own sign-off scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records, pictures and report excerpts |
| `tools/` | everything that names a tool, with their versions |
