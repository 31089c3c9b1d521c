Gianfarrow-BRU scheduler models
===============================

The slot scheduler decides, cycle by cycle, which group of macro accesses goes to the store, and it steps the
slot states from the stream transfers. Two Murphi models check it at the smallest size at which its requests
collide. The stream model covers the slot states and the rotation, load, unload, digit and product streams. The
pipeline model follows one group at a time from the issue decision to the digit port and the update write-back.
Both follow the rules of the RTL (``rtl/bru_scheduler.sv``, ``rtl/bru_slot_control.sv``, ``rtl/bru_datapath.sv``,
``rtl/bru_stream_in.sv``, ``rtl/bru_stream_out.sv`` and ``rtl/bru_update.sv``), so a change to those rules must be
made in the models too.

Running the models
------------------

``make model`` runs ``model/murphi/run.sh``, which is not part of CI. It needs ``rumur`` (Debian package rumur),
which ``make model`` installs where it is missing (``flow/packages.sh``), and a C compiler. For every run the script writes the configured model, the generated verifier and its log to
``build/model/<run>/``, compiles the verifier with ``cc -O2 -mcx16`` and runs it on 4 threads with a limit of
300 s. It prints one verdict a run and exits with status 1 if a model fails, times out or cannot be built, or if
a bad variant is not caught. ``MODEL_TIME_LIMIT`` sets another limit in seconds.

The digit buffer depth is read from ``localparam int DIGIT_DEPTH`` in ``rtl/bru.sv``. If the RTL has no such
constant, both 3 and 4 are modelled. You can force the depths with ``DIGIT_DEPTHS="3 4" make model``.

Stream model
------------

``model/murphi/streams.m`` is a synchronous model. One rule is one clk edge, and its parameters are the choices of
the front end and of the key-product partition in that cycle (ready levels, new words, a hold of dig_ready).

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Item
     - Model
     - Design
   * - Slots
     - 2
     - 4
   * - Beats of a step, words of a slot
     - 4 and 4
     - 128 and 512
   * - Macros
     - 2, one for each half
     - 8
   * - Digit path and buffer
     - one cycle, 2 words
     - stages A to O, 4 entries and the port register
   * - Rotation, load and product input buffers
     - 2 entries each
     - 2 entries each
   * - Unload buffer
     - 2 words, one read in flight
     - 4 entries and the port register, three reads in flight

Beat t and word t of a slot cover the same coefficients and sit in half t mod 2, and a rotation group uses both
halves. The scheduler serves one group a cycle, in the order update read, rotation, unload read, load write. An
update read of half h issues only in a cycle of parity h, and every other group stays off a cycle with a
write-back at the pins. The slot states step from events registered one cycle after the port transfer or the
write-back, as in ``rtl/bru_slot_control.sv``, and the model steps them one cycle after a load write as well. A
ghost state of every word (stale, current, read by the rotation, write pending) checks the order of reads and
writes.

Each input stream has a two-entry buffer with a registered ready that is 1 while an entry is free, so the port
takes a word whatever the state of its slot. The word at the head of the rotation buffer starts its step when no
rotation runs and its slot is ready. The word at the head of the load buffer is written when the store is free,
its slot is idle or loading, and fewer than all the slot's words (4 in the model, 512 in the design) have been
written. Words behind a waiting head wait too.

The partition returns the products of each step in step order after any delay, and it may hold dig_ready low from
any cycle in which it has products to return until all of them are taken. The front end sends the load words of
a slot from reset, or from the slot's last rotation word, until its last load word has been taken, and rotation words
only for a slot whose load words have all been taken. Other orders can stall a stream, as the interface description
states (a rotation word for a slot that is never loaded). A word or product beat is offered only at an edge at
which the port's ready is 1, so it transfers at once. Every ready of the block is registered and does not depend
on valid, so this gives the block every sequence of transfers that a sender holding valid could give, and the
model needs no register for a word that waits on the pins.

The model checks:

- No two accesses meet one macro in a cycle.
- A message that its state does not expect is an error: a rotation started for a slot that is not ready, a load
  word written to a slot that is not idle or loading or past its last word, a digit beat of a slot that is not
  rotating, a product with no outstanding step, a first product of a slot that is not awaiting, and so on.
- No input buffer takes a word while it is full.
- A rotation read never passes a pending write-back, and an update read never comes before the rotation has read
  the word.
- Products are applied to the oldest outstanding step in beat order.
- prd_ready is 1 only while a step is outstanding.
- Every reachable state can reach a quiescent state in which every started step is done and both word buffers
  are empty (the liveness property, which also covers deadlock).

It leaves out reset, the register port, the ERROR bits and product beats with wrong tags.

Pipeline model
--------------

``model/murphi/pipeline.m`` follows the cycles of the RTL. A group decided in cycle d is at the macro pins in
d + 1 (stage A), in the read registers in d + 3 (stage X), and an update writes back at the pins in d + 4, which is
three cycles after its read. A digit beat enters the port register in d + 7 at the earliest.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Item
     - Model
     - Design
   * - Slots
     - 2
     - 4
   * - Beats of a step
     - 4, one polynomial
     - 128, two polynomials with a prologue each
   * - Macros
     - 2, one for each half
     - 8
   * - Digit buffer
     - DIGIT_DEPTH entries and the port register
     - same
   * - Load and unload
     - one-macro accesses, asked for in any cycle
     - one-macro accesses from their streams

The model has the registered advance of stages X to D, the held rotation words of stage X, the digit buffer with
its count, the rotation issue threshold DIGIT_DEPTH − 3 and the advance threshold DIGIT_DEPTH − 1, the update path
with its parity rule, the two-entry product buffer with its registered ready, and the product port, which opens
while a step is outstanding. The reset rule clears everything in one step at any time, including the partition's
steps in flight. Because every state can reach the reset, the liveness property means something only without the
reset rule, so the script runs the model with and without it.

The model checks:

- The digit buffer never takes a push when it is full.
- No digit beat is lost, repeated or reordered, and none leaves after a reset that belongs to a step from before
  it.
- No rotation beat waits in the read registers while the stages hold.
- No two accesses meet one macro at the pins.
- The held rotation words always belong to the previous issue of the same step.
- A step that starts on an empty pipeline, or behind such a step, and meets no contention (dig_ready low, another
  access or a write-back) sends its beats on consecutive cycles.
- Every reachable state can reach a quiescent state.

It leaves out the stream protocols (they are in the stream model), the register port and the data values.

Decisions in the models
-----------------------

The models had to settle these points, which the specification should carry:

- A rotation or load word is taken into its two-entry input buffer whenever an entry is free, and the slot check
  is made on the word at the head of the buffer. Up to two words can therefore wait in the block for a busy slot,
  and the words behind them wait at the port. The bad variant busy_load writes the head load word whatever the
  state of its slot, and the model catches it at once.
- A load word is written only while the slot's count of written words is below 512. The model steps the slot
  state one cycle after the load write, like its other events, and a check of the state alone then writes the
  first word of the next load as a 513th word in the cycle after the 512th.
- A slot is ready again at its last write-back, not at its last product.
- DIGIT_DEPTH 4 (four entries and the port register) is safe and keeps full rate. DIGIT_DEPTH 3 is safe as well
  (no overflow, loss, conflict or deadlock, checked by a run with the rate assertion removed), but the second of
  two back-to-back steps loses cycles, because the issue threshold becomes 0 while the port register holds a beat.

Results
-------

The runs below were made with ``make model`` on 4 threads, at DIGIT_DEPTH 4 from ``rtl/bru.sv``, and once more with
``DIGIT_DEPTHS=3``. The last row is a run of the pipeline model at depth 3 with the rate assertion deleted by
hand. The whole of ``make model``, bad variants included, takes 268 s. With ``DIGIT_DEPTHS=3`` the script also
runs the pipeline variants at depth 3, where no_parity trips the rate assertion first, so that run reports it as
not caught.

The stream model with the buffered ports has 405,016 states. The earlier version, which checked the slot before
the port took a word, had 478,036. The buffers first raised the count to about four million, and the liveness
phase of Rumur, which runs on one thread, then took far more than five minutes. The state count came down again
once the senders were modelled by transfers at edges where ready is 1 (see Stream model), which removes every
register that only held a waiting word and leaves out no behaviour of the block. To see that the new situations
are reached, five invariants that should fail were added by hand one at a time, and each failed: two load words
waiting for a busy slot, the first word of the next load at the head in the cycle after the last word of the
previous load was written, a rotation word waiting while its slot loads, one waiting while its slot updates, and
a full rotation buffer.

.. list-table::
   :header-rows: 1
   :widths: 34 16 12 38

   * - Run
     - States
     - Time (s)
     - Verdict
   * - streams
     - 405,016
     - 69
     - pass
   * - pipeline_depth4
     - 230,364
     - 46
     - pass
   * - pipeline_reset_depth4
     - 230,364
     - 28
     - pass
   * - pipeline_depth3
     - 8,562
     - 0
     - fails, uncontended digit beats are not consecutive
   * - pipeline_reset_depth3
     - 13,854
     - 0
     - fails, uncontended digit beats are not consecutive
   * - pipeline_depth3 without the rate check
     - 293,752
     - 57
     - pass

Every bad variant below must fail, and the script reports each as caught.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Variant
     - Change
     - Caught by
   * - streams ready_at_last_product
     - The slot is ready at its last product
     - rotation read passes a pending write-back
   * - streams update_stall
     - Update reads wait while the digit buffer is full
     - liveness (every started step can finish), after 73 s
   * - streams no_parity
     - Update reads ignore the cycle parity
     - two accesses meet one macro
   * - streams no_drain
     - Rotation issues in a cycle with a write-back
     - two accesses meet one macro
   * - streams load_state_only
     - The head load word is checked against the slot state only, not the word count
     - load word for a slot that is not idle or loading
   * - streams busy_load
     - The head load word is written whatever the slot state
     - load word for a slot that is not idle or loading
   * - pipeline small_skid
     - One digit entry fewer than the thresholds assume
     - push into a full digit buffer
   * - pipeline write_early
     - The write-back is two cycles after the read
     - no two accesses meet one macro
   * - pipeline hold_on_advance
     - The held rotation words load on every advance
     - held rotation group overwritten
   * - pipeline gated_reset
     - Stages X to D miss the reset while the advance is low
     - digit beat lost, duplicated or reordered
   * - pipeline issue_at_advance
     - Rotation issues at the advance threshold
     - beat stalled in the read registers
   * - pipeline no_parity
     - Update reads ignore the cycle parity
     - no two accesses meet one macro

Counterexamples in the bench
----------------------------

Every counterexample of the models is a directed scenario of the top-level testbench, in the run with plusargs
``+test=scenarios +seed=1``. The scenarios use only the ports. On every transfer the bench's scoreboard compares
each digit beat with the reference computed from its own copy of the accumulator, which it updates with every
product taken. It also checks dig_last, the slot tags, the order of steps and unloads, and every unloaded word.
So any lost, repeated or misplaced write-back shows up in a later step's digits or in the unload. On top of that,
each scenario checks its own expectation and prints a line with what it measured, so the log shows that the
situation really occurred. The RTL's own assertions (two accesses on one macro, the latency bound) run in the
same simulation.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Case
     - Stimulus
     - Check
   * - S1
     - Slot 0 gets two non-last rotation words back to back. The first step's product train has a one-cycle gap
       before beat 127, 126, 125 or 124, at key-product latencies of 16 and 17 cycles (both parities)
     - The second step's digits match the reference from the fully updated accumulator, and its first digit beat
       transfers at least 14 cycles after the last product. That is the earliest that the pipeline of the
       specification allows, because the last
       product is read in the cycle after its transfer at the earliest, written back three cycles later, and
       beat 0 of the next step is read after the prologue that follows the write-back, seven cycles before the
       port. Measured: 16 or 17 cycles
   * - S2
     - Slots 0 and 1 rotate back to back at latencies of 8 and 60. dig_ready falls at the edge that takes slot 1's
       beat 1 and stays low until slot 0's 128th product has been taken
     - All 128 product beats are taken while dig_ready is low, slot 1 has sent exactly two beats, and then its
       128 beats arrive complete and in order
   * - S3
     - 127 steps of slot 3 with a one-cycle product gap before beat g, for g = 1 to 127, at latencies of 16 to 19
     - Every step's digits check the accumulator left by the earlier updates, and the unload checks the last. The
       gap must reach the port. In 127 of 127 trains the two beats before the gap were taken back to back,
       including beats 0 and 1 with the gap before beat 2
   * - S4
     - Slot 1's rotation word is sent at 13 offsets, from six product beats before the end of slot 0's train to
       six cycles after its last product
     - Slot 1's digits and unload and slot 0's later digits and unload. Up to offset +1 the first beat of slot 1
       comes a constant 14 cycles after slot 0's last product, so its word waited for the write-back tail
   * - S5
     - When 1, 2, 3, 5 or 8 words of slot 1's load are still to be taken, slot 0 starts a rotation, slot 1's last
       rotation word is sent, and the first word of slot 1's next load follows its last word on the load stream
     - A third load word taken while two wait for a busy slot fails the run. The unload must equal the old
       accumulator after its step, and the next step's digits check the new load. Two words of the new load
       waited every time
   * - P1
     - Two back-to-back steps, twice. dig_ready is low from before beat 0, and every beat is held valid for 12 to
       16 cycles before a single ready cycle
     - All 256 beats of each pair arrive in order, none lost or repeated
   * - P2
     - Four plain trains of 128 back-to-back product beats, at latencies of 16 to 19
     - The accumulator, and a train is taken within 129 cycles (at most one cycle for the parity rule). Measured:
       128 or 129
   * - P3
     - a = 21 and a = 1027 while another slot unloads, with ul_ready held low until the rotation starts and ten
       one-cycle drops of dig_ready at beats 9 to 121 of both polynomials
     - The digits. The same case without the drops is run first, and more unload words must be taken during the
       rotation with the drops than without (71 against 9), so the unload does use the paused cycles
   * - P4
     - dig_ready low for 40 cycles after slot 0's beat 0 appears, then rst_n for 64 ns, then slot 2 is loaded and
       rotated
     - The first digit beat after the reset is beat 0 of slot 2's step. A digit valid while no slot rotates fails
       the run
   * - P5
     - dig_ready low from before beat 0, released after beat 0 has waited 1, 2, 3, 5, 8, 13 or 40 cycles
     - All 128 beats of each step in order
   * - D3
     - Slots 0 and 1 back to back with no other traffic (latency 400), for random amounts, for 21 and 1027, and
       for 0 and 2047
     - Beats 1 to 63 and 65 to 127 of each step come one cycle after the beat before, and beat 64 two cycles
       after beat 63

Each of these checks was seen to fail once. Faults were injected one at a time into a copy of the bench outside
the repository, and each made the run end in BENCH FAIL with the expected message. The faults were a distance
bound of 18 for S1, product traffic during the D3 rotations, the P3 case without its drops, P4 without the reset,
a P2 bound of 128 cycles, an input buffer of one word for S5, S3 without the gap, and the S2 stall started at
beat 60.

The scenarios run takes about 97,000 clk cycles and 0.3 s of simulation. All twelve runs of the bench together
simulate in under 1 s.
