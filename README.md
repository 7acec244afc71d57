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

![Routed layout of release 1.0](runs/pictures/r23_routed.png)

The routed layout is 213.192 x 177.660 um: tag, static, dynamic and slot
address macros in the north-west, the four data macros as two mirrored pairs
in the south row, and the 25 x 25 um keep-out of the process and voltage
monitor in the north-east corner (hatched). The picture shows the standard
cells as grey texture, the full placement blockages in the two data macro
channels (hatched) and the signal wiring on M1 to M7, horizontal layers in
warm and vertical layers in cool colours. M8 (horizontal) and M9 (vertical)
carry the power mesh under the bumps and are left out. The global-route
congestion map is `runs/pictures/r23_congestion.png`.

**Status: release 1.0, commit 97de8a8, signed off.** A clone of that
commit built every stage into an empty build folder, and on that layout
`make signoff` ended with `SIGNOFF PASS aswan_cqc: 27 passed` and every own check passing, and
`make release` (the release bars, nothing open) ended with
`SIGNOFF PASS aswan_cqc: 29 passed`. Both judge the outline goal of the locked limits. The
release run was made from a checkout beside the locked files and passed the
lock check; the recorded run's checkout had none beside it, so its lock
check reads N/A (record r23, `runs/r23_release.rst`). The layout is
equal byte for byte to layout r22. Later commits add proof cases for
mutant survivors (`make gating-proof`, outside the sign-off's inputs), the
documents and the records of this run. The RTL was frozen at commit 97884ea;
six faults found after the freeze (findings B1 to B6) were fixed in
a0be8d5, 95de0c6, cd8fc49, 29b1f8a, d44d966 and 47217c1.

The block is handed over with the views of `make views` (GDS, abstract LEF,
timing models per corner, netlist, SPEF per corner, SDC of both modes), the
power note `doc/power.rst`, the integration notes for two instances
`doc/integration.rst`, the margins by class `runs/r23_margins.txt` and the
timing models against the block `runs/r23_timing_model.txt`.

## Targets and results

Every figure below comes from release 1.0, commit 97de8a8: its whole
sign-off run r23 (`make signoff`), the own checks of the same run on the
routed netlist, and the bench runs named in each row. The placement figure
comes from the same rebuild.

| Target | Limit | Measured | Source | Met |
|---|---|---|---|---|
| Clock period at SS (0.63 V, 100 C), 5% OCV | 1.0 ns | +33.1 ps worst setup slack | sign-off r23, slack | yes |
| Placed worst setup slack, `func` at SS | -50 ps or better | +21.6 ps after detailed placement | rebuild r23 | yes |
| Hold at FF and SS, every mode | 0 ps (6 ps kept for flat timing) | +9.7 ps at FF in both modes, +24.7 ps at SS | sign-off r23, slack | yes |
| Slew, capacitance and port buffers | Liberty and SDC | 13 of 13 | sign-off r23, electrical | yes |
| Static IR drop per rail | 3% at 1.25 x full load (2.4% at full load) | 1.87% on VDD and 1.96% on VSS at full load, at the tag macros; 2.34% and 2.45% scaled to 1.25 x; fed from 16 bumps of one 50 um array, VDD and VSS alternating, mesh at 6.25 um | r24b, power and ir on the release 1.0 layout with this grid; own check | yes |
| Clock skew at port registers | 50 ps | 17.8 ps (SS), 0 of 4,220 over | sign-off r23, clocks | yes |
| Clock slew at registers (TT) | 60 ps | 27.2 ps | sign-off r23, clocks | yes |
| DRC and LVS | no class beyond a stock block's | drc 3 of 3 (0 violations), lvs 7 of 7 | sign-off r23, drc and lvs | yes |
| Outline | at most 37,876 um2 | 37,875.7 um2 (213.192 x 177.660 um) | sign-off r23, goals | yes |
| Completions per 1,000 cycles at full load | 1,000 | 1,000 on seeds 1 to 16 | bench workload | yes |
| Completion to buffer write | 8 cycles | assertion holds on every timed hit, seeds 1 to 16; `berror` times 4,777 of 4,787 hits over seeds 1 to 12 (10 behind a drop that the ports cannot place) | bench | yes |
| Idle standard-cell power | at most 15% of full load | 2.5% (0.61 of 24.23 mW, TT) | own check, r23 | yes |
| Power at one completion per 8 cycles | at most 35% of full load | 31.9% (7.73 of 24.23 mW, TT) | own check, r23 | yes |
| Flops behind clock gates | at least 92% | 99.8% (17,181 of 17,214) | own check, r23 | yes |
| Flops clocked in idle | about 100 | 33 | own check, r23 | yes |
| Macros enabled in the idle run | 0 | 0 | own check, r23 | yes |
| SLVT share of cells | at most 35% | 7.4% | own check, r23 | yes |
| Scan chains shifted | 16 | 16 of 16 clean (14 clk chains of 1,143 flops and one of 1,140, one pclk chain of 68) | own check, r23 | yes |
| Control outputs unknown after reset | 0 | 0 on RTL and routed netlist | own check, r23 | yes |
| Lines and branches covered | 90% each | 99.3% and 97.6% | sign-off r23, coverage | yes |
| Mutants caught | 85% of all, 70% of control | 27 of 30 (90%), 19 of 20 (95%) | sign-off r23, mutants | yes |
| Timing models against the block | at most 2 ps kinder | 0.37 ps at most, every port group and corner | `make model-record`, r23 | yes |
| Placed cells | about 50,000 (estimate) | 71,838 placed, 78,998 routed | rebuild r23 | estimate exceeded |

Clock insertion, the mean arrival at the registers, is 249.1, 184.6 and
149.3 ps on `clk` and 107.8, 77.8 and 61.2 ps on `pclk` at SS, TT and FF
(sign-off r23); utilization after the ECO is 56.7%. The design is one flat
level, so flat timing across a hierarchy does not apply inside it. The
margins of every class, with the worst three paths or items of each, are in
`runs/r23_margins.txt`.

## Closed and open

RTL freeze: commit 97884ea. The outline was fixed at that commit's netlist
(213.192 x 177.660 um) and coverage runs in CI from then on. Later RTL
changes need a reason from a report, a review or a failing test. Six
were made (`doc/design_review.rst`, section 5): a0be8d5 fixes finding B1
and 95de0c6 finding B2, each found by a failing bench run; cd8fc49 (B3),
d44d966 (B5) and 47217c1 (B6) fix unit clock gates that closed a cycle
early, each found by a failing proof of that gate; and 29b1f8a (B4) fixes
one found by the bench run with every gate open (`make gating-sim`).

Closed: the specification, interface, review table and integration notes
(`doc/`); the protocol models (`make model`); the full RTL at `SLOTS` = 32;
the bench with twelve runs, passing on seeds 1 to 16, and at `SLOTS` = 16
and 48 (`make bench-slots`); the constraints of both modes; synthesis,
floorplan, grid, scan, placement, clock tree, routing, ECO, GDS and hand-off
view stages; the own checks with their failing cases; CI with coverage and
mutants; partial-load power, which store gates below the unit gates brought
from 49.7% to about 31% of full load (`runs/r10_store_gates.rst`); static
IR, which a 2 um mesh, closer straps over the small macros and bumps placed
near the tag column brought from 9.0% to 1.7% (`runs/r14_grid_mesh.rst`),
and which is 1.96% on one 50 um bump array with the mesh at 6.25 um
(`runs/r24_bump_array.rst`); port skew, which the clock stage's bypass of
late single-load buffers keeps under the limit (`runs/r14_grid_mesh.rst`,
section 4); the setup of the paths from `axi_wready` into the data macros,
which failed by 38.1 ps on layout r16b and passes since each macro is
clocked through a chain of its own from the root of its clock net
(`runs/r16_post_freeze_fixes.rst`); the placed slack, which a density
blockage in the data macro channels had cost 490 ps at legalization and
which a full blockage there brought to +21.6 ps
(`runs/r22_channel_blockage.rst`);
release 1.0, with the outline goal in the locked limits, one rebuild from a
clean clone, the whole run with its figures recorded and the release run on
the same layout, the margins of every class, the hand-off views of both
modes with a read-back of the abstract, timing models that read no port more
kindly than the block, the power note and the integration notes for two
instances (`runs/r23_release.rst`); the bench's timing of CQEs after a write
error, where the model now predicts which are dropped, with its failing case
`make bench-late-drop`;
findings B1 to B6, each with a run or proof that failed before its fix
(`runs/r19_b3_fix.rst` for B3, `runs/r21_b4_b6_fix.rst` for B4 to B6);
the mutant bar, with mutant 6 caught by case recent_pair, mutant 3 by
case expiry_reload (`runs/r07_function.rst`, sections 5 and 7) and mutant
112 by case own_fill (`runs/r21_b4_b6_fix.rst`, section 3);
the store gates, which a proof from reset shows to keep the function of
each of the four units that hold them, and the unit gates of the drain,
event, APB, pipeline and timer units, proved the same way, with those of
the fill, ingress, register and coalescer units proved under stated
assumptions (`make gating-proof`, `runs/r17_gating_proof.rst`); the
proof's wrappers' models and assumptions as assertions on the bench
(`make assumption-sim`); the bench
with every clock gate open, equal port by port with the gated design on
48 runs (`make gating-sim`, `runs/r20_gating_sim.rst`); and survivor 91,
proved unobservable at the coalescer's outputs under the operations that
the context unit builds (`runs/r17_gating_proof.rst`, section 8).

Open:

- Mutant survivors 7, 28 and 29 over all modules and 91 in control logic
  (`runs/r07_function.rst`, sections 5 and 6, and `runs/r21_b4_b6_fix.rst`,
  section 3); the bar is met without them. Mutant 28 is proved
  unobservable with every input free only at 4 and 8 streams; at the
  design's size no engine answered in 3,600 s. Mutant 7 is proved
  unobservable on the context unit only under the rule that fills and the
  arrays carry the reserved bits at 0; that every read which can be written
  back returns data the unit wrote is not proved
  (`runs/r17_gating_proof.rst`, section 9).
  Mutant 91 is proved unobservable at the coalescer's outputs only under
  the operations that the context unit builds. Mutant 29 shows at the
  ports only as ready timing that the interface leaves free, by a probe
  that was not kept (`runs/r21_b4_b6_fix.rst`, section 3).
- The same probe showed that the tracker's event credit dips by one for a
  cycle when a write-error event leaves, so the ingress holds
  `cpl_rx_ready` low one cycle longer than needed. It is within the
  interface and was left as it is.
- Case expiry_reload aims at a one-cycle window from latencies that show at
  no port. The `arm` run fails when none of its four rounds issues the
  first timer operation on aim (60 of 64 rounds were on aim over seeds 1
  to 16), but whether the second load fell between the CQE and the
  doorbell shows at no port.
- The bench's hit timing still holds a port after a dropped CQE that was
  taken while an older completion of its port waited for a fill, because
  nothing at the ports shows when such a drop issues. In `berror` this
  leaves 10 of 4,787 hits untimed over seeds 1 to 12, against 112 before
  the model predicted drops (`runs/r23_release.rst`, section 7).
- The tracker's unit gate is not proved at the design's size. After the
  fix of B6 its two cases with the coalescer and the drain gave no verdict
  in 3,600 s, and a bounded search found no difference within 7 cycles of
  reset (`runs/r17_gating_proof.rst`, section 7.5). The tracker alone is
  proved by induction with asserted invariants at 4 streams, 8 entries and
  16 slots only, under input assumptions T2 to T5; at 8 streams and at
  full size the induction gave no answer, and the B6 fault is found at
  every size (section 7.7).
- The proofs of the fill, ingress and register gates, and of the tracker
  at reduced size, rest on wrappers and on assumptions that are not
  proved. R1, the tracker's T1 to T5 and the wrappers' models F1 to F10
  hold as assertions on the bench's runs (`make assumption-sim`,
  `runs/r17_gating_proof.rst`, sections 7.6 and 7.7), which is evidence,
  not a proof. The bench never puts F8 to the test.
  `make gating-sim` is evidence too: no bench run reaches B3, B5 or B6, so
  a gate fault of that kind can pass it.
- The IR figures rest on each macro's Liberty power plus the configured
  macro power, which sign-off adds; the macros' views are typical only, so
  macro timing, power and IR are estimates.
- The kit's SRAM macros have no layout, so their twelve cells in the GDS
  view are empty and `make views-gds` fails; chip integration must merge
  the memories' own layout.
- The data and slot-address macros are clocked in idle with their enables
  low, because each macro's clock chain starts at the root of its net; the
  views give no power for such edges (`doc/power.rst`, section 2). The tag,
  static and dynamic macros are clocked 21.5 to 62.9 ps after their
  registers, with chains at their shortest (`doc/spec.rst`, section 16).
- Two instances keep both their bumps and their pins on the chip's tracks
  only 600 um apart; the closer placements of 300 or 200 um need pin access
  off the tracks (`doc/integration.rst`, section 2).

The design is larger than the plan's estimates: 17,214 flops and 79,333
routed cells against 13,500 and about 50,000. `SLOTS` = 16 would come
nearest the cell estimate but gives 894 completions per 1,000 cycles against
the goal of 1,000 (`runs/r03_slots_choice.rst`). Scan therefore uses 15 clk
chains of up to 1,143 flops and one pclk chain of 68, where the plan
allowed 900.

## Building and testing

The tools that the project needs are the sign-off command `signoff`, which
judges every result, and the four tools named in `tools/README.rst`
(synthesis, place and route, simulation, equivalence), with OpenROAD,
KLayout, ImageMagick, Verilator, Yosys and rumur for pictures, the GDS
stream, the bench under sign-off and the protocol models. Everything that names a tool lives in
`tools/`.

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the sign-off command's lock, design, bench, coverage and
mutant checks, synthesis, the flow through global placement, equivalence of the
placed netlist with the RTL, the early sign-off run on the placed DEF, and the
layout check with its deliberately broken case. A trial of `.ci/run` in a
fresh clone with a bare environment and no other folder beside it passed all
7 steps at commit 2482e1e in 24 minutes at 8 threads, with the whole
sign-off run of record r22 beside it, and again at commit bf4c961 in 20
minutes, with the gate proofs beside it (13 minutes alone at commit
a574b43), and at commit c5cf7ac, the records of release 1.0, in 18
minutes.

| Target | What it does |
|---|---|
| `make bench` | the twelve bench runs in the simulator under sign-off |
| `make model` | the two Murphi protocol models (outside CI, about six minutes) |
| `make synth`, `make equiv` | synthesis at SS and equivalence of a netlist with the RTL |
| `make place`, `make gds` | the flow to placement, or to the routed GDS |
| `make eco` | sign-off's extraction of the routed database (`make route-rc`), then the ECO stage on it and its GDS |
| `make views` | hand-off views: GDS, abstract LEF with its read-back, Liberty and SPEF per corner, netlist, SDC of both modes (`make views-check-fails` shows the read-back failing; `make views-gds` checks the macro layouts and fails, see Open) |
| `make margins`, `make model-record` | the margins by class and the timing models against the block, for the run records, each with a failing case (`margins-fails`, `model-record-fails`) |
| `make picture-routed`, `make picture-congestion` | pictures of the routed layout and of global-route congestion |
| `make bench-late-drop` | the `berror` run on an ingress that writes CQEs late after a write error, which must fail |
| `make checks` | the own checks: scan shift, X after reset, power, gating, IR |
| `make gating-proof` | proofs from reset that the store gates and the unit gates of every unit but the tracker keep the function, some under stated assumptions, the tracker's at reduced size, with the failing cases (outside CI; 18 of 18 cases as expected in 49 minutes at commit bf4c961) |
| `make gating-sim` | the bench with every clock gate open, compared port by port with the gated design (outside CI, about 6 minutes) |
| `make assumption-sim` | the bench with the gate proofs' assumptions bound as assertions (outside CI, under a minute) |
| `make signoff` | every stage from a clean checkout to GDS, the views, the whole sign-off run recording `runs/signoff.csv`, then the own checks |
| `make release` | the whole sign-off run with the release bars on the same build (the sign-off command refuses `--record` and `--release` in one run) |

`build/` holds every result and is never committed; a stage reruns only when
the content of its inputs changes. A rebuild of the layout in a fresh clone
into an empty build folder gave the signed-off DEF and netlist byte for byte,
and `make signoff` there ended with `SIGNOFF PASS` and every own check
passing, at commit 056e553 (`runs/r16_post_freeze_fixes.rst`, section 7).
Layout r19 was built the same way, in a second checkout into an empty build
folder, layout r21 from an empty build folder in the main checkout, and
layout r22 in the main checkout from the floorplan on, with the synthesis
result of r21 kept since its inputs were unchanged. A clone of commit
f9ad8d9 rebuilt layout r22 into an empty build folder with the same
netlists and DEFs byte for byte, and a GDS that differs only in its dates
(`runs/r22_channel_blockage.rst`, section 6). Release 1.0 was built the
same way from a clone of commit 97de8a8 into an empty build folder, with
the same netlists and DEFs as layout r22 (`runs/r23_release.rst`).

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
