# Gianfarrow-BRU

Gianfarrow-BRU is the coefficient-domain blind-rotation engine of a TFHE bootstrapping accelerator. It holds four
ciphertext slots, each an accumulator of two 1,024-coefficient polynomials modulo 2^32, in eight 256x128 SRAM
macros. For each step it forms X^a·ACC − ACC with a negacyclic rotator, splits every coefficient into three balanced
8-bit digits for the key-product partition, and adds the returned products back into the accumulator. It is one
flat ASAP7 block, `bru`, clocked at 1.15 GHz, with an L-shaped outline whose north-east quarter is left to the
neighbour's twiddle store.

<img src="runs/layout_small.png" width="320" alt="Placed cells of bru on the L-shaped floorplan">

The design is described in `doc/specification.rst` (the plan, with floorplan and clocking) and
`doc/interface.rst` (ports, streams and registers). `doc/design_review.rst` keeps the review table and
`doc/models.rst` the model-checking results.

## Targets and results

Figures come from commit 887bc6a and the runs named in `runs/runs.rst`. The block is not signed off: it has not yet
been through the clock tree, routing or a whole sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock | 869.5 ps at SS, 0.63 V, 100 C, 5% OCV, 26 ps setup uncertainty | placed setup WNS −0.2 ps, TNS −0.2 ps (ideal clocks, placement parasitics); −54.1 ps after the clock tree and −101.3 ps after global route with repair | place-4, route-1 |
| Hold | 8 ps uncertainty, also at FF | −0.33 ps at SS before the tree; FF not yet measured on place-4 | place-4 |
| Throughput | each slot completes a step within 1,300 cycles at 16 lanes, L = 512 | step_cycles 1,182 | bench, workload run |
| Latency, read address to digits | at most 9 cycles | 8 by design, asserted in the RTL on every uncontended beat; all 2,048 amounts walked by `model/schedule.py` | bench, schedule walk |
| Lanes | 12 to 16 | 16 | `runs/synthesis.rst` |
| Cells | about 50,000 placed (estimate) | 58,176 placed standard cells besides 5,001 taps (56,877 at synthesis) | place-4 |
| Starting utilization | 46% | 45.9% of the L-shaped core (241.056 x 237.600 um die); the outline is fixed at RTL freeze | place-4 |
| SLVT share | at most 32% of cells | 3.2% | place-4 |
| Global-route overflow | zero, also over the rotator and crossbar | 0 on every layer, and 0 over the rotator and crossbar region | route-1 |
| Worst slack of each rotator stage | kept from the final run | after the tree, with global-route parasitics: X +9.2, L +4.5, R −66.4, D −6.6, O −7.0 ps | route-1 |
| Static IR drop | within 3% per rail, each macro at 5 mW | not run | |
| Setup and hold in every mode after routing, DRC, LVS | sign-off | not run | |

## What is closed and what is open

Closed: the specification and reference model, the access schedule walk over all 2,048 amounts, two Murphi models
of the slot scheduler, the full RTL, the top-level bench (twelve runs, passing under `signoff`), coverage (99.6% of
lines, 99.0% of branches) and mutants (28 of 30, 20 of 20 in control logic), the four-state check, constraints by
mode, the floorplan, scan swap and stitching by location (16 chains of 742 or 743), and placement with the CI checks.

Open: the shift simulation on the final netlist (it passes on the stitched placed database of its own run), the
clock tree (built, with 273 ps of clk skew at the slow corner and a clock slew not yet measured), timing after
global route, detailed routing, fill and GDS, the LEF abstract and the other hand-off views, power and IR drop, RTL freeze, and
the whole sign-off run. `signoff/pending` lists every sign-off check that waits for the routed database. Two
mutants survive. One holds a read register's clock-gate enable at 1, so the register also loads on cycles without a
read, whose data nothing uses. The other holds the advance term of the stage X data gate at 1, which the issue rule
already implies whenever a rotation beat is in the read registers (an RTL assertion checks this in every run).

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), and
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and Python 3
with pytest. `make model` also needs Debian's `rumur`. The ASAP7 platform is used where the flow installs it.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: unit benches, model tests, four-state check, sign-off of lock, design, bench, coverage and mutants, the flow through placement with its checks, the early sign-off, the floorplan check and the scan shift simulation |
| `make bench` | `signoff run signoff/bru.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, placement and scan stitching into `build/flow` (each stage is redone only when its inputs change) |
| `bash tests/scan/run.sh DATABASE` | the scan shift simulation through every chain of a stitched database or netlist |
| `make model` | the Murphi models, outside CI (about four minutes) |

The test command is `make ci`.
