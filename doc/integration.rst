Gianfarrow-BRU integration notes
================================

What the accelerator's top level gets from this block, and what it has to provide. The ports and their
behaviour are in :doc:`interface`; the floorplan and clocking are in :doc:`specification`.

Hand-off views
--------------

``make signoff`` builds every view from a clean checkout, in ``build/flow/results/asap7/bru/base``:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Layout
     - ``6_final.gds`` (the macros as their LEF abstracts: the platform ships no layout of fakeram_256x128)
     - the flow's finish stage
   * - Abstract
     - ``bru.lef``: the L-shaped outline as two obstruction rectangles on every layer, the notch left free,
       pins on M2 to M7 and the supply straps on M9
     - ``flow/abstract.tcl``
   * - Timing
     - ``bru_slow.lib`` and ``bru_fast.lib``, each written in a session with that corner alone, from the
       functional constraints without the ports' driving cells
     - ``flow/timing_model.tcl`` (``make views``)
   * - Netlist
     - ``6_final.v`` (physical-only cells left out)
     - the flow's finish stage
   * - Parasitics
     - ``6_final.spef``, from the platform's extraction rules (one set serves both corners)
     - the flow's finish stage
   * - Constraints
     - ``flow/constraints/bru_func.sdc`` and ``flow/constraints/bru_shift.sdc``, in ps and fF
     - committed

Outline and supplies
--------------------

The die is an L: a 241.056 × 237.600 µm rectangle whose north-east quarter, from (120.528, 118.800) to the
corner, is left to the neighbour's twiddle store. Nothing of the block lies in the notch on any layer. Signals use
M2 to M7. VDD and VSS come as 1.6 µm straps on M9 (vertical) over an M8 mesh (horizontal), 21.6 µm apart; the top
joins them from its own grid. The block's own static drop, fed over those M9 pins, is given in the README with the
run that measured it; the 3% of the specification is shared with the top's grid.

Clocks and ports
----------------

``clk`` (869.5 ps) and ``cfg_clk`` (4 ns) are asynchronous. Port budgets count from the mean clock arrival at the
registers, which the timing views carry as their clock-to-output and setup arcs; the insertion delay of each clock
is in the README. Scan uses ``scan_en``, ``test_mode`` and 16 chains (``scan_in[i]`` to ``scan_out[i]``) on the south
edge; in function ``scan_en`` and ``test_mode`` are held at 0.
