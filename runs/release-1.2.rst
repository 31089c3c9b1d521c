Release 1.2
===========

This record is written by ``flow/release_record.py`` from the run at commit ``b35b9c81e365606ce69de220fa8896dae80c658d``.

Verdict
-------

As printed by ``signoff run signoff/bru.toml``::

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
    SIGNOFF PASS bru: 29 passed; not applicable: frozen, antenna, levels, faults, record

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
eco           2            36.3     27.9     none                                
eco2          2            36.4     28.2     none                                
eco3          2            2.2      2.2      none                                
finish        4            6.3      3.3      none                                
views         3            2.2      1.3      none                                
total         28           169.5    28.2                                         
============  ===========  =======  =======  ====================================

Files
-----

Committed views, and the build outputs that stay out of the repository. A rebuild at the same
commit and thread count gives the same files.

================  =========  =========  ================================================================
File              Kept       Bytes      SHA-256                                                         
================  =========  =========  ================================================================
``bru.lef``       committed  205698     76bab6cdd60208fdffefb8d1dd80901dc0ab4a1f2dca343a3816e7b7c53b2527
``bru_fast.lib``  committed  1034845    d4949d464dc55728a363d33c1f8dcb9ce5eb1ed71e9f8c819165080e6130a2db
``bru_slow.lib``  committed  1037062    fa5390ab6a264916dde6f03d43a8d996d9fc00fa8de0b17877f5843c895ade60
``bru_typ.lib``   committed  1035423    68153c7faec2269ff434be71c564835b88f77421dd8c6ae6ce0efeaa09a65f30
``6_final.gds``   built      96901348   9965c6bb5b4657a051f4731a8ef134d560e2894be0fe5d43d493c4cc7b30b116
``6_final.spef``  built      114059452  9e62c095c7b828b217fa2b67c624c41653e7cc06577768f792d5e6aef4ce7443
``6_final.odb``   built      140820436  27a22af3fed7797fb0de3c78221ca5c839653efd712c4f510a64dc4bf1f86dd1
``6_final.v``     built      8493263    cce88f4822db14916b6cd4d081eb10d1a46f4784ddb4ed35dff203e2aea8cdb1
================  =========  =========  ================================================================
