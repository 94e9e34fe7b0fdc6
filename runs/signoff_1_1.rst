Release 1.1 sign-off (runs ``signoff_1_1`` and ``signoff_1_1_release``)
=======================================================================

``make signoff`` from a clean clone of commit a1cc191 with an empty ``build/``: the RTL with REVISION (commit
f40090d), the spare cells and REVISION tie pairs placed by plan, the SRAM clock leaves, no dummy loads, and the
routed repair that mends setup and hold on the extracted layout after its full reroute. The flow took 64 minutes
to GDS at 8 threads, and sign-off 43 minutes at ``-j 6``, DRC being the last check:

::

    PASS  slack        39 of 39 items passed, 196 s
    PASS  clocks       16 of 16 items passed, 492 s
    PASS  gatesim      24 of 24 items passed, 848 s
    PASS  equiv        6 of 6 items passed, 978 s
    PASS  rtl          7 of 7 items passed, 1272 s
    PASS  mutants      2 of 2 items passed, 1597 s
    PASS  drc          3 of 3 items passed, 2580 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The routed repair's rounds after the full reroute ran as in run ``eco_rounds`` (``runs/spares_first.rst``),
with the same figures, so the flow repeats at a fixed thread count:

::

    [INFO FLW-0832] Setup slack 0.0384 ns and hold slack 0.0005 ns on the extracted layout: repair round 1.
    [INFO FLW-0833] Round 1: 2 new or resized cells, 4 nets routed again.
    [INFO FLW-0832] Setup slack 0.2308 ns and hold slack 0.0188 ns on the extracted layout: repair round 2.
    [INFO FLW-0833] Round 2: 0 new or resized cells, 0 nets routed again.

The own checks that followed:

::

    clock_tree: PASS at every corner and mode
    utilization: PASS, 51.468% of the core (2402214.2 um2 of cells and macros), limit 52.0% plus 1.0 points of tolerance
    topmetal2: PASS, TopMetal2 shapes 0, TM2.bR violations 0
    scan_shift: PASS 8 chains of 73 843 843 843 843 843 843 839 flops as in scan_chains.txt, marker and pattern intact
    four_state: PASS sample_ready, bin_valid, apb_ready, apb_slverr, apb_rdata and scan_out known in 256 idle cycles after a 80 ns reset
    IDLE POWER PASS: idle 2.075 mW, sustained 17.707 mW, ratio 11.72% (limit 15%), annotated pins 99.93% or more
    check_views: PASS, layout and 3 corners
    check_spares: PASS, 74 clusters and 24 REVISION pairs as planned, 0 used

Each own check then refused its bad input (the spare check named the moved ``spare_0_mux2_1`` and the removed
``spare_1_nand2_1``), and ``make signoff`` exited 0 after 141 minutes. The idle-power check of commit a1cc191
measured at typical only. ``make idle-power`` of commit c0df96b, which judges the slow corner and adds the run
after traffic, was run on this layout afterwards and passed (``IDLE POWER PASS: at slow idle 1.714 mW, after
traffic 1.716 mW, sustained 14.641 mW, ratios 11.71% and 11.72% (limit 15%), at typ 11.72% and 11.72%``), and
its bad input was refused. The layout pictures were drawn from this layout with ``make images``.

==================================================  ==========================  ==========================
Figure                                              ``signoff_final`` (1.0)     ``signoff_1_1`` (1.1)
==================================================  ==========================  ==========================
setup WNS func, slow / typ / fast (ns)              +0.026 / +3.71 / +4.41      +0.231 / +3.80 / +4.45
setup WNS shift, slow / typ / fast (ns)             +5.03 / +7.09 / +8.23       +4.54 / +6.82 / +8.05
hold WNS, slow / typ / fast, both modes (ns)        +0.269 / +0.169 / +0.074    +0.213 / +0.093 / +0.019
port skew (ns)                                      0.202                       0.219
clock insertion slow / typ / fast (ns)              2.14 / 1.38 / 0.94          2.16 / 1.37 / 0.94
clock skew slow / typ / fast (ns)                   0.56 / 0.38 / 0.26          0.55 / 0.36 / 0.25
idle / sustained standard-cell power, slow (mW)     1.733 / 14.726 (11.77%)     1.714 / 14.641 (11.71%)
idle after traffic, slow (mW)                       1.735 (11.78%)              1.716 (11.72%)
power on the sign-off workload (mW)                 17.59 (4.20 clock)          17.50 (4.15 clock)
IR drop                                             0.034% (0.41 mV)            0.032% (0.39 mV)
cell area (um2), utilization                        873,269, 51.1%              891,369, 51.5%
logic cells, synth_cells                            43,633, 89,565              43,707, 89,766
spare cells and ties, REVISION pairs                none                        1,406, 24
DRC markers, router violations, antenna nets        0, 0, 0                     0, 0, 0
==================================================  ==========================  ==========================

Setup at slow gained 0.2 ns from the repair rounds after the reroute, and the skew at slow is now set by
registers rather than by an SRAM clock pin. Hold at fast fell to +0.019 ns at a data input of ring memory 2,
because the SRAM pins are now clocked at the registers' depth, and the last round's resizer read that endpoint
above its 25 ps margin. The idle figures at slow are those of ``make idle-power`` of commit c0df96b, run on
this layout afterwards, and those of release 1.0 come from the same script on the layout of ``signoff_final``.

Release bars
------------

``signoff run signoff/hic.toml --release`` on the same layout, from commit a63ff7b, whose ``runs/signoff.csv``
holds this run's record, at ``-j 4``:

::

    PASS  drc          3 of 3 items passed, 1140 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 1378 s
    PASS  mutants      2 of 2 items passed, 1387 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release leaves the kit's extra DRC rules out at this size. They passed in ``signoff_1_1``.
