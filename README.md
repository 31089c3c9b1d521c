# Gianfarrow-BRU

Gianfarrow-BRU is the coefficient-domain blind-rotation engine of a TFHE bootstrapping accelerator. It holds four
ciphertext slots, each an accumulator of two 1,024-coefficient polynomials modulo 2^32, in eight 256x128 SRAM
macros. For each step it forms X^a·ACC − ACC with a negacyclic rotator, splits every coefficient into three balanced
8-bit digits for the key-product partition, and adds the returned products back into the accumulator. It is one
flat ASAP7 block, `bru`, clocked at 1.15 GHz, with an L-shaped outline whose north-east quarter is left to the
neighbour's twiddle store.

<img src="runs/layout_small.png" width="320" alt="Routed layout of bru on the L-shaped floorplan">

The design is described in `doc/specification.rst` (the plan, with floorplan and clocking),
`doc/interface.rst` (ports, streams and registers) and `doc/integration.rst` (hand-off views, outline and
supplies). `doc/design_review.rst` keeps the review table and `doc/models.rst` the model-checking results.

## RTL freeze

The RTL is frozen at commit 78146ed (the last change to `rtl/`; a later change to the update's select
registers was tried in run full-3 and reverted, see `runs/full.rst`). The outline that 46% starting
utilization gave is a 241.056 x 237.600 um die, a bounding box of 57,274.9 um2, with the north-east
quarter of 120.528 x 118.800 um notched out (die area 42,956.2 um2, L-shaped core 40,907.0 um2 at 45.9%).
The specification's limits now hold that outline (`die_area_um2` at most 57,275), and `flow/floorplan.py` takes it
as fixed.

## Release 1.5

**The block is not signed off.** `make model-timing`, one of the project's own checks, which `make signoff` runs,
misses one of 111 group comparisons on the committed Liberty views: the reset input setup at FF lies +9.1 ps from
the latency that the check predicts, against a tolerance of 8 ps. The miss stands in `signoff/pending` under
`model_timing` with its figure and cause, and `make signoff` exits non-zero because of it.

Release 1.5 is run full-12: one `make signoff` from a clean checkout of 3ab2434, in an empty build folder on a new
machine, on 8 threads (3 h 12 min, 28.4 GB peak), recorded in `runs/release-1.5.rst`. It changes the Liberty views alone:
`flow/timing_model.tcl` now times each data input from the transition that its driving cell gives into the pin's
capacitance and sets each clock-to-output table to the session's arrival at the constraints' load, which took
`make model-timing` from 105 to 110 of 111 groups (`runs/model_timing.rst`). The layout is release 1.4's: full-12's
databases equal full-8's byte for byte from `1_synth.odb` to `5_2_route.odb`, as do the netlist and the LEF
abstract, and sign-off read the recorded figures (`record`, 18 of 18 items). Its own sign-off ended
`SIGNOFF FAIL bru (not signed off): 29 passed; failed: rebuilt`, because `views/` still held release 1.4's Liberty
files. With full-12's views committed, `signoff run signoff/bru.toml --record` on the same build ended
**SIGNOFF PASS** (`bru: 29 passed`, the figures written to `runs/signoff.csv` unchanged), and
`signoff run --release` on it ended `SIGNOFF PASS bru: 30 passed` with `rebuilt` and `record` compared, setup
+12.423 ps at SS and hold +2.184 ps at FF (the `--release` run is not in the record, which its generator writes
from the first two runs). Sign-off passes; the own check above does not.

## Release 1.4

Release 1.4 is run full-8: one `make signoff` from a clean checkout of 9be638e, in an empty build folder on 8
threads (3 h 33 min, 29.4 GB peak), recorded in `runs/release-1.4.rst` with its commit, the verdicts as printed,
each stage's run time and peak memory, and the checksums of every stage's database and of the hand-off views.
Its own sign-off ended `SIGNOFF FAIL bru (not signed off): 28 passed; failed: rebuilt, record`, every other
check passing, since the committed views and record were still release 1.3's. With full-8's views in `views/`,
`signoff run signoff/bru.toml --record` on the same build ends **SIGNOFF PASS** for `bru` in func and shift at
SS, TT and FF, with `signoff/pending` empty (`runs/release-1.4.rst`). Its Liberty views stay in the history at 832f63f,
replaced by release 1.5's; the LEF abstract and the hand-off SDCs of each mode and corner in `views/` are the same
for both releases, and the netlist, GDS, SPEF and database are build outputs.

A second clean-checkout `make signoff` of the release flow, run full-9 at 02cd31e (which changes no flow
input, only documents, views, the record tool and the locked limits), gave full-8's netlist byte for byte, the
same sign-off figures, and views equal to the committed ones (`rebuilt` passes). Its own verdict was
`SIGNOFF FAIL bru (not signed off): 29 passed; failed: record`, because the locked limits had moved sign-off's
power corner to SS and the record still held the TT power. `signoff run --record` on its build ended
**SIGNOFF PASS** and wrote the SS figures into `runs/signoff.csv`, and `signoff run --release` on it then ended
`SIGNOFF PASS bru: 30 passed` with the record compared (`runs/power_ss.rst`).

A third, run full-10 at 44843cc (the same flow inputs), is the first clean-checkout `make signoff` whose own
sign-off ended **SIGNOFF PASS** (`bru: 30 passed`, `rebuilt` and `record` included) with no later run
(`runs/repeat.rst`). The target still exits non-zero, since the own check `make model-timing` misses six groups
on its views. Its files equal full-9's in content through the final database: byte for byte through
`5_2_route.odb` and for the netlist, LEF and Liberty views; the ECO rounds' routed databases, `6_final.odb` and
the GDS differ in bytes but not in instances, places, masters or routed wires (`flow/dump_content.py`) or in
geometry (`flow/compare_gds.py`), and the SPEFs differ in their write date alone.

Release 1.4 rebuilds the frozen RTL with a flow that repeats and a clock tree with fewer hold buffers and less
power (`runs/recovery.rst`):

- Every database that a repair writes is put into name order through DEF (`flow/canonical.tcl`), because the
  repairs reuse the ids of the cells they take back in an order that follows heap addresses. Two clean
  checkouts of one commit in different directories gave byte-identical databases at every stage through global
  routing, for 4bb3f84 (full-7 and rebuild-7b) and for 9be638e (full-8 and rebuild-8b, also through detailed
  routing).
- At the clock tree stage the scan chains are stitched again in tree order, each macro hangs on the clock of its
  own write-data gate, the tree is built without dummy loads, each leaf buffer is sized to its load
  (`flow/leaf_sizing.tcl`: 774 of 782 leaves on BUFx6f in full-8's placement), and the tree's hold repair uses
  the kit's HB delay cells. The hold margin is 12 ps, set from the spread of the global route's hold estimate
  against extraction, and the global route estimates M4 to M7 with the extraction's capacitance. The ECO's
  threshold swaps aim at 10 ps of setup, and its rounds take every hold endpoint under 2 ps.

Against release 1.3, full-8 has 2,699 hold buffers in place of 9,736, 63,898 placed cells in place of 70,952,
9,218.3 um² of standard cells in place of 9,724.5, 30.5 mW of standard-cell power in place of 32.5 (6.48 mW of it
in the clock network, against 8.05), setup at SS +12.4 ps in place of +1.8 and hold at FF +2.18 ps in place of
+0.67: every recovery target of the release is met. Its setup margin comes from the second ECO round,
after the first round's clock edits had cost 35 ps on one path group (listed below).

<img src="runs/final_routing.png" width="480" alt="Routed layout of bru, metal by layer over the L outline">
<img src="runs/final_units.png" width="480" alt="Standard cells of bru coloured by unit on the L outline">

Both pictures are drawn from run full-8's final database: the routing by `make final_images`
(`flow/images_final.tcl`, scaled with ImageMagick's `convert`), and `runs/final_units.png`, the standard cells coloured by unit with the
legend in the notch, by `make unit_images BRU_RUN=full-8` (`flow/images_units.tcl`). Fill, tap and decap cells are
hidden, and the eight macros are outlined. Synthesis is flat, so only registers, clock gates and the flow's own
cells carry a unit name; every other cell, repair buffers included, takes the unit of the cells that it drives, or
of its drivers where it drives only ports. Clock cells are the tree's buffers, the clock gates and every driver of
a clock net, and the scan colour includes the hold buffers on the shift path. Other covers the stream ports and
the reset synchronizers, most of it the digit port's skid buffer in the north-west column.

## Release 1.3

Release 1.3 is run full-6: one `make signoff` from a clean checkout of f9cb431, recorded in
`runs/release-1.3.rst`. Its own sign-off failed `rebuilt` alone (release 1.2's views were committed then); with
its views committed, `signoff run --record` and `signoff run --release` on its build ended SIGNOFF PASS
(`runs/signoff.rst`). A clean-checkout `make signoff` of its commit does not rebuild it: the flow of that commit
routes differently from global routing on, because the repairs reuse database ids in an order that follows heap
addresses (`runs/recovery.rst`). Its views are replaced by those of release 1.4 and stay in the history at
11e6a04. Releases 1.0 (run full-4) and 1.1 (run full-4e) ended SIGNOFF OPEN on clock items; release 1.2 (run
full-4h, SIGNOFF PASS) was built in a copy of full-4's build rather than from a clean checkout.

## Targets and results

Figures come from the release run full-8, the clean-checkout `make signoff` of 9be638e (`runs/release-1.4.rst`,
`runs/recovery.rst`), with sign-off's own extraction, at SS (0.63 V, 100 C) in func mode unless marked. The
static drop and the power at SS come from run full-9, a clean-checkout `make signoff` of the same flow at
02cd31e whose netlist, views and timing equal full-8's (`runs/power_ss.rst`). Release 1.5's run full-12 rebuilt
the same layout, and sign-off read the same figures (`runs/release-1.5.rst`). The last
column gives release 1.3's run full-6 (`runs/signoff.rst`, `runs/closure.rst`).

| Target | Specification | Releases 1.4 and 1.5 (full-8, full-12) | Release 1.3 (full-6) |
|---|---|---|---|
| Compute clock | 869.5 ps at SS, 5% OCV, 26 ps setup uncertainty | setup WNS +12.4 ps at SS, +65.9 ps at TT, +92.6 ps at FF; shift +610.7 ps at SS | +1.8 ps at SS, +104.3 ps at TT, +146.4 ps at FF; shift +612 ps |
| Hold | 8 ps uncertainty, also at FF | +2.18 ps at FF, +14.0 ps at SS, +11.4 ps at TT, in func and shift | +0.67 ps at FF, +8.8 ps at SS, +9.2 ps at TT |
| Port budgets | 350 ps key-product, 480 ps front-end, 2.0 ns register port | worst flat slack at SS 38.1 ps (key-product inputs), 38.4 ps (front-end inputs), 1,746.5 ps (register port); hold at FF 22.3, 6.5 and 8.5 ps (`make model-timing`) | 27.8, 23.6 and 1,688 ps; hold at FF 12.7, 10.0 and 15.0 ps |
| Throughput | each slot completes a step within 1,300 cycles at 16 lanes | step_cycles 1,182 (bench workload run, also on the synthesized and final netlists) | 1,182 |
| Latency, read address to digits | at most 9 cycles | 8 by design, asserted in the RTL on every uncontended beat; all 2,048 amounts walked by `model/schedule.py` | the same RTL |
| Lanes | 12 to 16 | 16 | 16 |
| Cells | about 50,000 placed (estimate) | 56,869 at synthesis (52,099 logic cells); 63,898 placed after the ECO stages, 9,218.3 um2, 2,699 of them hold buffers (2,239 at the tree, 425 at global route, 35 in the ECO rounds) | 70,952 placed, 9,724.5 um2, 9,736 hold buffers |
| Starting utilization | 46% | 45.9% of the L-shaped core | 45.9% |
| SLVT share | at most 32% of cells | 7.28% (4,651 of 63,898) | 5.54% (3,931 of 70,952) |
| Global-route overflow | zero, also over the rotator and crossbar | 0 on every layer, and 0 over the rotator and crossbar (`runs/congestion_rotator.png`) | 0 |
| Worst slack of each rotator stage | kept from the final run | X +20.0, L +35.4, R +14.1, D +12.4, O +26.6 ps | X +13.1, L +19.5, R +19.6, D +25.0, O +32.3 ps |
| Static IR drop | within 3% per rail at SS, each macro at 5 mW | at SS, 0.63 V (run full-9): VDD 1.81% (11.4 mV), VSS 1.82% (11.4 mV), fed at the block's M9 pins; at TT, 0.7 V (full-8): VDD 1.75%, VSS 1.48% | at TT, 0.7 V: VDD 1.98%, VSS 1.48% |
| Power on the sustained workload, TT | no bound in the specification; release 1.4's targets: standard cells at most 30.9 mW, clock network below 8.0 mW | at TT: 96.8 mW in all, 66.3 mW of it in the macros; standard cells 30.5 mW (13.42 sequential, 10.57 combinational, 6.48 clock network; 1.14 mW leakage in all). At SS, 0.63 V (run full-9): 91.7 mW, standard cells 25.4 mW, clock network 5.16 mW | at TT: 98.8 mW; standard cells 32.5 mW, clock network 8.05 mW |
| Clock-pin slew | at most 60 ps at TT | 53.9 ps at worst, 0 of 11,876 pins over | 53.2 ps |
| Port register clock arrival | within 5% of the period (43.5 ps) of the mean | 22.7 ps at SS, 15.7 ps at TT, 13.0 ps at FF, 0 of 1,917 over | 38.8 ps at SS, 29.7 at TT, 28.2 at FF |
| Routing | signals on M1 to M7, power on M8 and M9 | signals on M2 to M7 (676 mm of wire, 690,524 vias, no router violation); M8 and M9 carry the supply mesh only | 658 mm, 711,575 vias |
| DRC, LVS | sign-off | DRC: no violation beyond the classes a stock block has; LVS: passes (the kit has no deck: the GDS is traced to the cells' pins; the macros are LEF black boxes) | the same |

Paths through the macros rest on their typical-only timing view, derated by 10%, and the macro power on the
specification's 5 mW each, so those figures are estimates.

## What is closed and what is open

Closed: the specification and reference model, the access schedule walk over all 2,048 amounts, two Murphi models
of the slot scheduler, the full RTL (frozen), the top-level bench (twelve runs, passing under `signoff` on the RTL
and on the synthesized and final netlists), coverage (99.6% of lines, 99.0% of branches, in CI), the four-state
check, constraints by mode, the floorplan, scan (16 chains of 742 or 743, each with an input buffer, shift
simulation passing on the final netlist), the clock tree, routing with zero global-route overflow, the ECO stage
in two rounds (threshold swaps, clock buffers at slow clock pins, a clock branch of their own for the leaves of late
port registers, useful-skew delay buffers, and routed hold and slew buffers; the second round times the first one's
routed result) and a third stage of hold-margin threshold swaps on the routed result, fill, GDS, the LEF abstract
with the L outline, Liberty views at SS, TT and FF compared with flat timing (`make model-timing`, with the
differences listed and explained in `tests/model_timing/accepted.txt` and `doc/integration.rst`; one group misses on
the committed views, below), hand-off SDCs with the arrivals resolved to numbers (`make handoff-sdc`), and in sign-off,
every check: setup and hold in both modes at SS, TT and FF, slew and capacitance, the clock-pin slew at TT, port
register clock arrival, port buffers, DRC, LVS, IR drop, power, equivalence, crossings and the rebuilt views. How
each class of full-2's misses was closed is in `runs/closure.rst`.

Open: `model_timing` in `signoff/pending`, the model-timing miss below; until a clean-checkout `make signoff`
writes views on which that check passes, the block is not signed off. These weaknesses and misses are listed:

- `make signoff` from a clean checkout exits non-zero even when sign-off passes (full-10), because of the
  model-timing miss below (full-12 also failed `rebuilt`, since it wrote new views). Full-8's recorded checksums of `5_route.odb`, `6_final.odb`, GDS and SPEF differ from
  full-9's and full-10's, and full-8's files are gone, so that difference was not compared by content. Where the
  bytes of the ECO rounds' and final databases differ between full-9 and full-10 was not traced; the record's
  `5_route.odb` checksum is taken after the ECO rounds have written over that file.
- `make model-timing`, one of the project's own checks, fails on the committed views (run full-12): 110 of 111
  group comparisons pass, and the reset input setup at FF lies +9.1 ps from the latency that its cause predicts,
  against a tolerance of 8 ps (-1.9 ps at SS, +5.4 ps at TT). The arc of `rst_n` holds more clock latency than
  predicted, because the views time the clock from an ideal edge at the `clk` pin, so that the arc holds the port
  net's wire delay, which flat timing counts inside the driving cell's delay, and because the prediction counts
  from the later of the clock port net's two loads (`runs/model_timing.rst`). Why the group lay +7.2 ps off on a
  copy of a 499b24e build finished without its ECO rounds, and +9.1 ps on the release layout, was not traced. No
  tolerance was eased. The tolerances are stated rules rather than derived ones.
- The ECO's clock edits are timed with estimated wires. In full-8 the first round's clock slew buffers moved 576
  clock pins by more than 5 ps once routed, one launch register 45.2 ps later, and the second round's session
  read setup -18.6 ps at SS and hold -11.2 ps at FF before its 411 threshold swaps, 12 useful-skew buffers and 13
  hold buffers mended them. Sign-off's +12.4 ps of setup therefore rests on the second round, and the hold
  margin stage's session read +0.85 ps where sign-off read +12.4 ps, a difference that was not traced.
- Hold at FF is met by +2.18 ps, and the flow's own margins before routing (30 ps of setup, 12 ps of hold) are
  far larger than what is left, so a change anywhere in the flow may tip it.
- The worst slew is 316 ps at SS against the Liberty limit of 320 ps (`_59677_/B`), 4 ps inside; the flow
  repairs slew to 80% of the limit before routing, and routing took the rest.
- One mutant survives the release run's draw (the stage X data gate's advance term held at 1, 29 of 30 caught);
  the read register's gate enable survived in earlier draws. Neither changes any port, and the bench cannot reach
  inside the block, so neither has a test.
- Most of full-8's 2,699 hold buffers cross between the gates' tree and the ungated registers' tree, which split
  at the port (`runs/recovery.rst`). The tree stage's log counts fewer hold buffers than its database holds,
  because the repair's closing message gives its last pass alone.
- The global route's database after the canonical step holds no pin access points. Detailed routing computes its
  own, but `make correlation`, `make clock_report CLOCK_STAGE=5_1_grt` and `flow/report_clock_rc.tcl` stop on it
  (GRT-0263), and running `pin_access` on a copy did not cure that on full-8's database.
- Release 1.3 (full-6) cannot be rebuilt from its commit: its flow routes differently from global routing on.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), and
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and Python 3
with pytest. `make model` also needs Debian's `rumur`, and `make signoff`, `make figures` and the picture targets
need Debian's `xvfb`, because they draw in the OpenROAD GUI under a virtual display; each of these targets installs
its package with `apt-get` where it is missing (`flow/packages.sh`, as root or through sudo). The ASAP7 platform is
used where the flow installs it. Where `signoff` cannot serve the design, a row in `signoff/pending` whose reason
starts with `tool:` says so; there is none at present.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: unit benches, model tests, four-state check, sign-off of lock, design, bench, coverage and mutants, the flow through placement with its checks, the early sign-off, the floorplan check, the clock tree (which stitches the scan chains again in tree order) and the scan shift simulation on it |
| `make bench` | `signoff run signoff/bru.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, placement and scan stitching into `build/flow` (each stage is redone only when its inputs change; every database that a repair wrote is put into name order by `flow/canonical.tcl`, so that two builds of one commit give the same files) |
| `make signoff` | the whole flow to GDS (clock tree, global and detailed route, two ECO rounds and the hold margin stage, fill, GDS, LEF and Liberty views), the project's own checks on the final database, then `signoff run` (about three and a half hours on 8 threads; a detailed route needs up to 30 GB) |
| `make eco`, `make eco2`, `make eco3`, `make views` | the timing ECO on the routed database in two rounds, each of which swaps threshold voltages and adds clock buffers at slow clock pins, a branch for the leaves of late port registers, useful-skew delay buffers and hold and slew buffers, which `flow/eco_apply.tcl` places and routes in an incremental global route (the second round, `eco2`, works on the first one's routed result); the hold margin stage `eco3` (`flow/eco_hold.tcl`: threshold swaps at endpoints under 2 ps of hold, applied without routing); and the Liberty views at SS, TT and FF (`bru_slow.lib`, `bru_typ.lib`, `bru_fast.lib`; `FLOW_START=eco`, `eco2`, `eco3` or `views` resumes there) |
| `bash tests/scan/run.sh DATABASE` | the scan shift simulation through every chain of a stitched database or netlist |
| `make model-timing` | the Liberty views against flat timing of the routed netlist at SS, TT and FF, by port group, each group against the difference that its stated cause predicts (`MODEL_TIMING_RESULTS` names another results folder) |
| `make handoff-sdc` | the hand-off SDC of each mode and corner (`views/bru_*_handoff_*.sdc`, written by `flow/handoff_sdc.sh` from a routed block) against the committed SDC, by worst slack of each port group |
| `make unit_images` | the final standard cells coloured by unit (`flow/images_units.tcl`; `BRU_RUN` names the run) |
| `make correlation`, `make clock_report` | the estimate of each stage against sign-off's extraction on the worst endpoints, and the clock tree's insertion, skew by gate branch, port registers against the mean arrival, local skew and hold buffers (`flow/flow.mk` names the variables) |
| `make release-record` | `runs/release-1.5.rst` (`RELEASE` names another) from the last `make signoff`: verdicts, stage times and memory, checksums of every stage's database and of the views; `RECORD_LOG` adds the `--record` run's verdict and `SECOND_BUILD` a second run, whose files it compares |
| `make model` | the Murphi models, outside CI (about four minutes) |

The test command is `make ci`.
