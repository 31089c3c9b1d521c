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
utilization gives is a 241.056 x 237.600 um die, a bounding box of 57,274.9 um2, with the north-east
quarter of 120.528 x 118.800 um notched out (die area 42,956.2 um2, L-shaped core 40,907.0 um2 at 45.9%).

## Targets and results

Figures come from the whole `make signoff` run full-2 at commit 2a1c27e (`runs/full.rst`, `runs/signoff.rst`),
whose stages through detailed routing ran from a clean checkout of 2c7bfc6 with the same RTL and stage inputs,
and the ECO, finish and sign-off stages at 2a1c27e. **The block is not signed off**: the whole sign-off run on the final database
(`runs/signoff.rst`) ends SIGNOFF OPEN, with every failing item listed in `signoff/pending`.

| Target | Specification | Measured (full-2) |
|---|---|---|
| Compute clock | 869.5 ps at SS, 0.63 V, 100 C, 5% OCV, 26 ps setup uncertainty | setup WNS −25.0 ps at SS in func (34 of 24,879 endpoints, TNS −153 ps; update write-back), +66.5 ps at TT, +105.0 ps at FF; shift +619 ps at SS. Extracted parasitics, after the threshold-swap ECO (−54.85 ps before it) |
| Hold | 8 ps uncertainty, also at FF | hold WNS −4.06 ps at FF in func and shift (8 endpoints, −16.5 ps in all); +14.3 ps at SS, +4.2 ps at TT |
| Throughput | each slot completes a step within 1,300 cycles at 16 lanes, L = 512 | step_cycles 1,182 (bench workload run; the bench also passes on the synthesized and final netlists) |
| Latency, read address to digits | at most 9 cycles | 8 by design, asserted in the RTL on every uncontended beat; all 2,048 amounts walked by `model/schedule.py` |
| Lanes | 12 to 16 | 16 |
| Cells | about 50,000 placed (estimate) | 56,869 at synthesis (52,099 logic cells); 67,450 placed standard cells after routing, besides taps and fill |
| Starting utilization | 46% | 45.9% of the L-shaped core (outline above) |
| SLVT share | at most 32% of cells | 4.28% (2,889 of 67,450 placed cells), after the ECO |
| Global-route overflow | zero, also over the rotator and crossbar | 0 on every layer, and 0 over the rotator and crossbar region |
| Worst slack of each rotator stage | kept from the final run | setup slack at SS after the ECO: X +70.0, L +22.9, R +2.4, D +5.1, O +33.9 ps |
| Static IR drop | within 3% per rail, each macro at 5 mW | VDD 1.81% (12.7 mV), VSS 1.43% (9.98 mV), fed over the block's M9 pins; power 98.4 mW on the sustained workload, of which 66.3 mW in the macros |
| Routing | M1 to M7 for signals | signals on M2 to M7 (653 mm of wire, 696,144 vias, no router violation); M8 and M9 carry the supply mesh only |
| DRC, LVS | sign-off | DRC: no violation beyond the classes a stock block has (the deck on 120 of 600 windows); LVS: passes (the kit has no deck: the GDS is traced to the cells' pins; the macros are LEF black boxes) |

The figures kept from the final run are `runs/congestion_rotator.png` (global-route usage over the rotator and
crossbar) and the per-stage slack above, both from `flow/report_figures.tcl`.

## What is closed and what is open

Closed: the specification and reference model, the access schedule walk over all 2,048 amounts, two Murphi models
of the slot scheduler, the full RTL (frozen), the top-level bench (twelve runs, passing under `signoff` on the RTL
and on the synthesized and final netlists), coverage (99.6% of lines, 99.0% of branches, in CI) and mutants (29 of
30, 20 of 20 in control logic), the four-state check, constraints by mode, the floorplan, scan (16 chains of 742
or 743, shift simulation passing on the final netlist), clock tree, routing with zero global-route overflow, the
threshold-swap ECO on the routed database, fill, GDS, the LEF abstract with the L outline, Liberty views at SS,
TT and FF (`bru_slow.lib`, `bru_typ.lib`, `bru_fast.lib`; full-2 predates the TT view), and a whole sign-off run
in both modes at the slow, typical and fast corners.

Open: setup (−25.0 ps) and hold (−4.06 ps) after the ECO, 16 pins over the Liberty slew limit, two scan inputs without an input buffer, the clock-pin slew at TT (122 ps against 60 on 40 pins) and the clock arrival of two port registers (54.3 ps from the mean against 43.5), each in `signoff/pending` with its cause and fix. A rerouting ECO failed on this database (`runs/full.rst`); the fixes that need new cells belong to the stages before routing, for the next pass. In the final run 29 of 30 drawn mutants were caught, and 20 of 20 in
control logic. The survivor holds the advance term of the stage X data gate at 1, which the issue rule already
implies whenever a rotation beat is in the read registers (an RTL assertion checks this in every run), so it changes
no register. Other draws also had a survivor that holds a read register's clock-gate enable at 1, so the register
also loads on cycles without a read. Every reader takes a read register only in the cycle after its read, so no
port shows that mutant either. The bench cannot reach inside the block, and neither mutant has a test.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), and
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and Python 3
with pytest. `make model` also needs Debian's `rumur`, and the picture targets Debian's `xvfb`. The ASAP7 platform is
used where the flow installs it. Where `signoff` cannot serve the design, a row in `signoff/pending` whose reason
starts with `tool:` says so; there is none at present.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: unit benches, model tests, four-state check, sign-off of lock, design, bench, coverage and mutants, the flow through placement with its checks, the early sign-off, the floorplan check and the scan shift simulation |
| `make bench` | `signoff run signoff/bru.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, placement and scan stitching into `build/flow` (each stage is redone only when its inputs change) |
| `make signoff` | the whole flow to GDS (clock tree, global and detailed route, ECO, fill, GDS, LEF and Liberty views), the project's own checks on the final database, then `signoff run` (about three hours on 8 threads; a detailed route needs about 25 GB) |
| `make eco`, `make views` | the timing ECO on the routed database, which swaps threshold voltages and adds hold and slew buffers that `flow/eco_apply.tcl` places and routes in an incremental global route, and the Liberty views at SS, TT and FF (`bru_slow.lib`, `bru_typ.lib`, `bru_fast.lib`; `FLOW_START=eco` or `views` resumes there) |
| `bash tests/scan/run.sh DATABASE` | the scan shift simulation through every chain of a stitched database or netlist |
| `make model-timing` | the Liberty views against flat timing of the routed netlist at SS and FF, by port group (`MODEL_TIMING_RESULTS` names another results folder) |
| `make model` | the Murphi models, outside CI (about four minutes) |

The test command is `make ci`.
