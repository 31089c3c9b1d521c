Power and static IR drop at SS (run full-9)
===========================================

The specification sets the static IR drop target at SS (0.63 V, 100 C), while sign-off used to measure power
and the drop at its default, typical corner (0.7 V), so every drop recorded up to release 1.4's first run was a TT
figure. The locked limits now set ``[power] corner = "SS"``, and sign-off measures both at SS.

Run full-9 is ``make signoff`` from a clean checkout of 02cd31e in an empty build folder, on 8 threads (3 h 47
min, 29.5 GB peak). That commit differs from release 1.4's 9be638e only in documents, committed views, the release
record tool and the locked limits, none of which is an input of a flow stage. Its netlist (``6_final.v``) has the
SHA-256 of full-8's (``runs/release-1.4.rst``), and its databases through ``5_2_route.odb`` do as well. Its
``5_route.odb``, ``6_final.odb``, GDS and SPEF differ from full-8's recorded checksums; full-8's files are no
longer on this machine, so the difference was not traced. Sign-off read the same figures as on full-8 (setup
+12.423 ps at SS, hold +2.184 ps at FF, 9,218.3 µm², 675.6 mm of wire), and ``rebuilt`` passed, so the committed
views equal full-9's.

Sign-off's own lines (``build/signoff/bru``, ``ir/VDD.log`` and ``ir/VSS.log``)::

    PASS  ir           2 of 2 items passed, 727 s
            note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9
    Supply voltage   : 6.30e-01 V
    Worstcase IR drop: 1.14e-02 V
    Percentage drop  : 1.81 %          (VDD)
    Percentage drop  : 1.82 %          (VSS)

===============================  ====================  =====================  =====
Figure                           full-8, TT (0.7 V)    full-9, SS (0.63 V)    Bound
===============================  ====================  =====================  =====
Static drop, VDD                 1.75% (12.2 mV)       1.81% (11.43 mV)       3%
Static drop, VSS                 1.48% (10.3 mV)       1.82% (11.44 mV)       3%
Power in all                     96.77 mW              91.71 mW
Macros, 5 mW each and Liberty    66.29 mW              66.29 mW
Standard cells and wires         30.48 mW              25.43 mW
Clock network                    6.48 mW               5.16 mW
Sequential, combinational        13.42, 10.57 mW       11.27, 8.99 mW
Leakage                          1.14 mW               1.83 mW
===============================  ====================  =====================  =====

The millivolt figures at SS are the largest departure from the rail in ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``. Both rails stay within 3% at SS, so the grid is unchanged. The macros draw more current at
0.63 V for the same 5 mW, and the standard cells less power, so the VDD drop rose by 0.06 points and the VSS drop by
0.34 points. The top's share is therefore 1.19% on VDD and 1.18% on VSS at SS (``doc/integration.rst``, Supplies).

``make signoff`` ended ``SIGNOFF FAIL bru (not signed off): 29 passed; failed: record``, with
``fail power_mw: 91.714, recorded as 96.769 (within 1.94)``, because ``runs/signoff.csv`` still held the TT power.
``signoff run signoff/bru.toml --record`` on the same build wrote the SS figures into ``runs/signoff.csv``. The
project's own ``make model-timing`` gave 105 of 111, the same six misses as full-8's views.

``signoff run signoff/bru.toml --record`` on full-9's build (``build/signoff_record/bru``)::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bru: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/bru.toml --release`` on the same build, with that record committed
(``build/signoff_release/bru``)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bru: 30 passed; not applicable: frozen, antenna, levels, faults
