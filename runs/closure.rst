Closure
=======

Run full-2 (commit 2a1c27e) ended SIGNOFF OPEN with six classes of misses. Each was taken to its cause and fixed
in the stage where it arises, in run full-4 (``make signoff`` from a clean checkout on 8 threads with the fixed
seed). Figures before are full-2's sign-off; figures after are full-4's, from the run named in each row.

.. list-table::
   :header-rows: 1
   :widths: 12 16 26 26 16 10

   * - Class
     - Before (full-2)
     - Cause
     - Fix and stage
     - After (full-4)
     - Commit
   * - Setup at SS
     - −25.0 ps, 34 endpoints, TNS −153 ps (update write-back)
     - A select register of each macro pair drove 41 word selects through one BUFx12f leaf, and the margin of the repairs (5 ps) did not carry the 25 to 30 ps that setup lost from global route to extraction. Run full-4 also showed that the resize and placement hooks repaired with the platform's excluded HB delay cells, because ORFS applies DONT_USE_CELLS only after those hooks.
     - Placement: repair trees bounded to fanout 20 and the excluded cells applied in both hooks (``flow/pre_resize.tcl``, ``flow/post_place.tcl``). Clock tree and global route: setup margin 30 ps (``flow/config.mk``). ECO: threshold swaps on the extracted database (72 cells to SL).
     - +12.2 ps at SS (sign-off, func). Flow: −6.98 ps at global route, −31.3 ps after detailed routing, 0 after the ECO's swaps
     - 287dbec, e3b3556, b3fa2b3
   * - Hold at FF
     - −4.06 ps, 8 endpoints
     - Detailed routing moved hold on a few endpoints by up to 40 ps against the global route's estimate (full-4: +14.7 ps at global route, −26.2 ps after extraction on ``u_update.x_product[81]`` SI), which threshold swaps alone cannot recover.
     - Clock tree and global route: hold margin 15 ps. ECO: slower threshold on 2 drivers and 6 BUFx2 delay buffers, placed with every other cell locked and routed in an incremental global and detailed route (``flow/eco.tcl``, ``flow/eco_apply.tcl``).
     - met at FF and SS in func and shift (sign-off); +1.84 ps in the flow's final report
     - 287dbec, b3fa2b3, 358f89f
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
     - Clock tree: every gate swapped to ICGx4 in LVT before the tree (``flow/pre_cts.tcl``), leaf clusters held to 30 um. A second attempt, ``-balance_levels`` on the tree builder (run full-4b, tree stage only), built the same tree. A third, in the ECO (run full-4d, a copy of full-4's build), moved the 9 leaf buffers whose register sinks saw more than 55 ps at SS to the middle of their sinks; its detailed route stopped with DRT-1231 (below).
     - 75.3 ps on 17 pins, worst ``u_store.gen_macro[7].read_q[87]``: one BUFx12 leaf of macro 7's read clock drives 7 registers spread over 60 um, past the 30 um bound; open
     - 287dbec
   * - Port register clock arrival
     - 54.3 ps from the mean on 2 of 1,920 port registers (limit 43.5)
     - The read registers behind one slow leaf (full-2); in full-4 the registers of the ungated branch, which the tree's latency balancing delays with two root delay buffers.
     - The same clock tree changes as above; in full-4d the ECO also gave the leaf buffers of the six latest port registers the SL threshold, and stopped with the moves (below).
     - 46.0 ps on 6 registers, worst ``u_registers.error_q[0]`` (last flip-flop of scan chain 5, on the ungated branch); open
     - 287dbec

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

``make clock_report`` (``flow/report_clocks.tcl``), late rising arrival of clk in ps at SS / FF:

============================  =============================  =============================  =============================
Figure                        tree                           global route                   final
============================  =============================  =============================  =============================
Registers, min to max (mean)  341–471 (402) / 209–302 (244)  349–478 (419) / 214–308 (255)  320–453 (381) / 192–294 (233)
Register skew                 130 / 93                       130 / 94                       133 / 102
Macro clock pins, min to max  234–425 / 143–258              241–435 / 146–263              215–397 / 129–240
Local skew of hold pairs      −39…157 / −48…40               −29…168 / −11…46               −37…159 / −46…65
Hold buffers, in all          8,510                          9,831                          9,831
============================  =============================  =============================  =============================

The macros are clocked early on purpose: each hangs on the net that clocks its nearest gate, so that its inputs
see more hold (the macro's view asks for 50 ps) and its read registers more setup; the +159 ps of local skew on
hold pairs is the macro to read register pair. Register skew fell from 240 ps (full-2, macros included) to 133 ps.
The hold buffers did not halve: 8,510 after the tree against 6,161 in full-2. The same tree with the hold margin at
10 ps in place of 15 (run full-4c, tree stage only) needs 5,585, so about 2,900 of them buy the last 5 ps of
margin on scan and data paths whose native hold slack lies between 10 and 15 ps.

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
routing again is the known way past it; that and the sign-off of the result were left for lack of time, so the
moves are not in the flow and full-4 stands.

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
