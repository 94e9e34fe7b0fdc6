Releases
========

Release 2.1
-----------

Release 2.1 is the layout of run ``signoff_2_1``: ``make signoff`` from a clean clone of commit ``587b6d3``
with an empty ``build/``. Sign-off ended SIGNOFF PASS with 29 checks passed, the frozen testbench passed at
``LANES`` 2 and 3 and on the close-strobes case, the idle test passed, and every own check passed along with
the bad input that it must refuse. The release bars (``signoff run signoff/hic.toml --release``, run
``signoff_2_1_release`` from commit ``e8ab594``) ended SIGNOFF PASS with 30 checks. In that run the proof ECO
made again against 2.1 passed 30 of its 31 sign-off checks on the frozen base layers, but failed its own goal
of at most 20 rerouted nets (22), so ``make signoff`` ended with exit status 2 at its last step.

The ECO's route now runs in a session of its own that holds every other wire. ``make signoff`` from a clean
clone of commit ``b1d5c18`` (run ``rebuild_2_1``) built the same databases from floorplan to the final stage
and the same GDS, passed sign-off and every own check again, and signed the ECO off with 7 changed nets (run
``eco_2_1_rebuild``, ``runs/eco_2_1.rst``). The release bars from commit a76ab03 on that layout (run
``rebuild_2_1_release``) ended SIGNOFF PASS with 30 checks. ``git checkout b1d5c18 && make signoff`` rebuilds
release 2.1 and its ECO into an empty ``build/``.

Release 2.1 keeps the function of release 2.0 bit for bit, every target of the specification, both modes and
release 2.0's abstract, and takes idle power down on new base layers. REVISION reads 0x020100. The testbench and
its cases are those of release 2.0, and only the REVISION plusargs moved to 2, 1 and 0. The power account of
release 2.0 (run ``power_2_0``) sized each change before it was taken.

=====================================================  ==============================================================
Change                                                 Where
=====================================================  ==============================================================
idle gate ``u_idle_gate`` with its enable register,    ``rtl/hic.sv``, ``rtl/hic_input.sv``, ``rtl/hic_front.sv``,
closed after 63 quiet cycles; front and back on        ``rtl/hic_back.sv``, ``rtl/hic_regs.sv``,
``core_clk``, the register file and the input          ``rtl/hic_sequencer.sv``, ``tests/idle/``
register on ``clk``; the assertion on unit gates
SRAM clocks of the ring, snapshot and spectrum         ``rtl/hic_ram_1p_*.sv``
memories gated by the macro enable
clock structure: the root chain ends at the idle       ``flow/clock_structure.tcl``, ``flow/clock_balance.tcl``,
gate and an always enabled gate, two root nets, and    Clocking in ``doc/floorplan.rst``
four ``sg13g2_buf_4`` that balance the always-on one
release 2.0's pin places                               ``flow/pin_places.tcl``, ``flow/pins.tcl``
tie reach mended after the tree and in the routed      ``flow/ties.tcl``, ``flow/post_cts.tcl``, ``flow/eco.tcl``
repair
own checks of the abstract, the tie reach, the idle    ``make check-abstract``, ``make check-ties``, ``make
and sustained budgets, and scan shift power and drop   idle-power``, ``make shift-power``, ``make shift-ir``
the proof ECO made again against 2.1 (METAL 0 to 1)    ``eco/revision_metal1/``
the ECO's route in a session that holds every other    ``flow/metal_eco.tcl``, ``flow/metal_eco_route.tcl``
wire
=====================================================  ==============================================================

Known weaknesses: the idle gate's assertion runs on RTL only, since netlists carry no assertion and sign-off
refuses the idle test's checker in the frozen testbench; mutant 25 (the idle count that never falls) survives
sign-off and is caught only by ``make bench-idle``; ring memory 2's write data keeps 0.040 ns of hold at fast
against the routed repair's 0.12 ns margin; ``drop_in_queue1`` stays as a guard whose unreachability was
proved on release 2.0's RTL, and no proof has been run on release 2.1's. The front unit test failed the renewed
strobes case at ``LANES = 3`` on the release's RTL, as on release 2.0's. The fault was in the bench, which
expected a snapshot word that the design may leave unwritten for a dropped symbol, and the corrected bench
passes (``doc/verification.rst``).

Release 2.0
-----------

Release 2.0 is the layout of run ``signoff_2_0``: ``make signoff`` from a clean clone of commit ``1f789c7``
with an empty ``build/``. Sign-off ended SIGNOFF PASS with 29 checks passed, the frozen testbench passed at
``LANES`` 2 and 3 and on the close-strobes case, every own check passed along with the bad input that it must
refuse, and the proof ECO signed off on the frozen base layers. The release bars (``signoff run
signoff/hic.toml --release``, run ``signoff_2_0_release`` from commit ``3c561c8``) ended SIGNOFF PASS with 30
checks. ``git checkout 1f789c7 && make signoff`` rebuilds it into an empty ``build/``.

An earlier ``make signoff`` from commit ``a1904ee`` (run ``candidate_2_0``) built the same layout, with
the same database at every stage, and passed sign-off and the own checks, but its proof ECO stopped at the tie
swap. The stage took the last candidate tie in place of the nearest, which on this layout lay 51.66 um away.
Commit ``1f789c7`` mends the stage and leaves the RTL, the flow and the layout as they are.

Release 2.0 keeps the function of release 1.1 bit for bit, every target of the specification and both modes,
and takes back area on new base layers. REVISION reads 0x020000. The testbench and its workload, strobes,
configuration and reset cases are those of release 1.1 unchanged, and only the REVISION plusargs that
``design.json`` gives every run moved to 2, 0 and 0. The area record of release 1.1 (``runs/area_1_1.rst``)
measured each RTL change before it was taken.

=====================================================  ==============================================================
Change                                                 Where
=====================================================  ==============================================================
one complex multiplier a lane for the filter pass      ``rtl/hic_lane.sv``, ``rtl/hic_equalizer.sv``, the
and the update term, with tap k's loop in cycle        specification's slot schedule
19 + k through a read mux of its own
the canceller's products on the butterfly's twiddle    ``rtl/hic_canceller.sv``, ``rtl/hic_butterfly.sv``,
multiplier, in an exact mode (latency 23,829 cycles)   ``rtl/hic_twiddle.sv``, ``rtl/hic_engine.sv``
the prefilter's one-hot pair select and 14-bit         ``rtl/hic_prefilter.sv``
coefficients, with an assertion on every read
input stage: a strobe's drop travels with the open     ``rtl/hic_input.sv``, ``tests/unit/run_close_strobes.sh``,
of the symbol that it drops, so strobes on close       ``make bench-close-strobes`` (review finding V1)
samples no longer lock the block up
synthesis maps ABC's buffers to plain connections      ``flow/synth.tcl``
shared tie cells, at most eight loads within 30 um     ``flow/ties.tcl``, Tie cells in ``doc/floorplan.rst``
capture flops moved to their SRAM pins after global    ``flow/capture.tcl``, Capture flops in ``doc/floorplan.rst``
placement
outline 2,529.12 x 1,806.84 um from the measured       ``flow/config.mk``, ``flow/spare_plan.csv``, Outline and
area, and a spare plan of 69 clusters for it           Spare cells in ``doc/floorplan.rst``
the proof ECO made again against 2.0 (METAL 0 to 1)    ``eco/revision_metal1/`` (review finding A1)
=====================================================  ==============================================================

The proof ECO ``revision_metal1``, made again against 2.0, ran on this layout as the last step of ``make
signoff`` (``make eco-synth eco eco-signoff ECO=eco/revision_metal1``, run ``eco_2_0``). It swapped REVISION bit
0 to the ``sg13g2_tiehi`` 1.92 um away and put two spare inverters of one cluster in series between two named
registers, and 5 nets were routed again. Its sign-off ended SIGNOFF PASS with 31 checks: 0 changes in the base
layers, placement, pins, outline and clock tree, 12 nets changed, setup +0.362 ns at slow and hold +0.038 ns at
fast, 0 DRC markers, and the gate-level bench passing with REVISION at 0x020001. It is not a release. Release
2.0 is the layout before it, so that its masks carry REVISION 0x020000.

Figures of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

The figures are sign-off's, except the idle power (``make idle-power``) and the clock insertion and skew
(``make check-clock-tree``), which the own checks measured on the same layout.

===============================================  ==============================  ==============================
Figure                                           Release 1.1 (``signoff_1_1``)   Release 2.0 (``signoff_2_0``)
===============================================  ==============================  ==============================
logic cells, synthesized cells                   43,707, 89,766                  37,370, 37,479
standard-cell area, utilization                  891,369 um2, 51.5%              782,204 um2, 51.2%
die                                              2,581.92 x 1,844.64 um          2,529.12 x 1,806.84 um
                                                 (4,762,713 um2)                 (4,569,715 um2)
setup at slow, typical and fast (ns)             +0.231, +3.80, +4.45            +0.362, +3.87, +4.37
setup in shift at slow (ns)                      +4.54                           +5.05
hold at slow, typical and fast (ns)              +0.213, +0.093, +0.019          +0.152, +0.079, +0.038
port skew (ns)                                   0.219                           0.160
clock insertion and skew at slow (ns)            2.16, 0.55                      2.14, 0.49
latency (cycles)                                 23,827                          23,829
idle power at slow, plain and after traffic      11.71%, 11.72%                  12.33%, 12.35%
power on the sign-off workload, typical (mW)     17.50 (4.15 clock)              17.06 (4.41 clock)
static IR drop                                   0.032% (0.39 mV)                0.032% (0.39 mV)
DRC markers, LVS                                 0, passes                       0, passes
mutants caught, coverage of lines and branches   90%, 95%, 97.3%, 95.6%          90%, 85%, 97.1%, 95.5%
===============================================  ==============================  ==============================

Release 1.1.2
-------------

Release 1.1.2 is release 1.1's layout with the metal-only ECO ``eco/release_1_1_2`` (run ``eco_1_1_2``), built by
``make release-1-1-2`` from a clean clone of commit ``ddf892a`` with an empty ``build/``. That target first
rebuilt release 1.1's layout from commit ``a1cc191`` with that commit's own scripts (run ``rebuild_1_1``), and the
rebuild gave all 17 figures of release 1.1's record, each equal to the recorded value, and the routed repair's
lines of ``signoff_1_1``. The ECO's sign-off ended SIGNOFF PASS with 31 checks passed, and the frozen check found
no change in the base layers, placement, ports, pins, pin order, outline and clock tree beyond the four new
sinks. Every own check on the ECO's layout passed along with the bad input that it must refuse. The release bars
(``signoff run eco/release_1_1_2/hic_eco.toml --release``, run ``eco_1_1_2_release`` on the same layout from
``ddf892a``) ended SIGNOFF PASS with 31 checks, record 19 of 19. REVISION reads 0x010102.

Release 1.1 locks up when two strobes arrive on consecutive samples (review finding V1). The renewed strobes
case of the frozen testbench hangs it by the watchdog, on the RTL and on both netlists (run ``strobes_1_1``).
Release 1.1.2 makes release 2.0's input stage fix in metal, so that a strobe's drop travels with the dropped
symbol's open and reaches the back in the cycle after it. The change takes 24 spare gates, four spare flops and
the tie pair of REVISION bit 1 of release 1.1's layout. No cell moves or changes size, so every base layer is
release 1.1's. The strobes case passes on the patched RTL and on both of the ECO's netlists.

=====================================================  ==============================================================
Change                                                 Where
=====================================================  ==============================================================
input stage: a drop travels with its symbol's open,    ``eco/release_1_1_2/change.patch`` (``rtl/hic_input.sv``),
with the queue entries' dropped flags as registers     the ECO's section in ``doc/eco.rst`` (review finding V1)
of their own
REVISION METAL 2, bench plusargs 1, 1 and 2            ``eco/release_1_1_2/change.patch`` (``rtl/hic_revision.sv``,
                                                       ``design.json``)
24 gates and four flops on spares, REVISION bit 1 on   ``eco/release_1_1_2/changes.eco``, derived from ``cone.sv``
its twin, each flop in the nearest scan chain          through ``cone_gates.txt`` (``make eco-cone-1-1-2``)
                                                       (findings E1, E2, E4)
release 1.1's layout rebuilt by its own commit and     ``mk/release_1_1.mk`` (finding E5)
held to its record, repair lines and checksums
the ECO stage: a named spare or clock leaf, the        ``flow/metal_eco.tcl``, ``mk/eco.mk``,
reach to the nearest pin, the fanout limit on          ``eco/release_1_1_2/settings.mk``
changed nets, a mapping trial, settings for each
ECO, antenna rounds
sign-off with release 1.1's record rows, sources list  ``eco/release_1_1_2/hic_eco.toml``, rows ``hic-1_1_2`` of
and synthesis script                                   ``runs/signoff.csv`` (finding E3)
own checks on the ECO's layout                         ``mk/release_1_1_2.mk``
=====================================================  ==============================================================

Figures of release 1.1.2
~~~~~~~~~~~~~~~~~~~~~~~~

The figures are sign-off's on the ECO's layout, except the idle power and the clock insertion and skew, which
the own checks measured on the same layout. ``runs/release_1_1_2.rst`` gives the rest.

===============================================  ==============================  ==================================
Figure                                           Release 1.1 (``signoff_1_1``)   Release 1.1.2 (``eco_1_1_2``)
===============================================  ==============================  ==================================
REVISION                                         0x010100                        0x010102
strobes case of the frozen testbench             hangs (watchdog)                passes, RTL and both netlists
logic cells, synthesized cells                   43,707, 89,766                  43,372, 89,097
standard-cell area, utilization                  891,369 um2, 51.5%              891,369 um2, 51.5%
setup at slow, typical and fast (ns)             +0.231, +3.80, +4.45            +0.230, +3.80, +4.45
setup in shift at slow (ns)                      +4.54                           +4.54
hold at slow, typical and fast (ns)              +0.213, +0.093, +0.019          +0.213, +0.094, +0.019
clock insertion and skew at slow (ns)            2.16, 0.55                      2.159, 0.551
idle power at slow, plain and after traffic      11.71%, 11.72%                  11.82%, 11.83%
power on the sign-off workload, typical (mW)     17.50 (4.15 clock)              17.53 (4.16 clock)
static IR drop                                   0.032% (0.39 mV)                0.032% (0.39 mV)
DRC markers, LVS                                 0, passes                       0, passes
spares used, tie swaps                           none                            4 flops, 24 gates, 1 swap
===============================================  ==============================  ==================================

Rebuilding release 1.1.2
~~~~~~~~~~~~~~~~~~~~~~~~

``git checkout ddf892a && make release-1-1-2`` rebuilds release 1.1.2 into an empty ``build/``. Release 1.1's
layout is made by that release's own ``make final`` in an archive of commit ``a1cc191``
(``build/release_1_1/source/``), and the ECO, its sign-off and the own checks follow in
``build/eco/release_1_1_2/``. ``make release-1-1-checksums RELEASE_1_1_CHECKSUMS_REFERENCE=FILE`` compares a later
rebuild with the checksums that run ``rebuild_1_1`` recorded (``runs/release_1_1_2.rst``). Note that the
global-route database ``5_1_grt.odb`` of that run differs from two earlier builds of the same commit, while every
later database, the GDS and the netlist are equal, so such a comparison can fail on that file alone.

Release 1.1
-----------

Release 1.1 is the layout of run ``signoff_1_1``: ``make signoff`` from a clean clone of commit ``a1cc191`` with
an empty ``build/``. Sign-off ended SIGNOFF PASS with every check passed, and every own check passed along with
the bad input that it must refuse, the new spare-cell check among them. The release bars were then run on the same
layout (run ``signoff_1_1_release``, from commit ``a63ff7b``) and ended SIGNOFF PASS with 30 checks passed. The
release run leaves out the kit's extra DRC rules at this size, which passed in ``signoff_1_1``. That commit
differs from ``a1cc191`` in documents, the run records, the ECO stage and its targets, CI's placed-design check
and the idle-power script, which was run on the same layout again (``doc/power.rst``).

Release 1.1 keeps every target of release 1.0 and adds what a block needs before masks to take a functional
change in metal only:

==========================  =========================================================================
Addition                    Where
==========================  =========================================================================
REVISION register at 0x30   ``rtl/hic_regs.sv`` and ``rtl/hic_revision.sv`` (major 1, minor 1, metal 0,
                            one kit tie cell for each bit with its opposite beside it), the
                            specification's and the interface's register tables, the model's register
                            map and the testbench
spare cells                 74 clusters and the REVISION tie pairs: ``flow/spares.tcl``,
                            ``flow/spare_plan.csv``, Spare cells in ``doc/floorplan.rst``,
                            ``make check-spares``
metal-only ECO stage        ``flow/metal_eco.tcl``, ``mk/eco.mk``, ``doc/eco.rst``, and the proof ECO in
                            ``eco/revision_metal1/`` with ``runs/eco_revision_metal1.rst``
idle power                  judged at the slow corner and measured after traffic as well:
                            ``scripts/idle_power.py``, ``doc/power.rst``
==========================  =========================================================================

The flow changed in three places, each with its run in ``runs/spares_first.rst``. Each SRAM clock pin has a leaf
buffer of its own, so the SRAMs no longer set the skew. The tree builder places no dummy loads. The routed
repair mends setup as well as hold on the extracted layout after its full reroute, which took setup at slow from
+0.04 to +0.23 ns.

The proof ECO ``revision_metal1`` ran through ``make eco`` on this layout and was signed off with its own
configuration (run ``eco_revision_metal1``): SIGNOFF PASS with 31 checks, 0 changes in the base layers, placement,
pins, outline and clock tree, 12 nets changed, and the gate-level bench passing with REVISION at 0x010101. It is
not a release. Release 1.1 is the layout before it, so that the masks of 1.1 carry REVISION 0x010100.

Rebuilding
~~~~~~~~~~

``git checkout dbce5a9 && make signoff`` rebuilds release 1.0 and ``git checkout a1cc191 && make signoff``
release 1.1, each into an empty ``build/``. From commit 97c5233 on, ``make signoff`` also builds the proof ECO
on the layout it has just signed off and signs it off (``make eco-synth eco eco-signoff
ECO=eco/revision_metal1``), and those targets can be run alone on any ``build/`` that holds a signed-off
layout.

Release 1.0
-----------

Release 1.0 of the host interference canceller is the layout of run ``signoff_final``: ``make signoff`` from a
clean clone of commit ``dbce5a9`` with an empty ``build/``. Sign-off ended SIGNOFF PASS with every check
passed, and every own check of ``make own-checks`` passed along with the bad input that it must refuse. The
release bars were then run on the same layout (``signoff run signoff/hic.toml --release``, run
``signoff_release``) from commit ``d89a310`` and ended SIGNOFF PASS with 30 checks passed. That commit differs
from ``dbce5a9`` in documents, the empty pending list, the record of ``signoff_final`` and the views checks'
report procedures, which moved into ``scripts/check_report.tcl``. ``make check-views`` and its bad input were
run again on the same layout with the same results.

What release 1.0 holds
~~~~~~~~~~~~~~~~~~~~~~

=====================================  ===============================================================
Item                                   Where
=====================================  ===============================================================
RTL (``LANES = 1``)                    ``rtl/``, frozen at ``5517185`` with one change at ``26aa20d``
Testbench, model and cases             ``tb/``, ``model/``, ``tests/``
Constraints by mode                    ``constraints/hic_func.sdc``, ``constraints/hic_shift.sdc``
Flow and its hooks                     ``flow/``, built by ``make flow``
Sign-off configuration and limits      ``signoff/``
GDS, abstract LEF, timing models at    ``make views`` into ``build/views/``, checked by
slow, typical and fast, netlists,      ``make check-views``
SPEF, chip SDCs
Integration notes                      ``doc/integration.rst``
Power figures behind the idle target   ``doc/power.rst``
Run records                            ``runs/``, with ``runs/signoff_final.rst`` for this layout
=====================================  ===============================================================

The views are generated, so they are not kept in the repository. ``make signoff`` builds them, and
``make views`` rebuilds them from any final layout.

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

The README's table gives every target against its result. In short, at the slow corner: setup +0.026 ns and hold
+0.269 ns (+0.074 ns at fast), clock insertion 2.14 ns and skew 0.56 ns, idle power 11.8% of full load, static IR
drop 0.034%, 0 DRC markers, LVS clean, 51.1% utilization on 4,762,713 um2.

Open items
----------

The pending list (``signoff/pending``) is empty for every release.

Known weaknesses
----------------

Release 2.0:

* The channel estimate over the sideband bins follows SPIKE_VALUE rather than the channel (review finding C6).
  Suppression therefore depends on the host level and is capped by strong echoes, as the specification's
  model results give.
* Six mutants survive in run ``signoff_2_0`` (27 of 30 and 17 of 20 caught). Four are those of release 1.1,
  none of them visible at a port. The other two survive for the first time: ``exact`` stuck at 1 in the
  engine's load registers, and the ``dropped`` bit of the input queue's entry 0 stuck at 0, which the frozen
  testbench's strobes never come close enough to reach. ``doc/verification.rst`` gives each survivor and the
  tests that catch the new ones.
* The block has 37,370 logic cells in sign-off's count, still 21% over the 31,000 planned, for the reasons
  that the specification gives under Sizes and margins (review finding R8). What is left is mostly storage that
  the function needs, the butterfly's multiplier and the inversion (``runs/area_1_1.rst``).
* ``drop_in_queue1`` of ``rtl/hic_input.sv`` (a drop that meets its open in queue entry 1) stays in the RTL as
  a guard. Its unreachability was proved on release 2.0's RTL, and no proof has been run on release 2.1's.
* ``flow/ties.tcl`` places every shared tie within 30 um of its loads, but detailed placement and the routed
  repair move the registers afterwards. On the final layout 69 of the 615 shared ties have a load beyond
  30 um (71 after detailed placement), the farthest at 42.7 um. The largest tie net reads 84.5 fF at slow
  against 300 fF, so no sign-off limit is near, but the 30 um bound holds at placement only.
* Hold at fast keeps 0.038 ns, at a data input of ring memory 2 (``A_DIN[40]``), and the clock skew at slow
  keeps 0.106 ns of its 0.6 ns, set by registers from the configuration registers to the lane taps. A change
  to the lane or the clock tree needs both checked again.
* No ECO has used a spare flop on release 2.0's layout. Release 1.1.2 uses four on release 1.1's layout, with
  the clock check run again on sign-off's parasitics (run ``eco_1_1_2``).
* Not checked: capture-mode timing and test patterns, shift power, dynamic IR drop, and the block inside a chip
  (``doc/integration.rst``).

Release 1.1.2, where it differs from release 1.1:

* The new logic sits on ``_1`` spares that drive long wires, within the ECO's reach of 450 um, and no cell
  could be sized. Its worst paths keep 1.074 ns of setup at slow (``slot_start`` to ``symbol_drop``) and
  0.088 ns of hold at fast (the scan link from ``open_dropped``).
* Hold at fast keeps 0.019 ns, and the clock skew at slow is 0.551 ns against 0.6 ns, with the four new sinks on
  existing leaves.
* ``drop_in_queue1`` stays in the patched RTL as a guard. Its unreachability was proved on 2.0's RTL only, so on
  1.1.2 it is unproved.
* The renewed strobes case is the only block-level test of the fix on the ECO's netlist, beside sign-off's
  equivalence check. On the patched RTL the frozen testbench passed the model's close-strobes case at
  ``LANES`` 1 and 3 (``make eco-bench-1-1-2``), and the close-strobes unit test and the testbench at ``LANES``
  2 were not run.
* Not checked, as for release 2.0: capture-mode timing and test patterns, shift power, dynamic IR drop, and the
  block inside a chip.
* The other weaknesses of release 1.1 below stay, since its base layers do.

Releases 1.1 and 1.0, where they differ from release 2.0's list:

* Strobes on two consecutive samples lock the block up (review finding V1). The renewed strobes case of the
  testbench hangs release 1.1 by the watchdog (run ``strobes_1_1``). Release 1.1.2 fixes it in metal and
  release 2.0 in the input stage.
* Four mutants survive, none of them visible at a port.
* The block has 43,707 logic cells in release 1.1 and 43,633 in 1.0, 41% over the plan. ``runs/area_1_1.rst``
  counts where they go and sizes the changes that release 2.0 takes.
* Release 1.1 keeps 0.019 ns of hold at fast, at a data input of ring memory 2. With the SRAM pins clocked at
  the registers' depth, their inputs need more hold delay than in 1.0 (+0.074 ns there), and the routed repair's
  last round reads that endpoint above its 25 ps margin once it has updated its own parasitics.
* The clock skew at slow keeps 0.05 ns of its 0.6 ns in release 1.1 (0.04 ns in 1.0).
* In release 1.0 the tree builder placed 22 ``sg13g2_inv_2`` as dummy loads that drive nothing (0.011 mW while
  idle). Release 1.1 builds without them.
