Release 1.4
===========

This record is written by ``flow/release_record.py`` at commit ``a7186777c0d4a034223f133ead87f288935c3459``.

Run full-8
----------

One ``make signoff`` from a clean checkout of ``9be638e``.

As printed by ``signoff run signoff/bru.toml`` at the end of ``make signoff``::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    FAIL  rebuilt      0 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 35 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  macros       7 of 7 items passed, 128 s
    PASS  bench        16 of 16 items passed, 132 s
    PASS  crossings    6 of 6 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  parasitics   3 of 3 items passed, 192 s
    PASS  electrical   13 of 13 items passed, 196 s
    PASS  corners      11 of 11 items passed, 200 s
    PASS  slack        36 of 36 items passed, 201 s
    PASS  lvs          7 of 7 items passed, 331 s
    PASS  rtl          6 of 6 items passed, 406 s
    PASS  gatesim      24 of 24 items passed, 472 s
    PASS  power        4 of 4 items passed, 632 s
    PASS  ir           2 of 2 items passed, 927 s
    PASS  routing      5 of 5 items passed, 930 s
    PASS  drc          3 of 3 items passed, 1013 s
    PASS  mutants      2 of 2 items passed, 1040 s
    PASS  clocks       16 of 16 items passed, 1045 s
    PASS  constrained  19 of 19 items passed, 1045 s
    PASS  exceptions   3 of 3 items passed, 1045 s
    PASS  sdc          21 of 21 items passed, 1046 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       15 of 18 items passed, 0 s
    SIGNOFF FAIL bru (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

With this run's views in ``views/``, as printed by ``signoff run signoff/bru.toml --record`` on
the same build::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  bench        16 of 16 items passed, 133 s
    PASS  macros       7 of 7 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  crossings    6 of 6 items passed, 172 s
    PASS  parasitics   3 of 3 items passed, 256 s
    PASS  electrical   13 of 13 items passed, 257 s
    PASS  slack        36 of 36 items passed, 260 s
    PASS  corners      11 of 11 items passed, 261 s
    PASS  lvs          7 of 7 items passed, 294 s
    PASS  rtl          6 of 6 items passed, 368 s
    PASS  power        4 of 4 items passed, 396 s
    PASS  gatesim      24 of 24 items passed, 521 s
    PASS  ir           2 of 2 items passed, 627 s
    PASS  routing      5 of 5 items passed, 659 s
    PASS  mutants      2 of 2 items passed, 739 s
    PASS  drc          3 of 3 items passed, 778 s
    PASS  exceptions   3 of 3 items passed, 859 s
    PASS  constrained  19 of 19 items passed, 859 s
    PASS  clocks       16 of 16 items passed, 859 s
    PASS  sdc          21 of 21 items passed, 860 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bru: 29 passed; not applicable: frozen, antenna, levels, faults, record

Wall time and peak memory of each stage, summed and maximized over the steps whose logs end
with a timing line. Steps without one are named in the last column and are not in the sums.

============  ===========  =======  =======  =============
Stage         Timed steps  Minutes  Peak GB  Untimed steps
============  ===========  =======  =======  =============
synth         3            1.3      0.8      none         
floorplan     6            1.8      0.9      none         
place         7            10.8     1.7      none         
cts           2            6.3      1.7      none         
global_route  2            18.2     2.6      none         
route         2            54.7     27.5     none         
eco           2            41.6     28.1     none         
eco2          2            43.3     28.1     none         
eco3          2            2.3      2.2      none         
finish        4            6.6      3.3      none         
views         3            2.6      1.2      none         
total         35           189.5    28.1                  
============  ===========  =======  =======  =============

Files
-----

Committed views, and each stage's database and the final outputs of full-8, which stay
out of the repository.

===================  =========  =========  ================================================================
File                 Kept       Bytes      SHA-256                                                         
===================  =========  =========  ================================================================
``bru.lef``          committed  205698     0cbc7a239fc8938634b5ce63a8f840dcd0d5f7cc52c68d8a7f29cb065e502863
``bru_fast.lib``     committed  1034113    d0901104fccd8d3b24faeb261b836069a913831b3b6fc5a6e5883a817de4841e
``bru_slow.lib``     committed  1036466    39232105e7ef974eca7d2f5ebc4ae9615d20123b192b14820a6052cd1d14a5ba
``bru_typ.lib``      committed  1034841    1316cac2d1a02ca4a12f65aa24f1ef2fafb0cf23847a2684b5cafc98b4a40053
``1_synth.odb``      built      27742416   d735c8f4236865b77992d7be671986a05379eb8dc514d015ba05a01c7688bd9f
``2_floorplan.odb``  built      38544387   4092c23d55b7242a76778555ac916df51550bc67dabc3b0b09b31595631c2cca
``3_place.odb``      built      34987863   4f6ce10e138171705e1531178a13ba7ee1cd12d7ab05f2190517eeb8a1ea565a
``4_cts.odb``        built      36390512   b105a7eaae51bccabd636c002dd431c6570dc2037fbc30217d7e44a51f3b5291
``5_1_grt.odb``      built      60172062   77229987ed16a03553fca1c1f87a7f86da8092ed64390d65d7fa745b96e4508a
``5_2_route.odb``    built      100622339  69bad3867861f834f7483f97bd231dec03cf19d921a43a346285b8e29c956d4a
``5_route.odb``      built      135241737  af31aa9b287b8516cd2daa7451a20818756fe3cb21fd31dd0fe6830bb7c050d8
``6_final.odb``      built      135241737  50b12084c26e55ad78b8f0c11cc60858cf99e27fd28de1c6997aeb2e76244020
``6_final.gds``      built      94197810   5368be0b26bfc63c820d024e10e12ce18378113e348b403d5698f16a92e2f9c4
``6_final.spef``     built      111881786  929c94a9e63b45a9e8cfb2f6fd0b4dba5609dfc9e40d0725274cd36288c1a048
``6_final.v``        built      7898135    015c11d1103ad366a539a7fbe7c6c831b67c476b8fe1fcc7e69cb6399069415e
===================  =========  =========  ================================================================
