Timing views against flat timing
================================

The first runs of ``make model-timing`` used development views, because no routed database existed yet. They
were made from the placed database of an earlier build, with its chains stitched by ``flow/scan_stitch.tcl``, a
clock tree built with the flow's tree settings (``flow/pre_cts.tcl`` and the macro clock hook of
``flow/post_cts.tcl``, without timing repair) and parasitics from ``estimate_parasitics -placement`` written as
SPEF. ``flow/timing_model.tcl`` wrote ``bru_slow.lib`` and ``bru_fast.lib`` from them unchanged. Every figure below
is therefore an estimate on placement parasitics. A run took 102 to 118 s for SS and FF on 2 threads, of which
each flat session took 37 s and 1.0 GB and each model session 6 s. A trial with a typical view added took 159 s.

Results
-------

The check fails on these views. 11 of 74 group comparisons are within 5 ps or accepted::

    FAIL: dig_ input setup at slow: model -2.0, flat -43.7, difference +41.7 ps, limit 5 ps
    FAIL: prd_ output hold at slow: model 492.4, flat 188.8, difference +303.5 ps, limit 5 ps
    FAIL: ul_ output setup at slow: model -69.2, flat -61.9, difference -7.3 ps, limit 5 ps
    model_timing: FAIL, 11 of 74 group comparisons within 5 ps or accepted, 63 problems

.. list-table:: Model minus flat, worst slack of the group in ps (without on-chip variation in parentheses)
   :header-rows: 1

   * - Groups
     - Check
     - SS
     - FF
   * - Inputs on clk (dig\_, prd\_, rot\_, ld\_, ul\_, scan\_)
     - setup
     - +23.4 to +41.7 (−1.5 to +4.8)
     - +19.3 to +27.2 (+3.2 to +4.5)
   * - Inputs on clk
     - hold
     - +17.4 to +25.7 (−4.1 to +2.4)
     - +8.9 to +11.9 (−3.8 to −3.2)
   * - Register port inputs
     - setup, hold
     - +8.2, +9.8 (+1.4, +2.2)
     - +4.3, +5.2 (+0.4, +0.6)
   * - Outputs
     - setup
     - −7.3 to +1.4 (−6.9 to +1.3)
     - −7.9 to −3.7 (−7.6 to −3.5)
   * - Output buses (dig\_, ul\_, scan\_, reg\_)
     - hold
     - +14.2 to +21.5
     - +8.4 to +15.9
   * - prd_ready, rot_ready, ld_ready
     - hold
     - +230.4 to +303.5
     - +159.3 to +207.1
   * - Resets (accepted)
     - setup
     - +387.2
     - +256.2

Causes
------

``write_timing_model`` leaves out on-chip variation. A model written with every derate set to 1 was identical to
the flow's, apart from the library name. The top's derates scale the clock-to-output arcs, but the setup and hold
arcs of the inputs are checks and stay nominal, so the inputs read optimistic by 5% of their data path and clock
latency. Timed without derates on both sides, the inputs agree within 5 ps.

Each output has a single clock-to-output table, taken from its latest path, and the top reads it for hold as well.
For ``dig_valid`` at SS the table gives 772 ps at the port's 4.4 fF, from the path through the reset register,
while its earliest path, from the valid register, arrives at 550 ps in flat timing.

The outputs read 4 to 8 ps pessimistic for setup, with or without derates. At SS the table of ``dig_data[0]`` lies
16 ps above the same path timed flat from the clock pin, while the top's BUFx4 reaches the model's clock pin, a
lumped 22.6 fF, 8.5 ps sooner than it reaches the routed port net in flat timing (32.1 against 40.6 ps). A model
written with the SPEF read again after the constraints lowered that table by 12.5 ps, but moved ``scan_out[3]``
25 ps the other way, so this cause is not settled.

The block bounds each reset synchronizer input with ``-ignore_clock_latency``, which no Liberty setup arc can
express, since the arc holds the first stage's clock latency (an early arrival of 394 ps at SS and 254 ps at FF
for ``rst_n``). The reset group is listed as accepted up to 500 ps. ``scan_in[6]``, which heads the cfg_clk chain
under a bound of the same kind, is the largest single difference among the inputs on clk (+88.0 ps at SS), but
another scan input sets the group's worst slack.

The views were not changed. How the top covers on-chip variation on the block's input arcs and where it reads
output hold are integration decisions, and the accepted list holds only the reset bound.

Known-bad model
---------------

A copy of ``flow/timing_model.tcl`` that reads ``bru_func.sdc`` with its ``set_driving_cell`` lines was run by hand
at both corners into a folder of its own, and the check was run on that folder. It fails too, and the driving
cells show where the flow's model agreed:

.. list-table:: Model minus flat in ps (without on-chip variation in parentheses)
   :header-rows: 1

   * - Group
     - Check
     - Flow's model
     - With driving cells
   * - dig\_ outputs, SS
     - setup
     - −5.6 (−5.3)
     - −44.4 (−42.3)
   * - scan\_ outputs, SS
     - setup
     - −0.5 (−0.4)
     - −39.1 (−37.2)
   * - prd\_ inputs, SS
     - setup
     - +36.0 (−1.5)
     - +66.6 (+29.1)
   * - prd\_ inputs, SS
     - hold
     - +22.8 (+2.4)
     - −9.2 (−29.5)
   * - dig\_ outputs, FF
     - setup
     - −7.8 (−7.4)
     - −21.7 (−20.7)

Not checked
-----------

No routed database, extracted SPEF or views from ``make views`` were available, and the shift mode was not
compared. The check must be run again on the routed block before its figures stand for the hand-off views.

Accepted differences from their causes
--------------------------------------

The list of accepted differences first held each group's limit as the last runs' difference plus 3 ps. A
clean rebuild then failed two groups just past their limits, scan\_ input hold at FF (13.1 against 13 ps) and
dig\_ output setup at TT (−5.2 against 5 ps), although its views had the same kinds of error as before. Each
line of ``tests/model_timing/accepted.txt`` now names a cause instead. For every port of the group the check
predicts the model's slack from the flat timing of the same run, as the cause gives it, and the group's
expected difference is its worst predicted slack less flat timing's worst slack:

.. list-table:: Causes and the model slack that each predicts for a port
   :header-rows: 1

   * - Cause
     - Groups
     - Predicted model slack
   * - derate
     - inputs, setup and hold
     - flat slack with every derate set to 1 (the check's no-OCV session), counted from the budget
       reference with the derates
   * - latency
     - resets, setup
     - as derate, plus the clock latency of the first synchronizer stage from the load of the clock
       port's net
   * - table
     - outputs, hold
     - the model's own latest arrival at the port, derated early instead of late, against its hold
       requirement
   * - offset
     - outputs, setup
     - flat slack

A group passes when its measured difference lies within the line's tolerance of the expected difference,
on either side, so a view that turns optimistic fails as well as one that turns pessimistic. The
tolerance is 8 ps, the model's own error without derates, and 30 ps for the setup of the rot\_ inputs and
of the clk inputs, whose worst port in the model is rot_valid. ``accepted.txt`` gives the reasons. The
expected difference is derived again from every run, so when a rebuild's delays move, for example within
the 2% that the sign-off record allows, it moves with them and only the tolerance stays fixed.

Run on full-6's views (``make model-timing`` with ``MODEL_TIMING_RESULTS`` set to full-6's results, 2
threads, 207 s), the check passes, ``111 of 111 group comparisons within the tolerance of their expected
difference``. The largest distances from the expected difference were these:

=========================  ==========  ==========  ==========  =========
Cause (tolerance)          SS          TT          FF          Group
=========================  ==========  ==========  ==========  =========
derate (8 ps)              −5.8        −3.4        −3.5        ld\_ input setup at SS, ul\_ input hold
derate (30 ps)             −26.5       −13.4       −9.1        rot\_ and clk input setup
latency (8 ps)             −0.8        +2.9        +4.6        reset input setup
table (8 ps)               0.0         0.0         0.0         every output group
offset (8 ps)              +6.6        −5.0        −5.5        rot\_, dig\_ and ul\_ output setup
=========================  ==========  ==========  ==========  =========

A copy of full-6's results with ``bru_slow.lib`` changed in one arc, dig_ready's setup check raised by
20 ps on both edges, fails as it must (SS and FF were run)::

    FAIL: dig_ input setup at slow: model 43.0, flat 31.5, difference +11.5 ps, expected +35.9 (derate), off by -24.3, tolerance 8 ps
    model_timing: FAIL, 73 of 74 group comparisons within the tolerance of their expected difference, 1 problems

Under the group's former limit, 40 ps on the size of the difference, this view would have passed (the former
check was not run on it).

The rebuild that failed was not at hand, so its groups were not timed again under the new list. The
cause of rot_valid's pessimism without derates and of the clock-to-output offset is not settled, and the
shift mode is still not compared.

On the views of run full-7 (a clean-checkout ``make signoff`` of 4bb3f84, ``runs/recovery.rst``), the same check
passes 110 of 111 groups and fails one::

    FAIL: reset input setup at fast: model 790.2, flat 585.8, difference +204.4 ps, expected +195.2 (latency), off by +9.1, tolerance 8 ps

The latency cause predicts the reset group within 4.6 ps on full-6 and within 9.1 ps on full-7 at FF, so its 8 ps
tolerance, a stated rule rather than one derived from the cause, does not yet cover a rebuild. The miss stays
listed until the prediction of the first synchronizer stage's latency is made exact.

On the views of run full-8 (release 1.4, a clean-checkout ``make signoff`` of 9be638e), the check that ``make
signoff`` ran passes 105 of 111 group comparisons and fails six::

    FAIL: dig_ input hold at slow: model 85.7, flat 70.0, difference +15.8 ps, expected +23.8 (derate), off by -8.0, tolerance 8 ps
    FAIL: reset input setup at slow: model 703.7, flat 395.7, difference +308.0 ps, expected +298.8 (latency), off by +9.2, tolerance 8 ps
    FAIL: reset input setup at fast: model 783.9, flat 586.9, difference +197.0 ps, expected +183.2 (latency), off by +13.7, tolerance 8 ps
    FAIL: dig_ output setup at typ: model 234.7, flat 243.1, difference -8.4 ps, expected +0.0 (offset), off by -8.4, tolerance 8 ps
    FAIL: ul_ output setup at typ: model 170.2, flat 178.3, difference -8.1 ps, expected +0.0 (offset), off by -8.1, tolerance 8 ps
    FAIL: reset input setup at typ: model 757.7, flat 519.2, difference +238.5 ps, expected +225.8 (latency), off by +12.7, tolerance 8 ps

The reset group now misses at every corner. In full-8 the ECO gave the reset synchronizer's leaf a clock branch
of its own, which clocks its two stages 58.7 ps earlier at SS than the tree did, and the latency prediction counts
the first stage's latency from the load of the clock port's net. The branch is not what moves the group (next
section). The three other misses lie 0.1 to 0.4 ps past the tolerance. The check and its tolerances stay as
they are, and these six stay listed as misses in the README.

Causes of the six misses, and the model that meets them
--------------------------------------------------------

A clean-checkout ``make signoff`` of 499b24e (run full-11, 8 threads) was started and stopped in ``finish``; its
build was copied after detailed route, and ``finish`` and ``views`` were run on that copy without the ECO rounds
(4 threads). Every figure in this section comes from that copy, which is not the release layout. With the views as
``flow/timing_model.tcl`` then wrote them, ``make model-timing`` failed five groups there::

    FAIL: dig_ input hold at slow: model 89.4, flat 73.7, difference +15.7 ps, expected +23.8 (derate), off by -8.0, tolerance 8 ps
    FAIL: reset input setup at fast: model 823.3, flat 587.1, difference +236.2 ps, expected +224.4 (latency), off by +11.9, tolerance 8 ps
    FAIL: dig_ output setup at typ: model 185.6, flat 194.0, difference -8.4 ps, expected +0.0 (offset), off by -8.4, tolerance 8 ps
    FAIL: ul_ output setup at typ: model 121.1, flat 129.2, difference -8.1 ps, expected +0.0 (offset), off by -8.1, tolerance 8 ps
    FAIL: reset input setup at typ: model 802.3, flat 519.5, difference +282.8 ps, expected +272.3 (latency), off by +10.5, tolerance 8 ps

The reset group misses without the ECO's clock branch for the reset synchronizer, so that branch is not its
cause. The latency that the check predicts for ``rst_n`` at SS, 351.3 ps from the latest load of the clock port's
net, agrees within 0.3 ps with the latency that ``bru_slow.lib`` held. The difference lay in the data path: the
views were written with the ports' driving cells left out, so each input started from an ideal edge. At SS the
input buffer of ``rst_n`` saw 14.8 ps of slew instead of the 51.7 ps that the constraints' BUFx2 gives at the end
of the routed port net, and was 9.2 ps faster. The reset arcs read optimistic by that much, and the dig\_ input
hold arc (dig_ready, 13.4 fF of port net) pessimistic.

The outputs read pessimistic for another reason. The clock-to-output table of ``dig_valid`` at SS gave 710.3 ps
at the port's 4.48 fF, 8.5 ps above the same netlist timed with the model's constraints and no derates
(701.8 ps). Probes of ``write_timing_model`` on the copy (SS, each a model written by hand into a folder of its
own) found the cause:

- Written without the constraints' derates, the model was byte for byte the same: the writer leaves derates out
  by itself.
- Written without ``set_load 4`` on the outputs, every value of each output's tables moved by one amount:
  ``dig_valid`` by -8.72 ps and ``scan_out[10]`` by -21.2 ps. The writer takes the session's arrival at the port,
  which holds the external load, and places it at the index of the pin's own capacitance (the table of
  ``dig_valid`` at 0.48 fF gave the session's arrival, 702.3 ps, within 0.01 ps); the top then adds its load
  again through the index. ``scan_out[10]`` shows why leaving the load out is no cure: its 48.2 fF of port net
  runs 270 um from its buffer, and the 4 fF at the far end adds 21 ps of wire delay that the table's driver slope
  cannot give. The model written without the loads failed the scan\_ output setup by +20.4, +15.9 and +16.5 ps
  (SS, FF, TT), optimistic.

The model that ``flow/timing_model.tcl`` now writes differs from the old one in three ways, each from one of these
causes (the header of the script gives them):

1. The constraints' ``set_driving_cell`` commands are recorded instead of set, as before, but each data input is
   now timed from the transition that its driving cell gives into the model's pin capacitance as a lumped load,
   the transition that the top gives the pin with the same cell (``flow/timing_model.py slews``, from the kit's
   Liberty at an input transition of 0; 42.68 ps fall for ``rst_n`` at SS, as OpenSTA gave for the top).
2. The clock inputs stay at an ideal edge.
3. Each clock-to-output table is moved so that, at the port net's total capacitance (the pin's own and the
   external load), it gives the session's latest arrival without derates (``flow/timing_model.py calibrate``).
   At SS the tables moved by -11.87 to -1.22 ps, at TT by -7.69 to -0.93 ps and at FF by -5.45 to -0.73 ps.

Models tried on the copy before this one, with the check's result:

=====================================================================  =======  ==============================================
Model                                                                  Passed   Misses (off by, ps)
=====================================================================  =======  ==============================================
as written before (ideal inputs, tables as written)                    106/111  reset TT +10.5, FF +11.9; dig\_ input hold SS
                                                                                -8.0; dig\_, ul\_ output setup TT -8.4, -8.1
data inputs at the func session's port slews (flat driver into the     108/111  dig\_ input setup SS -8.2; dig\_, ul\_ output
routed net), tables as written                                                  setup TT -8.8, -8.2
no external load in the session, ideal inputs                          101/111  reset TT +10.5, FF +11.9; dig\_ input hold SS
                                                                                -8.0; rot\_ output setup SS +8.1; scan\_ and
                                                                                clk output setup SS +20.4, FF +15.9, TT +16.5
no external load, data inputs at the port slews                        104/111  dig\_ input setup SS -8.2; scan\_ and clk output
                                                                                setup at the three corners
no external load, data inputs at the lumped driver transitions         104/111  rot\_ output setup SS +8.1; scan\_ and clk
                                                                                output setup at the three corners
lumped driver transitions on data and clock inputs, tables moved        89/111  output setup SS -9.3, TT -8.3; input hold SS
                                                                                -8.4 to -9.1; reset TT +9.4, FF +10.5
lumped driver transitions on data inputs, tables moved (the model now  111/111
written)
=====================================================================  =======  ==============================================

With the clock inputs at the lumped driver's transition too, the top's clock pin would take that transition into
the block's tree as well as the driver's own delay into the lumped pin capacitance (26.3 ps at SS, against the
20.0 and 21.1 ps that the same driver adds at the first two loads of the routed clock net), so the clock read
late: ``dig_valid``'s arrival in the writer's session rose by 11.3 ps at SS, and the outputs and input holds read
pessimistic.

On the copy, the model now written passes 111 of 111 groups; the largest distances from the expected difference
were -7.3 ps (dig\_ input setup at SS), +7.2 ps (reset at FF) and -6.5 ps (ul\_ input setup at SS) against 8 ps,
and -24.5 ps for the rot\_ and clk input setup at SS against 30 ps. The probes and trial models are not part of the
project.

Run full-12: the views on the release flow
------------------------------------------

Run full-12 is one ``make signoff`` from a clean checkout of 3ab2434 in an empty build folder, ECO rounds and
hold margin stage included (:doc:`release-1.5`). Its databases equal full-8's byte for byte through detailed
routing, and its views are the committed ones. ``make model-timing`` in that run passed 110 of 111 groups::

    FAIL: reset input setup at fast: model 779.2, flat 586.9, difference +192.3 ps, expected +183.2 (latency), off by +9.1, tolerance 8 ps
    model_timing: FAIL, 110 of 111 group comparisons within the tolerance of their expected difference, 1 problems

Each group's distance from its expected difference in that run, in ps, setup / hold (the output hold is
predicted from the model's own table, so it reads 0.0; the reset inputs have no hold check):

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

Without derates, ``rot_valid`` reads 21.1 ps pessimistic at SS, 12.5 at TT and 8.4 at FF (the check's no-OCV
reports of full-12).

The reset miss was traced on full-12's build at FF, without derates, where the group lies +9.6 ps off: a flat
session with the constraints, a session with the views' inputs (the driving cells left out, the data inputs at
the transitions of ``input_transitions.tcl``, an ideal clock) and the check's one-cell top, each reporting the
path from ``rst_n`` to ``u_reset_sync.stage1_q``. The sessions were run by hand and are not part of the project.

- The model's setup arc for ``rst_n`` (-152.4 ps) holds 194.4 ps of clock latency to the first stage, given the
  29.8 ps data path from the pin and the stage's 12.1 ps setup. The check predicts 181.4 ps: the stage's clock
  arrival in flat timing, 209.0 ps, less that of the later of the clock port net's two loads, ``clkbuf_0_clk/A``
  at 27.7 ps. The stage hangs on the other load, ``delaybuf_24_clk/A``, which flat timing reaches at 21.4 ps,
  the driving cell's delay with no wire delay after it. From the views' ideal edge at the ``clk`` pin, the port
  net's wire takes 13.4 ps to that buffer. The model's latency lies 6.8 ps above flat timing's from that buffer
  (187.6 ps) and 13.0 ps above the prediction.
- The data side gives back 3.4 ps: the one-cell top's BUFx2 into the lumped pin takes 11.1 ps where flat
  timing's takes 13.5 ps into the routed net (+2.4 ps), and the arc's path from the pin is 5.8 ps slower than
  flat timing's from the port (the views' session adds 4.7 ps of wire delay from the pin to the input buffer,
  which flat timing counts inside its driving cell's delay).

So the reset arcs hold the clock port net's wire delay from an ideal edge, which flat timing counts inside the
driving cell's delay, and the check's prediction counts from the later load. How much of the same wire delay the
other groups' arcs hold was not measured. On the copy of full-11 the same group lay +7.2 ps
off at FF; why full-12's ECO rounds move it to +9.1 ps was not traced. Timing the clock inputs from the lumped
driver's transition made the reset group worse on the copy (table above). No further model was tried on the
release layout.
