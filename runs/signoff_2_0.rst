Release 2.0 sign-off (runs ``signoff_2_0``, ``signoff_2_0_release`` and ``eco_2_0``)
====================================================================================

``make signoff`` from a clean clone of commit 1f789c7 with an empty ``build/``: the 2.0 RTL (the area record's
proposed set, REVISION 2.0.0, and the input stage that carries a strobe's drop with its symbol's open), synthesis
without ABC's buffers, the outline of RTL freeze 2.0, capture flops moved to their SRAM pins after global
placement, shared tie cells, and the spare plan and REVISION pairs made again for the new outline. The flow took
51 minutes to GDS at 8 threads, and sign-off 36 minutes at ``-j 6``, DRC being the last check:

::

    PASS  slack        39 of 39 items passed, 147 s
    PASS  clocks       16 of 16 items passed, 475 s
    PASS  gatesim      24 of 24 items passed, 591 s
    PASS  equiv        6 of 6 items passed, 891 s
    PASS  rtl          7 of 7 items passed, 1077 s
    PASS  mutants      2 of 2 items passed, 1532 s
    PASS  drc          3 of 3 items passed, 2152 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The runs of the frozen testbench at ``LANES`` 2 and 3 and on the close-strobes case, and the own checks that
followed:

::

    bench-lanes 2 and 3: design 14 of 14, bench 16 of 16 each; latency 23,829 and 23,828 cycles
    bench-close-strobes 1 and 3: design 14 of 14, bench 16 of 16 each
    clock_tree: PASS at every corner and mode
    utilization: PASS, 51.225% of the core (2293049.0 um2 of cells and macros), limit 52.0% plus 1.0 points of tolerance
    topmetal2: PASS, TopMetal2 shapes 0, TM2.bR violations 0
    scan_shift: PASS 8 chains of 73 833 833 833 833 833 833 828 flops as in scan_chains.txt, marker and pattern intact
    four_state: PASS sample_ready, bin_valid, apb_ready, apb_slverr, apb_rdata and scan_out known in 256 idle cycles after a 80 ns reset
    IDLE POWER PASS: at slow idle 1.752 mW, after traffic 1.754 mW, sustained 14.210 mW, ratios 12.33% and 12.35% (limit 15%), at typ 12.35% and 12.35%, annotated pins 99.92% or more
    check_views: PASS, layout and 3 corners
    check_spares: PASS, 69 clusters and 24 REVISION pairs as planned, 0 used

Each own check then refused its bad input (the spare check named the moved ``spare_0_mux2_1`` and the removed
``spare_1_nand2_1``).

An earlier ``make signoff`` from a clean clone of commit a1904ee (run ``candidate_2_0``) built the same
layout: the flow printed the same database checksum after every stage, the final netlists are equal, and its
sign-off ended SIGNOFF PASS with the same record. Its own checks passed and refused their bad inputs, but the
proof ECO stopped at its first line:

::

    [ERROR FLW-0860] changes.eco line 2: u_regs.g_revision\[0\].g_tie.u_tie has no unconnected sg13g2_tiehi beside it

The tie swap compared each candidate's distance with the pin handle of the best so far rather than with its
distance, so the last unconnected tie of the other value won. In release 1.1 that happened to be the REVISION
twin. On the 2.0 layout it was a tie 51.66 um away, beyond the stage's 10 um reach, and the swap was refused.
Commit 1f789c7 compares the distances; the ECO then took the twin 1.92 um away on that layout and signed off,
and this run is the one from 1f789c7.

RTL freeze 2.0
--------------

The RTL of release 2.0 was frozen at commit 324f4ac. The outline had been derived before, from the 814,455 um2 of
standard cells that the same RTL without shared ties reached at the end of the flow in run
``area_recovery_set`` (release 1.1's outline), at 52% and 1.4:1 (``doc/floorplan.rst``). The input stage fix of
324f4ac came after the outline and changes a few dozen cells. The 2.0 netlist was first placed in release 1.1's
outline (run ``place_2_0_1_1``, before the input stage fix and with a capture hook that also stripped the
placement's repair buffers) and read at slow on placement parasitics with ideal clocks. Its worst paths were
the butterfly's result registers of bank 1 (+0.36 ns), the inversion's remainder (+0.47 ns) and the butterfly's
bank 0 results (+0.46 ns). The tap loop, the macro reads and writes and ``bin_ready`` to the output register lay
beyond the 40 worst endpoints, so no path called for an RTL change. The shared-tie trial on the area record's
layout in the same outline (run ``ties_trial``) read +0.340 ns at placement.

==================================================  ======================  ======================
Figure                                              1.1 (``signoff_1_1``)   2.0 (``signoff_2_0``)
==================================================  ======================  ======================
logic cells (sign-off ``size``)                     43,707                  37,370 (-14.5%)
synthesized cells (``synth_cells``)                 89,766                  37,479
standard-cell area after detailed placement (um2)   836,970                 728,122
standard-cell area at the end (um2)                 891,369                 782,204 (-12.2%)
tie cells at the end (count, um2)                   4,442, 32,238           953, 6,916
die (um)                                            2,581.92 x 1,844.64     2,529.12 x 1,806.84
die area (um2)                                      4,762,713               4,569,715 (-4.1%)
utilization                                         51.5%                   51.2%
south row window, north row window (um)             366, 516                313, 463
==================================================  ======================  ======================

The south row keeps a window of 313 um between ring 2 and bank 0 for the clock, reset and scan pins, and the
north row 463 um for the APB pins.

Flow
----

The capture hook moved 328 capture flops to their SRAM pins after global placement, the farthest by 1,507 um,
and took out six placement buffers between a data output and its flop. The tie hook then shared 4,372 tie loads
(2,857 register resets, 1,512 SRAM pins) on 615 ties, from 34,082 to 6,815 um2 of tie cells:

::

    [INFO FLW-0873] Capture flops: 328 moved to their SRAM pins, the farthest by 1507.0 um, 6 buffers removed.
    [INFO FLW-0883] Shared ties: 34081.7 um2 of tie cells before, 6814.9 after, 615 ties placed, 3757 removed,
                    largest fanout 8, farthest load 29.99 um, 1512 SRAM pins and 2857 flop resets on shared ties.

Global routing had no overflow. The routed repair found hold at -0.10 ns at fast on the first extraction,
mended it with 592 new or resized cells and a full reroute, and one more round followed:

::

    [INFO FLW-0831] Routed repair: 592 new or resized cells, 46082 nets routed again.
    [INFO FLW-0832] Setup slack 0.3618 ns and hold slack 0.0106 ns on the extracted layout: repair round 1.
    [INFO FLW-0833] Round 1: 1 new or resized cells, 2 nets routed again.

Sign-off figures
----------------

==================================================  ==========================  ==========================
Figure                                              ``signoff_1_1`` (1.1)       ``signoff_2_0`` (2.0)
==================================================  ==========================  ==========================
setup WNS func, slow / typ / fast (ns)              +0.231 / +3.80 / +4.45      +0.362 / +3.87 / +4.37
setup WNS shift, slow / typ / fast (ns)             +4.54 / +6.82 / +8.05       +5.05 / +7.00 / +8.14
hold WNS, slow / typ / fast, both modes (ns)        +0.213 / +0.093 / +0.019    +0.152 / +0.079 / +0.038
port skew, clk / pclk at slow (ns)                  0.219                       0.160 / 0.108
clock insertion slow / typ / fast (ns)              2.16 / 1.37 / 0.94          2.14 / 1.35 / 0.90
clock skew slow / typ / fast (ns)                   0.55 / 0.36 / 0.25          0.49 / 0.31 / 0.20
power on the sign-off workload (mW)                 17.50 (4.15 clock)          17.06 (4.41 clock)
IR drop, VSS / VDD                                  0.032% (0.39 mV)            0.032% (0.39 mV) / 0.026%
worst SRAM data output load (fF, limit 64)          62.76, snapshot A_DOUT[12]  12.33, bank 0 A_DOUT[22]
latency, throughput (cycles)                        23,827, 69,120              23,829, 69,120
mutants caught, all / control                       27 of 30, 19 of 20          27 of 30, 17 of 20
coverage, lines / branches                          97.3%, 95.6%                97.1%, 95.5%
DRC markers, router violations, antenna nets        0, 0, 0                     0, 0, 0
==================================================  ==========================  ==========================

Setup at slow gained 0.13 ns. Its worst path is the lane's tap loop, from the write select of tap 11 to the
imaginary part of a tap word (+0.362 ns), as in release 1.1. The butterfly, which led at placement, is not
among the 20 worst paths that sign-off reports at slow. Hold at fast keeps
0.038 ns, at a write data input of ring memory 2 against that SRAM's 0.381 ns hold time at fast, as in 1.1.
The routed repair works to a 0.12 ns margin on its own extraction, and the last round left this endpoint at
0.011 ns there and 0.038 ns at sign-off. The worst SRAM data output capacitance is read with ``sta`` on sign-off's
slow parasitics. Sign-off's own report lists only the worst pin at slow (a hold buffer at 271 fF against
300 fF), and 11.47 fF at typical for the same SRAM pin. Every data output drives its capture flop within a few
microns, so the margin comes from the placement, not from the repair.

Mutants 92 and 103 survive for the first time: ``exact`` stuck at 1 in the engine's load registers, and the
``dropped`` bit of the input queue's entry 0 stuck at 0. The frozen bench has no strobes close enough to reach
the second, and ``doc/verification.rst`` gives the proposed bench change and the unit test that catch it.

Release bars
------------

``signoff run signoff/hic.toml --release`` on the same layout, from commit 3c561c8, whose ``runs/signoff.csv``
holds this run's record, at ``-j 4`` (22 minutes):

::

    PASS  drc          3 of 3 items passed, 1029 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1336 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release leaves the kit's extra DRC rules out at this size. They passed in ``signoff_2_0``.

Metal-only ECO
--------------

``make signoff`` ended with the ECO ``revision_metal1`` on this layout (run ``eco_2_0``), made again for 2.0:
its patch sets METAL from 0 to 1 under MAJOR 2 and MINOR 0, and its change file puts the inverter pair between
the error unit's product register and its power copy, whose names do not follow the synthesized numbering:

::

    tie u_regs.g_revision\[0\].g_tie.u_tie -> spare_revision_0 (sg13g2_tiehi), 1.92 um away, net u_regs.revision\[0\], loads 1
    gate pair_first (sg13g2_inv_1) -> spare spare_54_inv_1_1 at (1364.88, 1222.83), 135.23 um from its pins
    gate pair_second (sg13g2_inv_1) -> spare spare_54_inv_1_0 at (1352.88, 1222.83), 80.55 um from its pins
    Nets rerouted: 5
      revision_metal1_pair: setup and hold slack 8.266/0.302 ns
    PASS  frozen       7 of 7 items passed, 202 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hic: 31 passed; not applicable: rebuilt, levels, faults

The frozen check found 0 changes in the base layers, placement, ports, pins, pin order, outline and clock tree,
sign-off counted 12 nets changed with their neighbours, no cell moved or changed size, and the gate-level bench
passed with REVISION reading 0x020001. Setup and hold stayed at +0.362 and +0.038 ns. ``make signoff`` exited 0
after 151 minutes.
