Final sign-off (run ``signoff_final``)
======================================

``make signoff`` from a clean clone of commit dbce5a9 with an empty ``build/``, as a new user would run it: the
RTL of commit 26aa20d (the frozen RTL with the input queue and the sequencer records loading only when they
change), the clock structure with the root chain every 800 um and the root nets every 450 um, and the routed
repair with its hold check after the reroute. The flow took 47 minutes to GDS at 8 threads, sign-off 37 minutes
at ``-j 6``, and the views and own checks followed. The sign-off ended:

::

    PASS  slack        39 of 39 items passed, 192 s
    PASS  clocks       16 of 16 items passed, 369 s
    PASS  rtl          7 of 7 items passed, 1030 s
    PASS  mutants      2 of 2 items passed, 1221 s
    PASS  drc          3 of 3 items passed, 2196 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that followed all passed, and each refused its bad input, so ``make signoff`` exited 0 after
102 minutes:

::

    clock_tree: PASS at every corner and mode
    utilization: PASS, 51.080% of the core (2384113.7 um2 of cells and macros), limit 52.0% plus 1.0 points of tolerance
    topmetal2: PASS, TopMetal2 shapes 0, TM2.bR violations 0
    scan_shift: PASS 8 chains of 73 843 843 843 843 843 843 839 flops as in scan_chains.txt, marker and pattern intact
    four_state: PASS sample_ready, bin_valid, apb_ready, apb_slverr, apb_rdata and scan_out known in 256 idle cycles after a 80 ns reset
    IDLE POWER PASS: idle 2.099 mW, sustained 17.804 mW, ratio 11.79% (limit 15%), annotated pins 99.95% or more
    check_views: PASS, layout and 3 corners

The routed repair's hold check found +0.07 ns at fast after the reroute, above its 25 ps margin, so no second
round ran.

==================================================  ==========================  ==========================
Figure                                              ``signoff_clock``           ``signoff_final``
==================================================  ==========================  ==========================
setup WNS func, slow / typ / fast (ns)              +0.119 / +3.84 / +4.43      +0.026 / +3.71 / +4.41
setup WNS shift, slow / typ / fast (ns)             +4.36 / +6.73 / +8.06       +5.03 / +7.09 / +8.23
hold WNS, slow / typ / fast, both modes (ns)        +0.241 / +0.126 / +0.044    +0.269 / +0.169 / +0.074
port skew (ns)                                      0.255                       0.202
clock insertion slow / typ / fast (ns)              2.50 / 1.58 / 1.06          2.14 / 1.38 / 0.94
clock skew slow / typ / fast (ns)                   0.43 / 0.27 / 0.18          0.56 / 0.38 / 0.26
idle / sustained standard-cell power (mW)           4.31 / 19.70 (21.9%)        2.10 / 17.80 (11.8%)
power on the sign-off workload (mW)                 19.51 (5.47 clock)          17.59 (4.20 clock)
IR drop                                             0.031% (0.38 mV)            0.034% (0.41 mV)
cell area (um2), utilization                        864,028, 50.9%              873,269, 51.1%
logic cells, synth_cells                            42,453, 87,180              43,633, 89,565
DRC markers, router violations, antenna nets        0, 0, 0                     0, 0, 0
==================================================  ==========================  ==========================

Idle power now passes. The free-running part is the root chain, the root nets and the clock pins of the gates
(1.38 mW), the always enabled branches (0.43 mW) and their 70 registers (0.29 mW), against 276 registers in
run ``signoff_clock``. The insertion came down by
0.36 ns with the longer spacing, and the skew rose to 0.56 ns, because the SRAM clock pins gain most from the
routed wires: the earliest sink is the spectrum memory's clock pin, 0.30 ns ahead of the register mean. Setup at
slow is the thinnest figure (+0.026 ns, a lane tap-loop path); the flow's repair after the tree keeps 0.4 ns and
the routed repair 0.1 ns, and the reroute and the sign-off extraction took the rest.
