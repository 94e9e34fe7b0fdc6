Cell count by unit and the choice of LANES
==========================================

The plan sets ``LANES`` at the first synthesis, to the value whose cell count comes nearest to the 31,000 cells
of the statement of work. ``make count`` synthesizes the full RTL at ``LANES`` = 1, 2 and 3 with the flow's own
synthesis script (Booth multipliers, clock gates, flops mapped before ABC) and keeps every module whole, so that
Yosys reports each unit on its own. ``scripts/unit_count.py`` adds up each unit's cells without ABC's buffers,
which the floorplan stage removes. Scan replacement changes no count.

======================  =======  =======  =======
Unit                    1 lane   2 lanes  3 lanes
======================  =======  =======  =======
``hic_lane`` (all)      12,975   25,932   38,889
``hic_prefilter``       6,307    6,083    6,062
``hic_butterfly``       6,343    6,343    6,343
``hic_canceller``       3,764    3,791    3,804
``hic_inversion``       2,612    2,612    2,612
``hic_error``           2,328    2,328    2,322
``hic_remodulator``     2,077    2,077    2,077
``hic_twiddle_table``   1,477    1,477    1,477
``hic_input``           1,275    1,276    1,276
``hic_ring``            1,243    1,243    1,243
``hic_sequencer``       1,190    1,190    1,190
``hic_engine``          1,087    1,082    1,078
``hic_equalizer``       618      1,251    1,758
``hic_spectrum``        676      676      676
``hic_snapshot``        429      424      441
``hic_regs``            402      403      402
everything else         838      833      836
total                   45,641   59,021   72,486
======================  =======  =======  =======

``LANES = 1`` is nearest, and it is 47% over the planned 31,000. A lane is 13,000 cells against the plan's
9,000, and the host-band prefilter, which the plan did not have, adds 6,300. The locked ceiling of 62,000 cells
still holds at one lane. The flat synthesis of the flow merges logic across the module boundaries and gives
42,594 cells without buffers at ``LANES = 1``, which is the figure that the outline is derived from.

An earlier count on the same RTL, before the flow used Booth multipliers, gave 49,740 cells at one lane,
66,187 at two and 82,670 at three, with 15,849 cells a lane.

What this does not cover
------------------------

The counts are before placement, with no clock tree or repair. Tie cells are counted once for each constant in
a module, where the flow later gives each tied pin a tie cell of its own.
