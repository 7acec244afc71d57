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

![Routed layout r25](runs/pictures/r25_routed.png)

The routed layout is 213.192 x 177.660 um: tag, static, dynamic and slot
address macros in the north-west, the four data macros as two mirrored pairs
in the south row, and the 25 x 25 um keep-out of the process and voltage
monitor in the north-east corner (hatched). The picture shows the standard
cells as grey texture, the full placement blockages in the two data macro
channels (hatched) and the signal wiring on M1 to M7, horizontal layers in
warm and vertical layers in cool colours. M8 (horizontal) and M9 (vertical)
carry the power mesh under the bumps and are left out. The global-route
congestion map is `runs/pictures/r25_congestion.png`.

**Status: not signed off.** Release 1.0 (commit 97de8a8, record r23) is the
last release. The mends of the design faults found after it are laid out
once, as layout r25 (RTL d89aa15), and judged by one whole sign-off run
with `--record` at commit 78028fc (`make signoff`, record r25,
`runs/r25_signoff.rst`). That run ended `SIGNOFF FAIL aswan_cqc (not
signed off): 24 passed; failed: gatesim; open: bench, coverage, mutants`.
Everything that failed or stayed open is one fault that is not mended: with
the lines of 16 active CQs filling in step, the block takes 895 to 902
completions per 1,000 cycles instead of 1,000, and the bench run `many_cqs`
fails on it on the RTL and on both netlists; coverage and mutants need
every run to pass, so neither was measured on this RTL. The two gate-level
items went onto the pending list after the run (commit d6ba131). Every own
check passed on the run's report. No release run was made, because the
release bars allow nothing open. Later commits change only the bench's
latency check (96b2194), the pending list, the documents' figures and the
records; none is an input of the layout.

The hand-off views of `make views` (GDS, abstract LEF, timing models per
corner, netlist, SPEF per corner, SDC of both modes) were written from
layout r25 and the abstract's read-back passed. The power note
`doc/power.rst` and the integration notes `doc/integration.rst` give the
figures of run r25, the margins by class are in `runs/r25_margins.txt`, and
the timing models against the block in `runs/r25_timing_model.txt`, where
they fail (see Open).

## Targets and results

Every figure below comes from layout r25: its whole sign-off run r25
(`make signoff`, commit 78028fc), the own checks on that run's report, and
the bench runs named in each row, unless the row names release 1.0 (r23).

| Target | Limit | Measured | Source | Met |
|---|---|---|---|---|
| Clock period at SS (0.63 V, 100 C), 5% OCV | 1.0 ns | +31.0 ps worst setup slack | sign-off r25, slack | yes |
| Placed worst setup slack, `func` at SS | -50 ps or better | +12.0 ps after detailed placement | flow r25 | yes |
| Hold at FF and SS, every mode | 0 ps (6 ps kept for flat timing) | +10.2 ps at FF, +23.3 ps at SS | sign-off r25, slack | yes |
| Slew, capacitance and port buffers | Liberty and SDC | 13 of 13 | sign-off r25, electrical | yes |
| Static IR drop per rail | 3% at 1.25 x full load (2.4% at full load) | 1.94% on VDD and 2.04% on VSS at full load, at the tag macro `u_tag0`; 2.42% and 2.55% at 1.25 x; fed from 16 bumps of one 50 um array, VDD and VSS alternating, mesh at 6.25 um | sign-off r25, ir; own check | yes |
| Clock skew at port registers | 50 ps | 15.7 ps (SS), 0 of 4,225 over | sign-off r25, clocks | yes |
| Clock slew at registers (TT) | 60 ps | 27.0 ps | sign-off r25, clocks | yes |
| DRC and LVS | no class beyond a stock block's | drc 3 of 3 (0 violations), lvs 7 of 7 | sign-off r25, drc and lvs | yes |
| Outline | at most 37,876 um2 | 37,875.7 um2 (213.192 x 177.660 um) | sign-off r25, goals | yes |
| Completions per 1,000 cycles, both ports offering, 16 CQs | 1,000 | 1,000 in the workload run (CQs drawn at random); 895 to 902 with the lines of 16 CQs filling in step | bench workload and many_cqs | no |
| Completion to buffer write | 8 cycles | assertion holds on every timed hit in every run of sign-off r25 | bench | yes |
| Context change of interface 5.8 with work of the CQ pending | CQ out, new context used | seven cases of `miss` pass at seeds 1 to 8 and fail on release 1.0 | bench miss | yes |
| Readies and valids while `rst_n` is low | low at every rising edge | eight resets inside a cycle, idle and at full load | bench core_reset | yes |
| Idle standard-cell power | at most 15% of full load | 2.4% (0.58 of 24.14 mW, TT) | own check, r25 | yes |
| Power at one completion per 8 cycles | at most 35% of full load | 31.8% (7.67 of 24.14 mW, TT) | own check, r25 | yes |
| Flops behind clock gates | at least 92% | 99.8% (17,226 of 17,259) | own check, r25 | yes |
| Flops clocked in idle | about 100 | 33 | own check, r25 | yes |
| Macros enabled in the idle run | 0 | 0 | own check, r25 | yes |
| SLVT share of cells | at most 35% | 5.8% | own check, r25 | yes |
| Scan chains shifted | 16 | 16 of 16 clean (14 clk chains of 1,146 flops and one of 1,143, one pclk chain of 68) | own check, r25 | yes |
| Control outputs unknown after reset | 0 | 0 on RTL and routed netlist | own check, r25 | yes |
| Lines and branches covered | 90% each | not measured: a run fails; 99.3% and 97.6% on the RTL of release 1.0 | sign-off r25 and r23, coverage | open |
| Mutants caught | 85% of all, 70% of control | not measured: a run fails; 27 of 30 and 19 of 20 on the RTL of release 1.0 | sign-off r25 and r23, mutants | open |
| Timing models against the block | at most 2 ps kinder | input setup of `cpl_rx_valid` and `cpl_tx_valid` 6.4 to 17.2 ps kinder in the model at every corner; every other port group within 3.3 ps, none kinder by more than 0.6 ps (`runs/r25_timing_model.txt`) | `make model-record`, r25 | no |
| Placed cells | about 50,000 (estimate) | 73,024 placed, 79,612 routed | flow r25 | estimate exceeded |

Clock insertion on `clk` spans 129.4 to 248.0 ps and on `pclk` 72.7 to
90.9 ps in the routed DEF (own check, r25); utilization after the ECO is
56.7%. The design is one flat level, so flat timing across a hierarchy does
not apply inside it. The margins of every class, with the worst three
paths or items of each, are in `runs/r25_margins.txt`.

## Closed and open

RTL freeze: commit 97884ea. The outline was fixed at that commit's netlist
(213.192 x 177.660 um) and coverage runs in CI from then on. Later RTL
changes need a reason from a report, a review or a failing test. Six were
made before release 1.0 (`doc/design_review.rst`, section 5), findings B1
to B6. After it, the design issue's faults were mended as follows, each
with a bench case that fails on release 1.0 and passes on layout r25:

- Context change with work of the CQ pending (faults 1a to 1d): an
  invalidate waits for a pending fill or error operation of its CQ and then
  writes back, a command issues only after the completions and doorbells
  taken before its CMD write, an error operation that filled its CQ writes
  it back, and CMD busy and STATUS.idle cover write-backs not yet taken on
  `cs_` (commit 36c26cd, `runs/r24_context_change.rst`; cases in `miss`).
- One write-back and one event for an invalidate met by a miss in the same
  set (fault 2): the invalidate's hold on its way lasts until its tag write
  is seen (commit 36c26cd; case hold_release in `miss`).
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

Closed before release 1.0: the specification, interface, review table
and integration notes (`doc/`, corrected since as listed above); the protocol
models (`make model`); synthesis, floorplan, grid, scan, placement, clock
tree, routing, ECO, GDS and hand-off view stages; the own checks with their
failing cases; CI; partial-load power (`runs/r10_store_gates.rst`); port
skew (`runs/r14_grid_mesh.rst`, section 4); the paths from `axi_wready`
into the data macros (`runs/r16_post_freeze_fixes.rst`); the placed slack
(`runs/r22_channel_blockage.rst`); findings B1 to B6
(`runs/r19_b3_fix.rst`, `runs/r21_b4_b6_fix.rst`); the store and unit gate
proofs (`make gating-proof`, `runs/r17_gating_proof.rst`), of which the
fill, ingress and register cases were run again on the RTL of layout r25
and hold (section 10 there); the bench with every clock gate open, equal
port by port with the gated design on 48 of 48 runs on the RTL of layout
r25 (`make gating-sim`, `runs/r25_signoff.rst`, section 4).

Open:

- Full rate with lines in step (fault 3 of the design issue): with the
  lines of 16 active CQs filling in step, the issue credit counts every
  completion in P1 to P5 as a new slot while the drain frees a slot about
  every eight cycles, and the block takes 895 to 902 completions per 1,000
  cycles; 26 active CQs take 645 to 696 in step and 819 to 938 at random
  offsets. Two attempts at the credit did not reach 1,000 (the second,
  946 to 974, is kept as a patch beside `runs/r24_full_rate.rst`). The
  bench run `many_cqs` fails on it, and with it the sign-off's bench,
  gatesim, coverage and mutants checks (`signoff/pending`). Interface 5.5
  and 9 and specification 7 and 17 state the figures measured.
- `make assumption-sim`: no assumption fires, but the failing case of
  assumption R2 no longer stops on its assertion in `miss` seed 1 since the
  context-change cases start from an empty cache (`runs/r25_signoff.rst`,
  section 4). The R2 check is therefore not seen to fail on the present
  bench.
- The bench's event latency check takes the last record B that may release
  an event as its start, since the ports do not show when a doorbell
  issues; it can miss a late event whose release came earlier.
- The timing models written from layout r25 read the input setup of
  `cpl_rx_valid` and `cpl_tx_valid` 6.4 to 17.2 ps more kindly than the
  block at every corner (`make model-record`, `runs/r25_timing_model.txt`);
  on release 1.0 they agreed within 0.37 ps. The view writer of the
  place-and-route tool skips the full adder's carry-to-sum arc, through
  which those paths now run (`tools/README.rst`, section 5). A chip that
  times these inputs from the views must keep that margin.
- The bench's event latency bound (48 cycles) failed once at `SLOTS` = 16,
  in `backpressure` seed 31 (49 cycles), in `make bench-slots`; the
  interface states the bound for the 32-slot block, and the case was not
  traced. `many_cqs` fails there too on the full-rate fault (611 per 1,000
  at 16 slots, 455 at 48).
- Coverage and mutants were not measured on the RTL of r25. The 26 gate-proof cases were not
  run together.
- Mutant survivors 7, 28 and 29 over all modules and 91 in control logic,
  as on release 1.0 (`runs/r07_function.rst`, sections 5 and 6,
  `runs/r21_b4_b6_fix.rst`, section 3, and `runs/r17_gating_proof.rst`,
  sections 8 and 9): 28 proved unobservable only at 4 and 8 streams, 7 only
  under the rule that reserved bits stay 0, 91 only under the operations
  that the context unit builds, 29 shown only as ready timing that the
  interface leaves free.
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
  low, and the tag, static and dynamic macros are clocked 13.1 to 55.0 ps
  after their registers (`doc/power.rst`, section 2, `doc/spec.rst`,
  section 16, run r25).
- Two instances keep both their bumps and their pins on the chip's tracks
  only 600 um apart; the closer placements of 300 or 200 um need pin access
  off the tracks (`doc/integration.rst`, section 2).

The design is larger than the plan's estimates: 17,259 flops and 79,612
routed cells against 13,500 and about 50,000. `SLOTS` = 16 would come
nearest the cell estimate but gives 894 completions per 1,000 cycles against
the goal of 1,000 (`runs/r03_slots_choice.rst`). Scan therefore uses 15 clk
chains of up to 1,146 flops and one pclk chain of 68, where the plan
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
a574b43), at commit c5cf7ac, the records of release 1.0, in 18
minutes, and at commit f5b8322, after layout r25, in 7 minutes, where the
function step's run leaves bench, coverage and mutants open on the pending
full-rate fault (`SIGNOFF PARTIAL`).

| Target | What it does |
|---|---|
| `make bench` | the twelve bench runs in the simulator under sign-off (`many_cqs` fails on the open full-rate fault) |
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
