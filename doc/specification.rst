Gianfarrow-BRU specification
============================

Gianfarrow-BRU performs the blind-rotation step of TFHE bootstrapping in the coefficient domain. It holds four
ciphertext slots. Each slot holds an accumulator ACC of two polynomials of 1,024 coefficients modulo 2^32. A step
of a slot with rotation amount a computes D = X^a · ACC − ACC in Z_{2^32}[X]/(X^1024 + 1), splits every
coefficient of D into three balanced signed 8-bit digits and sends them to the key-product partition. The
partition returns one 32-bit product a coefficient, and the block adds it to ACC in place. A front end loads the
slots, sends the rotation words and takes the accumulators back after the last step.

The block is one flat level, ``bru``, hardened in ASAP7 at 1.15 GHz with 16 lanes. The ports, stream formats and
registers are given in the Gianfarrow-BRU interface description, which also states the arithmetic of a step. The
reference model (``model/bru_model.py``) computes it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Modules
     - Function
   * - Accumulator store
     - bru_store, bru_address_gen, bru_sram
     - Eight fakeram_256x128 macros, each with its own address generator, address and write registers, and a
       128-bit read register beside it
   * - Read crossbar
     - bru_read_crossbar
     - Stage X. Brings the rotated group, the rotated carry word and the unrotated words to their lanes
   * - Rotator
     - bru_align, bru_rotate_subtract
     - Stages L and R. Shifts by a mod 4 coefficients, selects the sign and forms s·x − y in one adder a lane
   * - Decomposer
     - bru_decompose
     - Stage D. Adds 2^7, keeps the top 24 bits and splits them into three digits with carries
   * - Update
     - bru_update
     - Adds the products to the old words and writes them back three cycles after the read
   * - Slot scheduler
     - bru_scheduler, bru_slot_control
     - Slot states, issue of rotation, update, load and unload groups, and the priority between them
   * - Stream ports
     - bru_stream_in, bru_stream_out
     - Two-entry input buffers on rot\_, ld\_ and prd\_, the digit skid buffer and the unload buffer
   * - Register port
     - bru_reg_cfg, bru_reg_clk, bru_registers
     - Four-phase port on cfg_clk, the crossing into clk and the registers
   * - Clock and reset cells
     - bru_clock_gate, bru_sync, bru_reset_sync
     - Stage clock gates, two-flop synchronizers and the reset synchronizers

Memory map
----------

A macro word holds four consecutive coefficients, coefficient 4w + i in bits [32i+31:32i]. Word w (0 to 255) of
polynomial p of slot s lies in macro ``w mod 8`` at row ``64s + 32p + (w div 8)``. Consecutive words walk across
all eight macros, and each polynomial owns 32 rows of every macro. The four slots fill the 256 rows exactly, so
the store has no spare row.

Access schedule
---------------

Every access is a group of words in distinct macros. The scheduler issues one group a cycle, of whichever kind
the priority below selects, and a group is issued only when each of its macros is free in the cycle in which its
pins show the access. That cycle is called the issue cycle below.

Rotation
~~~~~~~~

Write a' = a mod 1024, q = a' div 4 and m = a' mod 4. Beat t (0 to 63) of a polynomial gives coefficients 16t to
16t + 15 of D. Its rotated inputs are words 4t − q − 1 to 4t − q + 3 (mod 256), the first of them only when
m > 0, and its unrotated inputs are words 4t to 4t + 3.

The rotated stream reads words 4t − q to 4t − q + 3 in beat t. They lie in four consecutive macros starting at
macro (4t − q) mod 8. The stream keeps the last word of each group, which is the carry word of the next beat.

The unrotated stream reads ahead. In beat t, each of the four macros that the rotated group leaves free reads the
one word of words 4t to 4t + 7 that it holds. A word of beat t whose macro is busy in beat t was therefore read in
beat t − 1.

Each polynomial starts with a prologue beat, beat −1 of both streams. Of its reads, beat 0 uses the carry word
−q − 1 (mod 256) and those words of 0 to 3 that lie in the macros of the beat 0 rotated group. The carry word lies
in a macro that the beat 0 rotated group leaves free, so the accesses of the prologue never meet. A polynomial
costs 65 issue cycles and a step 130.

Every rotation issue enables all eight macros, each at the row of the stream that owns it in that beat, so seven
reads of each polynomial feed no beat:

- in the prologue, words −q − 4 to −q − 2 (mod 256) of its rotated group, and those of words 252 to 255 that lie
  in its four unrotated macros
- in beat 63, the unrotated macros that hold no word of beat 63, which read words 0 to 3 again after their row
  pointer wraps

These reads do not change the function, because every reader takes a read register only in the cycle after a read
that it needs. They cost macro read power, 520 rotation reads a polynomial where 513 are needed (about 1.4% more).

The rotated group of beat t + 1 takes exactly the macros that beat t left free, so the two groups of a beat never
meet, at any amount, and each macro alternates between the streams from beat to beat. The address generator of
macro k keeps one row pointer for each stream, both added to the base row 64s + 32p.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pointer
     - Value at the prologue
     - Advance
   * - Rotated
     - (w_k mod 256) div 8, where w_k = −q − 4 + ((k + q + 4) mod 8) is the first word of the sequence
       −q − 4, −q − 3, ..., 251 − q that lies in macro k
     - By one after each rotated read, wrapping from 31 to 0
   * - Unrotated
     - 31 in a macro k ≥ 4 that reads the unrotated stream in the prologue (word k − 8), else 0
     - By one after each unrotated read, wrapping from 31 to 0

Every source word of beat t is read in beat t or t − 1, and one held group a stream is enough. The schedule walk
(``model/schedule.py``) lists every read that a beat uses, for all 2,048 amounts, and checks the macros, the
rows, the sources and the latency. It leaves out the seven reads above that feed no beat. Run it with
``--list AMOUNT`` to print one amount's accesses.

Update
~~~~~~

Product beat b = 64p + t covers words 4t to 4t + 3 of polynomial p. With h = t mod 2 they lie in row
64s + 32p + (t div 2) of macros 4h to 4h + 3, so word i of the group always comes from and goes to macro i or
i + 4. The update reads the four old words in issue cycle c, adds the products in cycle c + 2 and writes the sums
back in cycle c + 3 (write distance k = 3).

A product beat of half h is read only in an issue cycle whose parity equals h. The parity is a free-running cycle
bit that a reset clears. Because k is odd, every write-back of half h then falls in a cycle of the other parity,
in which only half 1 − h is read, so no update read meets a write-back. Note that the rule holds at all times and
not only while write-backs are pending. A train that began on the other parity would otherwise put beat 2 on the
write-back of beat 0.

The rule costs at most one cycle at the start of a product train, and each product bubble delays the train by at
most one cycle more than its own length. Without it, one bubble after beat 0 locks the update into one beat every
two cycles for the rest of the round. The schedule walk checks the rule on five directed and 400 random trains,
and it fails on that case when it is run with ``--mutate no-parity``.

Load and unload
~~~~~~~~~~~~~~~

Load word n of a slot (0 to 511) is word n mod 256 of polynomial n div 256 and goes to the macro and row that the
memory map gives. Load writes one word a cycle and unload reads one word a cycle, each in one macro. Because the
scheduler issues one group a cycle, a load write or unload read issues only in a cycle with no update read, no
rotation beat and no write-back. A load or unload therefore has no progress bound while other slots step, since
it gets only the cycles that steps leave free.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycle
     - Work
   * - A
     - 0
     - The address registers drive the macro pins (the issue cycle)
   * - M
     - 1
     - Macro read into the read register beside the macro
   * - X
     - 2
     - Read crossbar, eight sources to eight group slots of 128 bits
   * - L
     - 3
     - Alignment by m coefficients and sign selection
   * - R
     - 4
     - Negation on wrap fused with the subtraction, one 32-bit adder a lane
   * - D
     - 5
     - Rounding by 2^7 and the split into three digits
   * - O
     - 6
     - Skid buffer and port register

The digits of a beat are at the port in cycle 7 after the reads of their beat. The earliest read that contributes
to them is the carry word or an unrotated word read one beat earlier (the prologue for beat 0), so the latency from
the earliest read address to the digits is 8 cycles for every amount. The requirement is 9 cycles, which leaves one
cycle for a repeater stage in the crossbar if the floorplan needs it. The RTL asserts the bound on every beat, so
every simulation checks it.

D is computed as s·x − y exactly. On a wrapped lane that is ~x + ~y + 2, so an adder with one carry-in is not
enough, and the rounding adder of stage D supplies the second 1. With x = 0x80 and y = 0 the digits are
(0, 0, 0), and an adder that drops the second 1 gives (−1, 0, 0).

Back-pressure
-------------

Rotation stops only at issue. The read registers capture every read, and a rotation beat is issued only when stage
X will take it one cycle after the read, so a read register never holds a stalled rotation beat. Stages X to O hold
together under one registered advance signal, which drives their clock gates. The digit skid buffer absorbs the
beats that are already past issue when dig_ready falls. Its depth is counted in the RTL, see bru_datapath.

The update path shares only the issue stage and the read registers with rotation. It has its own 2:1 select a
word, its own adders and its own write registers, so a rotation stalled on the digit port never blocks it.

Priority
--------

The scheduler serves, in each cycle, the first of these that can issue:

1. An update read of the oldest outstanding step, on its parity.
2. The next rotation beat, in a cycle with no update read and no write-back, and only when stage X will take it.
3. An unload read.
4. A load write.

The rules that follow from this order:

- Products are served whenever they are waiting, so a rotation stalled on the digit port never holds back a product
  train, and a neighbor that frees dig_ready only after its products drain cannot deadlock the block.
- Rotation may pause at any beat and resumes where it stopped. Update traffic never disturbs its held words.
- The update of a step reads only after every read of that step's rotation, and the slot's next rotation starts
  only after the update's last write-back.
- One rotation runs at a time, in the order of the rotation stream.

Throughput
----------

A step completes when its last product beat is accepted. step_cycles is the longest interval between two
consecutive completions of one slot in the steady state, over all slots. The goal is step_cycles ≤ 1,300 with a
key-product latency L = 512, where the partition returns a step's first product L cycles after the step's last
digit beat.

With products served first, the four rotations of a round run back to back, and the next round can start only
after the last slot's product train. Each rotation issues for 2 × (64 + 1) = 130 cycles, and the scheduler takes
the next rotation word out of its buffer only in the cycle after the previous rotation's last beat, so one cycle
between two rotations issues nothing and rotation k of a round starts 131k cycles after the first. Counted from
the issue of slot 0's prologue, the period is the sum of the intervals in the table below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Interval
     - Symbol
     - Cycles
   * - Slot 0's prologue to the issue of slot 3's last beat, 3 × 131 + 129
     - R
     - 522
   * - Issue of the last beat to its transfer at the port
     - D
     - 7
   * - Last digit beat to the first product beat
     - L
     - L
   * - First to last product beat of slot 3's train of 128
     - U
     - 127
   * - Last product beat to the issue of slot 0's next prologue: input buffer 2, parity 0 or 1, write distance 3,
       first free cycle 1
     - W
     - 6 for even L, 7 for odd L
   * - Period
     - P
     - L + 662 for even L, L + 663 for odd L

The parity wait falls at the start of each product train. The period is always even, so the free-running cycle
bit has the same value at the start of every round, and whether a train waits depends only on the parity of L.

The throughput model (``model/throughput.py``) runs the priority above cycle by cycle with four slots, the
two-entry product input buffer and the parity rule. It loads all four slots before the first rotation word, so
every interval that it counts is in the steady state. Without bubbles its step_cycles equal the block's at even
L, and at odd L it gives two cycles fewer (1,300 at L = 639). The cause in the model has not been traced. Its
search for the largest L therefore reports 639, which the block misses by two cycles.

The first and third rows of the table below are the block's. They come from the bench's workload test (eight
steps a slot, seed 1) run on the RTL with its key-product latency set to L, once without product bubbles and once
with a one-cycle gap after beat 0 of every train. Both gave step_cycles 1,174 at L = 512, 1,300 at L = 638 and
1,302 at L = 639. The second row comes from the throughput model alone (ten steps a slot).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - step_cycles at L = 512
     - Largest L for 1,300
   * - No product bubbles
     - 1,174
     - 638
   * - A one-cycle bubble before a product beat with chance 1/32
     - 1,202 to 1,220
     - 592
   * - A one-cycle bubble after beat 0 of every train
     - 1,174
     - 638

The bubble row covers 32 draws of the bubbles (model seeds 1 to 32), because its figures move with the number of
bubbles in a round. At L = 512 the draws give 1,202 to 1,220, at L = 592 they give 1,282 to 1,300 and at L = 602
they give 1,292 to 1,310, so 592 is the largest even L at which all 32 draws meet 1,300. No latency holds for
every possible draw, since the number of bubbles in a round has no bound at this rate. At L = 512 the margin is 126 cycles without bubbles. Each bubble costs about two cycles of the
round, its own and one of parity, because the four trains follow each other. With the reservation table alone and
no parity rule, the bubble after beat 0 gives step_cycles 1,675 (run the model with ``--mutate``).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Use
   * - clk
     - 869.5 ps
     - Every datapath, store and stream register
   * - cfg_clk
     - 4.0 ns
     - Register port, asynchronous to clk

Only held buses cross between the clocks, each qualified by a synchronized four-phase request or acknowledge. In
shift mode both clocks run at 10 ns from the tester.

Resets
------

rst_n resets the clk domain and cfg_rst_n the cfg_clk domain. Each is synchronized into its own domain by two
flip-flops for assertion and release, and the second flip-flop is the domain's reset register. Every control
flip-flop and every valid bit resets synchronously from it. Wide data registers whose contents a valid bit
qualifies (the read registers, the stage data, the write data and the digit and unload buffer entries) have no
reset. The crossing's held address, write-data and read-data registers have none either, so that a reset of one
domain cannot change data that the other is still copying. Every stage
clock gate is held open while its domain's reset register is 1, so every register sees the reset.

A reset takes effect two edges of its own clock after it is first sampled low, when the reset register becomes 1,
and ends two edges after it is first sampled high. What the ports show in those cycles, and what each reset
clears, is given in the interface description, section Resets at the ports, together with the outcome of a
register access that overlaps a reset.

rst_n clears the slot states, the stream buffers, the pipeline and the outstanding steps, but not the store.
You must assert it together with the key-product partition's reset. A partition that kept its in-flight steps
would return their products into the next step, and no tag can detect that because slot and count match.
cfg_rst_n resets only the cfg_clk side of the register port.

Each reset must be held for at least 64 ns with both clocks running, which is 16 cfg_clk cycles and, rounded up,
74 clk cycles. The budget below covers the reset synchronizer, the pipeline and one whole four-phase handshake in
both clocks, so that the other domain has seen the crossing settle before the reset ends.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Item
     - clk cycles
     - cfg_clk cycles
     - rst_n (ns)
     - cfg_rst_n (ns)
   * - Reset synchronizer, from the asynchronous edge to the reset register
     - 3
     - 3
     - 2.6
     - 12.0
   * - Pipeline, issue to the port register
     - 9
     -
     - 7.8
     -
   * - Request synchronized into clk, access and acknowledge
     - 5
     -
     - 4.3
     - 4.3
   * - Acknowledge synchronized into cfg_clk, read data copied, request lowered
     -
     - 4
     - 16.0
     - 16.0
   * - Request low synchronized into clk, acknowledge lowered
     - 4
     -
     - 3.5
     - 3.5
   * - Acknowledge low synchronized into cfg_clk
     -
     - 4
     - 16.0
     - 16.0
   * - Total
     -
     -
     - 50.2
     - 51.8

Rounded up to whole cfg_clk cycles with a margin of about 12 ns, the minimum is 64 ns for each reset, alone or
together.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - func
     - 0
     - 0
     - clk 869.5 ps and cfg_clk 4.0 ns, asynchronous
   * - shift
     - 1
     - 1
     - Both 10 ns from the tester

The design has full scan in 16 chains, balanced to within one flip-flop and stitched by location after placement.
scan_out is tied to 0 in the RTL until then. The stitched netlist drives scan_out[i] from the last flip-flop of chain
i through a buffer, so in function it follows that flip-flop. Where a chain passes from clk flip-flops to cfg_clk
flip-flops or back, a lock-up latch joins them. A chain never ends on the first stage of a synchronizer, because that
stage must drive only its second stage over a short wire. The clock gates are ASAP7 ICG cells behind bru_clock_gate
with their test enable on scan_en, so every gate is open during shift. test_mode bypasses both reset synchronizers,
and the domain resets then follow rst_n and cfg_rst_n directly, so the tester controls the resets during capture.

Floorplan
---------

The outline is fixed at RTL freeze from the measured standard-cell area of the first synthesis, at a starting
utilization of 46%. The core area is (standard-cell area + 11,236 µm² of macros) / 0.46. The plan took an estimate
of 7,000 µm² of cells, which gives 39,643 µm².

The outline is an L, a rectangle of W × H with its north-east quarter (W/2, H/2) to (W, H) notched out for the
neighbor's twiddle store. No cell, wire or strap enters the notch. The L covers 3/4 of W × H, so the plan's core
needs a square of W = H = 230 µm. The outline frozen in ``flow/floorplan.py`` is W = 241.056 µm by H = 237.600 µm,
and the core is inset 2.16 µm from every edge of the L. The standard cells of the frozen netlist and the macros
fill 45.9% of its 40,907 µm² core.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - South half, along the south edge
     - The eight macros in one row on the south core edge, as four facing pairs of macros i and i + 4, which
       share update word i. The left macro of each pair is mirrored so that its pins face its partner, and the
       channel between them holds the address, write-data and read registers of both
   * - Band between the macro row and y = H/2
     - Read crossbar and group registers near x = W/2, update adders under the product pins in the east
   * - North-west quadrant, east side
     - Alignment, rotator, decomposer, skid buffer and digit registers, lane 0 at the bottom
   * - North-west quadrant, west side
     - Scheduler near the band, rotation, load and unload ports at the west edge, registers
   * - South edge, at the mouth of each channel
     - Pins of the register port, clocks, resets and scan

A macro is 16.72 × 84 µm with its signal pins on one long edge on M4, and the eight cover 11,236 µm². A channel
must hold the 532 registers of its two macros (8 address, 2 control, 128 write-data and 128 read bits each), about
194 µm² of scan flip-flops. The plan packed the row into about 158 µm with a 6 µm channel in each pair, and spread
the remaining 72 µm of the width as gaps between the pairs for the south pins and the routes out of the row.

The built row spans the core instead. The pairs are set 2.16 µm apart, which becomes 2.29 µm once the macros are
snapped to the 0.432 µm placement grid, and the rest of the width goes into the channels. The east macro of the
last pair is placed against the east core edge, 0.128 µm short of it on the grid, so that pair's channel is
narrower. The south pins are spread over the mouth of each channel, 1.08 µm of macro halo and 1.5 µm of margin
in from each macro.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - As built
   * - Outline W × H
     - 230 × 230 µm
     - 241.056 × 237.600 µm
   * - H/2
     - 115 µm
     - 118.8 µm
   * - Core area
     - 39,643 µm²
     - 40,907 µm²
   * - Macro row, west to east
     - About 158 µm
     - 236.6 µm
   * - Channel in each pair
     - 6 µm
     - 24.32 µm, 23.02 µm in the east pair
   * - Gap between pairs
     - 72 µm in all
     - 2.29 µm each
   * - South pins
     - In the gaps between the pairs
     - In the channels
   * - Band above the macro row
     - About 29 µm
     - 31.6 µm

The plan's band counted an 84 µm row and a 2 µm halo up to y = H/2. As built, the macros stand on the core edge
at y = 2.16 µm and their 1.08 µm row halo ends at y = 87.24 µm, which leaves 31.6 µm up to H/2 = 118.8 µm. Under
the notch the core stops 2.16 µm below H/2, so the band has 29.4 µm of rows there.

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - Interface
     - Edge
     - Pins
     - Layers
   * - Digits
     - Notch, east-facing (x = W/2, upper half)
     - 389
     - M4, M6
   * - Products
     - Notch, north-facing (y = H/2, east half)
     - 517
     - M5, M7
   * - Rotation, load, unload
     - West
     - 282
     - M4, M6
   * - Register port, clocks, resets, scan
     - South
     - 113
     - M5, M7

In ASAP7, M4 and M6 run horizontally and M5 and M7 vertically, so the pins of each edge leave it at right angles.
The pins of an edge are spread evenly from its south or west end, each on a track of its layer, and consecutive
pins alternate between the edge's two layers. Within an interface the valid, ready and last pins come first, then
the slot tag, then the data bits from bit 0 upward. On both notch edges the control and tag pins are therefore
nearest the inner corner of the notch, and lane 0 follows them. The digit pins take 114.8 µm at a pitch of about
0.30 µm and the product pins 116.5 µm at about 0.23 µm, both well above the track pitch of their layers. On the
west edge the load pins come first from the south, then unload and rotation. The south pins form four groups,
one to a channel, from west to east:

1. scan_en, test_mode and scan_in
2. The register port inputs, cfg_clk and cfg_rst_n
3. clk, rst_n, reg_ack and reg_rdata
4. scan_out

Signals route on M2 to M7 and clock nets on M4 to M7, whose lower resistance keeps the clock tree near the M5 wire
estimate that it is built against. M1 is used only inside the cells and for the power rails. Over the macros M5 to
M7 are free, because the macro obstructions stop at M4, so M6 carries most of the 1,024-bit read bus along the
band. The power grid uses M1 and M2 rails along the rows, M5 straps that cross every macro to collect its M4
supply stripes and continue over the core, and a mesh of M8 horizontal and M9 vertical straps that carries no
signal. Each macro is taken at 5 mW, and the static drop must stay within 3% on VDD and on VSS. Both clocks enter
on the south edge.
