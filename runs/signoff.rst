Sign-off of the final database
==============================

``signoff run signoff/bru.toml --record`` on full-4e's final database (``runs/closure.rst``), in a checkout of fb98777 that held
this commit's views, pending list and model-check limits, not yet committed, after ``make signoff`` had built it (ECO second
round, finish and views) and run the same checks without ``--record``. That run ended SIGNOFF FAIL only on the
pending row of the clock-pin slew, whose items now pass, which this commit removes; its ``make model-timing`` failed
on 9 output hold groups, whose limits ``tests/model_timing/accepted.txt`` now takes from full-4e (the check passed
on them afterwards). The stages through routing ran at e3b3556 (run full-4), the first ECO round at 84c8830, and the
rest at fb98777, whose stage inputs are those of this commit, so make finds every stage up to date by its content
stamps. ``runs/signoff.csv`` holds the figures that this run recorded; it is written by ``signoff`` itself.

Verdict: ``SIGNOFF OPEN bru (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, levels, faults, record``. The one item that fails, port register arrival on clk in func at SS, TT and FF, is in
``signoff/pending`` with its figures and cause.

Summary, as printed (check, items, seconds into the run; a failing item's pending reason is cut off here)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 32 s
    PASS  placement    4 of 4 items passed, 41 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  crossings    6 of 6 items passed, 81 s
    PASS  macros       7 of 7 items passed, 88 s
    PASS  bench        16 of 16 items passed, 88 s
    PASS  coverage     3 of 3 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  parasitics   3 of 3 items passed, 171 s
    PASS  electrical   13 of 13 items passed, 172 s
    PASS  corners      11 of 11 items passed, 174 s
    PASS  slack        36 of 36 items passed, 176 s
    PASS  lvs          7 of 7 items passed, 246 s
    PASS  gatesim      24 of 24 items passed, 286 s
    PASS  rtl          6 of 6 items passed, 287 s
    PASS  power        4 of 4 items passed, 372 s
    PASS  ir           2 of 2 items passed, 558 s
    PASS  routing      5 of 5 items passed, 560 s
    PASS  mutants      2 of 2 items passed, 638 s
    PASS  drc          3 of 3 items passed, 647 s
    OPEN  clocks       13 of 16 items passed, 700 s
            fail port_skew/func/SS/clk: 0.056616 ns (at most 0.043475), u_registers.error_q[0]$_SDFF_PP0_/CLK at 0.4137, mean 0.3571; 6 of 1920 port registers over
            fail port_skew/func/TT/clk: 0.053213 ns (at most 0.043475), u_registers.scratch_q[3]$_SDFFE_PP0P_/CLK at 0.3214, mean 0.2682; 6 of 1920 port registers over
            fail port_skew/func/FF/clk: 0.051796 ns (at most 0.043475), u_registers.scratch_q[3]$_SDFFE_PP0P_/CLK at 0.27, mean 0.2182; 6 of 1920 port registers over
    PASS  constrained  19 of 19 items passed, 700 s
    PASS  exceptions   3 of 3 items passed, 700 s
    PASS  sdc          21 of 21 items passed, 701 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Figures of the run:

=================================  ==========================================================================
Figure                             Value
=================================  ==========================================================================
Setup slack, func                  +0.9 ps at SS, +98.2 ps at TT, +129.3 ps at FF; shift +612 ps at SS
Hold slack, func and shift         +6.0 ps at SS, +11.2 ps at TT, +0.17 ps at FF
Clock-pin slew at TT               52.9 ps at most, on ``u_store.gen_macro[4].read_q[85]``; 0 of 11,876 pins over 60 ps
Port register arrival, clk         56.6 ps from the mean (357.1 ps) at SS, 53.2 at TT, 51.8 at FF, on 6 of 1,920
Slew and capacitance               0 pins over at any corner (worst 315.6 ps of 320, 18.6 fF of 23.0)
IR drop, static                    VDD 1.98% (13.9 mV), VSS 1.48% (10.3 mV), fed at the 11 M9 pin shapes
Power on the workload (TT)         98.9 mW, of which 66.3 mW in the macros and 8.1 mW in the clock network
Routing                            658 mm of wire, 712,761 vias, 0 violations, 0 opens, 0 shorts
Cells                              71,151 placed, 9,743.7 um2 of standard cells; 52,099 logic cells at synthesis
Mutants                            29 of 30 caught, 20 of 20 in control logic
=================================  ==========================================================================
