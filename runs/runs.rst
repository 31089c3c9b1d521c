Runs
====

Every run below was made on the full-size RTL at 16 lanes, at the slow corner (SS, 0.63 V, 100 C) with scan
flip-flops, clock gates, 5% derates on cells and nets, 10% on the macro and 26 ps of setup uncertainty, with ideal
clocks before the tree. The flow runs on 8 threads with a fixed seed. Slacks are func mode unless marked; the
full-2 rows after detailed routing use extracted parasitics (the last one sign-off's own).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
   * - place-1, no setup repair at placement
     - before 81002a0
     - detailed placement
     - −163
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - :doc:`place`
   * - place-2, repair before legalization
     - before 81002a0
     - detailed placement
     - −43.6
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - :doc:`place`
   * - place-3, repair before and after legalization
     - 81002a0
     - detailed placement
     - −24.3
     - −251.6
     - +22.6 (slow), −16.3 (fast, ideal clocks)
     - not run
     - not run
     - 9,917 with taps and 11,886 scan tie cells
     - :doc:`place`
   * - place-3, global route trial
     - 81002a0
     - global route
     - −177.7
     - −56,002
     - not read
     - 0 on every layer
     - not run
     - as place-3
     - :doc:`place`
   * - place-4, timing fixes in the RTL, chains stitched, constraints read again after stitching
     - 887bc6a
     - detailed placement
     - −0.2
     - −0.2
     - −0.33 (slow)
     - not run
     - not run
     - 8,627.8 without taps (58,176 cells)
     - :doc:`place`
   * - route-1, clock tree
     - 887bc6a RTL, b660dab hooks
     - clock tree
     - −54.1
     - −86.8
     - +10.8 (slow), −4.8 (fast)
     - not run
     - not run
     - 69,724 cells
     - :doc:`cts_grt`
   * - route-1, global route with repair
     - as above
     - global route (database lost to a hook fault)
     - −101.3
     - −266.6
     - +5.9
     - 0 on every layer
     - not run
     - about 74,950 cells
     - :doc:`cts_grt`
   * - full-1, clock nets on M4 to M7, global route with repair
     - ef6c958
     - global route (detailed route stopped for want of memory)
     - −35.1
     - −171.9
     - +9.27
     - 0 on every layer
     - not run
     - 72,241 cells
     - :doc:`full`
   * - full-2, scan chains ordered by clock gate, global route with repair
     - 2c7bfc6
     - global route
     - −25.3
     - −134.4
     - +9.65
     - 0 on every layer
     - not run
     - 67,450 cells
     - :doc:`full`
   * - full-2, detailed route, extracted, before the ECO
     - 2c7bfc6
     - final database
     - −54.85
     - −1,046
     - −6.25
     - 0 router violations
     - M6.W.2 and V7.M7.EN.1 (237 markers)
     - 67,450 cells
     - :doc:`full`
   * - full-2, after the threshold-swap ECO, signed off in both modes
     - 2a1c27e (stages through routing as 2c7bfc6)
     - sign-off (SIGNOFF OPEN)
     - −25.0
     - −153
     - −4.06 (FF)
     - 0 router violations
     - 0 beyond a stock block's classes
     - 67,450 cells, 9,494.4 um² (4.28% SLVT)
     - :doc:`full`, :doc:`signoff`
   * - full-3, update select once a lane (reverted)
     - b3629d5
     - global route
     - −38.0
     - −9,673
     - +9.31
     - 0 on every layer
     - not run
     - 68,343 cells
     - :doc:`full`
   * - full-4, first tree (repair hooks without the excluded cells; stopped)
     - d03c96a
     - clock tree
     - −397.5
     - −71,043
     - +13.84
     - not run
     - not run
     - 8,540 hold buffers at the tree
     - :doc:`closure`
   * - full-4, placement
     - e3b3556
     - detailed placement
     - −2.51
     - −27.5
     - not kept
     - not run
     - not run
     - not kept
     - :doc:`closure`
   * - full-4, clock tree with repair
     - e3b3556
     - clock tree
     - −23.33
     - −30.1
     - +14.06
     - not run
     - not run
     - 8,510 hold buffers
     - :doc:`closure`
   * - full-4b, tree builder with ``-balance_levels`` (tree stage only)
     - e3b3556 with ``CTS_ARGS``
     - clock tree
     - −23.33
     - −30.1
     - not kept
     - not run
     - not run
     - the same tree as full-4, 8,510 hold buffers
     - :doc:`closure`
   * - full-4c, hold margin 10 ps (tree stage only)
     - e3b3556 with ``HOLD_SLACK_MARGIN = 10``
     - clock tree
     - −23.33
     - −30.2
     - not kept
     - not run
     - not run
     - 5,585 hold buffers
     - :doc:`closure`
   * - full-4, global route with repair
     - e3b3556
     - global route
     - −6.98
     - −12.5
     - +14.66
     - 0 on every layer
     - not run
     - 71,114 cells (5.4% SLVT)
     - :doc:`closure`
   * - full-4, detailed route, extracted, before the ECO
     - e3b3556
     - routed database
     - −31.28
     - −126.8
     - −26.23
     - 0 router violations
     - not run
     - 71,114 cells
     - :doc:`closure`
   * - full-4d, ECO with 9 clock leaf buffers moved and 3 swapped to SL (copy of full-4's build)
     - 9e8cb17 with clock moves added to the ECO scripts (not kept)
     - ECO's detailed route, stopped on DRT-1231
     - not timed
     - not timed
     - not timed
     - 202 router violations when it stopped
     - not run
     - not kept
     - :doc:`closure`
   * - full-4, after the ECO (75 swaps, 8 buffers routed), signed off in both modes
     - 9e8cb17 (stages through routing as e3b3556, ECO from 358f89f)
     - sign-off (SIGNOFF OPEN)
     - +12.2
     - 0
     - met (FF)
     - 0 router violations
     - 0 beyond a stock block's classes
     - 71,122 cells, 9,740.3 um² (5.51% SLVT)
     - :doc:`closure`, :doc:`signoff`, :doc:`release-1.0`
   * - full-5, clock buffers moved to their loads after the tree (from full-4's placement)
     - 1711b47 with ``flow/post_cts.tcl`` moving 42 clock buffers and keeping the repairs off the tree (not kept)
     - clock tree
     - −18.64
     - −45.1
     - +14.74
     - not run
     - not run
     - 8,886 hold buffers
     - :doc:`closure`
   * - full-5, global route with repair
     - as above
     - global route
     - −23.36
     - −108.1
     - +14.46
     - 0 on every layer
     - not run
     - 1,206 more hold buffers; 39 clock pins over 50 ps at SS in the estimate (99 in full-4)
     - :doc:`closure`
   * - full-5, detailed route, extracted in the ECO's session (stopped there)
     - as above
     - routed database
     - −21.27
     - −64.7
     - −23.45
     - 0 router violations
     - not run
     - 6 clock pins over 58 ps at SS (23 in full-4)
     - :doc:`closure`
   * - full-4e, first ECO round (clock buffers at 23 slow clock pins, SL on 3 port-register leaves, 78 swaps, 6 hold and 2 slew buffers), on a copy of full-4's build
     - 84c8830 (stages through routing as full-4)
     - sign-off by ``make signoff`` (SIGNOFF FAIL)
     - −34.3
     - −551 (44 endpoints)
     - −9.29 (FF, 13 endpoints)
     - 0 router violations
     - 0 beyond a stock block's classes
     - clock pins: 0 over 60 ps at TT; port registers 56.6 ps from the mean at SS
     - :doc:`closure`
   * - full-4e, second ECO round (101 swaps, 2 useful-skew and 19 hold buffers), signed off in both modes
     - fb98777 (first round at 84c8830)
     - sign-off (SIGNOFF OPEN)
     - +0.9
     - 0
     - +0.17 (FF)
     - 0 router violations
     - 0 beyond a stock block's classes
     - 71,151 cells, 9,743.7 um² (5.65% SLVT)
     - :doc:`closure`, :doc:`signoff`, :doc:`release-1.1`
   * - full-4f, first ECO round with a BUFx12 repeater midway on the long clock net above the late port registers' leaves, on a copy of full-4's build
     - f890417 (stages through routing as full-4)
     - second ECO round's session (stopped there)
     - −7.78
     - −21.2
     - −9.28 (the session's corners)
     - 0 router violations (first round)
     - not run
     - port registers 72 ps after the mean in the session (full-4e 54)
     - :doc:`closure`
   * - full-4g, ECO rounds with a branch of their own for the late port registers' leaves (first round 75 swaps, 1 branch, 8 clock, 40 hold and 2 slew buffers; second 16 swaps, 28 hold buffers)
     - 664a070 (stages through routing as full-4)
     - sign-off by ``make signoff`` (SIGNOFF FAIL)
     - +7.2
     - 0
     - −0.313 (FF, 1 endpoint)
     - 0 router violations
     - 0 beyond a stock block's classes
     - port registers within 40.2 ps of the mean at SS, 0 over
     - :doc:`closure`
   * - full-4h, full-4g with the hold margin stage ``eco3`` (7 threshold swaps, no routing), signed off in both modes
     - 8f9ef11 (ECO rounds at 664a070)
     - sign-off (SIGNOFF PASS)
     - +7.2
     - 0
     - +0.13 (FF)
     - 0 router violations
     - 0 beyond a stock block's classes
     - 71,193 cells, 9,746.9 um² (5.51% SLVT)
     - :doc:`closure`, :doc:`signoff`, :doc:`release-1.2`
   * - full-6, ``make signoff`` from a clean checkout in an empty build folder (ECO rounds: 15 swaps, 1 branch, 6 clock, 45 hold and 1 slew buffer; 18 swaps, 13 hold buffers; ``eco3`` 4 swaps), signed off in both modes once its views were committed
     - f9cb431
     - sign-off by ``make signoff`` (SIGNOFF FAIL on the committed views alone), then ``signoff run --record`` (SIGNOFF PASS)
     - +1.8
     - 0
     - +0.67 (FF)
     - 0 router violations
     - 0 beyond a stock block's classes
     - 70,952 cells, 9,724.5 um² (5.54% SLVT)
     - :doc:`closure`, :doc:`signoff`, :doc:`release-1.3`
   * - tree-1 to tree-4, the clock tree stage alone from full-6's placement (chains stitched again along the tree, macros on their write-data gate's clock, hold repair with HB delay cells)
     - 31535ad, 4bb3f84 (before commit)
     - clock tree
     - −32.5 (tree-4)
     - −405 (tree-4)
     - +13.7 (estimate)
     - not run
     - not run
     - 2,635 hold cells in tree-4 (8,510 in full-6)
     - :doc:`recovery`
   * - full-7, ``make signoff`` from a clean checkout in an empty build folder (ECO rounds: 19 swaps, 1 branch, 7 clock, 12 hold and 1 slew buffer; 7 swaps; ``eco3`` none), candidate for release 1.4; rebuild-7b, a second clean checkout built to global route, gave the same files
     - 4bb3f84
     - sign-off by ``make signoff`` (SIGNOFF FAIL on ``rebuilt`` and ``record`` alone, against release 1.3's views and record)
     - +12.5
     - 0
     - +0.9 (FF)
     - 0 router violations
     - 0 beyond a stock block's classes
     - 64,124 cells, 9,306.1 um² (6.28% SLVT), 2,715 hold buffers
     - :doc:`recovery`
   * - tree-5 and tree-6, the clock tree stage alone from full-7's placement (no dummy loads; no dummy loads and leaf buffers sized to their loads)
     - 9be638e (before commit)
     - clock tree
     - −19.0 (tree-6)
     - −86 (tree-6)
     - +10.6 (estimate)
     - not run
     - not run
     - 2,239 hold cells in tree-6, clock group 7.62 mW (9.59 mW as full-7)
     - :doc:`recovery`
   * - full-8, ``make signoff`` from a clean checkout in an empty build folder (ECO rounds: 88 swaps, 1 branch, 7 clock, 22 hold and 1 slew buffer; 414 swaps, 12 delay and 13 hold buffers; ``eco3`` none), release 1.4's first run, signed off once its views were committed; rebuild-8b, a second clean checkout, gave the same files through detailed route
     - 9be638e
     - sign-off by ``make signoff`` (SIGNOFF FAIL on ``rebuilt`` and ``record`` alone, against release 1.3's views and record), then ``signoff run --record`` (SIGNOFF PASS)
     - +12.4
     - 0
     - +2.18 (FF)
     - 0 router violations
     - 0 beyond a stock block's classes
     - 63,898 cells, 9,218.3 um² (7.28% SLVT), 2,699 hold buffers
     - :doc:`recovery`, :doc:`release-1.4`
   * - full-9, ``make signoff`` from a clean checkout of the release flow in an empty build folder, with sign-off's power and static drop at SS; the netlist, views and figures equal full-8's
     - 02cd31e
     - sign-off by ``make signoff`` (SIGNOFF FAIL on ``record`` alone: power at SS against the recorded TT figure; ``rebuilt`` passes), then ``signoff run --record``
     - +12.4
     - 0
     - +2.18 (FF)
     - 0 router violations
     - 0 beyond a stock block's classes
     - 63,898 cells, 9,218.3 um²; IR drop at SS VDD 1.81%, VSS 1.82%
     - :doc:`power_ss`
   * - full-10, ``make signoff`` from a clean checkout of the same flow in an empty build folder; files equal full-9's in content
     - 44843cc
     - sign-off by ``make signoff`` alone: SIGNOFF PASS, 30 passed with ``rebuilt`` and ``record``; own check model-timing 105 of 111
     - +12.4
     - 0
     - +2.18 (FF)
     - 0 router violations
     - 0 beyond a stock block's classes
     - 63,898 cells, 9,218.3 um²; 91.7 mW at SS
     - :doc:`repeat`
   * - full-12, ``make signoff`` from a clean checkout in an empty build folder on a new machine, with views written by the drivers' transitions and calibrated tables; databases equal full-8's byte for byte through detailed routing
     - 3ab2434
     - sign-off by ``make signoff`` (SIGNOFF FAIL on ``rebuilt`` alone: new views), then ``signoff run --record`` and ``--release`` with its views committed; own check model-timing 110 of 111
     - +12.4
     - 0
     - +2.18 (FF)
     - 0 router violations
     - 0 beyond a stock block's classes
     - 63,898 cells, 9,218.3 um²; 91.7 mW at SS
     - :doc:`release-1.5`, :doc:`model_timing`

The first synthesis and the outline are recorded in :doc:`synthesis`.
