Sign-off of the final database
==============================

``signoff run signoff/bru.toml --record`` on full-4's final database (``runs/closure.rst``), at commit 9e8cb17,
after ``make signoff`` had built it and run the same checks without ``--record`` (that run ended SIGNOFF FAIL
only on four pending rows whose items now pass, and on figures that differed from full-2's record). The stages through routing
ran at e3b3556 and the ECO from 358f89f, whose stage inputs are those of 9e8cb17, so make found every stage up to
date by its content stamps. ``runs/signoff.csv`` holds the figures that this run recorded; it is written by
``signoff`` itself.

Verdict: ``SIGNOFF OPEN bru (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, levels, faults, record``. The two items that fail are in ``signoff/pending``, with their figures and causes.

Summary, as printed (check, items, seconds into the run; a failing item's pending reason is cut short here)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  crossings    6 of 6 items passed, 88 s
    PASS  macros       7 of 7 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  parasitics   3 of 3 items passed, 142 s
    PASS  electrical   13 of 13 items passed, 142 s
    PASS  corners      11 of 11 items passed, 146 s
    PASS  slack        36 of 36 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  bench        16 of 16 items passed, 184 s
    PASS  gatesim      24 of 24 items passed, 230 s
    PASS  lvs          7 of 7 items passed, 240 s
    PASS  rtl          6 of 6 items passed, 307 s
    PASS  power        4 of 4 items passed, 314 s
    PASS  routing      5 of 5 items passed, 514 s
    PASS  ir           2 of 2 items passed, 570 s
    PASS  drc          3 of 3 items passed, 662 s
    PASS  mutants      2 of 2 items passed, 672 s
    OPEN  clocks       13 of 16 items passed, 736 s
            fail port_skew/func/SS/clk: 0.046049 ns (at most 0.043475), u_registers.error_q[0]$_SDFF_PP0_/CLK at 0.4032, mean 0.3571; 6 of 1920 port registers over
            fail slew/func/TT: 75.313 ps (at most 60), u_store.gen_macro[7].read_q[87]$_DFF_P_/CLK; 17 of 11876 pins over
            fail slew/shift/TT: 75.313 ps (at most 60), u_store.gen_macro[7].read_q[87]$_DFF_P_/CLK; 17 of 11876 pins over
    PASS  exceptions   3 of 3 items passed, 736 s
    PASS  constrained  19 of 19 items passed, 737 s
    PASS  sdc          21 of 21 items passed, 737 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Figures of the run:

=================================  ==========================================================================
Figure                             Value
=================================  ==========================================================================
Setup slack, func                  +12.2 ps at SS, +108.2 ps at TT, +146.9 ps at FF; shift +612 ps at SS
Hold slack, func and shift         +6.1 ps at SS, +9.9 ps at TT, +1.8 ps at FF
Clock-pin slew at TT               75.3 ps on ``u_store.gen_macro[7].read_q[87]``, 17 of 11,876 pins over 60 ps
Port register arrival, clk         46.0 ps from the mean (357.1 ps) at SS on 6 of 1,920; 40.3 at TT, 36.5 at FF
Slew and capacitance               0 pins over at any corner (worst 315.6 ps of 320, 18.2 fF of 23.0)
IR drop, static                    VDD 1.98% (13.9 mV), VSS 1.48% (10.3 mV), fed at the 11 M9 pin shapes
Power on the workload (TT)         98.8 mW, of which 66.3 mW in the macros and 8.0 mW in the clock network
Routing                            658 mm of wire, 712,420 vias, 0 violations, 0 opens, 0 shorts
Cells                              71,122 placed, 9,740.3 um2 of standard cells; 52,099 logic cells at synthesis
Mutants                            29 of 30 caught, 20 of 20 in control logic
=================================  ==========================================================================
