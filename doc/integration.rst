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

Accuracy of the timing views
----------------------------

``make model-timing`` checks the Liberty views against flat timing of the routed netlist. At each corner it
times ``6_final.v`` with ``6_final.spef`` and ``bru_func.sdc``, and then ``bru_slow.lib`` or ``bru_fast.lib`` as
the one cell of a top whose ports are driven and loaded as ``bru_func.sdc`` says (``tests/model_timing/top.sdc``).
It prints the worst setup and hold slack of each port group, by prefix and by clock, in both, and fails where a
group differs by more than 5 ps, unless ``tests/model_timing/accepted.txt`` lists the group with its reason and a
limit. Set ``MODEL_TIMING_RESULTS`` to check the views of another results folder.

The model's arcs start at its clock pins, while the budgets count from the mean clock arrival at the registers.
In your top you must therefore move every port delay by the block's insertion delay at that corner. A maximum
input delay grows by the late arrival of the reference register that ``bru_func.sdc`` chooses, and a minimum input
delay by its early arrival. Output delays shrink by the same amounts. The check prints both arrivals for each
clock.

These properties of the views show in the check and have to be covered at the top:

- ``write_timing_model`` leaves out on-chip variation, so the setup and hold arcs of the inputs are nominal. The
  top's derates reach the clock-to-output arcs only.
- Each output has one clock-to-output table, from its latest path, which the top also reads for hold. Hold at the
  outputs therefore reads optimistic, most of all on the valid and ready outputs.
- The bound on the reset synchronizer inputs leaves out the clock latency, which a setup arc always holds. The top
  restates the bound on ``rst_n`` and ``cfg_rst_n``, and the reset group is accepted with that reason.

The figures of the first runs are in ``runs/model_timing.rst``.
