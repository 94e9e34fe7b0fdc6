Where release 1.1's cells and area go
=====================================

Release 1.1 has 43,707 logic cells in its flat synthesis, 41% over the 31,000 cells that the statement of work
plans, and its synthesized netlist of 89,766 cells uses 96.5% of the size check's 93,000. This record counts
where those cells and the placed area go, sizes the changes that could take them back while every bin and
register stays bit-exact against the model, and proposes a set for the next base layers. No RTL of the
release changes here. Every count is of the RTL of release 1.1 (commit a1cc191, identical in ``rtl/``,
``flow/`` and ``constraints/`` to the commit of this record), and every layout figure is of the layout of run
``signoff_1_1``.

How the figures were made:

* ``make count`` synthesizes the RTL at ``LANES`` 1, 2 and 3 with the flow's own script and the module
  hierarchy kept, and counts each unit without ABC's buffers.
* ``make count-functions`` runs the same synthesis with the six largest units split into one module for each
  function (``scripts/function_count.tcl`` and ``.py``).
* ``scripts/unit_map.py`` assigns every cell of a layout to its RTL unit, with the neighbour vote of the unit
  picture, and ``scripts/unit_area.py`` sums the area by unit and checks the total against the layout.
* Each candidate is a patch in ``runs/area_trials/``. ``make area-synth-NAME`` applies it to a copy of the
  committed sources and synthesizes it like ``make count`` at one lane, ``make area-bench-NAME`` runs the
  testbench's twelve runs on the copy (``signoff run ... --only design,bench``), and ``make area-flow-NAME``
  takes the copy through the flow in release 1.1's outline, to placement or, with ``AREA_STAGE=finish``, to
  the end.

Cells by unit
-------------

The hierarchical count (``make count``) at one lane is 46,318 cells. It holds the seven SRAM wrappers' cells,
72 tie cells (one of each value for every module) and 3 delay cells, so it has 46,236 logic cells, 5.8% more
than the flat synthesis. The flops agree within 41 (6,012 against 5,971), and the difference is logic that the
flat run merges across unit ports. A saving measured in the hierarchical count therefore shrinks by about 5%
in the flat netlist, on average. The flat 43,707 is the release's 89,766 synthesized cells less 46,027 ABC
buffers, 26 ties and 6 delay cells.

=============================  =======  =======  =======
Unit                           1 lane   2 lanes  3 lanes
=============================  =======  =======  =======
``hic_lane`` (all lanes)       12,860   25,720   38,580
``hic_butterfly``              6,293    6,293    6,293
``hic_prefilter``              6,104    6,290    6,146
``hic_canceller``              3,800    3,779    3,796
``hic_inversion``              2,649    2,649    2,649
``hic_error``                  2,277    2,277    2,277
``hic_remodulator``            2,088    2,088    2,088
``hic_input``                  1,947    1,967    1,947
``hic_sequencer``              1,528    1,528    1,528
``hic_twiddle_table``          1,477    1,477    1,477
``hic_ring``                   1,243    1,243    1,246
``hic_engine``                 971      965      999
``hic_spectrum``               749      749      749
``hic_equalizer``              592      1,259    1,743
``hic_regs``                   458      447      451
``hic_snapshot``               446      438      449
``hic_twiddle``                254      254      254
other units and the top        441      441      441
total                          46,318   60,005   73,254
=============================  =======  =======  =======

Units that no change touches move by up to about 300 cells from one synthesis to the next, because ABC's
result depends on the order of the netlist it is given. The unchanged prefilter read 6,069, 6,077, 6,104,
6,188 and 6,358 across the trials of this record, and the patched one 5,024 in its own trial and 5,382 in the
proposed set. Differences of a few hundred cells in the totals below are this noise, and each candidate is
judged on the units that it changes.

Cells by function
-----------------

The split maps every function module against the 10 ns clock, where the flow's script maps each module for
its own shortest delay. With the flow's script a Booth tree mapped alone came out larger than the whole unit
around it (the butterfly's trees 6,453 cells against 6,293 for the unit). Run with no split, the same script
gives exactly the counts above. A split unit adds up to 3% to 22% more than its count, because logic between
two classes (an operand select folded into an adder, a saturation mux folded into its compare) no longer
merges. The table keeps the flop classes as synthesized and shares the unit's count among the other classes
in proportion to the split, so these are estimates that add up to the unit count.

================================  =======  =========  =========  ==========  =========  ======
Function                          lane     prefilter  butterfly  canceller   inversion  error
================================  =======  =========  =========  ==========  =========  ======
multipliers                       6,773    1,928      4,896      2,250       0          1,057
adders, subtractors, compares     2,290    674        776        728         944        806
selects, read muxes, shifts       2,302    2,112      319        477         1,340      142
flops: state                      67       16         0          34          63         12
flops: pipeline                   356      202        289        250         181        216
flops: delay line                 427      1,140      0          0           0          0
flops: tap file                   528      0          0          0           0          0
tables and constants              8        83         5          6           5          2
other logic                       109      36         8          56          116        42
total (``make count``)            12,860   6,190      6,293      3,800       2,649      2,277
================================  =======  =========  =========  ==========  =========  ======

The prefilter's column includes its coefficient table (86 cells). Read from the RTL:

* The lane has six real multipliers of about 1,130 cells each, three for the filter product and three for
  the update correlation, both already in the three-multiplier complex form. Its selects are the one-hot
  reads of the tap file (879 cells in a finer split) and of the delay line (592), the 15-way leak shifter
  (320) and the step shifts. The tap file is 512 flops, the delay line 425.
* The prefilter's selects are its four 24-to-1 reads of 12 bits out of the 47-entry delay line (1,942 cells
  in the finer split), and its delay line is 1,128 flops without reset.
* The butterfly is 78% multiplier: the hand-written Booth rows and carry-save trees of its twiddle product.
* The canceller has one Booth tree that serves the real and imaginary parts in turn.
* The inversion has no multiplier. Its two 34-bit adders, compares, gain shifter and operand muxes make it up.
* The error unit has one 16 x 16 multiplier shared over seven steps.

Over the six units, multipliers take 16,904 of the 46,236 hierarchical logic cells (37%).

Area by unit on the layout
--------------------------

``scripts/unit_map.py`` on the final and the placed database of ``signoff_1_1``, summed by
``scripts/unit_area.py``. Registers keep their unit's instance name. Logic cells and the cells that the flow
adds have flat names and take the unit that most of their neighbours hold, so cells at a border can land on
either side, and a unit without registers of its own (the twiddle table) is counted with its neighbour (the
twiddle). Clock cells take the unit of most registers below them. The top row holds the spare cells and the
REVISION ties.

================  ==========  =====  ==========  ==========  ==========  =====
Unit              Placed      Share  Final       Of it       Of it       Share
                  (um2)              (um2)       flops       clock tree
================  ==========  =====  ==========  ==========  ==========  =====
lane              195,168     23.3%  207,869     84,778      10,338      23.3%
prefilter         140,944     16.8%  147,852     85,032      6,294       16.6%
butterfly         67,574      8.1%   70,845      17,718      1,889       8.0%
input             58,926      7.0%   64,760      37,467      4,824       7.3%
canceller         48,597      5.8%   50,190      15,940      1,593       5.6%
inversion         41,644      5.0%   43,136      14,161      1,642       4.8%
ring              38,373      4.6%   41,835      21,185      2,439       4.7%
error             35,150      4.2%   36,930      13,590      1,606       4.1%
engine            31,257      3.7%   34,465      14,733      1,749       3.9%
twiddle           30,259      3.6%   30,500      3,556       209         3.4%
equalizer         28,713      3.4%   30,233      9,781       1,198       3.4%
remodulator       23,623      2.8%   25,810      10,986      1,620       2.9%
sequencer         23,868      2.9%   25,120      11,748      1,415       2.8%
snapshot          13,646      1.6%   15,526      8,891       1,060       1.7%
spectrum          12,922      1.5%   14,938      7,684       791         1.7%
regs and APB      16,958      2.0%   19,416      13,209      2,061       2.2%
bin output        11,124      1.3%   12,496      8,192       925         1.4%
top and the rest  18,224      2.2%   18,726      5,271       332         2.1%
total             836,970            890,645     383,922     41,985
================  ==========  =====  ==========  ==========  ==========  =====

The final total equals the layout's standard-cell area less its 133 antenna diodes (724 um2), which gives the
891,369 um2 of ``runs/signoff.csv``. Fill and the SRAMs (1,510,845 um2) are not in it. By cell class the final
layout holds:

============================================  ======  ==========
Class                                         Cells   Area (um2)
============================================  ======  ==========
flops (every one a scan flop)                 5,970   379,222
combinational logic                           37,690  363,515
buffers added by repair                       5,358   42,669
clock tree (buffers, inverters, gates)        2,239   41,985
tie cells                                     4,442   32,238
spare cells                                   1,430   17,494
hold delay cells                              828     13,521
============================================  ======  ==========

Flops take 43% of the area for 10% of the cells. Scan replacement alone adds 14.5 um2 a flop (63.5 against
49.0 um2), about 87,000 um2. The kit has no flop without a reset pin, so each of the 2,886 flops that the RTL
leaves unreset gets a tie cell (21,000 um2), 1,294 of them in the prefilter's delay line. For estimates we use
63.5 um2 a flop, 7.3 um2 more if it has no reset, about 7 um2 of clock tree a flop, and 11.1 to 11.4 um2 of
layout for each synthesized combinational cell, repair buffers, hold cells and ties included.

Candidates
----------

Each trial below was synthesized and passed all twelve bench runs on its patched copy. Cells are the
hierarchical count of the units that the trial changes. Latency is the bench's ``latency_cycles`` (23,827 in
release 1.1, bound 30,000). Timing figures come from release 1.1's sign-off reports at the slow corner and,
for the trials, from OpenSTA on the synthesized netlists and, for the lane, from placement. Only the proposed
set below was taken through the clock tree and routing.

=====================================  =======  =======  ======================================================
Trial (``runs/area_trials/``)          Cells    Latency  Verdict
=====================================  =======  =======  ======================================================
``lane_shared_multiplier``             -3,433   23,827   take
``shared_twiddle_multiplier``          -2,369   23,829   take
``prefilter_selects_and_width``        -1,080   23,827   take (one-hot pair select and 14-bit coefficients)
``prefilter_pair_selects``             -552     23,827   part of the line above
``prefilter_coefficient_width``        -365     23,827   part of the line above
``butterfly_three_multipliers``        -494     23,827   hold back, costs about half of stage 1's 1.29 ns
``canceller_three_multipliers``        -538     24,209   dropped, sharing removes the canceller's multiplier
``shared_three_multipliers``           -2,294   23,829   dropped, saves less than sharing alone
``butterfly_three_multipliers_table``  +230     23,827   dropped, the table grows by 912 cells
``lane_four_multipliers``              +462     23,827   reference, what the lane's three-multiplier form saves
``synthesis_without_buffers``          0 logic  23,827   take, the size check reads 43,840 in place of 89,766
=====================================  =======  =======  ======================================================

The costs against the specification's other figures, from the sections below. Idle power is unchanged in
every trial because each changed unit sits under a root clock gate that is closed while idle, so only the
sustained figure, and with it the ratio, moves (by 0.3 mW or less in every trial, estimate). Flops and gates
are the flat or hierarchical synthesis' counts. No trial adds or removes a root gate.

===============================  ======================  ============================  ==================  ===================
Trial                            Tap loop at slow        Twiddle multiplier path       Idle power at slow  Clock structure
===============================  ======================  ============================  ==================  ===================
``lane_shared_multiplier``       +0.3 to +0.4 ns better  not touched                   unchanged           -73 flops, +1 gate
``shared_twiddle_multiplier``    not touched             2:1 selects, -0.2 to -0.3 ns  unchanged           -23 flops, no gate
                                                         on three stages (estimate)
``prefilter_selects_and_width``  not touched             not touched                   unchanged           +18 flops, no gate
``butterfly_three_multipliers``  not touched             stage 1 loses about 0.6 ns    unchanged           +79 flops, no gate
                                                         (estimate)
``canceller_three_multipliers``  not touched             not touched                   unchanged           +100 flops, no gate
``synthesis_without_buffers``    unchanged               unchanged                     unchanged           unchanged
===============================  ======================  ============================  ==================  ===================

One multiplier in each lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the filter pass uses its complex multiplier in cycles 1 to 16 of the 32-cycle slot and the
update term uses a second one in cycles 14 to 29, and the tap loop updates tap k in cycle 16 + k. In the trial
one complex multiplier (three real products) takes the filter pass in cycles 1 to 16 and the update term in
cycles 17 to 32, and tap k is updated in cycle 19 + k, so the last three loops run in the first cycles of the
next slot. Tap k of sample n - 1 is still written after slot n's filter read of tap k and before slot n + 1's,
so the model's tap sequence is kept and only the specification's cycle numbers of the schedule change. The loop
is still read, leak, add, saturate and write-back in one cycle. It needs a read mux of its own, because with the
multiplier busy in every cycle the filter's and the loop's reads collide in three cycles of each slot. STEP and
the anchor term are copied in slot cycle 15 instead of at the slot's start, and LEAK when the first update term
leaves the multiplier, since taps 14 and 15 are rounded after the next slot's settings have arrived. A version
that kept the copy at the slot's start failed the front unit test's ``config`` run. The equalizer stays busy
until cycle 34, so a restart never meets a pending loop.

The lane goes from 12,860 to 9,404 cells, and the equalizer from 592 to 615. The flat synthesis of the trial
has 3,262 fewer logic cells, 73 fewer flops and one more clock gate. The front unit test passes its 21 runs at
``LANES`` 1, 2 and 3. The latency is unchanged, because the filter pass and y(n) keep their cycles.

Placed with the committed flow, the tap loop gains: the worst paths into the taps go from +0.511 and +0.833 ns
to +0.945 and +0.985 ns, since the loop's read now feeds only the loop. The shared product path reads +0.560 ns
against release 1.1's worst lane path of +0.231 ns at placement (the update product). Release 1.1 lost 0.28 ns
on the tap loop between placement and sign-off, so we count on a gain of 0.3 to 0.4 ns at most. The transform
engine is not changed. Idle power does not move, because no slot runs while idle, and the sustained figure
should move by 0.1 mW or less (estimate: 145 flops clocked in every cycle in place of 241 clocked in half of
them).

What the three-multiplier form, which the lane already has, is worth today was measured by putting four
multipliers back: the lane grows by 542 cells and the equalizer loses 80.

The butterfly's multiplier for the canceller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer runs its jobs one at a time (tap job, inversion, received transform, host transform,
cancel), so the butterfly is idle whenever the canceller runs. In the trial the host point enters the butterfly
through its load register against a zero operand, the twiddle's digit registers take the Booth digits of the
estimate word, the rounding half is dropped and both result registers return the exact 32-bit products. The
canceller loses its Booth tree, its 33-bit adder and three registers, and keeps two 32-bit holding registers.

==================  =====  ======  ======
Unit                Base   Trial   Change
==================  =====  ======  ======
``hic_canceller``   3,800  1,104   -2,696
``hic_butterfly``   6,293  6,370   +77
``hic_twiddle``     254    420     +166
``hic_engine``      971    1,055   +84
==================  =====  ======  ======

The product comes back two cycles later than the canceller's own tree gave it, so the latency reads 23,829.
The memory-to-memory path through the twiddle multiplier has five register stages. At sign-off its slack is
0.905 ns from the macro read into the capture flops, 1.289 ns in stage 1, 2.148 ns in the multiplier stage,
1.296 ns in the final add and 8.091 ns from the result to the macro's write port, and the twiddle table's
Booth digits have 2.077 ns. Sharing adds a 2:1 select in front of the result registers, after the Booth
encoders and on the load register, about 0.2 to 0.3 ns each on paths with 1.3, 2.1 and 1.4 ns (estimate from
the netlists, +0.11 to +0.19 ns there). The multiplier stage and the macro read are not touched. The
canceller's tightest path (1.011 ns) loses its 33-bit adder. No clock gate is added, the engine's root gate
stays open through a cancel as it nearly did already, and idle power does not move.

Three-multiplier products in the butterfly and the canceller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the butterfly the three products need the digits of c, s - c and -(c + s). Adding them in the table's read
cycle costs 2.0 ns on a twiddle path with 2.077 ns of slack, so the trial registers the table's outputs and
looks the twiddle up one butterfly ahead. It saves 494 cells, and the stage-1 adders gain a fifth operand,
which should cost about half of that stage's 1.289 ns (estimate from +0.57 ns in the netlist). Storing c + s
and s - c as two more table columns instead costs 912 cells in the table against 152 for the two adders, so
that form is larger than the base. The butterfly and twiddle forms were also compared bit by bit with the
committed ones over 400,000 random cycles.

The canceller runs each bin through its tree twice. Three products at that pace would still need two
multipliers, so the only three-multiplier form that saves area uses one multiplier over three cycles a bin.
It saves 538 cells but adds 100 flops and 382 cycles of latency. Sharing removes the canceller's multiplier
altogether, so this trial is dropped. Sharing on the three-multiplier butterfly needs a ninth Booth row for
the canceller's 17-bit sums and saves 75 cells less than sharing alone, so it is dropped as well.

The prefilter's pair selects
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each of the 24 cycles after a sample enters, ``index`` k picks entry k and entry 46 - k of the delay line
through two binary-indexed 24-to-1 muxes, 48 bits in all. The trial keeps the shifting line and the read order.
A 24-bit one-hot register walks with ``index``, under ``index``'s own clock gate, and each side becomes an AND-OR
with the fill check applied once to each select bit. The largest coefficient is 4,906, so the second part of the
trial carries the coefficients in 14 bits and narrows both multipliers. That rests on the generated table, so
the trial asserts on every coefficient read, and with 13 bits every bench run fails on the assertion. Together
the two save 1,080 cells, a little more than the sum of their parts (552 and 365).

In release 1.1 the pair path has +1.077 ns, 2.69 ns of which is a chain of seven placement buffers on one
decoded index bit that the one-hot select removes. Before placement the trial loses 0.26 ns there, so we expect
it to stay near +1 ns. The prefilter alone at gate level drops from 2.73 to 2.55 mW at full load (typical, no
wires). Idle power does not move, because the prefilter sits under the front's root gate.

Forms that rotate the line so that each pair sits at fixed entries would save about 1,100 cells, but they clock
the line 24 times a sample instead of once, about +5.3 mW at full load (+2.6 mW for the late half alone). A
register file with rotating pointers keeps the selects and adds about 150 cells. These were estimated and
dropped.

ABC's buffers
~~~~~~~~~~~~~

ABC's area script (``ABC_AREA``) ends in ``buffer -c``, which buffers every net that its load model finds too
heavy, and the floorplan's ``remove_buffers`` takes all 46,009 out again (the 24 on the REVISION tie nets stay,
being dont_touch). ``synthesis_without_buffers`` maps those buffers to plain connections in Yosys right after
ABC, except the ones that tie cells drive. The flat netlist then has 43,840 cells in place of 89,766, with the
other 43,733 cells identical type by type, and the floorplan database after scan replacement has the same
48,170 instances, masters and connections as release 1.1's once Yosys's numbered names are matched in order.
The placed area and timing therefore do not change, except through the order of nets in the database. An ABC
script without ``buffer -c`` also leaves them out, but it sizes the logic differently (12,920 um2 less at the
floorplan, weaker drivers on heavy nets), so it was not chosen.

A new synthesis renumbers Yosys's names, so the change file of the metal ECO ``revision_metal1``, which names
``_009102_`` and two numbered instances, must be pointed at the new netlist when new base layers land.

The proposed set
----------------

We would take the shared lane multiplier, the shared twiddle multiplier, both prefilter changes and synthesis
without ABC's buffers, and keep the butterfly's three-multiplier form in reserve. The patch
``recovery_set`` holds the four together. It passes the bench (latency 23,829 cycles).

===========================================  ===========  ============  ========
Figure                                       Release 1.1  Proposed set  Change
===========================================  ===========  ============  ========
hierarchical count, one lane                 46,318       39,843        -14.0%
flat logic cells                             43,707       37,766        -13.6%
flops (flat)                                 5,971        5,896         -75
clock gates (flat)                           128          129           +1
synthesized cells (size check)               89,766       37,875        -57.8%
standard cells at the floorplan (um2)        692,382      618,558       -10.7%
standard cells after placement (um2)         836,970      761,654       -9.0%
standard cells at the end of the flow (um2)  891,369      814,455       -8.6%
setup at the end of the flow, slow (ns)      +0.478       +0.531
hold at the end of the flow (ns)             +0.036       +0.085
setup at sign-off, slow (ns)                 +0.231       +0.246
hold at sign-off, fast (ns)                  +0.019       +0.059
port skew at sign-off (ns)                   0.219        0.206
clock insertion and skew at slow (ns)        2.16, 0.55   2.15, 0.52
idle power at slow, plain and after traffic  11.71%,      11.87%,
                                             11.72%       11.89%
===========================================  ===========  ============  ========

The set was taken through the committed flow in release 1.1's outline (``make area-flow-recovery_set
AREA_STAGE=finish``, 8 threads), with the same floorplan, spare cells and repair hooks. Its standard cells take
761,654 um2 after placement against 836,970 um2 for release 1.1's own placement, and 814,455 um2 at the end of
the flow. ``scripts/unit_map.py`` puts the saving where the trials put it. After placement the lane falls from
195,168 to 160,402 um2, the equalizer from 28,713 to 18,701, the canceller from 48,597 to 23,654 and the
prefilter from 140,944 to 136,385, while the twiddle grows from 30,259 to 34,673 um2. Flops hardly move
(379,157 against 383,920 um2), so nearly all of the saving is logic. Setup at placement, with ideal clocks and
placement parasitics (``scripts/placed_timing.tcl``), reads +0.347 ns against +0.231 ns for release 1.1's
placement. The end-of-flow figures are the flow's own, from its final report. Routing ended with no violation.

Sign-off's timing groups were run on the set's layout as they stand (``signoff run signoff/hic.toml --only
size,parasitics,slack,clocks,electrical -j 4`` in the trial's copy, run ``area_recovery_set``). Setup and hold
passed at every corner in both modes (typical and fast setup +3.64 and +4.36 ns, shift +5.06 ns at slow), and so
did the port budgets. The electrical check failed on one pin: ring memory 1's ``A_DOUT[2]`` drives 64.99 fF
against the SRAM's limit of 64 fF at slow. SRAM data outputs are the tightest capacitance pins of release 1.1
too (62.76 fF at the snapshot memory's ``A_DOUT[12]``), so a recovery must give them a margin in the repair.
Clock slew, DRC, LVS, power and the other checks of sign-off were not judged on the trial.

Our own clock tree and idle power checks were run in the trial's copy on its layout and sign-off's
parasitics (``make check-clock-tree`` and ``make idle-power``). Both pass. The tree keeps the same structure,
with insertion 2.154, 1.372 and 0.919 ns and skew 0.516, 0.332 and 0.216 ns at slow, typical and fast. Idle
power at slow is 1.675 mW against 14.112 mW sustained (11.87%), and 11.89% after traffic. The idle figure fell
by 0.04 mW and the sustained one by 0.53 mW, so the ratio rose by 0.16 points, as the trials expected.
The set leaves the block at 37,766 logic cells, still 22% over the planned 31,000. What is left is mostly
storage that the function needs (the prefilter's 1,128-flop delay line, the lane's tap file and delay line,
the input stage's 590 flops), the butterfly's multiplier and the inversion, none of which a change of this kind
takes away.

Outline
~~~~~~~

With 814,455 um2 of standard cells and the seven SRAMs, ``scripts/derive_outline.py`` gives the outline at 52%
and 1.4:1 on the cell grid, with the same margins to the die edge as release 1.1:

    python3 scripts/derive_outline.py --cells 814455 --macros 1510844.81

===========================  ============================  ============================
Figure                       Release 1.1                   Proposed set
===========================  ============================  ============================
core (um)                    2,561.76 x 1,821.96           2,508.96 x 1,784.16
die (um)                     2,581.92 x 1,844.64           2,529.12 x 1,806.84
die area (um2)               4,762,713                     4,569,715 (-4.1%)
utilization                  51.5%                         51.95%
south row gap for the pins   366.08 um                     313.28 um
north row gap for the APB    515.84 um                     463.04 um
west pin window              y 367.8 to 1,212.5            y 367.8 to 1,174.7
central band height          1,100.1 um                    1,062.3 um
===========================  ============================  ============================

The outline shrinks by only 4.1% for 8.6% less standard-cell area, because the SRAMs are 65% of what the 52%
is taken over. Both macro rows still fit. The south row needs 784.48 um for ring 2, 2 x 685.49 um for the
working-set banks and their 40.22 um channel, which is 2,195.68 um, and leaves 313 um between ring 2 and bank 0
for the 22 clock, reset and scan pins (a 303 um window). The north row needs 2,045.92 um with its 60.32 um
channel and leaves 463 um for the APB window. The west window shrinks with the height but keeps 807 um for the
27 sample pins.

The rows would bind only at about half of today's standard-cell area. With a 60 um gap, the narrowest channel
in the rows today, the south row needs a core 2,255.9 um wide, which the outline reaches at about 370,000 um2
of standard cells, and a 100 um gap is reached at about 435,000 um2. Below that, the floorplan could turn
working-set bank 1 onto the east edge (R90, pins facing west towards the engine), which shortens the south row
to 1,470 um, while the bins keep their window on the east edge above it. That was not tried.

The outline is an estimate. In a smaller outline the wires get shorter, so the repair may add a little less
than in release 1.1's outline, where the set was measured.

What was synthesized, estimated and not checked
-----------------------------------------------

* Synthesized and run through the bench: every trial in the table, and the proposed set. The shared lane
  multiplier was also synthesized flat and placed with the committed flow, and the proposed set was taken
  through the whole flow and sign-off's timing, parasitics, clocks, electrical and size groups. The butterfly
  forms were compared bit by bit with the committed ones in a scratch simulation.
* Estimated: the function split's figures (scaled to the unit counts), the area of a unit without registers
  on the layout, every slack after a change that was not placed, the power of every trial except the
  prefilter alone at gate level, the effect on the clock tree, and the outline of the proposed set.
* Not run on any trial: gate-level simulation, equivalence, crossings, DRC, LVS, power, IR drop, our own clock
  tree, scan and idle power checks, and the whole sign-off. Apart from the proposed set, no trial went through
  the clock tree, routing, hold repair or the fast corner. At ``LANES`` 3 the tap job's first reads against the
  snapshot writes, which with the shared lane multiplier end in cycle 34 instead of 31, were not simulated at
  block level.
* ``scripts/function_count.tcl`` repeats the steps of ``flow/synth.tcl`` with the split added, so a change to
  the flow's synthesis must be made in both.
* The specification's slot schedule (tap updates in cycles 16 to 31) and cancel step (784 cycles) would change
  their cycle numbers with the shared multipliers. The documents were left as they are, since no change has
  landed.
