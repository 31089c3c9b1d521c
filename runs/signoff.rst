Sign-off of the final database
==============================

``signoff run signoff/bru.toml --record`` on full-2's final database (commit 2a1c27e, ``runs/full.rst``), run after
``make signoff`` had built it and had run the same checks without ``--record``, with the pending list of 2a1c27e's
successor. ``runs/signoff.csv`` holds the figures that this run recorded; it is written by ``signoff`` itself.

Verdict: ``SIGNOFF OPEN bru (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. Every item that fails is in ``signoff/pending``, with its figure and cause.

Summary, as printed (check, items, seconds into the run)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 29 s
    PASS  placement    4 of 4 items passed, 34 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  grid         7 of 7 items passed, 55 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  crossings    6 of 6 items passed, 81 s
    PASS  macros       7 of 7 items passed, 101 s
    OPEN  electrical   6 of 13 items passed, 126 s
    PASS  parasitics   3 of 3 items passed, 127 s
    PASS  corners      11 of 11 items passed, 132 s
    OPEN  slack        33 of 36 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 156 s
    PASS  bench        16 of 16 items passed, 168 s
    PASS  lvs          7 of 7 items passed, 216 s
    PASS  rtl          6 of 6 items passed, 279 s
    PASS  gatesim      24 of 24 items passed, 332 s
    PASS  power        4 of 4 items passed, 357 s
    PASS  routing      5 of 5 items passed, 513 s
    PASS  ir           2 of 2 items passed, 546 s
    PASS  mutants      2 of 2 items passed, 624 s
    PASS  drc          3 of 3 items passed, 630 s
    OPEN  clocks       12 of 16 items passed, 644 s
    PASS  constrained  19 of 19 items passed, 644 s
    PASS  exceptions   3 of 3 items passed, 644 s
    PASS  sdc          21 of 21 items passed, 645 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

The open items, as printed::

    OPEN  electrical   6 of 13 items passed, 126 s
            fail slew/func/SS: 16 pins over; worst place21407/A 0.6135 ns (at most 0.32), _57748_/B 0.4868 ns (at most 0.32)
            fail slew/func/TT: 4 pins over; worst place21407/A 0.5571 ns (at most 0.32), _57748_/B 0.4194 ns (at most 0.32)
            fail slew/func/FF: 4 pins over; worst place21407/A 0.5289 ns (at most 0.32), _57748_/B 0.386 ns (at most 0.32)
            fail slew/shift/SS: 16 pins over; worst place21407/A 0.6135 ns (at most 0.32), _57748_/B 0.4868 ns (at most 0.32)
            fail slew/shift/TT: 4 pins over; worst place21407/A 0.5571 ns (at most 0.32), _57748_/B 0.4194 ns (at most 0.32)
            fail slew/shift/FF: 4 pins over; worst place21407/A 0.5289 ns (at most 0.32), _57748_/B 0.386 ns (at most 0.32)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[10], scan_in[12]
    OPEN  slack        33 of 36 items passed, 132 s
            fail setup/func/SS: -0.025018 ns (at least 0), u_update.gen_word[0].select_half_q$_DFF_P_/QN to u_store.gen_macro[0].write_data_q[95]$_DFF_P_/D; 34 of 24879 endpoints miss, by 0.1533 ns in all
            fail hold/func/FF: -0.004058 ns (at least 0), u_datapath.read_amount[5]$_DFF_P_/QN to u_datapath.u_crossbar.x_amount[5]$_DFF_P_/D; 8 of 24873 endpoints miss, by 0.01655 ns in all
            fail hold/shift/FF: -0.004058 ns (at least 0), u_datapath.read_amount[5]$_DFF_P_/QN to u_datapath.u_crossbar.x_amount[5]$_DFF_P_/D; 8 of 24875 endpoints miss, by 0.01654 ns in all
    OPEN  clocks       12 of 16 items passed, 644 s
            fail port_skew/func/SS/clk: 0.054333 ns (at most 0.043475), u_store.gen_macro[7].read_q[24]$_DFF_P_/CLK at 0.4174, mean 0.3631; 2 of 1920 port registers over
            fail slew/func/TT: 122.02 ps (at most 60), u_update.write_half$_DFF_P_/CLK; 40 of 11876 pins over
            fail port_skew/func/TT/clk: 0.043546 ns (at most 0.043475), u_store.gen_macro[7].read_q[24]$_DFF_P_/CLK at 0.3154, mean 0.2718; 1 of 1920 port registers over
            fail slew/shift/TT: 122.02 ps (at most 60), u_update.write_half$_DFF_P_/CLK; 40 of 11876 pins over

Notes that the checks printed and that limit what they judged: the kit has no antenna rules and no LVS deck (the
GDS's metal and vias were traced to the cells' pins, and no device was extracted); the macros are black boxes
taken as their LEF pins, since the platform ships no layout of fakeram_256x128; the DRC deck ran on 120 of the
die's 600 windows, and markers in the 14 rule classes that stock blocks break too are not judged; one set of RC
rules serves the slow and the fast corner; the netlist comparisons hold scan_en at 0 and leave the scan outputs
out; power and IR drop count each macro at the 5 mW of the specification plus what its Liberty states, and the
activity comes from a run without cell delays. The figures: power 98.4 mW on the sustained workload (66.3 mW in
the macros, 7.9 mW in the clock tree), static drop 1.81% on VDD and 1.43% on VSS fed over the block's M9 pins,
653 mm of signal wire with 696,144 vias, 77 clock-domain crossings, coverage 99.6% of lines and 99.0% of branches,
mutants 29 of 30 caught (96.7%; 20 of 20, 100%, in control logic).
