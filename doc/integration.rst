Gianfarrow-BRU integration notes
================================

The block ``bru`` is the blind-rotation engine of the accelerator, hardened as one flat ASAP7 block with an
L-shaped outline. The top level places 32 of them, each beside its key-product partition, with the neighbour's
twiddle store in the block's notch. What the ports do is specified in :doc:`interface`, and the floorplan and
clocking are derived in :doc:`specification`. Every measured figure below comes from release 1.4's run full-8, whose
record gives its commit, except the static drop and the power at SS, which come from run full-9, and the Liberty
views and their accuracy, which come from release 1.5's run full-12, a clean-checkout rebuild of the same layout.

Hand-off views
--------------

``make signoff`` builds every view from a clean checkout. The LEF and Liberty views are committed under
``views/`` with each release. The netlist, GDS, SPEF and database stay build outputs of ``make signoff`` in
``build/flow/results/asap7/bru/base``, and the release record (``flow/release_record.py``) lists the size and
SHA-256 of each file, so you can check a rebuild against it.

==================  ======================================  =====================================
View                File                                    Written by
==================  ======================================  =====================================
LEF abstract        ``views/bru.lef``                       ``flow/abstract.tcl``
Liberty, SS         ``views/bru_slow.lib``                  ``flow/timing_model.tcl``
Liberty, TT         ``views/bru_typ.lib``                   ``flow/timing_model.tcl``
Liberty, FF         ``views/bru_fast.lib``                  ``flow/timing_model.tcl``
Netlist             ``6_final.v``                           the flow's finish stage
Layout              ``6_final.gds``                         the flow's finish stage
Parasitics          ``6_final.spef``                        the flow's finish stage
Database            ``6_final.odb``                         the flow's finish stage
Constraints         ``flow/constraints/bru_func.sdc``,      committed
                    ``flow/constraints/bru_shift.sdc``
Hand-off            ``views/bru_func_handoff_slow.sdc``     ``flow/handoff_sdc.sh``
constraints         and the same for typ, fast and shift
==================  ======================================  =====================================

The abstract gives the bounding box as its size and obstructs the two rectangles of the L on every layer that the
block uses, so the notch is free on every layer. The signal pins lie on the edges given below, and VDD and VSS are
pins on the block's M9 straps.

Each Liberty view is written from the final database and its SPEF in a session that loads that corner alone, so
that a fast view never carries the slow corner's clock-to-output delays. The constraints are the functional mode's
with the ports' driving cells left out, because your own drivers replace them. The clocks are propagated, so the
arcs include the block's clock insertion delay. The macros have only a typical timing view, derated by 10% in the
constraints, so every arc through a macro is an estimate at SS and FF.

The GDS contains the macros as their LEF abstracts, because the platform ships no layout of fakeram_256x128. The
netlist leaves out physical-only cells and contains the stitched scan chains. The SPEF comes from the platform's
extraction rules, whose one set serves every corner. The constraints are in ps and fF, and they source the
sign-off installation's ``sdc.tcl`` for the mean clock arrival that the port budgets count from. Your top level
does not have that file, so use the hand-off constraints instead: one file a mode and corner, equal to the
committed SDC line for line except that each port budget carries the mean arrival of the routed block as a
number (at SS, 377.5 ps late on clk in release 1.4), and each file names its run in its first lines. They hold
only with propagated clocks, so set ``::clock_tree_built`` to 1 before you read them. ``make handoff-sdc``
times the routed block under both and requires the same worst slack by port group, mode and corner within
0.01 ps.

Outline and pins
----------------

The die is a 241.056 × 237.600 µm rectangle with its north-east quarter removed. The notch runs from
(120.528, 118.800) to the corner at (241.056, 237.600), and no cell, wire or strap of the block enters it. The die
area is 42,956.2 µm², and the core is inset 2.16 µm from every edge of the L. The eight macros stand in one row
along the south edge as four facing pairs.

===================================  ==========================  ======  =====  ===============================
Edge                                 Span (µm)                   Layers  Pins   Ports, from the start of the span
===================================  ==========================  ======  =====  ===============================
West                                 y = 89.24 to 235.60         M4, M6  282    ld\_, ul\_, rot\_
Notch, east-facing (x = 120.528)     y = 120.80 to 235.60        M4, M6  389    dig\_
Notch, north-facing (y = 118.800)    x = 122.528 to 239.056      M5, M7  517    prd\_
South                                the four pair channels      M5, M7  113    see below
===================================  ==========================  ======  =====  ===============================

Within an interface the valid, ready and last pins come first, then the slot tag, then the data bits from bit 0
upward. The pins are spread evenly over their span from its south or west end, each on a track of its layer, and
consecutive pins alternate between the edge's two layers. On both notch edges the control and tag pins are
therefore nearest the notch's inner corner, and lane 0 follows them. The pitch is about 0.30 µm for the digits,
0.23 µm for the products and 0.52 µm on the west edge, where the load pins come first, then unload and rotation.

The south pins sit in the channel between the two macros of each pair, in four groups from west to east, each
bus from bit 0:

1. scan_en, test_mode, scan_in[0] to scan_in[15]
2. reg_req, reg_write, reg_addr, reg_wdata, cfg_clk, cfg_rst_n
3. clk, rst_n, reg_ack, reg_rdata
4. scan_out[0] to scan_out[15]

Signals route on M2 to M7 and clock nets on M4 to M7. M8 and M9 carry only the supply mesh. The abstract obstructs
every layer over the L, so your routes must pass around the block or through the notch, where the digit and
product wires also leave.

Supplies
--------

The block has one supply pair, VDD and VSS. Its grid has M1 and M2 rails along the rows, M5 straps that cross the
macros to collect their M4 stripes, and a mesh of horizontal M8 and vertical M9 straps. Every strap layer runs
VDD and VSS in pairs. The M9 straps are the block's supply pins, and the LEF gives their positions.

=====  ==========  =========  ==================  ===========  ==========
Layer  Direction   Width      VDD to VSS spacing  Pair pitch   Offset
=====  ==========  =========  ==================  ===========  ==========
M9     vertical    1.6 µm     1.6 µm              21.6 µm      5.4 µm
M8     horizontal  1.6 µm     1.6 µm              21.6 µm      5.4 µm
M5     vertical    0.12 µm    0.072 µm            5.4 µm       0.3 µm
=====  ==========  =========  ==================  ===========  ==========

The specification allows a static drop of 3% on each rail at SS (0.63 V, 100 C). The block's own drop is measured
by sign-off at SS on the final database of run full-9, with every M9 pin held at the ideal supply, the power of the sustained
workload and each macro taken at 5 mW, so the drop of your grid up to those pins adds to it. Connect every M9 pin,
and hold the drop at the block's pins at SS within 3% less the block's own figure on that rail.

=====  ============================================  ===================================
Rail   Block's own drop at SS, 0.63 V (run full-9)   Left for the top's grid at SS
=====  ============================================  ===================================
VDD    1.81% (11.4 mV)                               1.19% (7.5 mV)
VSS    1.82% (11.4 mV)                               1.18% (7.4 mV)
=====  ============================================  ===================================

Run full-9 is a clean-checkout ``make signoff`` of the release flow, whose netlist, views and timing equal the
release run's (``runs/power_ss.rst``).

Clocks and port budgets
-----------------------

=======  ========  =====================  ===============================================
Clock    Period    Driving cell assumed   Use
=======  ========  =====================  ===============================================
clk      869.5 ps  BUFx4_ASAP7_75t_L      every datapath, store and stream register
cfg_clk  4.0 ns    BUFx4_ASAP7_75t_L      register port, asynchronous to clk
=======  ========  =====================  ===============================================

Both clocks enter on the south edge. The constraints drive every other input with a BUFx2_ASAP7_75t_L and load
every output with 4 fF. Drive each clock pin at least as strongly as a BUFx4_ASAP7_75t_L, because the tree and
the insertion delays below were built behind that driver. The insertion delay is the mean clock arrival at the
port registers, from the clock pin. Give it to your clock tree as the pin's insertion delay. Timing with the
Liberty views needs nothing more, because their arcs already contain it.

=======  ===========================  ===========================  ===========================
Clock    SS (the release run)         TT (the release run)         FF (the release run)
=======  ===========================  ===========================  ===========================
clk      351.5 ps                     265.9 ps                     217.2 ps
cfg_clk  92.6 ps                      69.3 ps                      56.3 ps
=======  ===========================  ===========================  ===========================

Every timed port is registered at the boundary. A budget is the part of the cycle that belongs to the top, counted
from the mean clock arrival at the block's port registers. An input may arrive up to the budget after the edge,
and an output leaves you the budget before the next edge. The minimum is 0 on both sides, so your side must meet
its own hold. Setup is timed at SS and hold at FF. rst_n and cfg_rst_n are asynchronous and have no budget.

=================  =======================  =======  ======  ==========================  ==========================
Interface          Ports                    Clock    Budget  Worst setup slack, SS       Worst hold slack, FF
=================  =======================  =======  ======  ==========================  ==========================
Key-product        dig\_\*, prd\_\*         clk      350 ps  +38.1 ps                    +22.3 ps
Front-end streams  rot\_\*, ld\_\*, ul\_\*  clk      480 ps  +38.4 ps                    +6.5 ps
Register port      reg\_\*                  cfg_clk  2.0 ns  +1,746.5 ps                 +8.5 ps
=================  =======================  =======  ======  ==========================  ==========================

The slacks are those of the release run's inputs in flat timing (``make model-timing``), with extracted
parasitics and 5% on-chip variation.

Accuracy of the timing views
----------------------------

``make model-timing`` checks the Liberty views against flat timing of the routed netlist. At each corner it
times ``6_final.v`` with ``6_final.spef`` and ``bru_func.sdc``, and then ``bru_slow.lib`` or ``bru_fast.lib`` as
the one cell of a top whose ports are driven and loaded as ``bru_func.sdc`` says (``tests/model_timing/top.sdc``).
It prints the worst setup and hold slack of each port group, by prefix and by clock, in both. Each line of
``tests/model_timing/accepted.txt`` names the cause of a group's difference (the missing derates of the input
arcs, the reset bound's clock latency, the one clock-to-output table of an output), from which the check predicts
the group's model slack out of the same run's flat timing. It fails where a group's difference lies more than the
line's tolerance (8 ps, 30 ps for the rot\_ and clk input setup) from that prediction, on either side. Set
``MODEL_TIMING_RESULTS`` to check the views of another results folder.

The model's arcs start at its clock pins, while the budgets count from the mean clock arrival at the registers.
In your top you must therefore move every port delay by the block's insertion delay at that corner. A maximum
input delay grows by the late arrival of the reference register that ``bru_func.sdc`` chooses, and a minimum input
delay by its early arrival. Output delays shrink by the same amounts. The check prints both arrivals for each
clock.

These properties of the views show in the check and have to be covered at the top:

- ``write_timing_model`` leaves out on-chip variation, so the setup and hold arcs of the inputs are nominal. The
  top's derates reach the clock-to-output arcs only.
- The setup and hold arcs of the inputs are scalars. The views time each data input from the transition that
  the driving cell of ``bru_func.sdc`` (BUFx2) gives into the pin's capacitance, and each clock input from an
  ideal edge. A top that drives a data pin with a slower transition than that cell reads the pin's first buffer
  later than the views hold, and a faster one earlier.
- Each clock-to-output table gives the block's latest arrival at the port net's own capacitance plus the
  constraints' 4 fF, and about that point the slope of the output driver into a lumped load. A much larger load
  on a pin with a long port net (``scan_out[10]`` holds 48.2 fF) reads optimistic, since the table cannot give
  the extra wire delay of a load at the far end.
- Each output has one clock-to-output table, from its latest path, which the top also reads for hold. Hold at the
  outputs therefore reads optimistic, most of all on the valid and ready outputs.
- The bound on the reset synchronizer inputs leaves out the clock latency, which a setup arc always holds. The top
  restates the bound on ``rst_n`` and ``cfg_rst_n``, and the reset group is accepted with that reason. At FF in run
  full-12 the arc of ``rst_n`` holds 6.8 ps more clock latency than flat timing gives from the clock net's load
  on its branch, since the views time the clock from an ideal edge at the ``clk`` pin and so hold the port net's
  wire delay, which flat timing counts inside the driver's delay. The check's prediction, counted from the
  later of the net's two loads, is 6.2 ps lower still, and the group reads 9.1 ps optimistic against it, which
  misses the 8 ps tolerance (``signoff/pending``).
- Hold inside the block is met at FF by only +2.18 ps in sign-off of the block alone (the release run). A top that times the block flat, with its own clock driver, boundary parasitics and
  derates, can read internal hold a few picoseconds worse than the block alone, and such misses would be inside
  the block. The views cannot show them. Time the block flat at FF at the top, or drive its clock pins as the
  constraints assume, before relying on the block's own hold figure. This was not measured here, since no top
  exists in this project.

The views' remaining error against the check's prediction, by group and corner, in ps, setup / hold, from run
full-12 (negative reads pessimistic at the top, positive optimistic; the output hold is predicted from the
model's own table):

=========  ======  =============  =============  =============
Group      Dir     SS             TT             FF
=========  ======  =============  =============  =============
dig\_      input   -7.3 / +3.6    -2.6 / -1.4    -1.3 / -1.8
prd\_      input   -4.3 / +2.6    +0.4 / -2.0    +1.6 / -2.7
rot\_      input   -24.5 / +3.9   -14.9 / -0.7   -10.2 / -1.1
ld\_       input   -3.6 / +2.2    +0.9 / -2.1    +2.2 / -3.1
ul\_       input   -6.4 / +2.9    -1.9 / -0.7    -0.6 / -1.2
reg\_      input   -3.9 / +4.4    -2.5 / +2.8    -1.7 / +1.9
scan\_     input   -2.9 / +1.5    +1.0 / -1.5    +2.2 / -2.2
reset      input   -1.9           +5.4           +9.1
reg\_      output  +4.3 / 0.0     +2.7 / 0.0     +1.8 / 0.0
others     output  +2.6 / 0.0     -2.0 / 0.0     -3.0 / 0.0
=========  ======  =============  =============  =============

The figures of every run of the check are in ``runs/model_timing.rst``.

Digit latency
-------------

A digit beat reaches the port 8 cycles after the earliest store read that contributes to it, for every rotation
amount, when nothing contends (store idle, dig_ready high, and no product, load or unload traffic). The reads of
its own beat are 7 cycles back, and the carry word or an unrotated word read with the beat before sets the 8. The
specification's bound is 9 cycles, which keeps one cycle for a repeater stage in the read crossbar.

Size the key-product partition's credit loop to the bound of 9 cycles, not to the present 8, so that such a stage
needs no change at the top. While dig_ready is low the block stops issuing reads and keeps the beats already past
issue in its skid buffer, so no beat is lost, and they leave first when dig_ready rises again. Without contention
the first beat of a step is valid at most 12 cycles after its rotation word is taken, and the 128 beats follow on
consecutive cycles except for one idle cycle between beats 63 and 64.

The block completes a step of every slot within 1,300 cycles when the partition returns a step's first product
at most 638 cycles after the step's last digit beat and sends the products without bubbles. The period is L + 662
cycles for an even latency L and L + 663 for an odd one, so 639 misses by two cycles. Each product bubble in a
round takes about two cycles off that allowance.

Reset
-----

The block has two active-low resets, each synchronized into its own domain, so you may assert them
asynchronously. Bring the block up in this order:

1. Start both clocks, since the minimum length counts cycles of both.
2. Assert rst_n together with the key-product partition's reset, and cfg_rst_n.
3. Hold both for at least 64 ns (16 cfg_clk cycles, 74 clk cycles), then release them.
4. Load every slot, because rst_n does not clear the store, and then send rotation words.

A reset takes effect two edges of its clock after it is first sampled low, and the ports take or offer transfers
again from the cycle after the second edge that samples it high. rst_n clears the slot states, the stream
buffers, the pipeline, the outstanding steps, ERROR, STEPS and SCRATCH. The partition must be reset with it,
because products returned for a step in flight would be taken as the result of a new step, and no tag can tell
them apart. cfg_rst_n resets only the cfg_clk side of the register port, may be asserted alone, and leaves the
streams and registers as they are. The ports during a reset and the outcome of a register access that overlaps
one are given in :doc:`interface`, sections Resets at the ports and Where requests meet.

Register map
------------

The host reaches the registers through the four-phase port on cfg_clk. reg_addr is a word index, and reg_rdata
is valid while reg_ack is 1.

====  =======  ======  ===========  =====================================================================
Addr  Name     Access  Reset        Fields
====  =======  ======  ===========  =====================================================================
0x00  ID       RO      0x0001_0410  [7:0] lanes (16), [15:8] slots (4), [31:16] revision (1)
0x01  STATUS   RO      0            [2:0], [6:4], [10:8], [14:12] state of slots 0 to 3, [18:16] outstanding steps
0x02  ERROR    RW1C    0            [0] product tag mismatch, [1] reserved rotation bits set, [2] unmapped address
0x03  STEPS    RO      0            completed steps, counted at each last write-back, wrapping at 2^32
0x04  SCRATCH  RW      0            32 bits with no function in the datapath
====  =======  ======  ===========  =====================================================================

Unused bits read 0. Any other address reads 0, ignores writes and sets ERROR bit 2. A write to a read-only
register is ignored and sets no error bit.

Scan
----

The block has full scan in 16 chains, balanced to within one flip-flop, stitched by location after placement and
again in clock tree order at the tree stage.
Chain i runs from scan_in[i] through an input buffer along the i-th of 16 strips from the west, and ends on
scan_out[i] through an output buffer. In the release run the chains hold 11,875 flip-flops,
742 or 743 a chain. The ASAP7 scan flip-flop has only an inverted output, so every link inverts, and
your pattern generator must take the order and polarity of each chain from the final netlist.

The cfg_clk flip-flops form the head of one chain, the one whose strip holds most of them. A lock-up latch
(DLLx1_ASAP7_75t_L) clocked by cfg_clk joins them to the clk flip-flops behind, and passes each bit half a cycle
late, so that both clocks can shift together. Every scan output therefore comes from a clk flip-flop, and no chain
ends on the first stage of a synchronizer.

The shift mode (``bru_shift.sdc``) asks this of the tester:

===========================================================  ====================================
Item                                                         Requirement
===========================================================  ====================================
scan_en, test_mode                                           1
clk, cfg_clk                                                 10 ns (100 MHz) each, in phase
Input delay on scan_in, rst_n, cfg_rst_n, every other input  0 to 2.0 ns after the edge
Output delay on scan_out and every other output              0 to 2.0 ns before the next edge
===========================================================  ====================================

The delays count from the mean clock arrival at the registers, as in function, so an output is valid in the last
2 ns of each shift cycle. scan_en holds every clock gate open. test_mode bypasses both reset synchronizers, so
rst_n and cfg_rst_n act directly during capture. In function, hold scan_en and test_mode at 0. The scan ports are
then timed against clk with the front-end budget of 480 ps, and scan_out shows the last flip-flop of its chain,
so leave it unused.

Power
-----

The power below is the sign-off's estimate on the final database, with the activity of the bench's sustained
workload (eight steps on every slot with random amounts, key-product latency 512, seed 1) from a simulation
without cell delays. Each macro is counted at the specification's 5 mW plus its Liberty figure, so the macro share
is an estimate and not a model of the memory. Sign-off measures power and the static drop at SS, and the TT
column comes from the release run.

===========================================  ==========================  ==========================
Part                                         TT, 0.7 V (run full-8)      SS, 0.63 V (run full-9)
===========================================  ==========================  ==========================
Eight fakeram_256x128 macros                 66.3 mW                     66.3 mW
Standard cells and wires                     30.5 mW                     25.4 mW
Clock network, within the line above         6.48 mW                     5.16 mW
Total                                        96.8 mW                     91.7 mW
===========================================  ==========================  ==========================
