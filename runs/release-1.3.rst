Release 1.3
===========

This record is written by ``flow/release_record.py`` at commit ``11e6a040761c3cb517b7c3025462f744d0510fe5``, from the run that ``make signoff`` built at commit ``f9cb4312a74e8e9e4184ae215c2ac2a6727dacf0``.

Verdict
-------

As printed by ``signoff run signoff/bru.toml``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  crossings    6 of 6 items passed, 86 s
    PASS  lvs          7 of 7 items passed, 189 s
    PASS  equiv        6 of 6 items passed, 441 s
    PASS  electrical   13 of 13 items passed, 464 s
    PASS  parasitics   3 of 3 items passed, 465 s
    PASS  corners      11 of 11 items passed, 467 s
    PASS  slack        36 of 36 items passed, 467 s
    PASS  macros       7 of 7 items passed, 577 s
    PASS  power        4 of 4 items passed, 954 s
    PASS  rtl          6 of 6 items passed, 1032 s
    PASS  bench        16 of 16 items passed, 1139 s
    PASS  coverage     3 of 3 items passed, 1257 s
    PASS  ir           2 of 2 items passed, 1307 s
    PASS  routing      5 of 5 items passed, 1387 s
    PASS  clocks       16 of 16 items passed, 1422 s
    PASS  constrained  19 of 19 items passed, 1422 s
    PASS  exceptions   3 of 3 items passed, 1422 s
    PASS  sdc          21 of 21 items passed, 1424 s
    PASS  gatesim      24 of 24 items passed, 1521 s
    PASS  mutants      2 of 2 items passed, 2066 s
    PASS  drc          3 of 3 items passed, 2127 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bru: 29 passed; not applicable: frozen, antenna, levels, faults, record

Stages
------

Wall time and peak memory of each stage, summed and maximized over the steps whose logs end
with a timing line. Steps without one are named in the last column and are not in the sums.

============  ===========  =======  =======  =============
Stage         Timed steps  Minutes  Peak GB  Untimed steps
============  ===========  =======  =======  =============
synth         3            1.4      0.8      none         
floorplan     6            1.7      0.9      none         
place         5            9.4      1.7      none         
cts           1            7.4      1.7      none         
global_route  1            20.2     2.6      none         
route         2            46.2     27.7     none         
eco           3            49.9     27.7     none         
eco2          2            36.4     28.3     none         
eco3          2            2.1      2.2      none         
finish        4            5.5      3.3      none         
views         3            2.2      1.3      none         
total         32           182.3    28.3                  
============  ===========  =======  =======  =============

Files
-----

Committed views, and the build outputs that stay out of the repository. A rebuild at the same
commit and thread count repeats the stages through the clock tree in content, but from global
routing on it can differ, and so can these files (``runs/closure.rst``).

================  =========  =========  ================================================================
File              Kept       Bytes      SHA-256                                                         
================  =========  =========  ================================================================
``bru.lef``       committed  205698     76bab6cdd60208fdffefb8d1dd80901dc0ab4a1f2dca343a3816e7b7c53b2527
``bru_fast.lib``  committed  1034840    81da981dad15a916744678ee0fe5e49f817896d42bfb5c6df6fce940c6717f46
``bru_slow.lib``  committed  1037066    ceeea0eaa7380db30d6a71373dc6584a5888801404cbf0409ffa47f0ae3157b4
``bru_typ.lib``   committed  1035425    f8afb968623fae4c015766cb1e1790a30162fca7d9e167edc859ee1b793fb15e
``6_final.gds``   built      96701132   c1a7d07c1943720a3847f0cb4fa3ea6d8a3be3ebd17a6682c28f67e5a568e843
``6_final.spef``  built      113987105  5e325938fb98900f6036d2ea4f507873eac4a4e64c5fa9774ec0014a587ae3db
``6_final.odb``   built      140596546  8dd3977fe40fd6700919fcc99ce871378a79b9cc5936761ce29cebda4d405a4c
``6_final.v``     built      8473512    559d22690c0b8d472f19456908495c8a7beeee785b987ca8024a211f4f14a9aa
================  =========  =========  ================================================================
