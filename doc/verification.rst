Verification
============

The block is checked against the bit-exact reference model (``model/hic_model.py``) at three levels: unit
testbenches for the large units, the self-checking top-level testbench that sign-off runs on the RTL and on the
netlists, and model checks of the arithmetic. The top-level testbench was written from the specification, not
from the RTL, and compares every bin with ``tests/cases/``, which ``model/make_cases.py`` generates.

Top-level testbench
-------------------

``tb/hic_tb.sv`` has twelve runs in sign-off and one more test that the idle-power measurement runs. Each has a
watchdog and ends with ``BENCH PASS`` only if every check held.

=================================  ============================================================================
Run                                What it shows
=================================  ============================================================================
``+test=workload``                 sustained input, every bin and METRIC exact, ``FIGURE symbol_cycles`` and
                                   ``FIGURE latency_cycles`` against 69,120 and 30,000 cycles
``+test=idle``                     configured, enabled, no samples: no bins, ``sample_ready`` high (idle power)
``+test=idle_after_traffic``       two symbols and 1,000 samples of a third, bit-exact, then no samples. After a
                                   30,000-cycle drain for the third symbol's tap job, 10,000 cycles with no bin
                                   and ``sample_ready`` high, then the counters unchanged. Not in sign-off's
                                   list, run by the idle-power measurement.
``+test=rate``                     the real input rate (about 134.4 cycles a sample, with jitter), bit-exact
``+test=backpressure +seed=1``     random ``bin_ready`` with single-cycle drops and a 90,000 to 120,000-cycle
                                   stall across symbols: 382 bins a symbol in order, no sample lost (R1, R5, C9)
``+test=strobes``                  an early strobe (drop) and a missing strobe, DROPPED read back (R5)
``+test=config``                   configuration written inside and between symbols, CLIP at 0 and 32,767,
                                   ENABLE off and on (R3, C8)
``+test=apb +seed=1``              every register, reset values, reserved bits and every error case, REVISION
                                   written with all ones, zero, its complement and a walking one
``+test=core_reset``               ``rst_n`` alone in mid-traffic at 80 ns, an access in the first cycle after
                                   (R6, R7)
``+test=apb_reset``                ``presetn`` alone in mid-traffic at 80 ns, an access in the first cycle after
``+test=both_resets +seed=1``      both resets from a random start, then a clean bit-exact case (C3)
``+test=both_resets +seed=2``      the same from another start and clock phase
``+test=reset_in_transfer``        ``rst_n`` and then ``presetn`` in each ``pclk`` cycle of a read and a write (R7, C3)
=================================  ============================================================================

Every run reads ID and REVISION after its first reset, and the runs that check the registers after idle or
after resets read them again. REVISION is compared field by field, so a failure names MAJOR, MINOR or METAL,
and bits 31:24 must read zero.

Figures from sign-off's run ``signoff_2_1`` of release 2.1 (commit 587b6d3): all twelve runs pass on RTL and
on both netlists, ``symbol_cycles`` 69,120 and ``latency_cycles`` 23,829. Coverage: 97.2% of lines and 95.7% of
branches. Mutants: 26 of 30 over all modules and 18 of 20 in control logic, with the six survivors below.

Figures from sign-off's run ``signoff_2_0`` of release 2.0 (commit 1f789c7): all twelve runs pass on RTL and
on both netlists, ``symbol_cycles`` 69,120 and ``latency_cycles`` 23,829. Coverage: 97.1% of lines and 95.5% of
branches. The strobes case has since been renewed with close strobes (below), and run ``strobes_renewed_2_0``
on release 2.0's layout passed the bench and gate simulation with it and caught 27 of 30 mutants over all
modules and 18 of 20 in control logic, with the five survivors below. Release 1.1 (run ``signoff_1_1``, commit a1cc191) had latency 23,827, 27 of 30 and 19 of 20 mutants
with four survivors, and 97.3% and 95.6% coverage. CI runs the same groups, with the lock, on every landing.

Inputs that follow the design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench is kept unchanged while the RTL or the layout changes under it, as in an area recovery on new
base layers, so it holds no figure of one revision or one layout. Whatever such a change can move reaches the
testbench from outside:

==============================  ===============================================================================
Input                           Source
==============================  ===============================================================================
``+revision_major=N``           every bench entry of ``design.json``, from which ``scripts/idle_power.py``
                                copies all three for the power runs
``+revision_minor=N``           the same
``+revision_metal=N``           the same
LANES                           ``case.txt`` of each case in ``tests/cases/``, checked against ID
``+length0`` to ``+length7``    the flow's scan report of the layout under test, passed by
                                ``scripts/scan_shift.sh``
``+window_start_ns`` etc.       ``scripts/idle_power.py``, from the idle run's ``FIGURE`` lines and the
                                workload case
==============================  ===============================================================================

The three REVISION plusargs are required. The testbench gives a missing one no value, and the run's first
REVISION check fails with a line that names the field and its plusarg. A value outside 0 to 255 fails the run
at its start. Release 1.1 runs with 1, 1 and 0, and the patch of the metal ECO ``revision_metal1`` changes
``+revision_metal`` to 1 in every entry. Release 1.1's testbench held MAJOR and MINOR as constants and let
METAL fall back to 0, so a release on new base layers could not have passed it unchanged.

We read every file in ``tb/`` for other figures that a new RTL revision or layout would change: counts,
chain lengths, windows, internal net or instance names, cycle counts tied to the latency and file names of
the flow's outputs. Nothing else was found. No file reaches inside ``dut``, and the power testbench names
only its own instance ``bench``. The constants that stay belong to the specification or to the testbench:

==============================  ===============================================================================
Constant                        Why it stays
==============================  ===============================================================================
register map                    Addresses, field masks, reset values, the ID tag and REVISION's field layout
                                are the specification's register table.
symbol and rate figures         382 bins, 2,160 samples a symbol, 69,120 and 30,000 cycles, 80 ns resets and
                                134.375 cycles a sample at the real rate are the specification's.
``DRAIN_CYCLES`` (30,000)       The drain of ``idle_after_traffic`` covers the tap job, which the
                                specification's latency table gives as 1,024 + 11,440 + at most 15,280 =
                                27,744 cycles.
APB transfer bound              16 ``pclk`` cycles for an undisturbed transfer, from the interface document.
``CHAINS`` and four-state bits  Eight scan chains and 44 control outputs are port widths (``scan_in[7:0]``,
                                ``scan_out[7:0]``, ``apb_rdata[31:0]``).
``MAX_CYCLES`` (8,192)          The scan shift run's own array size. Chains of up to 2,714 flops fit, against
                                843 in release 1.1, and a longer chain fails the run with a line that says so.
``tb/models``                   Models of kit cells that the specification names (``sg13g2_slgcp_1`` and the
                                tie cells).
idle window, stop, watchdogs    10,000 idle cycles, the stop 1,000 samples into the third symbol, the
                                watchdogs and the random ranges are choices of the testbench.
==============================  ===============================================================================

Both failing cases were run on the binary that sign-off built in run ``bench_frozen/bench`` (the command in its
``build.log.cmd``), from the project's root, with the workload test. Each exits with status 1:

.. code-block:: text

   obj/bench +verilator+seed+1 +test=workload +revision_major=2 +revision_minor=1 +revision_metal=0 +period_ns=10
   BENCH FAIL workload: REVISION after reset: REVISION MAJOR reads 1, expected 2

   obj/bench +verilator+seed+1 +test=workload +revision_major=1 +revision_metal=0 +period_ns=10
   BENCH FAIL workload: REVISION after reset: expected REVISION MINOR (+revision_minor) not given

The runs after the change, each in its own folder of run ``bench_frozen``:

=======================  ========================================================  ==============================
Folder                   Command                                                   Result
=======================  ========================================================  ==============================
``bench``                ``signoff run signoff/hic.toml --only design,bench``      design 14 of 14, bench 16 of
                                                                                   16, ``symbol_cycles`` 69,120,
                                                                                   ``latency_cycles`` 23,827
``mutants``              ``signoff run signoff/hic.toml``                          mutants 27 of 30 and 19 of 20
                         ``--only mutants,coverage -j 4``                          with the same four survivors,
                                                                                   coverage 97.3% of lines and
                                                                                   95.6% of branches
``eco_bench``            ``make eco-source``, then ``signoff run``                 design 14 of 14, bench 16 of
                         ``eco/revision_metal1/hic_eco.toml --only design,bench``  16, REVISION read as 0x010101
``gatesim``              ``--only gatesim -j 4`` with release 1.1's                24 of 24
                         ``1_2_yosys.v`` and ``6_final.odb``
``sim``                  ``make scan-shift`` and ``make four-state`` with          both pass, chains of 73, 843
                         ``FLOW_RESULTS``, ``FLOW_REPORTS`` and ``SIM_WORK``       (six) and 839 flops
                         pointed at release 1.1
``power``                ``make idle-power`` on release 1.1 with                   idle 1.714 mW, after traffic
                         ``POWER_THREADS=2``                                       1.716 mW, sustained 14.641 mW,
                                                                                   11.71% and 11.72% at slow
=======================  ========================================================  ==============================

Release 1.1's layout was at hand for the gate-level runs and our own, and every figure above equals that of
run ``signoff_1_1``. The power runs cannot pass without the REVISION plusargs, so their pass also shows that
the script took them from ``design.json``.

Other lane counts, the snapshot margin and the slot table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is released with one lane, and sign-off runs the testbench at that size. ``make bench-lanes`` runs
the same testbench at ``LANES`` 2 and 3 (``make bench-lanes-2`` and ``make bench-lanes-3`` alone), and
``make signoff`` calls it after the sign-off run. The testbench cannot set a parameter of the design and takes
LANES from its cases, so each target copies the sources into ``build/lanes/`` with only the default of
``hic``'s ``LANES`` changed, has the model write the cases for that size into the copy's ``tests/cases/`` and
runs sign-off there with ``--only design,bench``. Nothing in ``tb/`` changes. The copy has no pending list, so
any failed run fails the target.

Two unit tests follow the lane's shared multiplier (review findings A3 and A4). At ``LANES = 3`` lane 2's
snapshot words come from the tap loop's reads, and the strobe slot writes the last of them (word 23) in slot
cycle 35. A tap job that the sequencer starts as early as it can tries its first read in that same cycle, and
only the write's priority on the single port puts the read behind it. The snapshot unit asserts that the tap
job never reads a word of its half before the strobe slot has written it. ``tests/unit/run_tap_start.sh`` builds
the front and the back together with SPIKE_INDEX 46, so that the job loads the taps of word 23 first, and sends
strobes on two consecutive samples 33 cycles apart. The second symbol's record then takes the first symbol's
ring_first within its own slot, and its tap job starts at the earliest cycle. The test requires the first read
to meet the last write and every loaded tap to equal the word written, then repeats the run with every snapshot
write a cycle late, which the assertion must stop.

The front test reads the slot table of the specification (Slot schedule and the tap loop) through
``tests/unit/slot_table.py``, which first checks that each row's slot cycles follow from its cycle of tap
``k``. Every run of the front test then holds each lane's filter reads, multiplier operations and tap loops to
that table, slot by slot, and counts that every slot had all of them.

Results of run ``lanes_2_0``, at up to 4 threads:

================================  =======  ===============================================================
Command                           Time     Result
================================  =======  ===============================================================
``make bench-lanes``              50 s     design 14 of 14 and bench 16 of 16 at ``LANES`` 2 and 3,
                                           ``symbol_cycles`` 69,120, ``latency_cycles`` 23,829 and 23,828
``tests/unit/run_tap_start.sh``   10 s     last write in slot cycle 35, first read tried in 35 behind it
                                           and issued in 36, 48 taps equal, late write caught
``tests/unit/run_front.sh``       60 s     21 runs pass, with 6,580 slots of the workload case at each
                                           ``LANES`` held to the table
================================  =======  ===============================================================

Each check was seen to fail on a bad input:

==================================  ============================================================================
Bad input                           Failing run
==================================  ============================================================================
lane 2's taps swapped in each word  ``make bench-lanes-3`` on a copy with the two taps of each of lane 2's
                                    snapshot words swapped in ``hic_equalizer``: bench 7 of 16, nine runs fail
                                    on their bins (``bin 328: index 1639 i 93 q -2, expected index 1639 i 93 q
                                    -1``), and the target stops with an error. At ``LANES = 1`` the copy passes
                                    16 of 16, since the swap is in lane 2 only.
snapshot write a cycle late         ``run_tap_start.sh`` on a copy whose ``hic_front`` puts a register on its
                                    snapshot outputs: ``Assertion failed in hic_tap_start_tb.u_back.u_snapshot``
                                    in slot cycle 35.
tap loop in cycle ``18 + k``        ``run_front.sh`` on a copy of the specification whose table gives that cycle
                                    and slot cycles 18 to 31 and 0 to 1: all 21 runs fail, the first line being
                                    ``lane 0: tap loop of tap 0 in slot cycle 19, the specification's table
                                    gives 18``.
update term to slot cycle 31 only   ``run_front.sh`` on a copy of the specification that leaves out cycle 0 of
                                    the next slot, the error of review finding A4: it stops before the runs with
                                    ``slot table: update term: cycle 17 + k of taps 0 to 15 does not give slot
                                    cycles '17 to 31'``.
==================================  ============================================================================

Synthesis reads no assertion, and it removes the assertion's flags as logic that nothing reads. With and
without them the design that synthesis reads in is the same apart from its internal numbering, and both
netlists hold 5,896 flops and 129 clock gates (37,885 and 37,882 cells, which is ABC's order at work). Lint at
``-Wall`` gives the same nine warnings with and without the assertion at ``LANES`` 1 and 3.

Strobes on close samples
~~~~~~~~~~~~~~~~~~~~~~~~

A strobe drops the open symbol when the input stage takes it, and the open of that symbol may then still be on
its way to the back. Two strobes on consecutive samples locked the block up that way (review finding V1), so the
drop now travels with the open and reaches the sequencer in the cycle after it.
``tests/unit/run_close_strobes.sh`` builds the front and the back together at ``LANES`` 1 and 3 and sends
strobes on consecutive samples, with one and with two samples between them, and three in a row. Each pattern
is sent 82 times, after a lead-in at full rate or with 40 idle cycles a sample, and with 0 to 40 idle cycles
between its own samples. The last symbol of each pattern runs to its end. The testbench probes the input
stage's ``drop_in_queue0``, ``drop_in_slot``, ``drop_direct`` and ``open_dropped`` to see where each drop met
its open. It requires every sample to be taken within 5,000 cycles and every strobe to open a symbol. Each drop
must reach the back after the open of the symbol that it drops and before any later open, and exactly one cycle
after it when it travels. DROPPED and the back's drops must both count every dropped symbol, each surviving
symbol must send its 382 bins in order, and no snapshot half or tap record may be left at the end.

With an idle lead-in, the gap between consecutive strobes sets the place where the drop meets its open:

==================  ============================================  ==============================
Idle cycles         Open of the dropped symbol                    Drop taken, against the open
==================  ============================================  ==============================
0 to 29             queue entry 0                                 30 to 3 cycles before
30                  queue entry 0, leaving it for the slot        2 cycles before
31                  slot registers                                1 cycle before
32                  at the back in that cycle, drop sent at once  same cycle
33 and more         already at the back                           1 cycle after or later
==================  ============================================  ==============================

At full rate every consecutive pair meets its open in queue entry 0, and three strobes in a row give two drops
of the same kind. With a sample between the strobes the drop comes at least 2 cycles after the open, and with
two samples at least 34, because each sample between needs a prefilter run of its own. Queue entry 1 never
holds the open when a strobe is taken, since the input stage takes a sample only while at most one waits, and
the test counts no drop there.

The testbench's strobes run reads its case from ``tests/cases/strobes``, so ``make bench-close-strobes`` runs
the unchanged testbench on copies of the sources whose strobes case the model writes with
``make_cases.py --close-strobes``. That case has strobes at samples 100 and 101, 2,361, 2,363 and 2,366, and
4,626 to 4,628, so three symbols leave and five are dropped, and the testbench compares every bin and DROPPED.
The copies are made as for ``make bench-lanes``, at ``LANES`` 1 and 3, with the model's other cases.

Results of run ``strobes_2_0``, at up to 4 threads:

===================================  =======  ==============================================================
Command                              Time     Result
===================================  =======  ==============================================================
``tests/unit/run_close_strobes.sh``  36 s     passes at ``LANES`` 1 and 3, 738 strobes, 734 drops, 4 symbols
                                              and 1,528 bins, every place of the table above reached
``make bench-close-strobes``         59 s     design 14 of 14 and bench 16 of 16 at ``LANES`` 1 and 3, the
                                              strobes run with DROPPED 5 and 1,146 bins
===================================  =======  ==============================================================

Both fail on the input stage as it was before the fix, and the unit test also fails when one path of the fix
is taken out:

==================================  ============================================================================
Run                                 Failure
==================================  ============================================================================
``run_close_strobes.sh``            At ``LANES = 1``, ``the drop of strobe 62 (consecutive, lead-in gap 40,
                                    gap 31), taken with the open in slot registers, reached the back in the
                                    cycle of its open``, then ``sample 3073 ... not accepted within 5000
                                    cycles: owned halves 11``, and 164 of 738 symbols opened. At ``LANES = 3``
                                    the snapshot's assertion stops the run when a tap job reads a word of its
                                    half that the strobe slot has not written. The copy's input stage carries
                                    the probed signals as wires that nothing reads.
``make bench-close-strobes``        The strobes run at ``LANES = 1``: ``BENCH FAIL strobes: watchdog expired
                                    at 3720000 ns``, bench 15 of 16. The committed strobes case passes 16 of 16
                                    on the same RTL.
``run_close_strobes.sh``            With ``drop_in_slot`` taken out of ``open_dropped``: ``the drop of strobe
                                    62 (consecutive, lead-in gap 40, gap 31) did not reach the back before the
                                    open of strobe 63``, at ``LANES`` 1 and 3.
``run_close_strobes.sh``            With ``drop_in_queue0`` taken out of ``slot_dropped``: the same for strobe
                                    60 (gap 30), whose drop is taken in the cycle in which its open leaves the
                                    queue.
==================================  ============================================================================

Idle gate
~~~~~~~~~

In release 2.1 the idle gate (``u_idle_gate`` in ``hic``, enabled by the register ``idle_clock_enable``) stops
``core_clk`` while the block is idle. ``make bench-idle`` builds ``tests/idle/hic_idle_tb.sv`` with Verilator on
the RTL that ``design.json`` lists and runs it with that file's REVISION plusargs. The testbench configures the
block with values other than the workload case's and waits for the gate to close. It then sends the 100 samples
ahead of the case's first strobe and lets the gate close again. With the gate closed it reads every register,
writes the case's configuration and reads it back, and it starts each transfer only once the gate has closed
behind the one before. Symbol 0 follows with its strobe as the first sample after the idle. Symbol 1 stops
1,900 samples in, after its tap job has ended, and resumes with a plain sample once the gate has closed. The
bins do not depend on the gaps between samples, so the locked workload case serves unchanged, and every bin
and counter is compared with it. The gate must close within 128 cycles of the last transfer, bin or ring write
of a sample, and stay closed through the 300 quiet cycles that follow.

``tests/idle/hic_idle_gate_checker.sv`` is bound into every ``hic_clock_gate``. At each ``clk`` edge it compares
the gate's enable, as its latch holds it, with the idle gate's output clock, and it stops the run with ``IDLE
GATE FAIL`` when a gate fed by ``core_clk`` is enabled at an edge that the idle gate blocked. A gate is judged
only once its own clock is seen to follow ``core_clk``. The configuration registers' gate stays on ``clk`` and
is left out, as are gates deeper in the tree, which can open only through one that is judged. Sign-off's
design check refuses a ``bind`` in the testbench (``bench/inside``), so the checker runs in this test only.
The units load their gate enables on ``core_clk``, so an enable that reaches the idle gate's cell late only
delays them, and runs with ``+late_enable`` at 1, 2 and 8 edges pass bit-exact. ``make bench-idle-fails``
therefore holds the idle gate closed for one edge once a gate below it is enabled, and the checker must stop
that run.

====================================  =======  =============================================================
Command                               Time     Result
====================================  =======  =============================================================
``make bench-idle``                   19 s     closes 66 cycles after a transfer, 65 after the last bin and
                                               68 after the last ring write, 61 of 70 transfers begun with
                                               the gate closed, 764 bins exact, 4 gates judged over 11,064
                                               closed gate edges with no violation
``make bench-idle-fails``             18 s     ``IDLE GATE FAIL hic_idle_tb.dut.u_front.u_gate is enabled at
                                               the clk edge of 5865.0 ns, which the idle gate blocked``
====================================  =======  =============================================================

Surviving mutants
-----------------

Release 2.1's sign-off (run ``signoff_2_1``) caught 26 of 30 mutants over all modules and 18 of 20 in control
logic. The survivors are the five of release 2.0 below and one of the idle gate's:

=====================================================  ========================================================
Mutant                                                 Why it survives
=====================================================  ========================================================
``hic``: ``idle_count != '0`` inverted in the count    The count then never falls, so the idle gate stays open
(25)                                                   and only power changes. No port shows it. ``make
                                                       bench-idle`` catches it: run by hand on the mutated RTL
                                                       it stopped with "idle gate still open 100000 cycles
                                                       after the configuration".
=====================================================  ========================================================

Run ``strobes_renewed_2_0`` (``signoff run signoff/hic.toml --only design,bench,gatesim,mutants --record -j 6``
on release 2.0's layout, with the renewed strobes case) caught 27 of 30 mutants over all modules and 18 of 20
in control logic. Five survived, four of them the same as in release 1.1, and none of them changes a port, so
no testbench can catch them. Sign-off run ``signoff_2_0`` had caught 17 of 20 in control logic, with mutant 103
as a sixth survivor, which the renewed case now catches. The numbers are those of the draw in these runs.

=====================================================  ========================================================
Mutant                                                 Why it survives
=====================================================  ========================================================
``hic_input``: ``slot_member`` stuck at 1 (6)          The metric sum is reloaded by a symbol's first sample and
                                                       read at its last, and every sample between belongs to
                                                       the symbol, so the condition never changes a value.
``hic_error``: ``member`` stuck at 1 in the metric     The same holds for the error unit's own copy of the
(95)                                                   flag: a symbol's first sample reloads the sum, and no
                                                       sample outside a symbol is its last.
``u_back.inversion_enable`` stuck at 1 at the gate     The inversion is clocked while idle. Its registers only
(13)                                                   change while it runs, so only power changes.
``u_back.inversion_enable`` never reset (22)           The enable reloads from a signal that is low during
                                                       reset at the first edge of any legal reset.
``hic_engine``: ``exact`` stuck at 1 in the load of    The operand registers then also load a point word and a
``load0`` and ``load1`` (92)                           zero in cycles with neither a load pair nor a product.
                                                       Nothing uses the butterfly's result of such a cycle,
                                                       since a butterfly of stage 1 is valid only in the cycle
                                                       after its load pair, and every product that the
                                                       canceller takes comes from a point word loaded while
                                                       ``exact`` is set.
=====================================================  ========================================================

Mutant 103 (``hic_input``: ``queue[105]`` stuck at 0) survived ``signoff_2_0``. We checked its bit in the
design that sign-off mutates. The flattened 110-bit ``queue`` holds
entry 0 in bits 55 to 109, and the entry's fields run from the LSB as ``filtered_im``, ``filtered_re``,
``sample_im``, ``sample_re``, ``last``, ``member``, ``dropped``, ``opens``, ``earlier_set``, ``filtered`` and
``valid``, so bit 105 is entry 0's ``dropped`` (bit 50 of the entry). The input of ``slot_dropped`` reads it
beside bits 109 and 106, the ``valid`` and ``opens`` of the same entry. With the flag lost, the back keeps the
dropped symbol's record and both snapshot halves, and ``sample_ready`` stays low.

The old strobes case had its strobes at least 700 samples apart, so no drop met its open in the queue. The
testbench is frozen for the release, so the better test was a proposed change of its strobes case, a patch
that changed the generator and the case together. The frozen case was renewed from it unchanged, and
``model/make_cases.py`` now writes it byte for byte. The committed pattern stays, and the groups of ``make_cases.py --close-strobes`` follow
it after 100 samples without a strobe. We keep the pattern because the close-strobes case alone would lose the
early strobe at position 700, the one drop that comes long after the dropped symbol's tap job has started. The
case grows from 7,580 samples, 3 symbols and 1 drop to 14,368 samples, 6 symbols and 6 drops, and the strobes
run simulates 4.9 ms in place of 2.7 ms. The close-strobes unit test also catches the mutant. The renewed case
hangs release 1.1, whose input stage lacks the fix (``doc/release.rst``).

Results of run ``survivors_2_0`` on copies of commit 2a102b1 with the patch applied, at up to 4 threads:

====================================  ======================================  =====================================
Command                               Copy                                    Result
====================================  ======================================  =====================================
``signoff run signoff/hic.toml``      sources with the proposed patch         design 14 of 14, bench 16 of 16
``--only design,bench,mutants``                                               (strobes run with DROPPED 6 and
``-j 4``                                                                      2,292 bins), mutants 27 of 30 and
                                                                              18 of 20, the draw of ``signoff_2_0``
                                                                              number for number, 103 caught by
                                                                              the strobes run (``BENCH FAIL
                                                                              strobes: watchdog expired at
                                                                              6750000 ns``)
``tests/unit/run_close_strobes.sh``   ``queue[0].dropped`` read as 0 in       fails at ``LANES`` 1 and 3: ``the
                                      ``hic_input``                           drop of strobe 0 (consecutive,
                                                                              lead-in gap 40, gap 0) did not reach
                                                                              the back before the open of strobe
                                                                              1``, then ``sample 21 ... not
                                                                              accepted within 5000 cycles: owned
                                                                              halves 11``
``tests/unit/run_close_strobes.sh``   unchanged sources                       passes at ``LANES`` 1 and 3
``tests/unit/run_back.sh``            mutant 92 written into ``hic_engine``   all 12 runs pass
====================================  ======================================  =====================================

Unit testbenches
----------------

========================================  ============================================================
Script                                    Unit and checks
========================================  ============================================================
``tests/unit/run_front.sh``               ``hic_front`` at ``LANES`` 1, 2 and 3: ring and snapshot words,
                                          metrics, drops, random holds, against model dumps, and every
                                          lane's slot schedule against the specification's slot table
                                          (A4)
``tests/unit/run_back.sh``                ``hic_back`` with the real engine: bins, latency, long stalls,
                                          drops during tap jobs and inversions
``tests/unit/run_engine.sh``              ``hic_engine``: window and tap jobs, 11,440 cycles, the bank and
                                          two-port assertions (R4)
``tests/unit/run_prefilter.sh``           ``hic_prefilter``: impulse, saturation, clears, gaps, test
                                          tables of 14-bit coefficients at T = 63, and a table with
                                          16-bit extremes that the width assertion must stop
``tests/unit/run_handshake.sh``           ``hic_apb`` and ``hic_regs``: both resets in every cycle of a
                                          transfer, random clock phase, one four-state Icarus run, with
                                          REVISION's three plusargs taken from ``design.json``
``tests/unit/run_tap_start.sh``           ``hic_front`` and ``hic_back`` at ``LANES = 3``: the earliest
                                          tap job against its strobe slot's last snapshot write, and the
                                          snapshot's assertion on a late write (A3)
``tests/unit/run_close_strobes.sh``       ``hic_front`` and ``hic_back`` at ``LANES`` 1 and 3: strobes
                                          on close samples, where each drop meets its open, DROPPED,
                                          382 bins a surviving symbol, no half left owned (V1)
========================================  ============================================================

Every unit test passes on the RTL of release 2.1. Until the bench was corrected, two runs of ``run_front.sh``
failed at ``LANES = 3`` on the renewed strobes case (``snapshot word 121: 01d9006500370019, model
0018001d00210019``), on commit 1ffa732 with release 2.0's RTL as well. The cause lay in the bench. The case has
strobes on consecutive samples, and when the second strobe sample's slot starts 32 cycles after the first, its
filter-pass write takes the snapshot port in cycle 35, where lane 2's last pair (word 23) of the first symbol
was due. That symbol was dropped in cycle 1 of its own slot, so its half is free and nothing reads the word,
and no bin changes (Snapshot memory in the specification). The bench compared the writes as one sequence, so
the missing word shifted every later one, and it took each write's half from the newest open, which flagged
the dropped symbol's word 22. The bench now takes the half from each symbol's own open, and it lets word 23 go
unwritten only when the next symbol opened on the very next sample. Any other missing word still fails. The 21
runs then pass. The corrected bench still fails on two faulty copies of ``hic_equalizer.sv``, one that never
writes lane 2's last pair and one that writes lane 2's pairs to the wrong half. The strobes case at
``LANES = 3`` also passes at 16 further seeds with gaps of 36 to 100 samples, where the slots lie 35 to 60
cycles apart and word 23 is written and compared.

Each was seen to fail on an injected fault. The model checks (``model/test_model.py``) cover the remodulator's
zero input, the inversion's zero bin and clip extremes, the tap-job magnitude, the anchored leak and the
prefilter.

Known gaps
----------

- At ``LANES = 3`` the front unit test does not compare word 23 of a symbol that a strobe on the next sample
  drops, since the design may leave that word unwritten. Nothing reads it.
- No case reaches the state in which both snapshot halves are owned and a strobe sample waits on them. A
  symbol's tap job waits only for the previous window job, and a stall long enough to hold two tap jobs fills
  the ring first, so the ring hold always stops the input before the snapshot hold can.
- The channel estimate over the sideband bins follows SPIKE_VALUE rather than the channel (review finding C6),
  so suppression depends on the host level and is capped by strong echoes. The model's suppression run gives
  the figures.
- The idle power check measures the gates' effect, but it runs on the layout, not in the mutant draw, so the
  inversion gate's survivors stay.

Netlist checks of our own
-------------------------

Sign-off simulates the bench on the synthesized and the final netlist. Six checks that it does not make run
on the final netlist or layout from ``make signoff``, and each is seen to fail on a bad input from
``tests/cases/``:

==============================  ==============================================================================
Check                           What it shows
==============================  ==============================================================================
``make scan-shift``             In shift mode at 40 ns, a marker and an 840-bit pattern pass through all eight
                                chains at once, and each chain's length equals the flow's scan report.
``make four-state``             Icarus, four-state, from every flop and SRAM output unknown: after both resets
                                for 80 ns no control output (``sample_ready``, ``bin_valid``, ``apb_ready``,
                                ``apb_slverr``, ``apb_rdata``, ``scan_out``) is unknown, for 256 idle cycles.
``make idle-power``             The bench's idle, idle-after-traffic and workload runs on the final netlist
                                (Verilator), activity over 10,000 idle cycles each and two steady symbols, at
                                the slow and typical corners with sign-off's parasitics: idle standard-cell
                                power against 15% of the workload's, judged at slow.
``make check-spares``           Every spare cell and REVISION tie of the plan in the final layout, with its
                                master, place and orientation, fixed, inputs tied and output open.
``make check-views``            The hand-off views against the layout: the abstract's size, pins and layers
                                against the database, and each timing model's setup, hold and clock-to-output
                                against a timing run of the LVS netlist on the same SPEF, within 5 ps.
==============================  ==============================================================================

The two Icarus runs give every flop a 100 ps clock-to-output delay in a copy of the kit's cell models, made in
the work folder, because with zero delay Icarus passes a new value on behind the clock tree within the same
edge. The Verilator build for the power runs replaces the kit's flop primitive with an equivalent two-state
flop, which ran 60 times faster and bit-exact. These are functional checks, and shift-mode timing is left to
sign-off.
