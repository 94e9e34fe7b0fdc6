Release bars (run ``signoff_release``)
======================================

``signoff run signoff/hic.toml --release -j 8`` on the layout of run ``signoff_final``, from commit d89a310,
which differs from the layout's commit dbce5a9 in documents, the empty pending list, the record of
``signoff_final`` in ``runs/signoff.csv`` and the views checks' shared report procedures. It took 15 minutes.

::

    PASS  drc          3 of 3 items passed, 778 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 884 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run compares the figures with the record in ``runs/signoff.csv``. A first release run, from commit
956305a, still had the record of run ``signoff_eco`` there and failed only on that comparison (cell area,
power, synth_cells, wire length and excepted endpoints differed from the older layout's). The record of
``signoff_final`` was committed first, and the second run passed. The extra DRC rules, which the release
run leaves out at this size, passed in run ``signoff_final``.
