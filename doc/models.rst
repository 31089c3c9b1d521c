Gianfarrow-BRU scheduler models
===============================

The slot scheduler decides, cycle by cycle, which group of macro accesses goes to the store, and it steps the
slot states from the stream transfers. Two Murphi models check it at the smallest size at which its requests
collide. The stream model covers the slot states and the rotation, load, unload, digit and product streams. The
pipeline model follows one group at a time from the issue decision to the digit port and the update write-back.
Both follow the rules of the RTL (``rtl/bru_scheduler.sv``, ``rtl/bru_slot_control.sv``, ``rtl/bru_datapath.sv``,
``rtl/bru_stream_out.sv`` and ``rtl/bru_update.sv``), so a change to those rules must be made in the models too.
The one exception is the acceptance of rotation and load words, which the stream model checks against the slot
before the port takes the word, as the interface rule requires (see Decisions in the models).

Running the models
------------------

``make model`` runs ``model/murphi/run.sh``, which is not part of CI. It needs ``rumur`` (Debian package rumur) and
a C compiler. For every run the script writes the configured model, the generated verifier and its log to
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
   * - Product input buffer
     - 2 entries
     - 2 entries
   * - Unload buffer
     - 2 words, one read in flight
     - 4 entries and the port register, three reads in flight

Beat t and word t of a slot cover the same coefficients and sit in half t mod 2, and a rotation group uses both
halves. The scheduler serves one group a cycle, in the order update read, rotation, unload read, load write. An
update read of half h issues only in a cycle of parity h, and every other group stays off a cycle with a
write-back at the pins. The slot states step from events registered one cycle after the port transfer or the
write-back, as in ``rtl/bru_slot_control.sv``. A ghost state of every word (stale, current, read by the rotation,
write pending) checks the order of reads and writes.

The partition returns the products of each step in step order after any delay, and it may hold dig_ready low from
any cycle in which it has products to return until all of them are taken. The front end presents the load words of
a slot from reset, or from the slot's last rotation word, until its last load word has been taken, and rotation words
only for a slot whose load words have all been taken. Other orders can stall a stream, as the interface description
states (a rotation word for a slot that is never loaded).

The model checks:

- No two accesses meet one macro in a cycle.
- A message that its state does not expect is an error: a rotation word for a slot that is not ready, a load word
  for a slot that is not idle or loading, a digit beat of a slot that is not rotating, a product with no
  outstanding step, a first product of a slot that is not awaiting, and so on.
- A rotation read never passes a pending write-back, and an update read never comes before the rotation has read
  the word.
- Products are applied to the oldest outstanding step in beat order.
- prd_ready is 1 only while a step is outstanding.
- Every reachable state can reach a quiescent state in which every started step is done (the liveness property,
  which also covers deadlock).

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

- A rotation or load word is checked against its slot before the port takes it, as the interface rule requires
  (the word waits and is not accepted). The block samples the word while its valid is 1, raises ready for one
  cycle when the sampled word's slot allows it and the input register is free, and drops the sample of a word that
  transfers. A word is taken every third cycle at most. The two-entry input buffer of ``rtl/bru_stream_in.sv``
  takes a word before its slot is known, and the bad variant buffered_accept shows that it then accepts a rotation
  word for a slot that is not ready, or a load word for a slot that is rotating.
- A load word is taken only while the slot's count of taken words is below 512. A check of the state alone takes
  the first word of the next load while the 512th waits for a free store cycle.
- A slot is ready again at its last write-back, not at its last product.
- DIGIT_DEPTH 4 (four entries and the port register) is safe and keeps full rate. DIGIT_DEPTH 3 is safe as well
  (no overflow, loss, conflict or deadlock, checked by a run with the rate assertion removed), but the second of
  two back-to-back steps loses cycles, because the issue threshold becomes 0 while the port register holds a beat.

Results
-------

The runs below were made with ``make model`` on 4 threads, at DIGIT_DEPTH 4 from ``rtl/bru.sv``, and once more with
``DIGIT_DEPTHS=3``. The last row is a run of the pipeline model at depth 3 with the rate assertion deleted by
hand. The whole of ``make model``, bad variants included, takes about four minutes.

.. list-table::
   :header-rows: 1
   :widths: 34 16 12 38

   * - Run
     - States
     - Time (s)
     - Verdict
   * - streams
     - 478,036
     - 59
     - pass
   * - pipeline_depth4
     - 230,364
     - 44
     - pass
   * - pipeline_reset_depth4
     - 230,364
     - 28
     - pass
   * - pipeline_depth3
     - about 10,000
     - 0
     - fails, uncontended digit beats are not consecutive
   * - pipeline_depth3 without the rate check
     - 293,752
     - 50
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
     - liveness (every started step can finish)
   * - streams no_parity
     - Update reads ignore the cycle parity
     - two accesses meet one macro
   * - streams no_drain
     - Rotation issues in a cycle with a write-back
     - two accesses meet one macro
   * - streams load_state_only
     - Load acceptance checks the state only
     - load word for a slot that is not idle or loading
   * - streams buffered_accept
     - Words are taken into the input register before the slot check
     - rotation word for a slot that is not ready (or the load message)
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
