Release 1.5
===========

This record is written by ``flow/release_record.py`` at commit ``8671550809e4dcebd638c51c1993561e42d75272``.

Run full-12
-----------

One ``make signoff`` from a clean checkout of ``3ab2434``.

As printed by ``signoff run signoff/bru.toml`` at the end of ``make signoff``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    FAIL  rebuilt      1 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  crossings    6 of 6 items passed, 95 s
    PASS  macros       7 of 7 items passed, 95 s
    PASS  bench        16 of 16 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  parasitics   3 of 3 items passed, 198 s
    PASS  electrical   13 of 13 items passed, 199 s
    PASS  slack        36 of 36 items passed, 204 s
    PASS  corners      11 of 11 items passed, 206 s
    PASS  lvs          7 of 7 items passed, 266 s
    PASS  rtl          6 of 6 items passed, 299 s
    PASS  power        4 of 4 items passed, 352 s
    PASS  gatesim      24 of 24 items passed, 361 s
    PASS  ir           2 of 2 items passed, 507 s
    PASS  routing      5 of 5 items passed, 576 s
    PASS  mutants      2 of 2 items passed, 651 s
    PASS  drc          3 of 3 items passed, 674 s
    PASS  clocks       16 of 16 items passed, 730 s
    PASS  constrained  19 of 19 items passed, 730 s
    PASS  exceptions   3 of 3 items passed, 730 s
    PASS  sdc          21 of 21 items passed, 731 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL bru (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

With this run's views in ``views/``, as printed by ``signoff run signoff/bru.toml --record`` on
the same build::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 31 s
    PASS  placement    4 of 4 items passed, 34 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  crossings    6 of 6 items passed, 76 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  macros       7 of 7 items passed, 94 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 104 s
    PASS  electrical   13 of 13 items passed, 147 s
    PASS  parasitics   3 of 3 items passed, 147 s
    PASS  slack        36 of 36 items passed, 149 s
    PASS  corners      11 of 11 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  lvs          7 of 7 items passed, 228 s
    PASS  rtl          6 of 6 items passed, 242 s
    PASS  gatesim      24 of 24 items passed, 302 s
    PASS  power        4 of 4 items passed, 361 s
    PASS  ir           2 of 2 items passed, 522 s
    PASS  mutants      2 of 2 items passed, 565 s
    PASS  routing      5 of 5 items passed, 600 s
    PASS  drc          3 of 3 items passed, 658 s
    PASS  clocks       16 of 16 items passed, 691 s
    PASS  constrained  19 of 19 items passed, 692 s
    PASS  exceptions   3 of 3 items passed, 692 s
    PASS  sdc          21 of 21 items passed, 692 s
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
floorplan     6            1.5      0.9      none         
place         7            9.6      1.7      none         
cts           2            5.9      1.7      none         
global_route  2            16.2     2.6      none         
route         2            51.6     27.7     none         
eco           2            40.4     28.2     none         
eco2          2            38.2     28.4     none         
eco3          2            1.9      2.2      none         
finish        4            5.2      3.3      none         
views         3            2.3      1.2      none         
total         35           174.1    28.4                  
============  ===========  =======  =======  =============

Files
-----

Committed views, and each stage's database and the final outputs of full-12, which stay
out of the repository.

===================  =========  =========  ================================================================
File                 Kept       Bytes      SHA-256                                                         
===================  =========  =========  ================================================================
``bru.lef``          committed  205698     0cbc7a239fc8938634b5ce63a8f840dcd0d5f7cc52c68d8a7f29cb065e502863
``bru_fast.lib``     committed  1034000    b3a424662d41dbf23c9c5fcfbb5ddd5458cdc64346306db6c9eb0ae0bc73a9b7
``bru_slow.lib``     committed  1036389    e0cf5fee1ea0dca30874a60953c674973e6ecfc36c5edfe8b0098b659f727c8e
``bru_typ.lib``      committed  1034732    0b57aedadb1e56b57e40a79e255e66f57a6b0144e9f81344a0e39ea7455d8c0b
``1_synth.odb``      built      27742416   d735c8f4236865b77992d7be671986a05379eb8dc514d015ba05a01c7688bd9f
``2_floorplan.odb``  built      38544387   4092c23d55b7242a76778555ac916df51550bc67dabc3b0b09b31595631c2cca
``3_place.odb``      built      34987863   4f6ce10e138171705e1531178a13ba7ee1cd12d7ab05f2190517eeb8a1ea565a
``4_cts.odb``        built      36390512   b105a7eaae51bccabd636c002dd431c6570dc2037fbc30217d7e44a51f3b5291
``5_1_grt.odb``      built      60172062   77229987ed16a03553fca1c1f87a7f86da8092ed64390d65d7fa745b96e4508a
``5_2_route.odb``    built      100622339  69bad3867861f834f7483f97bd231dec03cf19d921a43a346285b8e29c956d4a
``5_route.odb``      built      135241737  b732366779fe3f482e8ca7c31c5293bf0d99e90090aea995da9f18c0f488e26e
``6_final.odb``      built      135241737  a7d4143f47172a620bb3d7078b2d82b28e17fd7552b6e122baf350097ed9d2da
``6_final.gds``      built      94197810   f2ef1d037d7b39f8a126d3cc8447b3a372436df00fc0ba9cca1d9f7575673032
``6_final.spef``     built      111881789  d64caf6dcec5ac76a16f2cb60ee965b4eee09bb82dbbe2fc7e1ac165b36d74b9
``6_final.v``        built      7898135    015c11d1103ad366a539a7fbe7c6c831b67c476b8fe1fcc7e69cb6399069415e
===================  =========  =========  ================================================================
