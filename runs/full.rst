First full pass
===============

Three runs of ``make signoff``, each from a clean checkout, on 8 threads with the fixed seed. Figures are at the
slow corner in func mode unless marked, from the flow's own reports (``build/flow/logs``); the sign-off figures are
in the last section.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What changed
     - Reached
   * - full-1
     - ef6c958
     - clock nets routed on M4 to M7
     - detailed routing, stopped by the kernel for want of memory (below)
   * - full-2
     - 2c7bfc6, then 2a1c27e from the ECO on
     - scan flip-flops of one clock gate chained together
     - sign-off: synthesis to detailed routing at 2c7bfc6; after the finish stage stopped (ODB-1111, fixed in
       a5408e4) and the first ECO trials, its build was brought to 2a1c27e, whose RTL and stage inputs through
       routing are those of 2c7bfc6, so that make found those stages up to date by their content stamps and ran
       the ECO, finish, views, the project's checks and signoff
   * - full-3
     - b3629d5
     - update word select registered once a lane (RTL); ECO stage; Liberty views
     - global route, then stopped: worse than full-2 (below), and the RTL change was reverted

Clock wires on M4 to M7
-----------------------

On the first clock tree (route-1, :doc:`cts_grt`) the global route put clock nets on M2 and M3, whose resistance is
46 and 36 ohm/um, while the tree had been built against an M5 estimate (19 ohm/um). One gated trunk of stage L, a
BUFx12 driving 11 leaf buffers over about 100 um, reached a slew of 300 ps at its far leaf, and clocked stage L 140
ps after stage R: that alone set stage R at −90.4 ps. ``flow/pre_global_route.tcl`` now gives clock nets M4 to M7.
Global route of the same clock-tree database with that change alone, no repair: stage R −42.9 ps in place of −90.4,
WNS −50.5 ps in place of −90.4. In full-1 the global route had zero overflow on every layer, and stage R ended at
+4.9 ps after repair.

Scan order by clock gate
------------------------

After the first tree, the links of each scan chain were read against the clock arrival of both ends (a script run
by hand on route-1's tree, not committed). Of 4,110 links between flip-flops behind different clock gates, 3,209 had
hold buffers; of 7,625 links within one gate, 369 had. Hold at a scan input is met by the clock-to-output delay of
the flip-flop before it, which is less than the on-chip variation on two subtrees that part near the root. The order
(``flow/scan_chains.py``) now runs each half strip in 30 um segments and chains the flip-flops of one gate after
another there. On the same placement that cuts the links between gates from 4,103 to 504, and lengthens the scan
nets from 86.9 to 95.3 mm (HPWL).

.. list-table::
   :header-rows: 1

   * - Figure
     - full-1 (serpentine)
     - full-2 (by gate)
   * - Links between clock gates
     - 4,110
     - 499
   * - Hold buffers after the tree
     - 10,193 (7,527 endpoints)
     - 6,161 (4,778 endpoints)
   * - Hold repair at the tree
     - 152 s
     - 102 s
   * - Global-route wire length
     - 766.9 mm
     - 776.6 mm
   * - Overflow
     - 0 on every layer
     - 0 on every layer
   * - Setup after repair at global route, before hold repair
     - −18.6 ps (4 endpoints)
     - −18.7 ps (3 endpoints)
   * - Hold buffers added at global route
     - 2,367 (2,241 endpoints, 1,121 s)
     - 1,508 (1,356 endpoints, 764 s)
   * - After global route: WNS, TNS, hold
     - −35.1 ps, −171.9 ps, +9.27 ps
     - −25.3 ps, −134.4 ps, +9.65 ps
   * - Standard cells after global route
     - 72,241, 3.6% SLVT
     - 67,450, 3.7% SLVT

Worst setup slack by stage after global route and repair, full-2, in ps: update write-back −25.3, crossbar +9.9,
alignment +23.0, stage R +4.4, decomposer +3.4, digit port +24.0. Hold is +9.65 ps at the worst stage.

The worst path in both was the update write-back: one select flip-flop for each macro pair drove the 128 word
selects of its pair through a BUFx6f and a BUFx12f of fanout 41 before the adder. full-3 registered the select once
a lane (``rtl/bru_update.sv``), so that each copy drove the 32 selects of one adder. After its global route and
repair full-3 had WNS −38.0 ps and TNS −9,673 ps (write-back −28.8, stage R −24.8, alignment −22.2, digit port
−14.8 ps), against −25.3 and −134 ps for full-2: the changed netlist synthesized and placed worse on most stages,
and the write-back path did not gain. The change was reverted (79421b9), and the RTL stays frozen at 78146ed.

Detailed route and the ECO
--------------------------

full-2's detailed route ended with no router violation after its stubborn-tile iterations. The flow's final report
with the extracted parasitics read for each corner gave setup −54.85 ps at the slow corner (u_unload_out.port_data,
107 endpoints, TNS −1,046 ps), hold −6.25 ps, and 105 pins over the Liberty slew limit of 320 ps. The unload path
ran from a select flip-flop through a BUFx2 that drove 30 fF of wire (198 ps of slew) to the unload buffer at the
west edge; the load input registers (``u_load_in.tail_data_q``) missed by about 23 ps. Setup after detailed routing
was thus 30 ps worse than at global route on some paths, not better.

Three ECOs that change cells or wires failed on this database, each stopped and recorded in ``flow/eco.tcl``: the
detailed router, after an incremental global route in the ECO's own session, reported about 945,000 markers over
the whole block; the resizer's threshold swap stopped in the global router's database callback (signal 11); and
expanding a hold path into its cells stopped the timer (signal 7) even before any change. The ECO that stands
(``make eco``) swaps threshold voltages only, which keeps each cell's outline and pins:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless marked
     - Before the ECO
     - After
   * - Setup WNS, TNS, failing endpoints
     - −54.85 ps, −1,045.8 ps, 107
     - −25.02 ps, −55.3 ps, 3 (paths already all SL)
   * - Hold WNS (both corners), TNS
     - −6.25 ps, −45.3 ps
     - −6.25 ps, −38.1 ps
   * - Pins over the slew limit (the ECO's own count)
     - 105
     - 17
   * - Swaps
     -
     - 401: 352 to SL for setup, 44 drivers to SL for slew, 5 slower for hold

A first version wrote the database from the session that had extracted parasitics. Extraction drops the router's
patches, and sign-off then found 5,400 corner-spacing and end-of-line faults and 10 wires missing from the GDS. The
swaps are now written to a file and applied to the route stage's database in a session of their own
(``flow/eco_apply.tcl``), which checks that each swap keeps the cell's outline.

The same stage narrows the power grid's stacks between the M5 and M8 straps. pdngen drew V5 to V7 arrays 20 and 21
cuts high over each 1.6 um M8 strap, with an M6 pad of 1.536 um between them, and M7 enclosing V7 by nothing across
the strap; the deck's M6.W.2 (211 markers in the windows checked) and V7.M7.EN.1 (26) failed on them. The arrays are
cut to 7 rows with 11 nm of M7 enclosure, and the 726 M6 pads to 522 nm, which only takes metal away from the
supply nets. The proper place for this is ``flow/pdn.tcl`` (``add_pdn_connect -max_rows``), at the next rebuild of
the floorplan.

Memory
------

full-1 and full-2 reached detailed routing together. Each router took 22 to 27 GB, and the kernel stopped full-1's
at 26.9 GB (out of memory, 47 GB on the machine). Two detailed routes of this block cannot run side by side here;
full-3 was started so that its detailed route begins after full-2's has ended.

Final database
--------------

.. image:: final_layout.png
   :width: 500

The picture is drawn by ``make final_images`` (``flow/images_final.tcl``) from full-2's ``6_final.odb``: the L
outline with the notch empty, the eight macros as four facing pairs on the south edge, and the placed cells. The
global-route usage over the rotator and crossbar, kept from the final run by ``flow/report_figures.tcl``:

.. image:: congestion_rotator.png
   :width: 300

Figures of the final database from ``flow/report_figures.tcl`` (``make figures``), full-2 at 2a1c27e:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - clk insertion (11,759 register and macro pins)
     - 225.6 to 466.0 ps, mean 388.1, skew 240.4 ps
     - 134.8 to 292.3 ps, mean 229.2, skew 157.5 ps
   * - cfg_clk insertion (125 pins)
     - 94.1 to 112.5 ps, skew 18.4 ps
     - 53.4 to 69.7 ps, skew 16.3 ps
   * - SLVT share
     - 2,889 of 67,450 placed cells (4.28%)
     -
   * - Worst setup slack by rotator stage
     - X +70.0, L +22.9, R +2.4, D +5.1, O +33.9 ps
     -
   * - Global-route overflow over the rotator and crossbar (3,617 cells)
     - 0 on every layer; usage M2 79.7%, M3 73.4%, M4 62.4%, M5 54.6%, M6 49.3%, M7 35.2%
     -

The project's own checks in the same ``make signoff``: the four-state check passed, the scan shift simulation on the
final database passed (16 chains, 11,875 flip-flops, 18 of 18 checks), and the floorplan check passed all 15 items
(placed utilization 51.0% without fill). The sign-off result is in :doc:`signoff`.
