Release 1.1
===========

This record is written by ``flow/release_record.py`` from the run at commit ``b70fca10134ed85553daf950f4b57a498c14ee61``.

Verdict
-------

As printed by ``signoff run signoff/bru.toml``::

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
    PASS  constrained  19 of 19 items passed, 700 s
    PASS  exceptions   3 of 3 items passed, 700 s
    PASS  sdc          21 of 21 items passed, 701 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bru (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, levels, faults, record

Stages
------

Wall time and peak memory of each stage, summed and maximized over the steps whose logs end
with a timing line. Steps without one are named in the last column and are not in the sums.

============  ===========  =======  =======  ====================================
Stage         Timed steps  Minutes  Peak GB  Untimed steps                       
============  ===========  =======  =======  ====================================
synth         2            0.2      0.8      1_2_yosys                           
floorplan     4            1.1      0.9      2_0_floorplan_outline, 2_1_scan_swap
place         5            10.0     1.7      none                                
cts           1            7.0      1.7      none                                
global_route  1            21.4     2.6      none                                
route         2            46.4     27.5     none                                
eco           2            34.1     28.0     none                                
eco2          2            36.6     28.2     none                                
finish        4            6.4      3.3      none                                
views         3            2.2      1.3      none                                
total         26           165.5    28.2                                         
============  ===========  =======  =======  ====================================

Files
-----

Committed views, and the build outputs that stay out of the repository. A rebuild at the same
commit and thread count gives the same files.

================  =========  =========  ================================================================
File              Kept       Bytes      SHA-256                                                         
================  =========  =========  ================================================================
``bru.lef``       committed  205698     76bab6cdd60208fdffefb8d1dd80901dc0ab4a1f2dca343a3816e7b7c53b2527
``bru_fast.lib``  committed  1034855    01d6d7cb3e5a6630508d34f5df5a0e44d51eb57f75bade098793451565cd58ad
``bru_slow.lib``  committed  1037071    8c6639a23e533d6e0bb20d23279e2558c88363aaae92f64959961a332ce31d4f
``bru_typ.lib``   committed  1035433    aa7063c7fd9904fa5db9fc5a12d52a5a78e5ca367a1b2ce3ef2f2217eeceb9b5
``6_final.gds``   built      96886774   1fabcd5e6f9a777b5cd15bd67af1d04f9bdbdaab9f8b89de88ee3762c25f57f1
``6_final.spef``  built      114029715  390ead23620286db72c61ccec121e3b950ca343898d045811ccab5ce51c1eb46
``6_final.odb``   built      140790082  717aaee3874d8695cafc0e8bc3ecb0828107cb8f3c31da34b7c03f16fa018542
``6_final.v``     built      8488246    5eabba56ac75ef48bec8d87c63d6341476582350c788aa36e33ab2f8cf3b5a28
================  =========  =========  ================================================================
