Placement on the designed floorplan
===================================

The runs place the RTL on the L-shaped floorplan of ``flow/floorplan.py``: eight macros as four facing pairs (macro
i with macro i + 4, which the update path selects between) flush with the south edge, pins by edge, and the grid of
``flow/pdn.tcl``. Runs place-1 to place-3 use the first synthesis (see :doc:`synthesis`). place-3 at commit 81002a0
was rebuilt twice with identical results. place-4 at commit 887bc6a has the RTL timing fixes below and the scan
chains stitched, and was made by the CI script ``flow/ci_place.sh`` from an empty build folder.

Trial of the scan swap inside the floorplan stage
-------------------------------------------------

The first trial swapped every flop for its scan twin inside the floorplan stage. The rebuilt flops emptied the
crossing exceptions that were already loaded, and the flow wrote an SDC with an empty, blanket
``set_max_delay``, which the next stage rejected (STA-0562). The swap now runs as its own step after floorplan
initialization (``flow/scan_swap.tcl``), and the next stage reads the constraints again by name.

Unbuffered scan enable
----------------------

``scan_en`` reached 11,895 pins without a buffer, because the resizer leaves a net that case analysis holds
constant::

    [WARNING GRT-0281] Net scan_en has a large fanout of 11895 terminals.
    scan_en     320.00 96997.85 -96677.85 (VIOLATED)

``flow/pre_resize.tcl`` lifts the case analysis for one repair of the design rules, which adds 885 buffers on the
net.

Setup repair
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup repair
     - WNS (ps)
   * - place-1
     - none at placement
     - −163
   * - place-2
     - before legalization (``flow/post_resize.tcl``)
     - −43.6
   * - place-3
     - before and after legalization (``flow/post_place.tcl``)
     - −24.3

place-3 has 46 failing endpoints and 1,351 within 20 ps. Hold at the slow corner is +22.6 ps. At the fast corner
hold is −16.3 ps with ideal clocks, which is left to the repair after the clock tree. Shift mode meets setup with
604 ps to spare. SLVT is 4.6% of the cells, LVT 45.1% and RVT 50.3%.

Worst path of each stage
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst slack (ps)
     - Failing endpoints
     - Path
   * - Update write-back
     - −24.3
     - 23
     - ``u_update.select_half_q`` to ``u_store.gen_macro[7].write_data_q[95]``
   * - Digit port
     - −2.7
     - 15
     - ``dig_ready`` to ``u_digit_out.port_data[40]``
   * - Stage R (rotator)
     - −2.5
     - 8
     - ``u_datapath.u_align.l_plain[129]`` to ``u_datapath.u_rotate_subtract.r_difference[157]``
   * - Unload, rotation input, stage D, load input
     - +6.5 to +18
     - 0
     -

The update path is set by one flip-flop, ``select_half_q``, that drives the 2:1 word selects of all 512 bits in
the four pair channels. About 190 ps of buffers come before the select, and the 32-bit add follows in the same
cycle. The digit port passes ``dig_ready`` through four gates before the enable tree of the 384-bit output
register. Stage R forms ``(negate ? ~x : x) - y`` in about 20 levels, and the negate flag fans out through buffers.
Each of the three was then restructured in the RTL: each pair's word group has its own select register, the digit
and unload buffers choose the next word from registered state so that the port's ready reaches only the load
enable, and stage L registers the rotated operand already inverted so that stage R is one subtraction.

Timing fixes and stitched chains (place-4)
-------------------------------------------

With the three RTL changes, synthesis gave 56,877 cells and 7,542.1 um² of standard cells. The outline derived at
46% became 241.056 x 237.600 um, with an L-shaped core of 40,907.0 um². ``flow/scan_stitch.tcl`` then stitched
11,875 scan flip-flops into 16 chains of 742 or 743, with one lock-up latch, at the start of the placement hook.

The first run of this kind reported a func WNS of −77.2 ps in the placement hook. The SDC that the flow carries
from the floorplan stage was written before the lock-up latch existed, so the latch's bounded crossing to clk was
missing, and the repair chased a path that sign-off bounds. The hook now reads the constraints again after
stitching::

    [INFO FLW-0922] Stitched 11875 scan flip-flops into 16 chains of 742 to 743, with 1 clock domain crossings,
    1 lock-up latches and 11875 tie cells removed (report 3_scan_chains.rpt).
    wns max -0.20
    tns max -0.20

.. list-table::
   :header-rows: 1

   * - Stage
     - place-3 worst slack (ps)
     - place-4 worst slack (ps)
   * - Update write-back
     - −24.3
     - −0.2 (``u_update.gen_word[3].select_half_q`` to ``u_store.gen_macro[3].write_data_q[58]``)
   * - Digit port
     - −2.7
     - met, not among the worst 20
   * - Stage R (rotator)
     - −2.5
     - met, not among the worst 20
   * - Stage D (decomposer)
     - met
     - +4.1 (``r_difference[355]`` to ``d_digits[119]``)
   * - Load and product inputs
     - +6.5 to +18
     - +4.5 and +4.9

The placed design has 58,176 standard cells (8,627.8 um²) besides 5,001 taps, of which 3.2% are SLVT. Hold at the
slow corner is −0.33 ps before the tree. The placement report still lists slew violations on scan links (for
example 427 ps at ``u_update.m_product[230]/SI`` against 320 ps), which the repair after the clock tree must clear.
The early sign-off passes lock, placement, exceptions, constrained and sdc on this database.

The pictures show place-4: the placed cells, and the congestion of a global route without the clock nets. The
densest routing lies in the band above the macros around the crossbar and in the pair channels.

.. image:: place_cells.png
   :width: 400

.. image:: place_congestion.png
   :width: 400

Global route trial
------------------

Global route of place-3 took 2 min 23 s with no overflow on any layer (the clock nets, which have no tree yet, are
left out)::

    M2   845460  235033  27.80%   0 / 0 / 0
    M3  1132815  356188  31.44%   0 / 0 / 0
    M4   873256  168417  19.29%   0 / 0 / 0
    M5   958882  150125  15.66%   0 / 0 / 0
    M6   801672  165775  20.68%   0 / 0 / 0
    M7   812816   42211   5.19%   0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 762409 um

With parasitics estimated from the global routes, WNS fell to −177.7 ps and TNS to −56,002 ps, so the placement
estimate is optimistic by about 150 ps on the worst paths. The densest routing lies in the band above the macros,
around the crossbar.

The global route of place-4 for the pictures above ran without reporting its figures. Not checked in these runs:
hold with a built clock tree, the shift mode at the fast corner after the tree, and detailed routing.
