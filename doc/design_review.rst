Gianfarrow-BRU design review
============================

The first version of the architecture plan was reviewed against the requirements before any design work, by
reading concrete cases through it. The plan was then fixed. A second reading of the fixed plan found three more
cases (A to C), which were fixed in the same way. Each row gives the failing case, its severity, the fix and what
covers it. The bench runs are named as in the testbench, and the model checks are the schedule walk, the
throughput model and the reference model cases. The last column gives the result in the runs named there: CI, or
the whole sign-off run full-2 (``runs/full.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 24 17 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - Slot 1 rotates and dig_ready falls. The advance signal froze stages A to X, which the update also used, so the
       products of slot 0 could not be read. A neighbor that frees dig_ready only after its products drain then
       deadlocks, or the update overwrites the held rotation beats
     - high
     - The update shares only issue and the read registers, with its own select, adders and write registers.
       Rotation stops at issue, and products are served whenever rotation is stalled
     - Murphi stream model, Murphi pipeline model, bench runs backpressure and scenarios (S2)
     - Passing: bench runs in sign-off run full-2 (16 of 16 items); both Murphi models (make model, run again at commit d991dbb, 262 s, with every bad variant caught)
   * - 2
     - At a = 21 the unrotated group of the free macros nearest to the beat leaves word 4t + 3 to beat t + 1, so
       a beat draws on reads from t − 1 to t + 1 and the spare cycle is lost. At a = 1 two held groups were needed
     - high
     - The unrotated stream reads ahead, each free macro reading its word of beats t and t + 1. Every source word
       is read in beat t or t − 1, and the latency is 8 for every amount
     - Schedule walk over all 2,048 amounts, bench run amounts with the latency assertion
     - Passing: schedule walk (tests/test_model.py, in CI), bench run amounts (full-2)
   * - 3
     - rst_n during a dig_ready stall. The closed stage clock gates hide the synchronous reset from the stage
       registers, and stale beats leave after the reset with a wrong dig_slot
     - high
     - Every stage clock gate is held open while its domain is in reset, and the minimum reset length covers the
       pipeline
     - Bench runs reset_clk, reset_min and scenarios (P4), four-state Icarus check, sign-off gatesim from random
       and all-ones starts
     - Passing: bench runs (full-2), four-state check (CI and full-2), sign-off gatesim on the synthesized and final netlists (full-2)
   * - 4
     - rst_n falls inside a cycle in which ld_valid and ld_ready are 1. The synchronously reset ready flop stays 1
       to the edge, so the front end counts a word that the block drops. The same holds on every valid, ready and
       acknowledge output
     - medium
     - Resets are synchronized for assertion and release, and every valid, ready and acknowledge output is gated
       by the reset register. The specification states when a reset takes effect
     - Bench runs reset_clk and reset_cfg, with an access in the first cycle after each reset
     - Passing: bench runs reset_clk and reset_cfg (full-2)
   * - 5
     - A register read overlaps rst_n alone. The clk side clears its read data and acknowledge at an edge that
       can fall in the capture window of the cfg_clk side, so reg_ack rises with mixed data or the access runs
       twice
     - medium
     - The access completes exactly once or is dropped whole, as the interface description states. Read data
       crosses as a held bus under a synchronized acknowledge
     - Bench run reset_min, with the reset swept over every cycle of an access
     - Passing: bench run reset_min (full-2)
   * - 6
     - The first and last flip-flops of the register port were on clk, while its 2.0 ns budgets are on cfg_clk. A
       clk edge can follow a cfg_clk edge by 0.5 ps, so every reg\_ port needed an exception
     - medium
     - Every reg\_ port is registered on cfg_clk, and only held buses cross, under set_max_delay with a
       synchronized qualifier
     - Sign-off checks slack, constrained and crossings in func mode
     - Passing: crossings and constrained (full-2); the register port has over 1.6 ns of slack in func. Slack as a whole is a listed miss elsewhere (signoff/pending)
   * - 7
     - With 12 lanes, 1,024 is not a multiple of the beat, so a polynomial ends in a partial beat, the write of
       beat t meets the read of beat t + 5 on two macros with k = 5, and write data needs a crossbar
     - medium
     - The RTL is built for 16 lanes, the only value from 12 to 16 that gives whole beats of whole words. A
       12-lane schedule is reviewed before it is adopted
     - Sign-off check size at the first synthesis
     - Passing: size, 56,869 cells (full-2)
   * - 8
     - The throughput budget left out the key-product latency L. With products first the rotations bunch, and the
       period is about 660 + L, which fails above L of about 640. A mean interval also hides the worst one
     - medium
     - The period is restated with L, the specification gives the largest L, and step_cycles is the longest
       interval between completions of one slot
     - Throughput model, bench run workload, sign-off check goals (step_cycles_at_16_lanes)
     - Passing: goals, step_cycles_at_16_lanes 1,182 (full-2)
   * - 9
     - On a wrapped lane −x − y = ~x + ~y + 2, and one adder with one carry-in gives ~x + ~y + 1. With x = 0x80 and
       y = 0 the digits are (−1, 0, 0) instead of (0, 0, 0)
     - medium
     - D is s·x − y exactly, and the rounding adder supplies the second 1
     - Reference model cases wrapped_lane and rounding_edges, bench run amounts with a directed wrapped beat
     - Passing: reference model cases (CI), bench run amounts (full-2)
   * - 10
     - The platform's Verilog model of fakeram_256x128 ORs a write into the old word, so a simulation with it
       computes wrong accumulators
     - low
     - Every simulation uses the project's own macro model, with a plain write and X after a cycle without a read
     - Bench run overwrite
     - Passing: bench run overwrite (full-2)
   * - A
     - One product bubble after beat 0 locks the update into one beat every two cycles for the rest of the round,
       because beat 2 meets the write-back of beat 0, beat 3 that of beat 1, and so on. Updates take about 1,020
       cycles and the round about 1,670
     - high
     - An update read of half h is placed only in a cycle of parity h, at all times. A bubble then costs at most
       one cycle more than its length
     - Bench runs workload (with product bubbles) and scenarios (S3, the bubble swept over all 127 positions),
       schedule walk update trains, throughput model
     - Passing: bench runs workload and scenarios (full-2), schedule walk and throughput model (CI)
   * - B
     - After rst_n alone, the products of a forgotten step are taken as the result of a new step, since slot and
       count match
     - high
     - rst_n must be asserted together with the partition's reset, with a minimum length that covers both. The
       bench's partition model resets with rst_n
     - Bench run reset_clk
     - Passing: bench run reset_clk (full-2)
   * - C
     - rst_n can clear the register read data while the cfg_clk side is still copying it
     - medium
     - The crossing's hold and read-data registers have no reset, and each reset's minimum length covers the
       whole handshake in both clocks
     - Bench run reset_min, with its sweep over an access
     - Passing: bench run reset_min (full-2)
