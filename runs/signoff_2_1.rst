Release 2.1 sign-off (runs ``signoff_2_1``, ``signoff_2_1_release``, ``eco_2_1`` and ``trial_2_1``)
=================================================================================================

``make signoff`` from a clean clone of commit 587b6d3 with an empty ``build/``: the 2.1 RTL (the idle gate and
its enable register, the SRAM clock gates, REVISION 2.1.0), release 2.0's outline, macro places, pin places and
power grid, the clock structure with the idle gate and the always-on root net, and the tie repair after the
tree. The flow took 50 minutes to GDS at 8 threads, and sign-off 36 minutes at ``-j 6``, DRC being the last
check:

::

    PASS  slack        39 of 39 items passed, 127 s
    PASS  clocks       16 of 16 items passed, 214 s
    PASS  gatesim      24 of 24 items passed, 732 s
    PASS  equiv        6 of 6 items passed, 861 s
    PASS  rtl          7 of 7 items passed, 1156 s
    PASS  mutants      2 of 2 items passed, 1562 s
    PASS  drc          3 of 3 items passed, 2186 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The frozen testbench at ``LANES`` 2 and 3, on the close-strobes case and the idle test followed, then the own
checks, each with the bad input that it must refuse:

::

    bench-lanes 2 and 3: design 14 of 14, bench 16 of 16 each; latency 23,829 and 23,828 cycles
    bench-close-strobes 1 and 3: design 14 of 14, bench 16 of 16 each
    bench_idle: BENCH PASS; refused the late idle gate, as it must
    clock_tree: PASS at every corner and mode
    utilization: PASS, 51.294% of the core (2296111.7 um2 of cells and macros), limit 52.0% plus 1.0 points of tolerance
    topmetal2: PASS, TopMetal2 shapes 0, TM2.bR violations 0
    scan_shift: PASS 8 chains of 73 833 833 833 833 833 833 832 flops as in scan_chains.txt, marker and pattern intact
    four_state: PASS sample_ready, bin_valid, apb_ready, apb_slverr, apb_rdata and scan_out known in 256 idle cycles after a 80 ns reset
    IDLE POWER PASS: at slow idle 0.490 mW, after traffic 0.492 mW, sustained 14.325 mW, ratios 3.42% and 3.43% (limit 15%), at typ 3.22% and 3.22%, annotated pins 99.93% or more
    check_views: PASS, layout and 3 corners (largest difference 2.30 ps)
    check_abstract: PASS, 173 pins, 371 pin shapes, 6 obstructions, 7 macros, 1084 grid wires
    check_ties: PASS, 951 ties, fanout 8 at most, farthest load 29.98 um, largest load 84.7 fF
    SHIFT POWER PASS: at slow 14.668 mW in the standard cells (clock 4.283, sequential 8.077, combinational 2.262, leakage 0.046) and 1.419 mW in the SRAMs, at typ 17.706 mW ...
    SHIFT IR PASS: at slow (1.08 V) and 16.09 mW, VDD 0.852 mV (0.079%), VSS 0.686 mV (0.064%), limit 2.5% a rail
    check_spares: PASS, 69 clusters and 24 REVISION pairs as planned, 0 used

Each own check then refused its bad input. The idle power check refused both the activity that annotates no pin
and limits of 0.1 and 1 mW, the abstract check the moved, cut and missing abstracts, and the tie check a tie
moved by 100 um (it named ``bin_i[6]``'s tie) and a missing database.

The release bars, ``signoff run signoff/hic.toml --release -j 4`` on the same layout from commit e8ab594, which
holds the rows that the run recorded (run ``signoff_2_1_release``, 23 minutes at ``-j 4``):

::

    PASS  drc          3 of 3 items passed, 1090 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first layout (run ``trial_2_1``)
------------------------------------

The first full layout of the 2.1 RTL was built from commit 60a83c7 in the working tree, before the SRAM clock
gates. Its tree stage read 2.570 / 1.817 / 1.372 ns of insertion and 0.473 / 0.364 / 0.309 ns of skew at slow /
typical / fast, and its routed tree 2.245 / 1.428 / 0.976 ns and 0.461 / 0.299 / 0.222 ns. Its abstract and grid
equalled release 2.0's, every tie reached its loads within 29.98 um, and utilization was 51.27%. Sign-off failed
three checks:

::

    FAIL  equiv        5 of 6 items passed, 1038 s
            fail macros: 5 of 1926 macro inputs differ from the synthesised netlist: u_back.u_spectrum.u_ram.u_macro/A_CLK, ...
            note: 4 registers of the final netlist have no partner: clock_gate_31, clock_gate_34, clock_gate_35, clock_gate_41
    FAIL  rtl          4 of 6 items passed, 1146 s
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 6776, recorded as 6764 (within 0.02)

and ``make idle-power`` put the sustained figure over the release's bound:

::

    IDLE POWER FAIL: at slow idle 0.556 mW, after traffic 0.558 mW, sustained 14.516 mW, ratios 3.83% and 3.84% ...
    FAIL sustained 14.516 mW at slow is over 14.49 mW

The ring, snapshot and spectrum memories had no gate of their own in the RTL, so the clock structure gave their
clock pins a gate on the idle gate's enable. That gate passes the same edges, but sign-off compares a macro's
clock input as a function and reads the gate's latch as a free state, so the five pins stayed unproved, and the
127 registers behind their read data with them. The record check was run without ``--record`` and only the
count of excepted endpoints moved. The power account of this layout put 0.068 mW on the five
``sg13g2_buf_16`` that balance the always-on root net and 0.16 mW on that net as a whole.

Commit 587b6d3 takes two of the account's candidates. The SRAM wrappers gate their macro's clock with the
macro enable, so the gate stands in the RTL, the macro is clocked only in the cycles that access it, and the
account's 0.046 mW is saved. The balancing buffers become ``sg13g2_buf_4``, which draw about a quarter of the
power. The release run then proved every macro input and read 14.325 mW sustained.

RTL freeze 2.1
--------------

The RTL of release 2.1 was frozen at commit 587b6d3. The power account of release 2.0 (run ``power_2_0``) found
0.819 mW of the 1.752 mW idle figure in the root chain and root net tree, 0.190 mW in the gate clock pins and
0.384 mW in the 14 always enabled branches, and every gate with an enable closed in both idle windows. The idle
gate therefore took the whole core except the register file, the input register with its handshake and the
resets, and the registers with no gate of their own moved below it (commit 0099fb0). The first layout measured
the sustained cost, and the SRAM gates followed (587b6d3). Of the account's candidates the release takes the idle
gate with an always-on root net of 13 gates (the account's (a) with fewer always enabled groups than it sized,
since the registers without a gate of their own moved below the idle gate), the SRAM branches under real
enables (c), and small buffers on the always-on root. It leaves pclk's root free-running (b, 0.096 mW): the
budgets hold without it, and gating it would put the APB handshake's synchronizers behind a gate that the
request itself has to open. The H-tree buffers keep their size (d), since a smaller buffer adds delay. Its standard-cell area, 784,251 um2, lay 0.26% above
release 2.0's 782,204 um2, inside the plan's 2%, so the outline was kept. The release layout reached 785,267 um2
(0.39%) and 51.3% utilization.

Power
-----

``make idle-power`` and ``make power-account`` on the release layout, at slow, against release 2.0 (runs
``signoff_2_0`` and ``power_2_0``):

::

    IDLE POWER PASS: at slow idle 0.490 mW, after traffic 0.492 mW, sustained 14.325 mW, ratios 3.42% and 3.43% (limit 15%), at typ 3.22% and 3.22%, annotated pins 99.93% or more
    POWER ACCOUNT PASS: at slow idle 0.490 mW, after traffic 0.492 mW, sustained 14.325 mW, matching make idle-power within 0.001 mW

=============================================  ======  ======  =========  ======  ======  =========
Power at slow (mW)                             2.0                        2.1
---------------------------------------------  --------------------------  --------------------------
Part                                           Idle    After   Sustained  Idle    After   Sustained
=============================================  ======  ======  =========  ======  ======  =========
``clk`` root chain (with the two root gates)   0.061   0.061   0.061      0.053   0.053   0.056
``clk`` root net trees                         0.759   0.759   0.759      0.113   0.113   0.869
gate clock pins                                0.190   0.190   0.229      0.016   0.016   0.231
branches below the gates                       0.384   0.384   2.762      0.095   0.095   2.684
registers                                      0.218   0.218   5.390      0.083   0.083   5.381
``pclk`` side                                  0.096   0.096   0.096      0.085   0.085   0.085
combinational logic                            0.000   0.000   4.867      0.000   0.000   4.972
leakage                                        0.045   0.047   0.047      0.045   0.047   0.047
standard cells                                 1.752   1.754   14.210     0.490   0.492   14.325
=============================================  ======  ======  =========  ======  ======  =========

At typical the release reads 0.558 mW idle and after traffic and 17.334 mW sustained (2.0: 2.124, 2.125 and
17.201 mW). Sign-off's own figure on its workload run at typical is 17.13 mW: 4.41 mW clock, 5.66 mW sequential,
5.17 mW combinational and 1.89 mW in the SRAMs (2.0: 17.06, 4.41, 5.66, 5.07 and 1.92 mW). The idle gate stays
closed through both idle windows, and only the always-on gate and the three always enabled gates on ``clk`` and
``pclk`` are open there.

Clock tree
----------

The depth table in ``doc/floorplan.rst`` was derived from this layout's tree stage. The root chain now ends at
the idle gate and at the always enabled gate beside it, which stand at the middle of the gates below the idle
gate, and each drives its root net, whose first buffer the tree builder adds. ``flow/clock_balance.tcl`` added
four ``sg13g2_buf_4`` at the always-on root:

::

    [INFO FLW-0830] Gate clock pins: 153 below the idle gate at 1.729 ns, 13 always-on at 1.688 ns, 4 buffers added.

==============================  =======================  =======================  ==========
Figure (ns)                     2.0 slow / typ / fast    2.1 slow / typ / fast    Limit
==============================  =======================  =======================  ==========
insertion, tree stage           2.43 / 1.73 / 1.31       2.557 / 1.798 / 1.335    2.7
skew, tree stage                0.47 / 0.35 / 0.28       0.465 / 0.367 / 0.298    0.6
insertion, routed               2.14 / 1.35 / 0.90       2.296 / 1.453 / 0.970    2.7
skew, routed                    0.49 / 0.31 / 0.20       0.477 / 0.308 / 0.208    0.6
==============================  =======================  =======================  ==========

The tree-stage figures come from ``make check-clock-tree-cts`` on the run's ``4_cts.odb`` and the routed ones from
``make check-clock-tree``. The idle gate's enable is timed as a clock gating check. ``make idle-gate-paths`` on
the release layout, from commit 6c6a806:

::

    u_idle_gate.u_gate     setup slack   6.501 ns from idle_clock_enable$_DFF_PN1_/Q     (slow)
    u_idle_gate.u_gate     hold  slack   2.705 ns from idle_clock_enable$_DFF_PN1_/Q     (slow)
    u_idle_gate.u_gate     setup slack   8.461 ns from idle_clock_enable$_DFF_PN1_/Q     (fast)
    u_idle_gate.u_gate     hold  slack   1.014 ns from idle_clock_enable$_DFF_PN1_/Q     (fast)
    ring memory 2          hold  slack   0.040 ns at u_back.u_ring.g_macro[2].u_ram.u_macro/A_DIN[53]   (fast)

.. image:: ../doc/images/hic_clock_tree.png
   :width: 640

The clock picture shows the root chain from the south edge to the idle gate (marked), the always-on root net
and its branches in red, and the gated trees below the idle gate in blue.

Timing
------

=============================================  ======================  ======================
Figure (sign-off)                              2.0 (``signoff_2_0``)   2.1 (``signoff_2_1``)
=============================================  ======================  ======================
setup, slow / typical / fast (ns)              +0.362 / +3.87 / +4.37  +0.322 / +3.56 / +4.40
setup in shift mode, slow (ns)                 +5.05                   +5.24
hold, slow / typical / fast (ns)               +0.152 / +0.079 / +0.038  +0.294 / +0.139 / +0.040
port skew, slow (ns)                           0.160                   0.153
static IR drop, worst rail                     0.032%                  0.037% (VSS)
=============================================  ======================  ======================

The worst hold at fast, in both modes, is the write data of ring memory 2 (``write_data[53]`` to ``A_DIN[53]``),
whose hold time at fast is 0.381 ns. The routed repair lifts every endpoint to its 0.12 ns margin on the layout
before its full reroute, and the reroute of the nets into the SRAM took 0.08 ns of it back. The repair's second
round acts only below 0.025 ns, which the release's 0.040 ns clears, so the path keeps 0.040 ns and does not
reach the repair's own 0.12 ns. The worst setup path at slow is a lane's product register, as in release 2.0.

Layout
------

.. image:: ../doc/images/hic_routed.png
   :width: 640

Proof ECO (run ``eco_2_1``)
---------------------------

The last step of ``make signoff`` made the metal-only ECO ``revision_metal1`` again for 2.1 (METAL 0 to 1,
REVISION 0x020101, plusargs 2, 1 and 1) and signed it off on the frozen base layers. The stage swapped REVISION
bit 0 to its twin 1.92 um away and mapped the inverter pair onto cluster 42:

::

    tie u_regs.g_revision\[0\].g_tie.u_tie -> spare_revision_0 (sg13g2_tiehi), 1.92 um away, net u_regs.revision\[0\], loads 1
    gate pair_first (sg13g2_inv_1) -> spare spare_42_inv_1_1 at (1357.68, 1014.93), 33.12 um from the nearest pin of its farthest connection
    gate pair_second (sg13g2_inv_1) -> spare spare_42_inv_1_0 at (1345.68, 1014.93), 45.12 um from the nearest pin of its farthest connection
    Nets rerouted: 5
    Routing violations 0, antenna violations 0

Its sign-off passed 30 checks, the frozen check with 0 changes in the base layers, placement, ports, pins, pin
order, outline and clock tree, and the gate-level bench with REVISION at 0x020101, with setup +0.322 ns and hold
+0.040 ns. It failed one of its own goals:

::

    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 22 (at most 20)
    SIGNOFF FAIL hic (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Sign-off counts every net whose wires changed, and the stage rerouted 5. On release 2.0 the same change counted
12. On 2.1 the nearest spare pair, cluster 42, stands within 10 um of the idle gate's place at the middle of the
gated tree, beside the first buffers of both root nets, which is the likely reason that the detailed router
redrew more neighbouring wires there. The changed nets were not compared wire by wire. The goal of
20 was set for release 1.1 and is kept, so the ECO is not signed off on 2.1 and ``make signoff`` ended with exit
status 2 (177 minutes in all). Release 2.1 is the layout before it, whose sign-off and own checks all passed.

The ECO's route was later moved into a session of its own that holds every other wire, and ``make signoff``
of commit b1d5c18 (run ``rebuild_2_1``) rebuilt this layout with the same databases and signed the ECO off with
7 changed nets (``runs/eco_2_1.rst``).

Not run or open
---------------

* The assertion that no unit gate below the idle gate is enabled while it is closed lives in the RTL and runs
  in every bench run on RTL, but not in gatesim, whose netlists carry no assertion, and sign-off refuses the
  idle test's ``bind`` checker in the frozen bench. ``make bench-idle`` runs the checker on the RTL only.
* A late idle enable cannot fail the idle test on this RTL, because the units load their gate enables on
  ``core_clk``: runs with the enable held late by 1 to 8 edges pass bit-exact. The test's bad input holds the
  idle gate closed while a gate below it is enabled instead.
* Mutant 25 (``idle_count != '0`` inverted, so the gate never closes) survives sign-off's benches, which cannot
  see the idle gate. ``make bench-idle`` catches it (run by hand on the mutated RTL: "idle gate still open
  100000 cycles after the configuration").
* The front unit test fails the renewed strobes case at ``LANES = 3`` (``snapshot word 121``), on this RTL and
  on commit 1ffa732 alike, while the frozen testbench passes that case at ``LANES = 3``. The cause was later
  traced to the bench, which expected a snapshot word that the design may leave unwritten for a dropped
  symbol (``doc/verification.rst``).
* Ring memory 2's write data keeps 0.040 ns of hold at fast, as above.
* The proof ECO fails its own goal on rerouted nets (22 against 20), as above, so it is not signed off in this
  run. It signed off in run ``rebuild_2_1``.
* Not checked: capture-mode timing and test patterns, dynamic IR drop, and the block in a chip.
