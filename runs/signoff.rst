Sign-off of the final database
==============================

``signoff run signoff/bru.toml --record --out build/signoff/record`` on full-4h's final database
(``runs/closure.rst``), in a checkout of 8f9ef11 that held this commit's views and model-check limits, not yet committed, after ``make signoff`` had built it (the hold margin stage ``eco3``, finish and views)
and run the same checks without ``--record``. That run ended SIGNOFF FAIL on the rebuilt views alone, since the
committed views were still full-4e's, which this commit replaces; its ``make model-timing`` failed on two groups,
whose limits ``tests/model_timing/accepted.txt`` now takes from full-4h (the check passed on them afterwards). The
stages through routing ran at e3b3556 (run full-4), the two ECO rounds at 664a070 (run full-4g) and the rest at
8f9ef11, whose stage inputs are those of this commit, so make finds every stage up to date by its content stamps.
``runs/signoff.csv`` holds the figures that this run recorded; it is written by ``signoff`` itself.

Verdict: ``SIGNOFF PASS bru: 29 passed; not applicable: frozen, antenna, levels, faults, record``. ``signoff/pending`` is empty.

``signoff run signoff/bru.toml --release -j 4 --out build/signoff/release`` on the same build, in a checkout of
bfaa4be, ended ``SIGNOFF PASS bru: 30 passed; not applicable: frozen, antenna, levels,
faults``, its record check comparing this run's figures with ``runs/signoff.csv``.

Summary, as printed (check, items, seconds into the run)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  placement    4 of 4 items passed, 37 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  crossings    6 of 6 items passed, 75 s
    PASS  macros       7 of 7 items passed, 81 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  bench        16 of 16 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  parasitics   3 of 3 items passed, 162 s
    PASS  electrical   13 of 13 items passed, 163 s
    PASS  slack        36 of 36 items passed, 165 s
    PASS  corners      11 of 11 items passed, 167 s
    PASS  lvs          7 of 7 items passed, 227 s
    PASS  gatesim      24 of 24 items passed, 246 s
    PASS  power        4 of 4 items passed, 269 s
    PASS  rtl          6 of 6 items passed, 338 s
    PASS  ir           2 of 2 items passed, 455 s
    PASS  routing      5 of 5 items passed, 503 s
    PASS  drc          3 of 3 items passed, 608 s
    PASS  mutants      2 of 2 items passed, 617 s
    PASS  clocks       16 of 16 items passed, 681 s
    PASS  exceptions   3 of 3 items passed, 681 s
    PASS  constrained  19 of 19 items passed, 681 s
    PASS  sdc          21 of 21 items passed, 682 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Figures of the run:

=================================  ==========================================================================
Figure                             Value
=================================  ==========================================================================
Setup slack, func                  +7.2 ps at SS, +108.1 ps at TT, +148.8 ps at FF; shift +612 ps at SS
Hold slack, func and shift         +4.0 ps at SS, +9.8 ps at TT, +0.13 ps at FF
Clock-pin slew at TT               52.9 ps at most, on ``u_store.gen_macro[4].read_q[85]``; 0 of 11,876 pins over 60 ps
Port register arrival, clk         40.2 ps from the mean (356.9 ps) at SS, 30.2 at TT, 23.6 at FF; 0 of 1,920 over
Slew and capacitance               0 pins over at any corner (worst 315.6 ps of 320, 18.6 fF of 23.0)
IR drop, static                    VDD 1.98% (13.9 mV), VSS 1.48% (10.3 mV), fed at the 11 M9 pin shapes
Power on the workload (TT)         98.8 mW, of which 66.3 mW in the macros and 8.0 mW in the clock network
Routing                            658 mm of wire, 712,974 vias, 0 violations, 0 opens, 0 shorts
Cells                              71,193 placed, 9,746.9 um2 of standard cells; 52,099 logic cells at synthesis
Mutants                            29 of 30 caught, 20 of 20 in control logic
=================================  ==========================================================================
