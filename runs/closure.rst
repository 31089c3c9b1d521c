Closure
=======

Run full-2 (commit 2a1c27e) ended SIGNOFF OPEN with six classes of misses. Each was taken to its cause and fixed
in the stage where it arises, in run full-4 (``make signoff`` from a clean checkout on 8 threads with the fixed
seed), the clock-pin slew in run full-4e, which is full-4's build with the ECO stage in two rounds (release
1.1), and the port register clock arrival in run full-4h, which is full-4's build with the ECO rounds of full-4g
and a hold margin stage (release 1.2, SIGNOFF PASS). Figures before are full-2's sign-off; figures after are
full-4h's sign-off, with earlier runs' where they differed. Run full-6, the clean-checkout ``make signoff`` of
release 1.3, repeated full-4's stages through the clock tree and routed differently; its figures are in the table
under "Clean-checkout run (full-6)" below.

.. list-table::
   :header-rows: 1
   :widths: 12 16 26 26 16 10

   * - Class
     - Before (full-2)
     - Cause
     - Fix and stage
     - After (full-4h)
     - Commit
   * - Setup at SS
     - −25.0 ps, 34 endpoints, TNS −153 ps (update write-back)
     - A select register of each macro pair drove 41 word selects through one BUFx12f leaf, and the margin of the repairs (5 ps) did not carry the 25 to 30 ps that setup lost from global route to extraction. Run full-4 also showed that the resize and placement hooks repaired with the platform's excluded HB delay cells, because ORFS applies DONT_USE_CELLS only after those hooks.
     - Placement: repair trees bounded to fanout 20 and the excluded cells applied in both hooks (``flow/pre_resize.tcl``, ``flow/post_place.tcl``). Clock tree and global route: setup margin 30 ps (``flow/config.mk``). ECO: threshold swaps on the extracted database (72 cells to SL).
     - +7.2 ps at SS (sign-off, func; full-4 +12.2, full-4e +0.9). Flow: −6.98 ps at global route, −31.3 ps after detailed routing; full-4e's first ECO round left −34.3 ps (a clock buffer on a launch register, below), its second round 97 swaps and 2 useful-skew buffers; full-4h's rounds 72 and 9 swaps to SL
     - 287dbec, e3b3556, b3fa2b3, fb98777, 664a070
   * - Hold at FF
     - −4.06 ps, 8 endpoints
     - Detailed routing moved hold on a few endpoints by up to 40 ps against the global route's estimate (full-4: +14.7 ps at global route, −26.2 ps after extraction on ``u_update.x_product[81]`` SI), which threshold swaps alone cannot recover.
     - Clock tree and global route: hold margin 15 ps. ECO: slower threshold on 2 drivers and 6 BUFx2 delay buffers, placed with every other cell locked and routed in an incremental global and detailed route (``flow/eco.tcl``, ``flow/eco_apply.tcl``).
     - met in func and shift: +0.13 ps at FF, +4.0 ps at SS, +9.8 ps at TT (sign-off; full-4 +1.8 at FF, full-4e +0.17). Full-4g's two ECO rounds (40 and 28 delay buffers) left −0.313 ps at FF on one scan input once routed; the hold margin stage ``eco3`` (``flow/eco_hold.tcl``) swapped 7 drivers to a slower threshold without routing
     - 287dbec, b3fa2b3, 358f89f, fb98777, 62a8a97
   * - Slew over the Liberty limit
     - 16 pins at SS, worst 613 ps
     - Long nets repaired only to the limit before routing, and the scan enable tree, which repair after placement skips because case analysis holds ``scan_en`` (full-4: 23 pins after routing, 20 of them SE pins up to 387 ps).
     - Placement and global route: slew and capacitance repaired to 80% of the limits (SLEW_MARGIN, CAP_MARGIN 20). ECO: one driver to SL and 2 BUFx4f buffers between driver and far loads, two clock gates' SE pins among them.
     - 0 pins over (sign-off)
     - 287dbec, b3fa2b3, 358f89f
   * - Scan input buffers
     - 2 ports (``scan_in[10]``, ``scan_in[12]``) without a buffer
     - Stitching joined each port net straight to the first flip-flop's SI pin.
     - Placement: ``flow/scan_stitch.tcl`` puts a BUFx4f at each scan input inside the core edge beside its port.
     - 0 ports (sign-off)
     - 287dbec
   * - Clock-pin slew at TT
     - 122 ps on 40 of 11,876 pins (limit 60), worst ``u_update.write_half``
     - Weak clock gates (ICGx1 in RVT, from the RTL wrapper) at the root of each gated branch, and leaf clusters up to 40 um across.
     - Clock tree: every gate swapped to ICGx4 in LVT before the tree (``flow/pre_cts.tcl``), leaf clusters held to 30 um. A second attempt, ``-balance_levels`` on the tree builder (run full-4b, tree stage only), built the same tree. A third, in the ECO (run full-4d, a copy of full-4's build), moved the 9 leaf buffers whose register sinks saw more than 55 ps at SS to the middle of their sinks; its detailed route stopped with DRT-1231 (below). A fourth, at the tree (run full-5, not kept), moved 42 of the tree's buffers to their loads. A fifth, in the ECO (run full-4e): a BUFx12 beside the slow pins of each such net, driving them alone (8 buffers for 23 pins), with a second ECO round for what the first one's edits broke (below).
     - 0 pins over, worst 52.9 ps (full-4e sign-off). Full-4: 75.3 ps on 17 pins, where the tree builder had left leaf drivers up to 122 um from their registers and the router ran those nets on M2 and M3
     - 287dbec, 84c8830
   * - Port register clock arrival
     - 54.3 ps from the mean on 2 of 1,920 port registers (limit 43.5)
     - The read registers behind one slow leaf (full-2); in full-4 the registers of the ungated branch, which the tree's latency balancing delays with two root delay buffers.
     - The same clock tree changes as above; in full-4d the ECO also gave the leaf buffers of the six latest port registers the SL threshold, and stopped with the moves (below). Full-5 moved the tree's buffers to their loads at the tree stage, and full-4e gave the three leaves SL in the ECO (below). Full-4f put a repeater on the long net above the three leaves (30 ps later once routed, stopped). Full-4g gave the three leaves a branch of their own, a BUFx12 beside the driver of their grandparent's input net, in the ECO's first round (below).
     - 40.2 ps at SS, 30.2 at TT, 23.6 at FF, worst the early ``u_datapath.u_align.l_plain[71]``, 0 of 1,920 over; the six late registers 7 ps before the mean in the second round's session. Full-4: 46.0 ps at SS alone; full-4e: 56.6 ps at SS on the six (148 ps of slew at their leaves after the first round's reroute of the net above them)
     - 287dbec, 84c8830, 664a070

Other findings
--------------

Estimate against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

``make correlation`` (``flow/report_correlation.tcl``, ``flow/correlation.py``) times the 200 worst setup endpoints
at SS of the final database at each stage, one corner a session, and splits each change into clock, cells and
wires. On full-4 the global route's estimate is rebuilt from the guides stored in the database. Later stage less
earlier, in ps (negative: the earlier estimate was optimistic):

============================  ======  ========  =======  ======  ============================
Stages                        Mean    Std dev   Min      Max     Mean split clock, cells, wires
============================  ======  ========  =======  ======  ============================
placement to clock tree       −7.4    27.6      −63.3    +45.8   −50.7, +39.0, −2.1
clock tree to global route    −1.4    11.5      −69.2    +25.6   −9.3, +8.9, −1.3
global route to extraction    −10.7   7.8       −28.2    +21.9   −24.6, +15.4, −1.1
============================  ======  ========  =======  ======  ============================

The global route's estimate is about 11 ps optimistic on average and up to 28 ps on single paths, mostly from the
clock after extraction; the cells' gain from global route to extraction is the ECO's threshold swaps. The 30 ps
setup margin and 15 ps hold margin before routing carry that gap, and the ECO closes the rest. Hold at FF over
the 100 worst endpoints moved −10.1 ps on average from global route to extraction (std dev 2.0). The worst
outlier, ``u_store.gen_macro[3].write_data_q[84]``, lost 97 ps from the tree to sign-off, most of it on one
fanout-5 net that grew from 17 to 41 ps of wire delay.

Clock tree
~~~~~~~~~~

``make clock_report`` (``flow/report_clocks.tcl``), late rising arrival of clk in ps at SS / FF, on full-4 (tree,
global route, final) and on full-4e's final database:

============================  =============================  =============================  =============================  =============================
Figure                        full-4 tree                    full-4 global route            full-4 final                   full-4e final
============================  =============================  =============================  =============================  =============================
Registers, min to max (mean)  341–471 (402) / 209–302 (244)  349–478 (419) / 214–308 (255)  320–453 (381) / 192–294 (233)  324–455 (381) / 192–295 (233)
Register skew                 130 / 93                       130 / 94                       133 / 102                      131 / 102
Macro clock pins, min to max  234–425 / 143–258              241–435 / 146–263              215–397 / 129–240              215–397 / 129–240
Local skew of hold pairs      −39…157 / −48…40               −29…168 / −11…46               −37…159 / −46…65               −36…159 / −45…65
Hold buffers, in all          8,510                          9,831                          9,831                          9,831 and 25 from the ECO
============================  =============================  =============================  =============================  =============================

The macros are clocked early on purpose: each hangs on the net that clocks its nearest gate, so that its inputs
see more hold (the macro's view asks for 50 ps) and its read registers more setup; the +159 ps of local skew on
hold pairs is the macro to read register pair. Register skew fell from 240 ps (full-2, macros included) to 133 ps.
The hold buffers did not halve: 8,510 after the tree against 6,161 in full-2. The same tree with the hold margin at
10 ps in place of 15 (run full-4c, tree stage only) needs 5,585, so about 2,900 of them buy the last 5 ps of
margin on scan and data paths whose native hold slack lies between 10 and 15 ps.

Clock tree attempts
~~~~~~~~~~~~~~~~~~~

Five attempts were made on the two clock classes. The first three are those of full-4 (stronger gates and 30 um
clusters; ``-balance_levels``; clock leaf moves in the ECO, stopped on DRT-1231). Both later ones started from
the same cause, read in sign-off's SS parasitics of full-4 with an STA session of the project's own: the global
router routes a clock net that reaches a register or clock gate pin on the signal layers (M2 upward), and the tree
builder left some such nets' drivers beside the buffer above them, far from their loads. ``clkbuf_4_15__f`` of
macro 7's write-data clock stood 60 um from nine registers that lie within 2 um of each other, and the net of
``clkbuf_4_13__f`` of macro 7's read clock ran 91 um on M2 and M3 to seven registers; ``clkbuf_5_2__f_clk_regs``
stood 122 um from its loads and gave the three leaf buffers of the late port registers 95 ps of input slew at
SS, which made those leaves 8 ps slower than their neighbours.

Fourth attempt, at the tree (run full-5, from full-4's placement, not kept). ``flow/post_cts.tcl`` moved each
clock buffer whose farthest load lay over 30 um away to the centre of its loads' bounding box, where that brought
the farthest load at least 10 um nearer: 42 buffers, ``clkbuf_5_2__f_clk_regs`` from 122 to 53 um. Three
problems came up on the way, each met in the script: legalizing the moved buffers only after the repairs left
hold at −0.95 ps and setup at −35.4 ps (they are now legalized first); the tree stage's repair then swapped four
of the tree's own buffers, ``clkbuf_0_clk`` among them, to SL, which clocked macro 0's write-data registers 26 ps
earlier and left the update write-back at −39.0 ps after the tree and −42.4 ps after global route (the tree's
buffers and dummy loads were then set dont_touch); with the clock gates dont_touch too, the global route's repair
stopped on RSZ-3006, unable to buffer an enable net. The run that went through gave, against full-4:

=====================================  ===========================  ===========================
Figure                                 full-4                       full-5
=====================================  ===========================  ===========================
After the tree: setup, hold            −23.3 ps, +14.1 ps           −18.6 ps, +14.7 ps
Hold buffers after the tree, at GRT    8,510, 1,321                 8,886, 1,206
After global route: setup, hold        −7.0 ps, +14.7 ps            −23.4 ps, +14.5 ps
Clock pins over 50 ps at SS, GRT est.  99 (worst 93.8 ps)           39 (worst 114.7 ps)
Routed and extracted: setup, hold      −31.3 ps, −26.2 ps           −21.3 ps, −23.5 ps
Clock pins over 58 ps at SS, routed    23 on 8 nets                 6 on 3 nets
Port registers, most after the mean    43.0 ps (6 registers)        48.4 ps (13 registers)
=====================================  ===========================  ===========================

(The last three rows come from the ECO's own session on the routed database, with extracted parasitics.) The
moves took most of the slow clock pins away, but not all: two nets whose loads lie far apart in several
directions, the read gates of macros 1 and 5 and one crossbar register behind ``clkbuf_3_0_0`` of the
crossbar's data clock, got slower (up to 103 ps), and the late port registers moved to two other leaves of the
product input, 48 ps after the mean in the ECO's session, which reads about 3 ps less than sign-off; the ECO
gave their two leaves SL, and whether that brought them within the bound was not measured (full-5 was not run that
far). The worst setup path moved to macro 7's write data (the slow leaves that the
moves removed had clocked it late). The ECO's session read setup +2.3 ps and hold +0.37 ps after its edits,
against +11.8 and +0.34 on full-4's database; full-5 was stopped there and not run to sign-off, and
``flow/post_cts.tcl`` on main does not move clock buffers.

Fifth attempt, in the ECO (run full-4e, on full-4's routed database, commits 84c8830 and fb98777).
``flow/eco.tcl`` now mends the clock pins where they fail: a clock net whose register or clock gate pins read
over 58 ps at SS (sign-off bounds them at 60 ps at TT, which reads 5 to 11% lower) gets a BUFx12, the tree's
buffer, at the centroid of those pins and driving them alone, so that the long wire ends on the new buffer's
input, which is no clock pin. On full-4 that is 8 buffers for 23 pins on 8 nets. The leaf buffers of port
registers more than 35 ps after the mean (6 registers on 3 leaves) get the SL threshold, which keeps their outline
and wires. A useful-skew step (a delay buffer in front of the clock pin of a register whose setup the swaps could
not mend, where the paths it launches keep 60 ps and its D pin's hold 30 ps) found nothing to do on full-4's
database and gave full-5's last failing endpoint +17.7 ps in the session.

The first round, signed off by ``make signoff`` at 84c8830, closed the clock-pin slew: no clock pin over 60 ps at TT.
It broke three things that its session could not see, because it times its new nets unannotated: the buffer at
``u_update.gen_word[1].select_half_q`` took the long wire's 126 ps of slew at its input and clocked that register
46 ps later, which left the update write-back at −34.3 ps at SS (44 endpoints); the rerouted net of
``clkbuf_3_0_0`` of the crossbar's data clock, which had lost ``x_base[263]``, reached the leaf of ``x_base[391]``
with 84 ps of slew in place of 151 and clocked it 26 ps earlier at FF, which left hold at −9.3 ps at FF (13
endpoints); and the rerouted net of ``clkbuf_5_2__f_clk_regs``, which had lost that sink, reached the three
leaves of the late port registers with 148 ps of slew in place of 95, 17 ps later, which undid the SL swaps and
took the port registers to 56.6 ps from the mean at SS (53.2 at TT, 51.8 at FF, where full-4 passed). A second
round of the same ECO (stage ``eco2``, flow variant eco2) now extracts the first round's routed database and
mends what is left. On full-4e it swapped 101 thresholds (97 for setup), added 2 useful-skew delay buffers at
``u_store.gen_macro[5].write_data_q[95]`` and ``[126]`` and 19 hold delay buffers, and its detailed route took 35
nets from 155 violations to 0 in 30 minutes. Its own session read setup −0.30 ps and hold +0.18 ps after the edits;
sign-off read setup +0.875 ps at SS and hold +0.167 ps at FF, and every clock pin within 60 ps at TT (worst 52.9
ps). The port registers stayed 56.6 ps from the mean: the second round found their leaves on SL already and had
nothing more to swap. That class stays open; a leaf of their own near the mean arrival, placed and timed in one
round with the route it gets, is the next step.

Sixth attempt, in the ECO (runs full-4f and full-4g, on full-4's routed database, commits f890417 and 664a070).
An STA session of the project's own on sign-off's SS parasitics of full-4e read the cause: the three leaves of
the six late registers sat 111 to 122 um from their parent ``clkbuf_5_2__f_clk_regs``, at the end of a 127 um
net on M4 and M5 with 148 ps of slew at their inputs. That buffer and its net took 79 ps and the leaves 46 ps
more, where a leaf of the same parent 16 um from it clocked its registers 36 ps earlier. Full-4f put a BUFx12
midway on that net for the loads over 40 um from its driver. The first round's session, which times new nets
unannotated, read the six within 35 ps of the mean; once routed they were 30 ps later instead, 72 ps after the
mean in the second round's session: the parent to the repeater took 46 ps and the repeater to the leaves 54,
against 79 for the whole net, since each BUFx12 level here costs 32 to 37 ps at SS, more than the wire it saves.
Full-4f was stopped there. Full-4g moves those leaves a level up instead: they leave their parent's net, and a
BUFx12 placed beside ``clkbuf_3_0_0_clk_regs``, the driver of their grandparent's input net, which stands 85 um
above them and whose loads are clocked 32 ps before the parent's input, drives them from that net
(``flow/eco.tcl``; ``flow/eco_apply.tcl`` replays the move and routes both nets again). Once routed, the
leaves' inputs read 331 ps with 70 ps of slew and the six registers 377 to 379 ps, 7 ps before the mean of
386 ps (the second round's session). Sign-off read every port register within 40.2 ps of the mean at SS (30.2 at
TT, 23.6 at FF); the worst is now an early one, ``u_datapath.u_align.l_plain[71]``, and the class is closed. The
48 other registers on those leaves (and one tree dummy load) moved with them. The first round's session read them 47 ps before the mean
with the new net unannotated and added 40 hold delay buffers (full-4e's first round 6); the second round, on the
routed result, read hold −9.3 ps and setup −3.6 ps before its edits and added 28 hold buffers and 16 swaps.
Scan input ``scan_in[12]``, whose first flip-flop is on one of those leaves, lost 56 ps of flat setup slack (71.6
to 15.6 ps at SS, ``make model-timing``).

Full-4g's own sign-off (``make signoff``) failed on hold, besides its stale pending row and its views not yet
committed: −0.313 ps at FF on ``u_load_in.out_data[36]`` SI, where the second
round's session had read +0.02 ps before its edits were routed. Stage ``eco3`` (``flow/eco_hold.tcl``, run
full-4h) extracts the routed result, reads that endpoint at −0.31 ps as sign-off did, and gives the driver of each
endpoint under 2 ps a slower threshold where 25 ps of setup remain: 7 cells (six flip-flops from L to R and one
OA21x2 from SL to R), applied without routing. Its session read hold +0.13 ps after the swaps, with 14 endpoints
still under 2 ps that had no such driver; sign-off read +0.126 ps at FF, and SIGNOFF PASS.

Clean-checkout run (full-6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Full-6 is one ``make signoff`` from a clean checkout of f9cb431 in an empty build folder, 8 threads, 201 minutes
(release 1.3). Synthesis, floorplan, placement and the clock tree came out as full-4's in content: a dump of every
instance (name, master, place, orientation) and every net's pins of ``3_5_place_dp.odb`` and ``4_cts.odb`` from
both builds was identical, though the files were not, since the tree's hold buffers were created in another order
and have other database ids. From global routing on the runs differ: full-6's global route ended with 605,169
vias against 605,772 and a setup WNS of 0.00 ps against −6.98 ps after its repair, and detailed routing, the ECO rounds
and the views followed from that. Whether the creation order alone changes the global route was not shown.

==================================  ============================  ============================
Figure (sign-off unless marked)     full-4h                       full-6
==================================  ============================  ============================
Setup at SS, TT, FF (func)          +7.2, +108.1, +148.8 ps       +1.8, +104.3, +146.4 ps
Hold at FF, SS, TT                  +0.13, +4.0, +9.8 ps          +0.67, +8.8, +9.2 ps
Port register arrival, SS/TT/FF     40.2 / 30.2 / 23.6 ps         38.8 / 29.7 / 28.2 ps
Clock-pin slew at TT                52.9 ps                       53.2 ps
ECO round 1 (session)               75 swaps, 1 branch, 8 clock,  15 swaps, 1 branch, 6 clock,
                                    40 hold, 2 slew buffers       45 hold, 1 slew buffer
ECO round 2 (session)               16 swaps, 28 hold buffers     18 swaps, 13 hold buffers
``eco3`` swaps; under 2 ps after    7; 14 endpoints               4; 7 endpoints
Hold buffers (tree, routing, ECO)   9,831 + 68                    9,678 + 58
Placed cells, area, SLVT            71,193, 9,746.9 um², 5.51%    70,952, 9,724.5 um², 5.54%
==================================  ============================  ============================

``make signoff``'s own sign-off ended ``SIGNOFF FAIL bru: 29 passed; failed: rebuilt``: the committed views were
full-4h's, and 1,453 entries of ``bru_fast.lib`` differed from full-6's. Its ``make model-timing`` failed on four
groups (the dig\_ input hold differences, 26.7, 18.7 and 14.7 ps at SS, TT and FF, were up to 0.7 ps over their
limits, and the dig\_ output setup line at TT was no longer needed at 5.0 ps); ``tests/model_timing/accepted.txt``
now takes those from full-6, and the check passes on full-6's views. With full-6's views committed,
``signoff run --record`` on the same build ends SIGNOFF PASS (``runs/signoff.rst``).

Route ECO
~~~~~~~~~

The ECO stage now adds cells. ``flow/eco.tcl`` extracts the routed database, swaps thresholds, then tries delay
and slew buffers in the same session and writes them out; ``flow/eco_apply.tcl`` applies the swaps, removes the
fillers, sources the global route's layer settings, starts an incremental global route from the stored guides,
inserts the buffers, legalizes them with every other cell locked, destroys the wires of each changed net, ends the
incremental route and routes detail, then fills. In full-4 it added 8 buffers (6 hold, 2 slew), moved no other
cell and swapped 75 thresholds; the detailed router started from 263 violations and ended at 0 after 4
iterations, in 29 minutes and 29 GB. The rerouting attempt of full-2, which ended at 945,000 markers, was not kept as a
script, so which step of this round it lacked is not known.

The third clock attempt (full-4d) ran the same round with 9 moved clock leaf buffers and 3 leaf buffers swapped to
SL besides full-4's edits (29 nets to route). After three of the router's iterations (471, 203 and 202 violations)
it stopped on ``[ERROR DRT-1231] Pin u_store.gen_macro\[1\].write_data_q\[12\]$_DFF_P_/SI does not have access
point``, on a net that the ECO had not touched, 28.5 minutes and 29.5 GB in. Destroying that net's wires as well and
routing again is the known way past it; those moves were left out of the flow.

``flow/eco_retry.sh`` now does that: when the ECO's routing step stops on DRT-1231, it adds the named pins to a list
that ``flow/eco_apply.tcl`` reads, destroys those nets' wires too and runs the step again from the route stage's
database, three times at most; any other failure ends the stage. It was tried on full-4d's log (it found the pin
and asked for a second attempt) and on a log without DRT-1231 (it failed the stage); in full-4e neither round
stopped on DRT-1231, so it has not yet rerouted a design. Building full-4e's edits showed one more fault, in both
scripts: ``get_pins`` given a list of several escaped names, such as ``u_store.gen_macro\[7\].read_q\[87\]``,
finds none of them (STA-0363), so a buffer meant for several loads got none (RSZ-3015). Each name is now looked
up alone, and a name that finds no single pin stops the ECO (FLW 936 and FLW 950). Full-4's two slew buffers had
no bracketed loads, so its edits were not affected.

Power grid
~~~~~~~~~~

``flow/pdn.tcl`` now holds the M5 to M8 via stacks to seven rows of cuts as drawn (``-max_rows 7``), so the M6 pads
stay at 522 nm, under M6.W.2's 640 nm; the ECO only checks this. DRC and IR pass on the rebuilt grid (VDD and VSS
figures in ``runs/signoff.rst``).

Mutants
~~~~~~~

Both survivors change no port. The read register's gate enable held at 1 loads ``read_q`` in cycles that no
reader takes; the stage X data gate's advance term held at 1 changes no register, because ``read_valid`` implies
``advance`` (an RTL assertion checks this in every run). The bench cannot reach inside the block, so both stay
listed as misses; the final run caught 29 of 30 (the survivor was the advance term; the gate-enable mutant was
set aside by signoff's rule for unused reads).
