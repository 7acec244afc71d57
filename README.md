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

![Routed layout r30](runs/pictures/r30_routed.png)

The routed layout is 213.192 x 177.660 um: tag, static, dynamic and slot
address macros in the north-west, the four data macros as two mirrored pairs
in the south row, and the 25 x 25 um keep-out of the process and voltage
monitor in the north-east corner (hatched). The picture shows the standard
cells as grey texture, the full placement blockages in the two data macro
channels (hatched) and the signal wiring on M1 to M7, horizontal layers in
warm and vertical layers in cool colours. M8 (horizontal) and M9 (vertical)
carry the power mesh under the bumps and are left out. The global-route
congestion map is `runs/pictures/r30_congestion.png`.

**Status: layout r30 signed off by the sign-off command, with every own
check passing.** Release 1.0 (commit 97de8a8, record r23) was the first
release, and layouts r26 and r29 were signed off before. Layout r30 carries
the mend of the tracker's clock enable (RTL 9192775), laid out once with the
flow of commit b127436. Its whole sign-off run (`make signoff` at commit
07a1669, whose source inputs are those of commit a68bba1; record r30,
`runs/r30_signoff.rst`) ended `SIGNOFF PASS aswan_cqc: 28 passed`, and the
own checks on its report pass: at one completion per eight cycles the block
draws 29.97% of full load, against the requirement of at most 35%. No
release run was made of r30. Later commits change the documents and the
records.

The hand-off views of `make views` (GDS, abstract LEF, timing models per
corner, netlist, SPEF per corner, SDC of both modes) were written from
layout r30 and the abstract's read-back passed. The power note
`doc/power.rst` and the integration notes `doc/integration.rst` give the
figures of run r30, the margins by class are in `runs/r30_margins.txt`, and
the timing models against the block in `runs/r30_timing_model.txt`.

## Targets and results

Every figure below comes from layout r30: its whole sign-off run r30
(`make signoff`, commit 07a1669), the own checks on that run's report, and
the bench runs named in each row on its RTL.

| Target | Limit | Measured | Source | Met |
|---|---|---|---|---|
| Clock period at SS (0.63 V, 100 C), 5% OCV | 1.0 ns | +18.28 ps worst setup slack (`func`, SS), `axi_bvalid` to `u_gate_order.u_icg/ENA` | sign-off r30, slack | yes |
| Placed worst setup slack, `func` at SS | -50 ps or better | -58.2 ps after detailed placement; -0.5 ps after the clock tree, +3.5 ps at global route, +19.2 ps after routing, +18.8 ps after the ECO | flow r30 | no |
| Hold at FF and SS, every mode | 0 ps (6 ps kept for flat timing) | +7.7 ps at FF, +28.4 ps at SS | sign-off r30, slack | yes |
| Slew, capacitance and port buffers | Liberty and SDC | 13 of 13 | sign-off r30, electrical | yes |
| Static IR drop per rail | 3% at 1.25 x full load (2.4% at full load) | 1.94% on VDD and 2.04% on VSS at full load, at the tag macro `u_tag0`; 2.43% and 2.55% at 1.25 x; fed from 16 bumps of one 50 um array, VDD and VSS alternating, mesh at 6.25 um | sign-off r30, ir; own check | yes |
| Clock skew at port registers | 50 ps | 17.4 ps (`clk`, SS), 0 of 4,226 over | sign-off r30, clocks | yes |
| Clock slew at registers (TT) | 60 ps | 33.1 ps | sign-off r30, clocks | yes |
| DRC and LVS | no class beyond a stock block's | drc 0 violations, lvs 7 of 7 | sign-off r30, drc and lvs | yes |
| Outline | at most 37,876 um2 | 37,875.7 um2 (213.192 x 177.660 um) | sign-off r30, goals | yes |
| Completions per 1,000 cycles, both ports offering, 16 CQs | 1,000 | 1,000 in the workload run, and 1,000 in every window with the lines of 16 CQs filling in step at B latency 1 to 128 and any line offset, TICK and AGE at reset values (`runs/r30_rate_sweep.txt`) | bench workload and many_cqs, `make rate-sweep` | yes |
| Completion to buffer write | 8 cycles | assertion holds on every timed hit in every run of sign-off r30 | bench | yes |
| Context change of interface 5.8 with work of the CQ pending | CQ out, new context used | seven cases of `miss` pass at seeds 1 to 8 and fail on release 1.0 | bench miss | yes |
| Readies and valids while `rst_n` is low | low at every rising edge | eight resets inside a cycle, idle and at full load | bench core_reset | yes |
| Checks of the RTL in scan shift | none fires | eight shift episodes at 100 MHz with random scan data in `core_reset`, seeds 1 to 12 | bench core_reset | yes |
| Idle standard-cell power | at most 15% of full load | 2.86% (0.72 of 25.19 mW, TT) | own check, r30 | yes |
| Power at one completion per 8 cycles | at most 35% of full load | 29.97% (7.55 of 25.19 mW, TT) | own check, r30 | yes |
| Tracker's unit-gate enable at one completion per 8 cycles | at most half of the cycles (project's test) | 41.9% (3,187 of 7,600 cycles; 100% on the RTL of layout r29) | `make bench-gate-duty` | yes |
| Flops behind clock gates | at least 92% | 99.8% (17,327 of 17,360) | own check, r30 | yes |
| Flops clocked in idle | about 100 | 33 | own check, r30 | yes |
| Macros enabled in the idle run | 0 | 0 | own check, r30 | yes |
| SLVT share of cells | at most 35% | 10.2% | own check, r30 | yes |
| Scan chains shifted | 16 | 16 of 16 clean (14 clk chains of 1,153 flops and one of 1,146, one pclk chain of 68) | own check, r30 | yes |
| Control outputs unknown after reset | 0 | 0 on RTL and routed netlist | own check, r30 | yes |
| Lines and branches covered | 90% each | 99.47% and 97.91% | sign-off r30, coverage | yes |
| Mutants caught | 85% of all, 70% of control | 26 of 30 (86.7%) and 14 of 20 (70%); survivors below | sign-off r30, mutants | yes |
| Timing models against the block | at most 2 ps kinder | no port kinder than the block by more than 2 ps at SS, TT and FF (`runs/r30_timing_model.txt`) | `make model-record`, r30 | yes |
| Bench run time under sign-off | 40 s (the sign-off command's guide) | 43.6 s, with the other cores busy | sign-off r30, bench | no |
| Placed cells | about 50,000 (estimate) | 82,129 placed, 89,395 routed | flow r30 | estimate exceeded |

Clock insertion on `clk` spans 131.1 to 265.2 ps and on `pclk` 73.4 to
97.7 ps in the routed DEF (own check, r30); utilization after the ECO is
59.4%. The design is one flat level, so flat timing across a hierarchy does
not apply inside it. The margins of every class, with the worst three
paths or items of each, are in `runs/r30_margins.txt`. The placed slack
misses its guide by 8 ps on paths that the clock tree stage repairs; the
routed layout meets the clock with +18.28 ps at sign-off.

## Closed and open

RTL freeze: commit 97884ea. The outline was fixed at that commit's netlist
(213.192 x 177.660 um) and coverage runs in CI from then on. Later RTL
changes need a reason from a report, a review or a failing test. Six were
made before release 1.0 (`doc/design_review.rst`, section 5), findings B1
to B6. After it, these faults were mended as follows, each
with a bench case that fails on release 1.0 and passes on the RTL of
layouts r26, r29 and r30:

- Context change with work of the CQ pending (faults 1a to 1d): an
  invalidate waits for a pending fill or error operation of its CQ and then
  writes back, a command issues only after the completions and doorbells
  taken before its CMD write, an error operation that filled its CQ writes
  it back, and CMD busy and STATUS.idle cover write-backs not yet taken on
  `cs_` (commit 36c26cd, `runs/r24_context_change.rst`; cases in `miss`).
- One write-back and one event for an invalidate met by a miss in the same
  set (fault 2): the invalidate's hold on its way lasts until its tag write
  is seen (commit 36c26cd; case hold_release in `miss`).
- Full rate with the lines of the active CQs filling in step (fault 3):
  odd slots keep their even CQEs in the odd macro of their pair, new slots
  go to the pair with the fewest slots still draining, and the issue credit
  counts a completion that joins an open slot as needing none (commit
  50f878b, `runs/r26_full_rate.rst`; rate cases in `many_cqs`). The
  remaining loss at B latencies near 128 is closed by the later
  mend below.
- Readies and valids low at every edge while `rst_n` is low (fault 4): each
  is gated with the core reset synchronizer's second flop (commits d2a57d3
  and d89aa15, `runs/r24_reset_readies.rst`; cases in `core_reset`).
- IR fed from one 50 um bump array, VDD and VSS alternating (fault 5): the
  grid's mesh moved to 6.25 um so that each pad covers two straps of its
  own net (commit 0db4b1e, `runs/r24_bump_array.rst`).
- The documents: statements false of the design and gaps of the interface
  (commits 2f5d754, 84b2d25, 8e4cd8d, 22b0189), with bench checks of the
  event and PI record bounds of interface 9 (commits 5dc400c, 2c3bd13,
  96b2194).

Two further faults are mended as follows, each with a
bench case that fails on the RTL before the mend and passes on layouts r29
and r30 (`runs/r29_record_hold.rst`):

- Full rate with the lines of 16 CQs in step at B latencies near 128
  (sections 1 and 2): at AW the data bursts go ahead of PI records for up
  to 24 cycles, and then records go first until none waits (commits
  58332c3 and d85474c). The rate cases of `many_cqs` (commit 4c0c10a) cover
  16 CQs in step at every line offset near the B latency of one round, and
  `make rate-sweep` (commit 655f102, `runs/r29_rate_sweep.txt`) gives 1,000
  per 1,000 cycles at every line offset and B latency 1 to 128. The
  documents state full rate for 16 CQs in step, the floors of 17 and 18 in
  step, and the figures at random line offsets as measured over 1,280
  draws (commit 07a1669).
- Checks that fired in scan shift (section 3): every RTL check is off while
  `test_mode` is 1, and the top-level join check waits for a known reset
  (commits 71500ee and b41c06f); `core_reset` shifts random scan data eight
  times at 100 MHz (commit 9b3395a), and `make bench-sim` needs the
  simulator's exit status (commit 4bbc154).
- The documents' events workload: specification 8.3 and
  interface 9 name the settings behind the figure of 782 to 788
  completions per 1,000 cycles, measured again on RTL d85474c (commit
  910e4d9).
- The bench's doorbell window: a doorbell held behind a doorbell whose CQ
  was evicted before it issued is now allowed for, as interface 5.8
  allows (commit bffe5c8; `backpressure` failed at seed 1 on RTL d85474c
  before it).

Partial-load power is mended as follows (record r30,
`runs/r30_signoff.rst`):

- Partial-load power above 35% of full load on layout r29 (35.55%): the
  tracker's unit gate opens only in cycles in which one of its registers
  can change, not while writes are only outstanding (commit 9192775). The
  own power check fails on layout r29 and passes on layout r30 with
  29.97%. `make bench-gate-duty` (commit 18de57d, in CI) fails on the RTL
  of layout r29, where the tracker's enable is high in 100% of the partial
  run's window, and passes on the present RTL with 41.9%; `make
  bench-gate-duty-fails` shows it failing on a release term that takes
  streams still holding writes. The ECO repairs hold to 8 ps (commit
  b127436), which keeps 7.7 ps at FF. On the RTL of layout r30, 16 CQs in
  step take 1,000 per 1,000 cycles at every line offset and B latency 1 to
  128 at 32 and 48 slots (`runs/r30_rate_sweep.txt`), and `core_reset`
  passes at seeds 1 to 12.
- The documents: the full-rate figures at
  random line offsets are given as measurements over 1,280 draws, the
  floor of 26 CQs in step is left out, and specification 8.3 and
  interface 9 say that each run of the events workload goes to a random
  one of the port's own eight CQs (commits 56697b2 and 07a1669).

Closed before release 1.0: the specification, interface, review table
and integration notes (`doc/`, corrected since as listed above); the protocol
models (`make model`); synthesis, floorplan, grid, scan, placement, clock
tree, routing, ECO, GDS and hand-off view stages; the own checks with their
failing cases; CI; port skew (`runs/r14_grid_mesh.rst`, section 4); the
paths from `axi_wready` into the data macros
(`runs/r16_post_freeze_fixes.rst`); findings B1 to B6
(`runs/r19_b3_fix.rst`, `runs/r21_b4_b6_fix.rst`); the store and unit gate
proofs (`make gating-proof`, `runs/r17_gating_proof.rst`). On the RTL of
layout r30 all 26 gate-proof cases end as expected, the tracker's unit gate
by 2-induction at 4 streams and 8 entries, the bench with every clock gate
open is equal port by port with the gated design on 48 of 48 runs (`make
gating-sim`), and the bench with the proofs' assumptions bound passes 48
of 48 runs while each of the 4 failing cases stops on its assertion (`make
assumption-sim`), both built in Verilator (`runs/r30_signoff.rst`, section
5).

Open:

- Mutant survivors of runs r26, r27, r29 and r30, without a test that catches them:
  0 (the invalidate's wait index taken from the hit way after a miss; a
  test would bound CMD busy after the fill returns while the other miss
  status register stays busy), 1 (the join spare of slot 25 alone held for
  a cycle while a completion that did not join names it; the case of
  commit 4018a27 in `arm` catches the same fault on every slot but not this
  one-cycle form), 8 (a reserved bit of the dynamic context stuck at 0,
  unobservable while reserved bits stay 0), 30 (the event credit left out
  of the ingress's idle ready goal, which only keeps the clock on; the
  interface leaves the readies' timing free there) and, in control logic,
  91 (as on release 1.0) and 92 (the P5 valid taken as 1 in the discard
  request, which repeats the discard of the last operation's slot).
- Control survivors 100, 103, 106 and 107 of run r30, in the tracker's
  clock enable: no port shows them. 100 and 107 change nothing where the
  invariants of the tracker's gate proof hold (proved at 4 streams and 8
  entries only); 103 and 106 change the cycles in which the tracker is
  clocked and were not proved to keep the function. `make
  bench-gate-duty-fails` catches 106 outside the sign-off bench, and the
  control draw is caught at 14 of 20, the bar.
- The placed slack of r30 is -58.2 ps against the guide of -50 ps; the
  clock tree stage repairs it (-0.5 ps, +3.5 ps at global route), and the
  routed block meets the clock at sign-off.
- 17 active CQs whose lines fill in step take at least 986 completions per
  1,000 cycles (`runs/r30_rate_sweep.txt`). Two further causes were tried
  in scratch builds and are not in the design (`runs/r29_record_hold.rst`,
  section 3).
- The bench's runs took 43.6 s under sign-off r30 with the other cores
  busy (107 s on r29), over the sign-off command's guide of 40 s.
- `make assumption-sim` in the simulator, its default, judges a run by the
  last line of its log, and the simulator ends each log with a count of
  further warnings of one kind, so on the RTL of layout r30 runs that end
  `BENCH PASS` were judged failed; the figures above come from its
  Verilator build (`BENCH_CHECK_SIM=verilator`). `make gating-sim`, which
  reads its logs the same way, was run in Verilator only.
- The bench's event latency check can still time an operation that waited
  behind another operation's miss in the doorbell queue (the case of seed
  31 at 16 slots before commit 50f878b, `runs/r26_full_rate.rst`, section
  4); it does not show on the present RTL. Since commit bffe5c8 the
  bench leaves untimed the doorbells behind a doorbell whose CQ was
  evicted before it issued, but not those behind other chains of misses.
- The view writer of the place-and-route tool skips the full adder's
  carry-to-sum arc (`tools/README.rst`, section 5). On layout r26 no port
  path ran through that arc, and on layout r30 the timing models agree with the block within 2 ps at
  every port (`make model-record`), while on
  layout r25 they read two inputs up to 17.2 ps too kindly, so every new
  layout needs `make model-record` again.
- At 16 slots one macro pair holds every slot, and 8 CQs in step take 770
  to 870 completions per 1,000 cycles (`make rate-sweep`); the full-rate
  figures hold for the 32-slot block.
- The equivalence of the RTL with the routed netlist rests for 13 of 54,602
  compare points (the coalescer's pair choice and slot states) on 20,000
  random cycles, as the sign-off command notes.
- Mutant survivors 7, 28 and 29 of release 1.0 are no longer in the draw;
  the proofs of `runs/r17_gating_proof.rst`, sections 8 and 9, stand for
  them.
- The tracker's event credit dips by one for a cycle when a write-error
  event leaves, so the ingress holds `cpl_rx_ready` low one cycle longer
  than needed; it is within the interface.
- Case expiry_reload aims at a one-cycle window that shows at no port.
- The bench's hit timing still holds a port after a dropped CQE that was
  taken while an older completion of its port waited for a fill (10 of
  4,787 hits in `berror` over seeds 1 to 12 on release 1.0).
- The tracker's unit gate is not proved at the design's size, and the
  proofs of the fill, ingress and register gates rest on wrappers and
  assumptions that are checked only in simulation (`make
  assumption-sim`); the bench never puts F8 to the test.
- The IR figures rest on each macro's Liberty power plus the configured
  macro power, which sign-off adds; the macros' views are typical only, so
  macro timing, power and IR are estimates.
- The kit's SRAM macros have no layout, so their twelve cells in the GDS
  view are empty and `make views-gds` fails; chip integration must merge
  the memories' own layout.
- The data and slot-address macros are clocked in idle with their enables
  low, and the tag, static and dynamic macros are clocked after their
  registers (`doc/power.rst`, section 2, `doc/spec.rst`, section 16).
- Two instances keep both their bumps and their pins on the chip's tracks
  only 600 um apart; the closer placements of 300 or 200 um need pin access
  off the tracks (`doc/integration.rst`, section 2).

The design is larger than the plan's estimates: 17,360 flops and 89,395
routed cells against 13,500 and about 50,000. `SLOTS` = 16 would come
nearest the cell estimate but gives 908 completions per 1,000 cycles against
the goal of 1,000 in the workload run. Scan therefore uses 15 clk chains of
up to 1,153 flops and one pclk chain of 68, where the plan allowed 900.

## Building and testing

The tools that the project needs are the sign-off command `signoff`, which
judges every result, and the four tools named in `tools/README.rst`
(synthesis, place and route, simulation, equivalence), with OpenROAD,
KLayout, ImageMagick, Verilator, Yosys and rumur for pictures, the GDS
stream, the bench under sign-off and the protocol models. Everything that names a tool lives in
`tools/`.

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the sign-off command's lock, design, bench, coverage and
mutant checks, the tracker's gate-duty check (`make bench-gate-duty`), synthesis, the flow through global placement, equivalence of the
placed netlist with the RTL, the early sign-off run on the placed DEF, and the
layout check with its deliberately broken case. A trial of `.ci/run` in a
fresh clone with a bare environment and no other folder beside it passed all
7 steps of the time at commit 2482e1e in 24 minutes at 8 threads, with the whole
sign-off run of record r22 beside it, and again at commit bf4c961 in 20
minutes, with the gate proofs beside it (13 minutes alone at commit
a574b43), at commit c5cf7ac, the records of release 1.0, in 18
minutes, at commit f5b8322, after layout r25, in 7 minutes, and at commit
10f965e, after layout r26 and its release run, in 11 minutes, with bench,
coverage and mutants judged in the function step, at commit 1f976e7,
after layout r29, in 27 minutes with the margin and timing-model records
running beside it, and at commit 2b6e43d, after layout r30, all 8 steps
in 22 minutes with the same records running beside it.

| Target | What it does |
|---|---|
| `make bench` | the twelve bench runs in the simulator under sign-off |
| `make bench-gate-duty` | the partial run with a monitor bound into the block: the tracker's unit-gate enable must be high in at most half of the traced window (in CI; `make bench-gate-duty-fails` shows it failing on a release term that takes streams still holding writes) |
| `make model` | the two Murphi protocol models (outside CI, about six minutes) |
| `make synth`, `make equiv` | synthesis at SS and equivalence of a netlist with the RTL |
| `make place`, `make gds` | the flow to placement, or to the routed GDS |
| `make eco` | sign-off's extraction of the routed database (`make route-rc`), then the ECO stage on it and its GDS |
| `make views` | hand-off views: GDS, abstract LEF with its read-back, Liberty and SPEF per corner, netlist, SDC of both modes (`make views-check-fails` shows the read-back failing; `make views-gds` checks the macro layouts and fails, see Open) |
| `make margins`, `make model-record` | the margins by class and the timing models against the block, for the run records, each with a failing case (`margins-fails`, `model-record-fails`) |
| `make picture-routed`, `make picture-congestion` | pictures of the routed layout and of global-route congestion |
| `make bench-slots` | the twelve runs at `SLOTS` = 16 and 48, and the backpressure run at 16 on seeds 1 to 40 (outside the sign-off configuration) |
| `make rate-sweep` | completions per 1,000 cycles over line offsets 0 to 7 and B latencies 1 to 128 at 16, 32 and 48 slots, and at random line offsets over ten sweeps with a draw of the offsets for each run, written to `build/records/rate_sweep.txt` (outside CI, about 40 minutes at 5 jobs) |
| `make bench-late-drop` | the `berror` run on an ingress that writes CQEs late after a write error, which must fail |
| `make checks` | the own checks: scan shift, X after reset, power, gating, IR |
| `make gating-proof` | proofs from reset that the store gates and the unit gates of every unit but the tracker keep the function, some under stated assumptions, the tracker's at reduced size, with the failing cases (outside CI; 26 of 26 cases as expected on the RTL of layout r30 in about 55 minutes at 3 jobs, store_order taking 28 minutes and front_ingress 26) |
| `make gating-sim` | the bench with every clock gate open, compared port by port with the gated design (outside CI; `BENCH_CHECK_SIM=verilator` builds in Verilator, 50 minutes at 3 jobs with the machine busy) |
| `make assumption-sim` | the bench with the gate proofs' assumptions bound as assertions (outside CI, under a minute) |
| `make signoff` | every stage from a clean checkout to GDS, the views, the whole sign-off run recording `runs/signoff.csv`, then the own checks (r30: about 17 minutes from an empty build folder to the ECO's GDS at 8 threads, 60 minutes of sign-off at 6 jobs) |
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
