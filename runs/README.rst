Runs
====

Each run that decided something has a record in this folder. Figures are at the slow corner unless stated,
from the functional constraints, and a dash marks a stage that the run did not reach. Area is the standard-cell
area after the last stage reached.

=======================  ==========================  ========  ========  =========  ========  ===  ==========
Run                      Stage reached               WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)
=======================  ==========================  ========  ========  =========  ========  ===  ==========
``lane_synthesis``       synthesis of one lane       +1.490    0         \-         \-        \-   \-
``unit_count``           synthesis, LANES 1 to 3     \-        \-        \-         \-        \-   644,760
``place_array``          detailed placement          -1.268    -16.252   -0.682     \-        \-   864,269
``place_booth``          detailed placement          +0.282    0         -0.683     \-        \-   803,064
``route_first``          GDS                         +0.320    0         +0.050     0         0    912,275
``signoff_first``        sign-off                    +0.017    0         -0.333     0         0    912,275
``eco_first``            sign-off without DRC        -0.184    -12.63    met        0         \-   \-
``route_freeze``         sign-off, stopped           -0.016    -0.016    -0.033     0         \-   \-
``signoff_freeze``       sign-off                    -0.003    -0.003    +0.003     0         0    901,641
``signoff_eco``          sign-off                    +0.012    0         -0.015     0         0    902,138
``clock_structure``      clock tree, nine versions   +0.400    0         +0.050     \-        \-   \-
``signoff_clock``        sign-off                    +0.119    0         +0.044     0         0    864,028
``signoff_final``        sign-off, SIGNOFF PASS      +0.026    0         +0.074     0         0    873,269
``signoff_release``      release bars, SIGNOFF PASS  +0.026    0         +0.074     0         0    873,269
``tree_sram_leaf``       clock tree, three versions  +0.330    0         +0.050     \-        \-   \-
``spares_first``         sign-off, failed            +0.038    0         +0.019     0         0    891,364
``eco_rounds``           routed repair               +0.231    0         +0.019     0         \-   \-
``signoff_1_1``          sign-off, SIGNOFF PASS      +0.231    0         +0.019     0         0    891,369
``signoff_1_1_release``  release bars, SIGNOFF PASS  +0.231    0         +0.019     0         0    891,369
``eco_revision_metal1``  ECO sign-off, SIGNOFF PASS  +0.230    0         +0.019     0         0    891,369
``area_1_1``             synthesis, 12 trials        \-        \-        \-         \-        \-   \-
``area_recovery_set``    GDS, sign-off timing only   +0.246    0         +0.059     0         0    814,455
``count_2_0``            synthesis, LANES 1 to 3     \-        \-        \-         \-        \-   607,487
``place_2_0_1_1``        placement, 1.1's outline    +0.359    0         -0.671     \-        \-   \-
``ties_trial``           detailed placement          +0.340    0         \-         \-        \-   734,576
``lanes_2_0``            bench, LANES 2 and 3        \-        \-        \-         \-        \-   \-
``strobes_2_0``          bench and unit test         \-        \-        \-         \-        \-   \-
``survivors_2_0``        bench and mutants           \-        \-        \-         \-        \-   \-
``candidate_2_0``        sign-off, ECO stopped       +0.362    0         +0.038     0         0    782,204
``signoff_2_0``          sign-off, SIGNOFF PASS      +0.362    0         +0.038     0         0    782,204
``signoff_2_0_release``  release bars, SIGNOFF PASS  +0.362    0         +0.038     0         0    782,204
``eco_2_0``              ECO sign-off, SIGNOFF PASS  +0.362    0         +0.038     0         0    782,204
``strobes_renewed_2_0``  bench, gatesim, mutants     \-        \-        \-         \-        \-   \-
``rebuild_1_1``          GDS, record check of 1.1    +0.231    0         +0.019     0         \-   891,369
``strobes_1_1``          bench and gatesim, hang     \-        \-        \-         \-        \-   \-
``eco_1_1_2``            ECO sign-off, SIGNOFF PASS  +0.230    0         +0.019     0         0    891,369
``eco_1_1_2_release``    release bars, SIGNOFF PASS  +0.230    0         +0.019     0         0    891,369
``power_2_0``            power account of 2.0        \-        \-        \-         \-        \-   \-
``trial_2_1``            sign-off, SIGNOFF FAIL      +0.229    0         +0.042     0         0    784,251
``signoff_2_1``          sign-off, SIGNOFF PASS      +0.322    0         +0.040     0         0    785,267
``signoff_2_1_release``  release bars, SIGNOFF PASS  +0.322    0         +0.040     0         0    785,267
``eco_2_1``              ECO sign-off, SIGNOFF FAIL  +0.322    0         +0.040     0         0    785,267
``power_2_1``            power account of 2.1        \-        \-        \-         \-        \-   \-
``eco_2_1_held``         ECO sign-off, SIGNOFF PASS  +0.322    0         +0.040     0         0    785,267
``rebuild_2_1``          sign-off, SIGNOFF PASS      +0.322    0         +0.040     0         0    785,267
``eco_2_1_rebuild``      ECO sign-off, SIGNOFF PASS  +0.322    0         +0.040     0         0    785,267
``rebuild_2_1_release``  release bars, SIGNOFF PASS  +0.322    0         +0.040     0         0    785,267
=======================  ==========================  ========  ========  =========  ========  ===  ==========

Hold is measured with ideal clocks before the clock tree, so its misses at the SRAM inputs are expected there. The
``place_2_0_1_1`` figures are the placed timing script's, and its database was not kept, so its area is missing.
The ``route_first`` figures are the flow's own: setup on the extracted layout, hold after the repair that
follows the clock tree (placement parasitics), and DRC as the router's violation count. The ``signoff_first``
and later sign-off figures are sign-off's, with maximum RC and derates, and its DRC count is the kit deck's.
The ``clock_structure`` and ``tree_sram_leaf`` figures are the flow's own after the repair that follows the
tree, for the version that the flow keeps, and the ``eco_rounds`` figures are the routed repair's own
extraction. The ECO's area is that of its start, since a metal-only change moves no cell. The ``area_recovery_set``
figures are sign-off's timing groups on a trial's layout, and its DRC count is the router's. The ``rebuild_1_1``
figures are those of sign-off's record check on release 1.1's layout as make rebuilds it from commit a1cc191,
which runs no DRC, and the ``eco_1_1_2`` figures are the ECO's sign-off on that rebuild
(``runs/release_1_1_2.rst``). The ``trial_2_1`` figures are sign-off's on the first layout of the 2.1 RTL, which
failed equiv, rtl and record (``runs/signoff_2_1.rst``), and ``power_2_1`` is ``make power-account`` on the
layout of run ``signoff_2_1``. The ``eco_2_1_held`` figures are the ECO's sign-off on that layout with the route
session that holds every other wire, and ``rebuild_2_1`` is ``make signoff`` of commit b1d5c18, which built the
same layout again, with ``eco_2_1_rebuild`` as its ECO and ``rebuild_2_1_release`` as the release bars on it
from commit a76ab03 (``runs/eco_2_1.rst``).
