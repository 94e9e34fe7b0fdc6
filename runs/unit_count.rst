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

Release 2.0 (run ``count_2_0``)
-------------------------------

Release 2.0 takes the proposed set of run ``area_1_1`` onto new base layers: one complex multiplier a lane for
the filter pass and the update term, the canceller's products on the butterfly's twiddle multiplier, the
prefilter's one-hot pair select with 14-bit coefficients, and synthesis without ABC's buffers. Run
``count_2_0`` is ``make count`` and ``make count-functions`` on that RTL (REVISION 2.0.0). The flow's synthesis
now maps ABC's buffers back to plain connections itself, so the netlists hold only the few buffers on tie nets
and port feedthroughs, which ``scripts/unit_count.py`` leaves out as before. The release 1.1 column is run
``area_1_1``'s count, made with the same targets on the RTL of commit ``a1cc191``.

======================  ===========  =======  =======  =======  ===========
Unit                    1.1, 1 lane  1 lane   2 lanes  3 lanes  Change at 1
======================  ===========  =======  =======  =======  ===========
``hic_lane`` (all)      12,860       9,461    18,922   28,383   -3,399
``hic_butterfly``       6,293        6,336    6,336    6,336    +43
``hic_prefilter``       6,104        5,382    5,024    5,282    -722
``hic_canceller``       3,800        1,104    1,092    1,107    -2,696
``hic_inversion``       2,649        2,647    2,647    2,647    -2
``hic_error``           2,277        2,277    2,277    2,277    0
``hic_remodulator``     2,088        2,088    2,088    2,088    0
``hic_input``           1,947        1,972    1,933    1,947    +25
``hic_sequencer``       1,528        1,528    1,528    1,528    0
``hic_twiddle_table``   1,477        1,477    1,477    1,477    0
``hic_ring``            1,243        1,246    1,243    1,243    +3
``hic_engine``          971          1,055    1,077    1,098    +84
``hic_spectrum``        749          749      749      749      0
``hic_equalizer``       592          615      1,250    1,800    +23
``hic_regs``            458          458      447      451      0
``hic_snapshot``        446          446      442      449      0
``hic_twiddle``         254          420      420      420      +166
everything else         582          582      582      582      0
total                   46,318       39,843   49,534   59,864   -6,475
======================  ===========  =======  =======  =======  ===========

At one lane the count falls by 14.0% to 39,843, the figure that run ``area_1_1`` gave for the proposed set. The
flat synthesis of the flow (``make synth``) has 37,769 logic cells, 5,896 flops and 129 clock gates, against
43,707, 5,971 and 128 in release 1.1, and the size check now reads 37,878 synthesized cells of its 93,000 in
place of 89,766. ``LANES = 1`` is still the nearest to the planned 31,000 cells, and 22% over it in the flat
count.

The changes land where the trials put them. Each lane loses 3,399 cells (3,456 in the trial alone) and the
equalizer gains 23. The canceller loses 2,696, while the butterfly, the twiddle and the engine gain 43, 166 and
84 for the exact products, the estimate's Booth digits and the host point's load path. The prefilter reads 722
fewer at one lane, but its RTL does not depend on ``LANES`` and it still reads from 5,024 to 5,382 across the
columns, so its saving is good only to a few hundred cells. The units that no change touches stay within 25
cells of release 1.1.

``make count-functions`` is now the flow's own synthesis with ``HIC_SYNTH_FUNCTIONS=1``, which keeps the
hierarchy, splits the six largest units into one module for each function and maps every module against the
10 ns clock. With the option off, the netlist is byte for byte the one that the flow gave before the option
was added, both flat and with the hierarchy kept. The table gives the split as synthesized for the four units
that release 2.0 changes, next to release 1.1's split made the same way. Run ``area_1_1`` scaled its split to
the unit counts, but the prefilter's split lies 554 cells above its count in release 1.1 and 537 below it in
release 2.0, and scaling would spread that noise over its classes, so we compare the split itself. The
register names that define the flop and select classes follow the 2.0 RTL (the lane's loop read and shared
operands, the prefilter's one-hot select and AND-OR reads, the canceller's holding registers).

=====================  ======  ======  =========  =========  =========  =========  =========  =========
Function               Lane    Lane    Prefilter  Prefilter  Butterfly  Butterfly  Canceller  Canceller
                       1.1     2.0     1.1        2.0        1.1        2.0        1.1        2.0
=====================  ======  ======  =========  =========  =========  =========  =========  =========
multipliers            6,995   3,241   2,149      1,682      4,783      4,763      2,382      0
adders and compares    2,365   1,727   751        676        758        758        771        548
selects and shifts     2,378   3,126   2,354      1,079      312        444        505        510
flops: state           67      69      16         40         0          0          34         36
flops: pipeline        356     258     202        196        289        289        250        217
flops: delay line      427     427     1,140      1,140      0          0          0          0
flops: tap file        528     528     0          0          0          0          0          0
tables and constants   8       8       92         90         5          5          6          4
other logic            113     113     40         28         8          8          59         55
split total            13,237  9,497   6,744      4,931      6,155      6,267      4,007      1,370
unit (``make count``)  12,860  9,461   6,190      5,468      6,293      6,336      3,800      1,104
=====================  ======  ======  =========  =========  =========  =========  =========  =========

The prefilter's unit includes its coefficient table (86 cells). Read from the RTL:

* The lane's multipliers fall to about half, three real products in place of six. Its selects grow by 748,
  because the tap loop has a read mux of its own beside the filter's and the one multiplier's operands are
  chosen between the two passes. Its pipeline loses 98 flops.
* The canceller keeps no multiplier, and its adders lose the 33-bit sum of the carry-save pair.
* The butterfly's selects grow by 132 for the exact products, and its multiplier stays within 20 cells.
* The prefilter's one-hot AND-OR reads take 1,079 cells where the binary-indexed muxes took 2,354, the 14-bit
  coefficients take 467 cells off its multipliers, and the walking select adds 24 state flops.

The inversion and the error unit split exactly as in release 1.1 (2,946 and 2,784 cells), since neither
changed. Over the six units the split now holds 11,005 cells of multipliers, 28% of the 39,764 logic cells of
the hierarchical count, against 17,628 of 46,236 (38%) in release 1.1.

What this does not cover
------------------------

The counts are before placement, with no clock tree or repair. Tie cells are counted once for each constant in
a module, where the flow later gives each tied pin a tie cell of its own. In release 2.0 the flat synthesis
and the function split were run at one lane only. The split and the unit counts move with the order of the
netlist that ABC is given, by up to a few hundred cells a unit.
