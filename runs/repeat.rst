Repeat run full-10: a clean-checkout make signoff that signs off by itself
==========================================================================

Run full-10 is ``make signoff`` from a clean checkout of 44843cc in an empty build folder, on 8 threads (3 h 52
min, 29.4 GB peak, detailed route 62 min). Against 02cd31e, the commit of run full-9 (:doc:`power_ss`), it changes
documents, ``runs/`` and the record ``runs/signoff.csv`` only, none of which is an input of a flow stage, so both
runs built the same flow.

Verdicts
--------

Sign-off's own last line in full-10's ``make signoff``, with the committed views and record compared::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bru: 30 passed; not applicable: frozen, antenna, levels, faults

This is the first clean-checkout ``make signoff`` whose sign-off ended SIGNOFF PASS without a later
``--record`` run. The target itself still exits with status 2, because the project's own check
``make model-timing`` fails 105 of 111 group comparisons, the same six misses as on full-8 and full-9 (README,
Open). The other own checks passed (X propagation, scan shift, floorplan, figures).

Figures read by sign-off: setup +12.423 ps (SS), hold +2.184 ps (FF), 9,218.3 um² of cells, 675.6 mm of wire,
91.714 mW at SS, the same as full-9.

Files against full-9
--------------------

Both builds were on this machine (``/var/cache/runK`` for full-9). SHA-256 of the files, then a comparison of
content where the bytes differ: ``flow/dump_content.py`` (every instance with its master and place, every net with
a hash of its decoded routed wire) compared by diff, ``flow/compare_gds.py`` (klayout's LayoutDiff over cells,
layers and shapes) and the SPEFs without their ``*DATE`` line.

==========================================  ==============  ======================================
File                                        Bytes           Content
==========================================  ==============  ======================================
``1_synth.odb`` to ``5_2_route.odb``        equal           equal
first ECO round's edit lists                equal           equal
first ECO round's SPEF (``5_4_eco.spef``)   differ          equal but for ``*DATE``
first ECO round's routed database           differ          equal (dump)
second and third rounds' edit lists         equal           equal
``eco3/5_route.odb``                        differ          equal (dump)
``6_final.odb``                             differ          equal (dump)
``6_final.gds``                             differ          equal (LayoutDiff)
``6_final.spef``, sign-off's SS/TT/FF SPEF  differ          equal but for ``*DATE``
``6_final.v``, ``bru.lef``, the three .lib  equal           equal
==========================================  ==============  ======================================

So the flow repeats in content through the final database, and the byte differences after detailed routing
come from the ECO rounds' incremental routing and from write dates. Where inside the database files the bytes
differ was not traced (``eco3/5_route.odb``: the same size, 24.6 million bytes differ from offset 28,999,131
on). full-8's files are gone, so its recorded checksums of ``5_route.odb``, ``6_final.odb``, GDS and SPEF were
not compared by content; the database record of ``5_route.odb`` is also taken after the ECO rounds have
written over it (``flow/flow.mk``, targets eco to eco3).

Checks of the comparison tools: the content dump told the routed database before the ECO rounds from the one
after (117,881 lines differ), and ``flow/compare_gds.py`` returned 1 with ``differ`` on a copy of full-10's GDS
with one added box.
