Release 1.0
===========

This record is written by ``flow/release_record.py`` from the run at commit ``ea97ee41402554df220dc31bacadc01928714a46``.

Verdict
-------

As printed by ``signoff run signoff/bru.toml``::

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
    PASS  exceptions   3 of 3 items passed, 736 s
    PASS  constrained  19 of 19 items passed, 737 s
    PASS  sdc          21 of 21 items passed, 737 s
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
eco           2            31.8     27.9     none                                
finish        4            6.3      3.3      none                                
views         3            2.5      1.3      none                                
total         24           126.8    27.9                                         
============  ===========  =======  =======  ====================================

Files
-----

Committed views, and the build outputs that stay out of the repository. A rebuild at the same
commit and thread count gives the same files.

================  =========  =========  ================================================================
File              Kept       Bytes      SHA-256                                                         
================  =========  =========  ================================================================
``bru.lef``       committed  205698     76bab6cdd60208fdffefb8d1dd80901dc0ab4a1f2dca343a3816e7b7c53b2527
``bru_fast.lib``  committed  1034855    4bed0a7f24e0afff69bc8c317090334da94041b30da96f888b1b080c726f10f9
``bru_slow.lib``  committed  1037069    f99a4e5f35a8701f2a3f86bffe2dc473fbcafa0cc9b5088abe83c777dc478f6e
``bru_typ.lib``   committed  1035432    04e6ab4073d6f475d5962b07a86fe84e497f052eb1eadb2c1168a02c798352c9
``6_final.gds``   built      96813916   e21e3a3ba5c137be5f66a0ba0e4cbd318b34386aa60059f468d75319449a47f0
``6_final.spef``  built      113978824  f3fd78b3a9893366d8f4eed0aa7598b73996ccd3cc1e1c0209ad667b481e2dd8
``6_final.odb``   built      140487038  3ca7782f5ddd0704fa826ce6fe470b3047c63861cf7ed194b48bd36f271df852
``6_final.v``     built      8485094    42c3ae11415eb886cb906b2c2dd201d1f2ff01bac4273fcb89739adaf03ca9e5
================  =========  =========  ================================================================
