Placement on the designed floorplan
===================================

The runs place the first synthesis (see :doc:`synthesis`) on the L-shaped floorplan of ``flow/floorplan.py``:
eight macros as four facing pairs (macro i with macro i + 4, which the update path selects between) flush with the
south edge, pins by edge, and the grid of ``flow/pdn.tcl``. The final run is place-3 at commit 81002a0, rebuilt
twice with identical results.

.. image:: place_cells.png
   :width: 400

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
Each of the three is restructured in the RTL (own select register per pair, next word chosen from registered
state, operand inverted in stage L).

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

.. image:: place_congestion.png
   :width: 400

Not checked in these runs: hold with a built clock tree, the shift mode at the fast corner after the tree, and
detailed routing.
