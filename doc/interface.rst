Gianfarrow-BRU interface
========================

The block talks to three neighbors. The key-product partition takes a digit stream and returns a product stream.
The ciphertext front end loads the slots, sends rotation words and takes the slots back on the unload stream. A
host reaches five registers through a four-phase port on the configuration clock. Every stream is valid/ready on
clk, and the top module ``bru`` has no parameters (16 lanes, four slots, 1,024 coefficients).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 18 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - Compute clock, 869.5 ps
   * - cfg_clk
     - in
     - 1
     -
     - Configuration clock, 4.0 ns, asynchronous to clk
   * - rst_n
     - in
     - 1
     - asynchronous
     - Resets the clk domain, active low
   * - cfg_rst_n
     - in
     - 1
     - asynchronous
     - Resets the cfg_clk domain, active low
   * - dig_valid
     - out
     - 1
     - clk
     - Digit beat valid
   * - dig_ready
     - in
     - 1
     - clk
     - Partition takes the digit beat
   * - dig_data
     - out
     - 384
     - clk
     - Three digits for each of 16 lanes
   * - dig_slot
     - out
     - 2
     - clk
     - Slot of the step
   * - dig_last
     - out
     - 1
     - clk
     - 1 on beat 127 of the step
   * - prd_valid
     - in
     - 1
     - clk
     - Product beat valid
   * - prd_ready
     - out
     - 1
     - clk
     - Block takes the product beat
   * - prd_data
     - in
     - 512
     - clk
     - One 32-bit product for each of 16 lanes
   * - prd_slot
     - in
     - 2
     - clk
     - Slot of the step answered
   * - prd_last
     - in
     - 1
     - clk
     - 1 on beat 127 of the step answered
   * - rot_valid
     - in
     - 1
     - clk
     - Rotation word valid
   * - rot_ready
     - out
     - 1
     - clk
     - Block takes the rotation word
   * - rot_data
     - in
     - 16
     - clk
     - Rotation word
   * - ld_valid
     - in
     - 1
     - clk
     - Load word valid
   * - ld_ready
     - out
     - 1
     - clk
     - Block takes the load word
   * - ld_data
     - in
     - 128
     - clk
     - Load word, four coefficients
   * - ld_slot
     - in
     - 2
     - clk
     - Slot loaded
   * - ul_valid
     - out
     - 1
     - clk
     - Unload word valid
   * - ul_ready
     - in
     - 1
     - clk
     - Front end takes the unload word
   * - ul_data
     - out
     - 128
     - clk
     - Unload word, four coefficients
   * - ul_slot
     - out
     - 2
     - clk
     - Slot unloaded
   * - reg_req
     - in
     - 1
     - cfg_clk
     - Register request
   * - reg_ack
     - out
     - 1
     - cfg_clk
     - Register acknowledge
   * - reg_write
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 8
     - cfg_clk
     - Register number (a word index, not a byte address)
   * - reg_wdata
     - in
     - 32
     - cfg_clk
     - Write data
   * - reg_rdata
     - out
     - 32
     - cfg_clk
     - Read data, valid while reg_ack is 1
   * - scan_en
     - in
     - 1
     - static
     - Scan enable, 0 in func mode
   * - test_mode
     - in
     - 1
     - static
     - Test mode, 0 in func mode
   * - scan_in
     - in
     - 16
     - shift
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     - shift
     - Scan chain outputs. Tied to 0 in the RTL, and in the final netlist scan_out[i] is the last flip-flop of
       chain i through a buffer, so it changes with that flip-flop in function

Every timed port is registered at the boundary. An input goes first into a flip-flop, and a valid or ready input
may also drive the enable of the output register that it holds. An output comes from a flip-flop, except that
every valid, ready and acknowledge output is the AND of its flip-flop and the inverted reset register of its
domain, so no transfer completes while the logic behind the port is in reset.

Streams
-------

A transfer happens at a rising clk edge at which valid and ready are both 1. Once valid is 1 it stays 1, with its
data and tags unchanged, until the transfer. Both sides keep this rule. Ready may rise and fall freely.

Coefficients are unsigned 32-bit integers modulo 2^32. Slot s (0 to 3) holds ACC = (ACC_0, ACC_1), two
polynomials of 1,024 coefficients. Each input stream has a two-entry buffer, so the block can take up to two words
at the port before a word that must wait stalls the stream.

Load
~~~~

Load word n (0 to 511) of the slot named by ld_slot holds polynomial p = n div 256, word w = n mod 256, which is
coefficients 4w + i in ld_data[32i+31:32i] for i = 0 to 3. Words are counted per slot, so words of different
slots may interleave. A load word waits at the head of the load buffer until its slot is idle or loading, and
words behind it wait too. A slot is loading from the write of its first word to the store and ready after the
write of its 512th.

Rotation
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - rot_data[10:0]
     - Amount a, 0 to 2,047
   * - rot_data[12:11]
     - Slot
   * - rot_data[13]
     - 1 marks the last step of the slot, after which the slot unloads
   * - rot_data[15:14]
     - Reserved, must be 0. If not, the word is executed as if they were 0 and ERROR bit 1 is set

The word at the head of the rotation buffer waits until its slot is ready, and words behind it wait too. It
leaves the buffer to start its step once its slot is ready and the previous rotation has issued its last beat,
which can be long after the port transfer. The slot is rotating from then on.

Because the store has no spare row, these two head-of-line rules can stop both streams until a reset. For example,
with slot 0's 512 load words, one word of slot 0's next ciphertext and slot 1's 512 load words on the load stream,
and the rotation words (slot 0, a = 11), (slot 1, a = 22), (slot 0, a = 33, last), (slot 1, a = 44, last), slot
1's rotation word waits for slot 1's load words, which wait behind slot 0's next word, which waits until slot 0 is
idle after its last step, which waits behind slot 1's rotation word. The front end must therefore keep this
order. It sends the load words of a slot from a reset, or from the slot's last rotation word, until the slot's
512th load word has been taken, and it sends rotation words only for a slot whose 512 load words have all been
taken. A rotation word still valid when rst_n ends is taken after the reset, for a slot that the reset has made
idle, so the front end then sends that slot's 512 load words before any load word that follows another slot's
last rotation word.

Digits
~~~~~~

One step sends 128 beats, beat b = 64p + t for polynomial p and t = 0 to 63. Lane l (0 to 15) of beat b carries
the digits of coefficient j = 16t + l of D_p in dig_data[24l+23:24l], digit k (k = 0 least significant) in
dig_data[24l+8k+7:24l+8k], in two's complement. dig_slot is the step's slot on every beat, and dig_last is 1 on
beat 127 only.

For a' = a mod 1024 and every p and j, D_p[j] = s_j · ACC_p[(j − a') mod 1024] − ACC_p[j] (mod 2^32), where
s_j = −1 exactly when one of (j < a') and (a ≥ 1024) holds, else +1. This is X^a · ACC − ACC in
Z_{2^32}[X]/(X^1024 + 1). The digits of a coefficient come from v = ((D + 2^7) mod 2^32) >> 8, a 24-bit value.
With c_0 = 0, for k = 0, 1, 2, let u = ((v >> 8k) & 255) + c_k. If u ≥ 128 then digit k is u − 256 and
c_{k+1} = 1, else digit k is u and c_{k+1} = 0. The last carry c_3 is dropped.

Without contention (store idle, dig_ready high, and no product, load or unload traffic), the first beat of a step
is valid at most 12 cycles after the transfer of its rotation word. The 128 beats then leave on consecutive
cycles, except exactly one idle cycle between beat 63 and beat 64, which is the prologue of polynomial 1.
While dig_ready stays high, back-to-back steps are separated by two idle cycles after beat 127, one in which the
next rotation word leaves its buffer and one for the prologue of polynomial 0. These cycles, like the prologue of
polynomial 1, carry no beat but take their place at issue, and a beat issues only while the four-entry digit buffer
holds at most one beat. They therefore show at the port only when earlier beats are not waiting in that buffer.
After dig_ready has been low, the next step's beat 0 can follow beat 127 on the next cycle, so the gap between
steps is free. Update reads and write-backs of other steps pause the rotation and add idle cycles anywhere in a
step.

Products
~~~~~~~~

One step receives 128 product beats in the same beat order. Lane l of beat b holds the product P_p[j],
j = 16t + l, in prd_data[32l+31:32l]. The update is ACC_p[j] = ACC_p[j] + P_p[j] (mod 2^32).

Steps are answered in the order in which their digits were sent. A step is outstanding from the transfer of its
last digit beat until its 128th product beat is taken, and prd_ready stays 0 while no step is outstanding. The
expected tags are prd_slot equal to the oldest outstanding step's slot and prd_last equal to 1 on its beat 127
only. A beat whose tags differ is still taken and applied at its position in the oldest outstanding step, and
ERROR bit 0 is set. The beat count, not prd_last, ends a step.

Unload
~~~~~~

After the update of a step marked last, the slot sends its 512 words in load order on ul_data, tagged with
ul_slot, and returns to idle after the 512th. Slots unload one at a time, and each slot's 512 words are
contiguous. Slots that wait to unload are served in the order in which their last updates finished.

Slot states
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - State
     - Left at
   * - 0
     - idle
     - The write of the slot's first load word to the store (to loading)
   * - 1
     - loading
     - The write of its 512th load word to the store (to ready)
   * - 2
     - ready
     - The cycle in which its rotation word leaves the rotation buffer to start the step (to rotating)
   * - 3
     - rotating
     - The port transfer of the step's last digit beat (to awaiting products)
   * - 4
     - awaiting products
     - The port transfer of the step's first product beat (to updating)
   * - 5
     - updating
     - The step's last write-back at the macro pins (to ready, or to unloading if the step was marked last)
   * - 6
     - unloading
     - The port transfer of the 512th unload word (to idle)

A state changes at the clk edge that ends a store event (a load write, or the start of a step), and one cycle
later after a port transfer or a write-back. None of the events is the port transfer of a load or rotation word,
since a word can wait in its input buffer. A rotation word leaves its buffer as soon as the previous rotation has
issued its last beat, while that rotation's last digit beats can still be on their way to the port or held by
dig_ready, so two slots can show rotating at once. Code 7 never appears.

Register port
-------------

The port is four-phase on cfg_clk. The host raises reg_req with reg_write, reg_addr and reg_wdata stable and holds
them until it sees reg_ack = 1. It then lowers reg_req, and the block lowers reg_ack after it sees reg_req low. The
host raises reg_req again only after it has seen reg_ack = 0. For a read, reg_rdata is valid while reg_ack is 1.
The host must hold reg_req at 0 while cfg_rst_n is asserted. A request that is still 1 when cfg_rst_n ends is
started as a new access, so a write held through the reset is applied and acknowledged once after it.

The registers live on the clk side. The access crosses as held buses qualified by synchronized request and
acknowledge levels, and a read returns the register's value in the clk cycle in which the access is made there.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 14 56

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x0001_0410
     - [7:0] lanes (16), [15:8] slots (4), [31:16] revision (1)
   * - 0x01
     - STATUS
     - RO
     - 0
     - [2:0] slot 0 state, [6:4] slot 1, [10:8] slot 2, [14:12] slot 3, [18:16] outstanding steps (0 to 4),
       other bits 0
   * - 0x02
     - ERROR
     - RW1C
     - 0
     - [0] product tag mismatch, [1] rotation word with reserved bits set, [2] access to an unmapped address,
       other bits 0
   * - 0x03
     - STEPS
     - RO
     - 0
     - Completed steps, counted at each step's last write-back, wrapping at 2^32
   * - 0x04
     - SCRATCH
     - RW
     - 0
     - 32 bits with no function in the datapath

Any other address reads 0, ignores writes and sets ERROR bit 2. A write to a read-only register is ignored and sets
no error bit. Writing 1 to an ERROR bit clears it, and writing 0 leaves it.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - While the domain's reset register is 1, and after it
   * - dig_valid, ul_valid
     - 0, and 0 after the reset until a step or an unload starts, since every slot is idle
   * - rot_ready, ld_ready
     - 0, and may rise in the first cycle after r1
   * - prd_ready
     - 0, and 0 after the reset until a step is outstanding
   * - reg_ack
     - 0 while the cfg_clk reset register is 1
   * - dig_data, dig_slot, dig_last, ul_data, ul_slot, reg_rdata
     - Undefined while their valid or acknowledge is 0
   * - scan_out
     - Not set by either reset. In the final netlist each scan_out shows the last flip-flop of its chain, which
       need not be one that a reset clears. It is 0 only in the RTL, before the chains are stitched

When rst_n is first sampled low at clk edge e0, the reset register is 1 after edge e1. Transfers at e0 and e1
complete normally and are lost with the state, and from the cycle after e1 every clk-domain valid and ready output
is 0. When rst_n is first sampled high at edge r0, the reset register is 0 after r1, and a port can take or offer a
transfer from the cycle after r1. An input whose valid is already 1 in that cycle is taken as soon as its ready
rises. cfg_rst_n acts in the same way on cfg_clk for reg_ack.

rst_n sets every slot idle, empties every stream buffer and the pipeline, forgets the outstanding steps, and
clears ERROR, STEPS and SCRATCH. The store is not cleared, so you must load a slot again after a reset. rst_n must
be asserted together with the key-product partition's reset, which discards the partition's steps in flight.
cfg_rst_n resets only the cfg_clk side of the register port, and the streams and the registers are unaffected.

Each reset must last at least 64 ns with both clocks running (16 cfg_clk cycles, 74 clk cycles).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Load words of different slots interleave
     - Allowed. Words are counted per slot, and each slot is ready after its own 512th word
   * - A load word for a slot that is ready, rotating, awaiting products, updating or unloading, including a 513th
       word
     - It waits at the head of the load stream until the slot is idle, and later load words wait behind it, even
       for idle slots
   * - A load word for a slot that is unloading
     - It is written after the slot's 512th unload word, when the slot is idle
   * - A rotation word for a slot that is not ready
     - It waits at the head of the rotation stream, and later words wait behind it. A word for a slot that is
       never loaded stalls the stream until a reset
   * - Load and rotation words sent out of the front-end order given under Rotation
     - Both streams can stop until a reset, as the example there shows
   * - Rotation words for two ready slots
     - One rotation runs at a time, in stream order, and the digit beats of two steps never interleave
   * - Products while no step is outstanding
     - prd_ready is 0, and the beat is not taken
   * - A product beat with a wrong prd_slot or prd_last
     - Taken and applied at its position in the oldest outstanding step, and ERROR bit 0 is set
   * - Two steps outstanding for different slots
     - Product beats go to the oldest outstanding step. The next step's first beat may follow the 128th beat of
       the oldest on the next cycle. A slot never has two steps outstanding, because its next rotation waits for
       its last write-back
   * - Product beats while dig_ready is low
     - Taken and applied. Rotation stays paused at issue, and no digit beat is lost, repeated or reordered
   * - A product beat and a rotation beat want the store in the same cycle
     - The product beat is served first, and the rotation resumes where it stopped
   * - Several slots ready to unload
     - One slot at a time, in the order in which their last updates finished, each slot's 512 words contiguous
   * - ul_ready low during an unload
     - The unload pauses and the slot stays unloading. Steps of other slots go on
   * - Order between the digit, unload and load streams of different slots
     - Free, within the priority of the scheduler
   * - A register read while a STATUS field or STEPS changes
     - The read returns the whole register as it was in one clk cycle, before or after the change
   * - A register write and a status change in the same cycle
     - STATUS and STEPS are read-only, so the write is ignored and the change takes effect
   * - An ERROR bit is set and cleared by a W1C write in the same cycle
     - The set wins, and the bit reads 1 afterwards
   * - An access overlapping rst_n alone
     - It completes exactly once, with one acknowledge. Either it is made after the reset, so a write is applied
       after it and a read returns the value after it, or it was made before the reset, so a write is cleared by
       the reset and a read returns the value before it. Which of the two occurs is free
   * - An access overlapping cfg_rst_n alone, with reg_req lowered during the reset
     - It is never acknowledged to the host, and it is made on the clk side once or not at all
   * - An access overlapping both resets, asserted together
     - It is never acknowledged, and the clk-side registers are reset
   * - An access overlapping both resets, asserted at different times
     - Each reset acts by its own rule above. With rst_n first, the access can be made when rst_n ends and its
       acknowledge then be cut by cfg_rst_n, so a write can be applied without an acknowledge
   * - A step in progress at rst_n
     - It is forgotten. Products that the partition still returned after the reset would be taken as the result
       of a new step, so the partition must be reset with rst_n
   * - An access in the first cycle after a reset ends
     - Served normally. A register request raised then is started once any acknowledge of an access cut off by
       the reset has fallen
