First synthesis and the outline
===============================

The first synthesis of the full RTL (Yosys through the flow's slang front end, ``CORNER = WC``, ``-noabc`` with an
empty adder map, LVT, RVT and SLVT allowed) gave these figures. They come from
``build/flow/reports/asap7/bru/base/synth_stat.txt`` and the synthesized database, at commit 81002a0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (``stat`` total)
     - 62,768, of which 8 are ``fakeram_256x128``
   * - Standard-cell area
     - 8,107.9 um²
   * - Flip-flops
     - 11,870
   * - Clock gates
     - 24 ``ICGx1_ASAP7_75t_R``
   * - Vt mix at synthesis
     - RVT 70.8%, LVT 20.4%, SLVT 8.9%

``stat`` prints 19,115.5 um² of chip area. That figure counts each macro at its Liberty area (1,375.9 um²), while
the outline uses the LEF area (16.72 x 84 um = 1,404.5 um²).

Outline
-------

The core is sized at 46% starting utilization: (8,107.9 + 11,235.8) / 0.46 = 42,052 um². ``flow/floorplan.py``
rounds the outline to the row and track grids and gives a die of 247.968 x 237.600 um, with the notch from
(123.984, 118.800) to the north-east corner. The L-shaped core inside a 2.16 um margin is 42,108.9 um², which is
45.9% at synthesis.

Lane count
----------

The specification's estimate was about 50,000 placed cells. The first synthesis gave 62,760 standard cells, and
placement adds buffers and taps. LANES stays at 16, for these reasons:

- 16 is the only value from 12 to 16 that divides a 1,024-coefficient polynomial into whole beats of whole
  128-bit words. A value of 12 needs a partial last beat of four coefficients, a write distance of 1, 4 or 7
  modulo 8 and a write crossbar, which the plan review found unsafe at k = 5 (finding 7) and which would add back
  part of the area that the narrower lanes save.
- Twelve lanes would narrow the stages that scale with the lanes (alignment, rotator, decomposer, update adders
  and the digit and product registers) by a quarter, at three quarters of the throughput. That variant was not
  synthesized, because its schedule has not been designed or reviewed.
- The area at 16 lanes fits the outline at 46% and meets the placed timing target (see :doc:`place`).

The placed design is therefore larger than the estimate, which the outline absorbs because it is derived from the
measured area.
