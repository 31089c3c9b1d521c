Clock tree and global route, first pass
=======================================

This run took the RTL of commit 887bc6a (with the scan stitching and the constraints read again after it)
through the clock tree and global route in ``build/route``, with the stage hooks that commit b660dab adds. It
stopped before detailed routing, so no GDS, final netlist or LEF abstract exists yet. Its placement repair ran
before the constraints were read again after stitching, so it ended at −77 ps on one scan endpoint.

Clock tree
----------

An earlier attempt on the RTL before the timing fixes left the macro clock pins on the tree builder's macro tree.
It clocked the macros about 430 ps late with a clock slew of 276 ps, and setup repair stalled at −75 ps. The hooks
now take the macro clock pins off the tree before it is built (``flow/pre_cts.tcl``) and hang each macro, through
its own BUFx12, on the net of the clock gate nearest to it (``flow/post_cts.tcl``), so that the macro is clocked
just ahead of its gated read and write-data registers. The tree uses BUFx12 only, clusters of 20 sinks within
40 um, and a clock wire estimate on M5.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless marked)
     - After the tree
   * - Setup WNS / TNS, func
     - −54.1 ps / −86.8 ps (one corner a session)
   * - Hold, func
     - +10.8 ps slow, −4.8 ps fast (TNS −751 ps) with one corner loaded; +9.35 ps in the flow's two-corner session
   * - clk insertion
     - 207 ps (macros) to 472 ps (read registers); 126 to 295 ps at the fast corner
   * - clk skew at register and macro clock pins (``flow/report_figures.tcl``)
     - 273.0 ps slow, 193.2 ps fast, over 11,759 pins including the 8 macros
   * - cfg_clk insertion and skew
     - 84 to 114 ps, skew 23.5 ps (125 pins)
   * - Hold buffers added
     - 10,193, most of them on scan SI pins
   * - Cells, SLVT share
     - 69,724, 3.2%

The figure script, run on the database after the tree, gives stage X +9.2 ps, L +4.5 ps, R −66.4 ps, D −6.6 ps
and O −7.0 ps (its worst path starts at ``dig_ready``). It times with parasitics from a global route of its own,
so these compare with the global-route column below rather than with the placement estimate.

Global route
------------

The global route with timing repair took 49 minutes (40 of them in hold repair, which stalled for long stretches
at −35 ps on ``u_align.l_plain[358]/SI``) and reported WNS −101.3 ps, TNS −266.6 ps and hold +5.9 ps with 15 failing
endpoints. The worst was the scan path from ``scan_in[6]`` to ``u_reg_cfg.addr_q[0]/SI`` under the 869.5 ps crossing
bound, which counts the port's 480 ps input delay; that input now keeps the register port's 2 ns bound. A fault in
the stage report hook then stopped the step before it wrote the repaired database. The hook was corrected, and a
second global route without repair (6.5 minutes) gave the database and the congestion map::

    M2   679624  200994  29.57%   0 / 0 / 0
    M3  1005393  335828  33.40%   0 / 0 / 0
    M4   848853  186775  22.00%   0 / 0 / 0
    M5   939257  161275  17.17%   0 / 0 / 0
    M6   895315  198085  22.12%   0 / 0 / 0
    M7   907636   38944   4.29%   0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 766769 um

Overflow is zero on every layer, and over the rotator and crossbar region too (the figure script reads usage of
78, 71, 62, 57, 51 and 35% on M2 to M7 there, against zero overflow). The band above the macro row, where the
crossbar and group registers sit, is the hottest region.

.. image:: grt_congestion.png
   :width: 400

.. image:: grt_congestion_datapath.png
   :width: 300

Worst setup slack by stage, slow corner, in ps, without repair after the global route:

.. list-table::
   :header-rows: 1

   * - Stage
     - After the tree
     - Global route, no repair
   * - Update write-back
     - +4.6
     - −47.9
   * - Digit port
     - +12.9
     - −22.6
   * - Stage R
     - +4.2
     - −90.4
   * - Crossbar
     - +87.5
     - +11.0
   * - Alignment
     - +13.7
     - −1.2
   * - Decomposer
     - +5.3
     - −21.5

The column after the tree uses placement parasitics. The repair at global route brought the functional paths from
a TNS of −2,130 ps to about −72 ps over 14 endpoints; no per-stage breakdown was taken after it.

Not done in this run: detailed routing, fill, GDS, the final netlist and the LEF abstract (``flow/abstract.tcl``
was tried only on a placed database, where it cut 20 whole-box blockages into the two rectangles of the L), the
shift mode after the tree, the clock slew at every clock pin (103 ps at the slow corner on ``u_update.a_product``
in the earlier attempt, against the kit's 60 ps at the typical corner), and register-to-register skew.
