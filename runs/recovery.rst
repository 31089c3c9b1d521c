Recovery after release 1.3
==========================

Release 1.3 (run full-6, figures at 5141edd) signed off on its own build, but a clean rebuild of the same commit
did not repeat it, 13.7% of its placed cells were hold buffers, and its setup and hold margins at sign-off were
+1.8 ps at SS and +0.67 ps at FF. This record covers the work towards release 1.4 from the same RTL (78146ed):
why rebuilds part and how the flow now repeats, where the hold buffers come from, and what each change bought at
the clock tree and global route. Every run here starts from release 1.3's own databases or from a build of the
commit named, on 8 threads unless marked.

Rebuilds that repeat
--------------------

Cause
~~~~~

Two builds of one commit gave the same netlist, placement and clock tree in content, but from the detailed
placement step on the database files differed, and from global routing on the designs differed. The step that
first parts is ``3_5_place_dp``: its hook stitches the scan chains and repairs setup with ``repair_timing``. The
repair tries buffers and takes them back, and the database hands the ids of the freed instances and nets to the
next objects that it creates, last freed first. The order in which the repair frees them follows the heap
addresses of its own sets, so it changes with address-space randomization, with the thread count and with the
lengths of the paths in the environment. Two runs then hold the same design under other ids. Every later step
walks the database in id order (the tree builder, the global router's net order, the timer's pin sets), so from
there on a later step can decide otherwise. Global routing is the first step whose result changed.

Experiments
~~~~~~~~~~~

Each step was run again in a folder of its own from one saved database of run full-6 (whose earlier stages are
byte-identical across builds), with the same checkout unless marked. ``setarch -R`` turns address-space
randomization off.

.. list-table::
   :header-rows: 1

   * - Step and input
     - Runs
     - Database files
     - Content (dump of names, masters, places, pins)
   * - ``3_5_place_dp`` from full-6's ``3_4_place_resized.odb``
     - 2, as built
     - 2 different
     - equal; 7 rebuffer instances and their nets under other ids
   * - (same)
     - 2, 1 thread
     - 2 different
     - equal
   * - (same)
     - 2, ``setarch -R``
     - equal (e936edd0)
     - equal
   * - (same)
     - 2, ``setarch -R``, 1 thread
     - equal (47a52a10), not the 8-thread file
     - equal
   * - (same)
     - other checkout, ``setarch -R``
     - differs from the same run in the first checkout
     - equal
   * - ``4_1_cts`` from full-6's ``3_place.odb``
     - 2, as built
     - equal, and equal to full-6's own (1f380fa7)
     - equal
   * - ``5_1_grt`` from full-6's ``4_cts.odb``
     - 4 (2 as built, 2 ``setarch -R``)
     - 3 different (1dcca5a5, c544dfe0 twice, 39e31b6b)
     - equal, the 676,343 routing guides too

So the repairs' results repeat and only their ids do not. Turning randomization off repeats them only for one
allocation sequence: the same step from a checkout in another directory parted again, since other path lengths
change the heap. The clock tree step gave the same file twice; four global routes of one input gave three
different files, all with the same content.

Fix
~~~

``flow/canonical.tcl`` puts a repaired database into name order. It writes the stage's database as DEF, sorts
the components, the nets and each net's connections by name (``flow/canonical.py``), reads the libraries in the
database's order and the sorted DEF into a fresh database, copies what DEF does not carry (the supply connection
rules, the routing layer limits, locked placement status and the global router's guides), compares the new
database with the stage's object by object (every instance's master, place, orientation, status, source, halo
and pin nets; every net's type, rule, pins, special wires and guides; the block's outline, rows, blockages,
obstructions, pins and rules) and only then replaces the stage's file. The flow runs it after every step that
repairs: ``3_4_place_resized``, ``3_5_place_dp``, ``4_1_cts`` and ``5_1_grt`` (``flow/flow.mk``). Its first
version failed its comparison on a tap cell whose status was LOCKED, which DEF writes as FIXED and reads back
as FIRM; the copy now carries the status over.

Run on the differing outputs of the table, it gave one file for all five outputs of ``3_5_place_dp`` (46df2863),
the 8-thread, 1-thread, randomized, fixed-address and other-checkout runs alike, and one file for all four outputs
of ``5_1_grt`` (446b3b4f), guides included.

The first version carried over only the core's bounding box. Read from DEF, the database then derived a core
polygon from the rows that enclosed 28,154 um² of the 40,907 um² L, and ``flow/check_floorplan.py`` failed in CI
on the placed database (starting utilization 66.7% against 46%). The step now sets the stage's core polygon in the
new database and compares the die and core polygons point by point; a copy of the step without that line fails
its own comparison. Runs full-7 and rebuild-7b below were built with the first version, so their databases from
``3_4_place_resized`` on hold the derived polygon. The placer, the tree builder and the routers place by rows and
route by the die, so the design itself is not expected to change with it, but that was not shown.

Two clean checkouts
~~~~~~~~~~~~~~~~~~~

Commit 4bb3f84, which holds the fix (in its first version) and the recovery changes below, was cloned twice,
into ``/work/full7`` (run full-7, a whole ``make signoff``) and into ``/var/tmp/co3/bru-rebuild-b`` (run
rebuild-7b, ``make -f flow/flow.mk global_route``), each with an empty build folder, and both were started
together on 8 threads, so that they also ran under different load. Every database through global routing came out byte-identical:

======================  ================  ================
Database                full-7 (sha256)   rebuild-7b
======================  ================  ================
``1_synth.odb``         d735c8f4236865b7  d735c8f4236865b7
``2_floorplan.odb``     4092c23d55b7242a  4092c23d55b7242a
``3_4_place_resized``   bcd55a2efa0d5bad  bcd55a2efa0d5bad
``3_place.odb``         c9b708bf24232727  c9b708bf24232727
``4_cts.odb``           12a4b9cdecca711a  12a4b9cdecca711a
``5_1_grt.odb``         98e2505ee14b64e2  98e2505ee14b64e2
======================  ================  ================

The dumps of ``5_1_grt.odb`` by ``flow/dump_database.py`` (every instance with its id, master, place,
orientation and status, and every net with its id and pins, 69,112 instances and 65,611 nets) are identical as
well (sha256 81d51dfc25453a60). Detailed routing and the stages after it were not run twice here; the second
clean-checkout run of the release shows them.

Where the hold buffers of release 1.3 come from
-----------------------------------------------

``flow/report_hold_buffers.tcl`` lists every hold buffer of a database with the pins that it feeds, finds the
endpoint behind logic for those that feed logic, and times each protected endpoint at FF with the repairs' 9,678
buffers removed (``remove_buffers`` with the explicit list, the placement estimate); ``flow/hold_buffers.py``
makes the tables. On full-6's databases, func mode:

==============================  =======  ==========  ============  =====================================
Endpoint pin                    Buffers  Tree stage  Global route   Native slack at FF below 0 / 0 to 15
==============================  =======  ==========  ============  =====================================
Scan flip-flop SI               3,369    2,930       413           888 / 2,119
Flip-flop D                     5,423    4,639       752           2,942 / 1,939
Macro input (881 on ``wd_in``)  944      941         3             851 / 90
==============================  =======  ==========  ============  =====================================

The ECO rounds added 58 more. 4,148 buffers (43%) protect endpoints whose slack without them is between 0 and the
15 ps margin.

=========================================  =======
Launch and capture in the tree             Buffers
=========================================  =======
Same leaf                                  221
Different leaves under one clock gate      1,416
Different leaves of the ungated tree       912
Two clock gates                            2,052
One gated and one ungated register         3,291
From an input port (0 ps minimum delay)    1,781
=========================================  =======

Four causes account for most of them:

- The tree splits at the port. The tree builder puts the 24 clock gates on a tree of their own and the 4,520
  ungated registers on another, and balances the two with delay buffers at the root, so a path between a gated
  and an ungated register shares 103 ps of clock at SS and derates 506 ps of it. The 5% derate on the unshared
  part costs 35 ps of hold at SS and 22 ps at FF on such paths, against 0.3 ps within a leaf. The largest pairs
  are ``u_gate_d`` to the ungated tree (1,255), the ungated tree to ``u_update.u_gate_a`` (766),
  ``u_gate_x_data`` to ``u_gate_l`` (736) and ``u_gate_a`` to ``u_gate_m`` (474).
- Macro 4 was clocked as late as its write-data registers. The tree hook hung each macro on the clock of the
  nearest gate, which for five of the eight macros was another unit's gate behind other balancing delays; macro
  4's 138 inputs sat at -41.7 ps without buffers against its 50 ps hold, and took 790 buffers.
- Scan links crossed leaves. The chains were stitched by place at placement, and 3,107 buffers sat on 2,410
  output-to-scan-input links between flip-flops under different leaves.
- Inputs from the ports carry 0 ps of minimum delay against the mean clock arrival, and the registers behind
  them took 1,781 buffers (1,371 behind ``prd_data``). That is the port budget, not the tree.

Clock insertion by level
------------------------

``flow/report_clock_levels.tcl`` splits each register's clock arrival into its parts, on full-6's final database
with the sign-off's extraction (late rising edge, derate included):

=========  ======  ============  ============  =============  =====  ==================  =====  ===============
Branch     Sinks   Port to root  Gates' tree   Delay buffers  Gate   Under gate or root  Leaf   Total (min-max)
=========  ======  ============  ============  =============  =====  ==================  =====  ===============
Gated      7,231   35.3          131.2 (3)     48.7 (0 to 7)  25.9   139.9 (3.3)         2.2    383.1 (329-458)
Ungated    4,520   27.9          none          88.5 (2)       none   265.9 (8)           1.4    383.7 (356-414)
=========  ======  ============  ============  =============  =====  ==================  =====  ===============

At SS, in ps, with the number of buffer levels in brackets; the last column is the leaf wire. The ungated branch
starts with three cells that each drive one load (``delaybuf_25``, ``delaybuf_26``
and the register root, 114.7 ps together; the first stands 67 um from its only load), and the register root
stands 41.8 um from the centroid of its registers. These cells buy nothing but the balance with the gated
branches, which themselves carry 0 to 7 delay buffers of one load each in front of their gates. At FF the
totals are about 234 ps.

Estimate against extraction
---------------------------

``flow/report_clock_rc.tcl`` and ``flow/clock_rc.py`` compare the global route's estimate of full-6 (rebuilt from
the guides in ``5_1_grt.odb``) with the extraction of its final routing. The layers, wire lengths and vias of the
clock nets agree within a few percent, and the platform's resistance on M2 and M3 is 55% and 16% high, which moves
latency by a fraction of a ps. The capacitance is what counts: the estimate gives each wire its layer's average,
while the extraction's coupling share runs from under 20% to over 65% of a clock net's capacitance, so the
estimate is 1.65 to 0.93 times the extraction. Every register is clocked 21 ps late at FF and 39 ps late at SS
in the estimate, the ungated ones 6 ps more than the gated.

The -10.1 ps by which the 100 worst hold endpoints moved from global route to extraction is the tail of the
change, picked after it. Over the 6,502 endpoints that global routing leaves under 20 ps at FF, the population
that the margin protects, hold moved by -0.68 ps on average with a standard deviation of 2.86 ps (1% point
-10.7 ps, 84 endpoints below -10 ps). With the extracted parasitics put on the 1,033 clock nets that both stages
share, the standard deviation falls to 1.57 ps, so the clock nets are the whole cause, and within them the
coupling, which no per-layer value carries.

The global route now estimates M4 to M7 with the capacitance fitted to the extraction over 7,130 routed signal
nets (``flow/pre_global_route.tcl``). On full-6 that took 7 ps off the setup gap of the 100 worst endpoints at
SS and moved the hold population by 0.15 ps (standard deviation 2.80 ps). The hold margin is set from that
spread: 12 ps is the mean plus four standard deviations, and leaves about 40 endpoints under zero after
extraction to the ECO rounds, as many as they mended in full-4h and full-6. From the slack distribution before
repair, each ps of margin between 10 and 15 ps costs 580 to 850 BUFx2 hold buffers on full-6's tree, and 15 to
12 ps saves about 2,300.

Changes judged at the clock tree
--------------------------------

Each run below is the clock tree stage alone (``4_1_cts`` with its hook) from full-6's placed database, with the
hold margin of 15 ps, on 8 threads. Hold cells are the repair's, counted in the database.

======  ===================================================  ==============  ==========  ===================
Run     Change                                               Hold cells      Their area  Setup WNS / TNS
======  ===================================================  ==============  ==========  ===================
full-6  as released                                          8,510 BUFx2     620 um²     -23.3 / -30 ps
tree-1  chains stitched again along the tree                 5,803 BUFx2     423 um²     -23.2 / -278 ps
tree-2  one tree for gates and registers                     stopped         none        setup skew 291 ps
        (``-no_insertion_delay``)
tree-3  tree-1, and each macro on its write-data gate's      5,048 BUFx2     368 um²     -32.5 / -73 ps
        clock
tree-4  tree-3, and the hold repair with HB delay cells      2,635 HB4xp67   269 um²     -32.5 / -405 ps
======  ===================================================  ==============  ==========  ===================

Tree-1's chains change leaf 785 times over 11,875 flip-flops, and its scan shift simulation passed on every chain
(18 of 18). In tree-3 every macro joined its own data gate's clock, and no hold buffer is left at a macro input.
Tree-2 built one tree, but with no balance between gated and ungated branches (291 ps of setup skew), which the
port register rule of 43.5 ps could not meet; it was stopped before its repair. A global route of tree-1 (run
grt-1) added 1,431 hold buffers and ended at -15.3 ps of setup at SS.

Clock power, judged at the tree and global route
------------------------------------------------

Two tree settings were tried from full-7's placed database (the flow of 4bb3f84), with the clock group's power
read at TT from the placement estimate with 10% input activity (a relative figure: on full-6 the same estimate read
9.36 mW where sign-off's workload gave 8.05 mW):

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock power
     - Hold cells
     - Setup after the tree (WNS / TNS)
     - Setup after global route
   * - As run (BUFx12 only, 20 sinks a leaf)
     - 9.59 mW
     - 2,148
     - -32.5 / -108 ps
     - -18.7 / -60 ps (full-7)
   * - BUFx12, BUFx8, BUFx6f and BUFx4f
     - 9.39 mW
     - 2,269
     - -32.0 / -134 ps
     - not run
   * - 30 sinks a leaf within 30 um
     - 8.52 mW
     - 2,254
     - -15.7 / -71 ps
     - -28.5 / -1,034 ps, 2,599 hold cells in all
   * - No dummy loads (``-dont_use_dummy_load``)
     - 9.24 mW
     - 2,143
     - -22.8 / -106 ps
     - not run
   * - No dummy loads, leaf buffers sized to their loads (the flow of 9be638e)
     - 7.62 mW
     - 2,239
     - -19.0 / -86 ps
     - run full-8

The larger clusters take 11% off the clock group's power, but after global routing their setup is 10 ps worse
with seventeen times the total negative slack, so that setting is not in the flow. Without the dummy loads, the
tree builder leaves out the 248 clkload inverters (29.3 um² in full-7's final database, most of them SLVT), the
clock group's estimate falls by 3.6%, and at SS the register skew falls from 131.3 to 113.4 ps and the mean
insertion from 401.0 to 391.4 ps (``make clock_report``, placement estimate), with the same worst clock-pin
slew. Its effect on the port registers was read with the figure that ``make clock_report`` now gives (the
registers at the ends of timed paths from the data inputs and at the starts of those to the outputs, 1,891 of
them, against the mean arrival over all of clk's register clock pins, placement estimate): at SS the farthest
port register outside the reset synchronizer lies +12.7 ps from the mean, against +24.2 ps with dummy loads, and
the synchronizer's two stages +59.1 against +69.6 ps. These are the tree stage's estimates, not sign-off's figure
(full-7 read 40.6 ps there against the bound of 43.5 ps).

The leaves were then sized. The tree builder takes BUFx12 for every buffer, and a leaf drives about twelve clock
pins within a 30 um cluster: swapping the 560 leaves of full-7's tree that drive register clock pins alone (the
others also drive dummy loads) to BUFx6f in one session took the clock
group's estimate from 9.58 to 8.36 mW, with the sequential group 0.1 mW up from the slower clock edges. The tree
hook now sizes each leaf buffer (one that drives register clock pins only) to the smallest of BUFx6f, BUFx8 and
BUFx10 that keeps its sinks' slew within 45 ps at SS in the placement estimate, before the setup and hold repairs
(``flow/leaf_sizing.tcl``). From full-7's placement with no dummy loads, 774 of the 782 leaves took BUFx6f and 8
kept BUFx12; the clock group read 7.62 mW, register skew at SS 117.3 ps (113.4 without the sizing), the mean
insertion 387.4 ps, the farthest port register outside the synchronizer +14.3 ps from the mean, the worst clock
pin slew the same (one long leaf net, which keeps BUFx12), and the tree's hold repair added 2,239 cells against
2,143. Both changes are in the flow of 9be638e, whose first release run is full-8.

The tree stage's log reports fewer hold buffers than its database holds (763 against 2,148 HB4xp67 cells in
full-7; 957 against 2,239 here). The repair's progress table restarts its buffer column six times in this run
(at iterations 260, 370, 460, 680, 1,550 and 1,670 of 3,340), and the closing message (RSZ-0032) gives the last
pass's count alone. The passes' last samples, taken every ten iterations, add up to 2,216, and the database's
cells, named ``hold194`` to ``hold2438``, are 2,239.

Candidate run full-7
--------------------

Run full-7 is one ``make signoff`` from a clean checkout of 4bb3f84 in an empty build folder, on 8 threads (2 h 55
min, 30.0 GB peak, during other runs). Its sign-off ended ``SIGNOFF FAIL bru (not signed off): 28 passed; failed:
rebuilt, record; not applicable: frozen, antenna, levels, faults``: every timing, layout, function and deck check
passed in func and shift at SS, TT and FF, and only the two checks that compare a run with the committed release
failed, since the committed views and ``runs/signoff.csv`` are release 1.3's. Of its own checks, the scan shift on
the final database (18 of 18), the four-state check and the figures passed; ``flow/check_floorplan.py`` failed on
its utilization (the core polygon of the first canonical step, above) and ``make model-timing`` at 4bb3f84 failed on
six groups under the limits that it then held. The model-timing check now in the project (limits from their causes)
passes 110 of 111 groups on full-7's views and fails one: the reset input setup at FF lies 9.1 ps from the
latency that its cause predicts, against a tolerance of 8 ps.

Figures at sign-off (``build/signoff/bru/report.json`` of full-7) against release 1.3:

=========================================  ==================  ==================  ====================
Target                                     Release 1.3         Full-7 (4bb3f84)    Bound
=========================================  ==================  ==================  ====================
Hold buffers (tree, global route, ECO)     9,736               2,715               at most 4,868
                                           (9,678 + 58)        (2,148 + 555 + 12)
Placed cells                               70,952              64,124              at most 66,100
Standard-cell area                         9,724.5 um²         9,306.1 um²         at most 9,300 um²
Standard-cell power at TT (total less      32.5 mW             32.1 mW             at most 30.9 mW
macros, sustained workload)
Clock network power                        8.05 mW             8.07 mW             below 8.0 mW
Setup at SS (func, shift)                  +1.8, +612 ps       +12.5, +614.9 ps    at least +10 ps
Hold at FF (func and shift)                +0.67 ps            +0.9 ps             at least +1 ps
Hold at SS, TT                             +8.8, +9.2 ps       +18.0, +11.1 ps     none
Setup at TT, FF                            +104.3, +146.4 ps   +89.4, +118.7 ps    none
Clock-pin slew at TT                       53.2 ps             53.2 ps             at most 60 ps
Port register arrival from the mean        38.8 ps             40.6 ps             at most 43.5 ps
SLVT share                                 5.54%               6.28% (4,024)       at most 32%
step_cycles                                1,182               1,182               at most 1,300
Power in all (macros 66.3 mW)              98.8 mW             98.4 mW             none
Static IR drop                             1.98%               1.89%               within 3%
Wire, vias                                 658 mm, 711,575     676 mm, 692,482     none
=========================================  ==================  ==================  ====================

The power split of full-7 is 13.37 mW sequential, 10.68 mW combinational and 8.07 mW in the clock network, with
1.13 mW of leakage (release 1.3: 13.24, 11.25, 8.05 and 1.13). With the hold buffers at 28% of release 1.3's, the
combinational group fell by 0.57 mW, and the ECO's swaps for 10 ps of setup added 0.001 mW of leakage, but the
sequential and clock groups, which the registers and the tree set, did not move.

Four recovery targets are missed, all narrowly: the area by 6.1 um², hold at FF by 0.1 ps, the standard-cell
power by 1.2 mW and the clock network by 0.07 mW. Hold at FF ended at +0.91 ps in the hold margin stage's own
session, with 6 endpoints under 2 ps whose drivers had no slower threshold with setup to spare, and the ECO rounds
add hold buffers only at endpoints under zero. For the clock network, the larger leaf clusters above cut the
estimate by 11% but cost 10 ps of setup at global route; leaving out the tree builder's dummy loads cut it by 3.6%
at the tree stage, with less skew (above), and the 27 balancing delay buffers are not yet tried.

Hold buffers of full-7 at global route, by the method of release 1.3's table (func, FF):

=========================================  ==========  ============  ==========  ============
Endpoint or tree position                  Full-6      Full-6        Full-7      Full-7
                                           tree        global route  tree        global route
=========================================  ==========  ============  ==========  ============
Scan flip-flop SI                          2,930       413           38          22
Flip-flop D                                4,639       752           2,099       532
Macro input                                941         3             11          1
Same leaf or same gate                     2,231       290           32          29
Two clock gates                            1,557       486           680         353
One gated and one ungated register         2,903       376           769         112
From an input port                         1,756       16            656         60
=========================================  ==========  ============  ==========  ============

Without its buffers, the worst hold endpoint of full-7's global route reads -28.2 ps at FF (full-6: -87.4 ps).
Every macro is now clocked 52 to 80 ps ahead of its write-data registers (full-6: from 189 ps ahead to 9 ps
behind), 15,308 of the 22,460 register-to-register hold paths lie within one leaf (full-6: 10,725), and the mean
derate pessimism on hold paths fell from 14.6 to 9.7 ps. The tree itself has the same structure and levels as
release 1.3's (gated 418.4 ps, ungated 434.9 ps of insertion at SS in the global route's estimate, against 419.6
and 436.2 for full-6 with the same estimate), so the split at the port, the largest cause of the buffers that are
left, is still there.

Against extraction, hold at FF of the 6,990 endpoints under 20 ps at global route moved -0.67 ps on average with
a standard deviation of 1.86 ps (full-6: -0.68, 2.86), its 1% point at -8.07 ps and 36 endpoints below -10 ps
(full-6: 84). The clock pins' arrival error is as large as before (-20.7 ps at FF, standard deviation 5.5), so the
smaller spread is likely the larger share of paths within one leaf, which was not checked path by path. The
database that the global route writes after the canonical step holds no pin access points, which DEF does not
carry: detailed routing computes its own, but ``make correlation`` and ``flow/report_clock_rc.tcl`` stop on it
(GRT-0263) until ``pin_access`` is run again on a copy (23 minutes on one thread).

Hold floor of the ECO rounds
----------------------------

The ECO rounds now take every hold endpoint under 2 ps rather than under zero, for threshold swaps and then
delay buffers (``flow/eco.tcl``). The ECO, its second round and the hold margin stage were run again with that
change on a copy of full-7's build, from full-7's own routed database (run eco-7t, 8 threads): the first round
found 10 endpoints under 2 ps in its session and added 21 hold buffers (full-7: 2 endpoints under zero, 12
buffers), and in the second round's session, on the extraction of the first round's routed result, hold at FF read
+2.44 ps and setup at SS +11.97 ps, with no endpoint under 2 ps left for the hold margin stage (full-7: +0.91 and
+12.08 ps, 6 endpoints under 2 ps). Sign-off was not run on it; in full-7 the hold margin stage's session read
hold within 0.01 ps of sign-off.

Release run full-8
------------------

Run full-8 is one ``make signoff`` from a clean checkout of 9be638e (the flow of full-7 with the core polygon
carried over, the ECO's 2 ps hold floor, the tree without dummy loads and the sized leaves) in an empty build
folder, on 8 threads: 3 h 33 min, 29.4 GB peak, with other runs beside it for part of the time. Its own
sign-off ended ``SIGNOFF FAIL bru (not signed off): 28 passed; failed: rebuilt, record``, every other check
passing, since the committed views and record were release 1.3's. With its views in ``views/``,
``signoff run signoff/bru.toml --record`` on the same build ended ``SIGNOFF PASS bru: 29 passed``
(``runs/release-1.4.rst``). Its own checks passed but one: ``make model-timing`` passed 105 of 111 groups
(below).

Figures at sign-off (``build/signoff/bru/report.json`` and the power check's ``instances.tsv`` of each run):

=========================================  ==================  ==================  ==================  ================
Target                                     Release 1.3         Full-7 (4bb3f84)    Full-8 (9be638e)    Bound
                                           (full-6)                                release 1.4
=========================================  ==================  ==================  ==================  ================
Hold buffers (tree, global route, ECO)     9,736               2,715               2,699               at most 4,868
                                           (9,678 + 58)        (2,148 + 555 + 12)  (2,239 + 425 + 35)
Placed cells                               70,952              64,124              63,898              at most 66,100
Standard-cell area                         9,724.5 um²         9,306.1 um²         9,218.3 um²         at most 9,300
Standard-cell power at TT (total less      32.5 mW             32.1 mW             30.5 mW             at most 30.9
macros, sustained workload)
Clock network power                        8.05 mW             8.07 mW             6.48 mW             below 8.0
Setup at SS (func, shift)                  +1.8, +612 ps       +12.5, +614.9 ps    +12.4, +610.7 ps    at least +10
Hold at FF (func and shift)                +0.67 ps            +0.9 ps             +2.18 ps            at least +1
Hold at SS, TT                             +8.8, +9.2 ps       +18.0, +11.1 ps     +14.0, +11.4 ps     none
Setup at TT, FF                            +104.3, +146.4 ps   +89.4, +118.7 ps    +65.9, +92.6 ps     none
Clock-pin slew at TT                       53.2 ps             53.2 ps             53.9 ps             at most 60
Port register arrival from the mean, SS    38.8 ps             40.6 ps             22.7 ps             at most 43.5
(TT, FF in full-8: 15.7, 13.0 ps)
Clock skew (sign-off's clock_skew_ns)      121.9 ps            129.1 ps            121.7 ps            none
SLVT share                                 5.54%               6.28% (4,024)       7.28% (4,651)       at most 32%
step_cycles                                1,182               1,182               1,182               at most 1,300
Power in all (macros 66.3 mW)              98.8 mW             98.4 mW             96.8 mW             none
Static IR drop                             1.98%               1.89%               1.75%               within 3%
Wire, vias                                 658 mm, 711,575     676 mm, 692,482     676 mm, 690,524     none
=========================================  ==================  ==================  ==================  ================

Every recovery target is met in full-8. The power split is 13.42 mW sequential, 10.57 mW combinational and
6.48 mW in the clock network, with 1.14 mW of leakage in all (full-7: 13.37, 10.68, 8.07, 1.13): the sized
leaves took 1.24 mW off the tree's buffers (7.69 to 6.45 mW in the instance sums) and the flip-flops' internal
power did not move. Hold buffers by stage: 2,239 at the tree (full-7 2,148), 425 at global route (555) and 35 in
the ECO rounds (22 and 13; full-7 12).

What the ECO rounds did
~~~~~~~~~~~~~~~~~~~~~~~

Full-8's detailed route ended further from its global route than full-7's: the first ECO round's session read
setup -12.9 ps at SS and hold -13.3 ps at FF on the routed database (full-7: -2.1 and -0.4), where the global
route had read -8.6 and +12.0 ps (full-7: -18.7 and +9.7). The first round mended that in its session (setup
73 swaps to SL, hold 12 swaps and 22 buffers, one clock branch for the reset synchronizer's leaf and seven
buffers at clock pins over the slew bound), but its routed result read setup -18.6 ps and hold -11.2 ps in the
second round's session. Comparing the clock arrival at every register clock pin of the two extractions
(SS), 576 pins moved by more than 5 ps, all behind the clock edits of the first round: the slew buffer at
``u_update.gen_word[1].select_half_q`` clocked it 45.2 ps later, which took 35 ps off its paths to the write-data
registers of macros 1 and 5 (+22.3 to -13.7 ps); the one at the clock gate ``u_store.gen_macro[0].u_read_gate``
moved its 150 read registers; the one at ``u_crossbar.x_base[263]`` clocked it 38.1 ps later and left the
leaf's other pins up to 24 ps earlier, which took 20 ps of hold off the crossbar to align paths. The first
round's session had timed those edits with estimated wires. The second round mended them in its session (411
swaps to SL, 12 delay buffers for useful skew, 13 hold buffers; setup -1.3 ps, hold +2.2 ps after its edits),
and the hold margin stage's session on the routed result read +2.18 ps of hold and +0.85 ps of setup. Sign-off
read +12.4 ps of setup at SS and +2.18 ps of hold at FF; why the hold margin stage's session and sign-off
differ by 11.6 ps in setup was not traced. So the margin at SS comes from the second round's swaps, and 411 of full-8's 4,651
SLVT cells were taken there. The first round's clock edits are timed with estimated parasitics, which is a
weakness of the flow: the same edits in full-7 cost nothing visible, and in full-8 they cost 35 ps on one path
group. Mending the clock-pin slew at the tree stage, where the hold and setup repairs still follow, would take
those edits out of the ECO; that has not been tried.

The timing-view check
~~~~~~~~~~~~~~~~~~~~~

``make model-timing`` on full-8's views passed 105 of 111 group comparisons and failed six: the reset input
setup at SS, TT and FF, 9.2, 12.7 and 13.7 ps off the latency that its cause predicts (tolerance 8 ps; full-7:
9.1 ps at FF only), the ``dig_`` input hold at SS 8.0 ps off, and the ``dig_`` and ``ul_`` output setup at TT 8.4 and 8.1 ps
off. The reset synchronizer's leaf is the one that the ECO gives a clock branch of its own, 58.7 ps earlier
than the tree had it, and the prediction counts the first stage's latency from the clock port's net; that the
branch is the cause of the larger reset differences is likely but not shown. The check stays as it is and these
six stay listed as misses (README).

A second build beside it
~~~~~~~~~~~~~~~~~~~~~~~~

Commit 9be638e was cloned again into ``/var/tmp/co4/bru-rebuild-8b`` (run rebuild-8b) and built with ``make
signoff`` from an empty build folder, started 1 h 49 min after full-8. Its synthesis, floorplan, placement,
clock tree and global route databases are byte-identical to full-8's (the checksums in
``runs/release-1.4.rst``). Its detailed route was stopped twice to keep memory for full-8 (once when full-8's
second ECO round routed at the same time, once by a watch on free memory during full-8's ``--record`` run), and
was then run again on its own (``make -f flow/flow.mk route``, 54 minutes): its ``5_2_route.odb`` is
byte-identical to full-8's (sha256 69bad3867861f834), and so is the route stage's content stamp. So two clean
checkouts of 9be638e in different directories repeat every stage through detailed routing. The first ECO
round's session was then run on rebuild-8b's routed database too: its lists of threshold swaps and of buffers
(``5_4_eco_swaps.tcl``, ``5_4_eco_buffers.tcl``) are byte-identical to full-8's, and its extraction
(``5_4_eco.spef``) differs from full-8's in the ``*DATE`` line of the header alone. The routing of those edits
and the later stages were not run twice in this session. Since every SPEF that the flow writes carries its write
date, the checksum of ``6_final.spef`` in two release runs will differ even where the content repeats, and so may
the GDS if its writer stamps the time; the release record's file table does not yet compare them without those
stamps.

What is left open for release 1.4
---------------------------------

- The second clean-checkout ``make signoff`` of the release commit, whose verdict must be SIGNOFF PASS with
  ``rebuilt`` passing, and ``signoff run --release``. The ECO stages have not yet been shown to repeat.
- The six model-timing misses of full-8 above.
- The ECO's clock edits timed with estimated wires (above).
- The split of the tree at the port between the gates' tree and the ungated registers' tree, which most of the
  remaining hold buffers cross.
- The pin access points that the canonical step drops from the global route's database. Running ``pin_access``
  on a copy of full-8's global route database (338 s on 4 threads) did not cure the restore there: it then
  stopped on another pin (GRT-0263 on a flip-flop output).
