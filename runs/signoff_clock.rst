Sign-off of the own clock structure (run ``signoff_clock``)
==========================================================

``make signoff`` from a clean clone of commit 43fb508 with an empty ``build/``: the frozen RTL, synthesis with
register arrays mapped to flops, and the clock structure of ``runs/clock_structure.rst`` with the root chain and
root nets at 300 um. It took 65 minutes to GDS at 8 threads and 43 minutes of sign-off at ``-j 6``.

Every check of the command passed. The run ended SIGNOFF FAIL on three rows of the pending list only, which
no longer failed (``nothing fails under the pending row ... remove the row``): hold, port skew and the RTL
comparison. Those rows are gone.

::

    FAIL  slack        39 of 40 items passed, 194 s
            fail pending/hold/*: nothing fails under the pending row hic:slack:hold/*: remove the row
    FAIL  clocks       16 of 17 items passed, 271 s
            fail pending/port_skew/*: nothing fails under the pending row hic:clocks:port_skew/*: remove the row
    FAIL  rtl          7 of 8 items passed, 1241 s
            fail pending/registers: nothing fails under the pending row hic:rtl:registers: remove the row
    PASS  drc          3 of 3 items passed, 2555 s
    SIGNOFF FAIL hic (not signed off): 26 passed; failed: rtl, slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

============================================  ========================  ========================
Figure (slow corner unless stated)            ``signoff_eco``           ``signoff_clock``
============================================  ========================  ========================
setup WNS, func slow / typ / fast (ns)        +0.012 / +3.62 / +4.22    +0.119 / +3.84 / +4.43
hold WNS, func slow / typ / fast (ns)         +0.086 / +0.054 / -0.015  +0.241 / +0.126 / +0.044
port skew (ns)                                0.514                     0.255
RTL comparison                                61 registers differ       passes
clock insertion slow / typ / fast (ns)        3.37 / 2.12 / 1.49        2.50 / 1.58 / 1.06
clock skew slow / typ / fast (ns)             1.07 / 0.65 / 0.48        0.43 / 0.27 / 0.18
power on the workload (mW)                    24.12 (10.22 clock)       19.51 (5.47 clock)
idle over sustained (``make idle-power``)     24.7%                     21.9% (4.31 of 19.70 mW)
cell area (um2), utilization                  902,138, 51.7%            864,028, 50.9%
IR drop                                       0.04%                     0.03%
============================================  ========================  ========================

The clock tree now passes at every corner and mode, with the latest register at 2.50 ns at slow against 2.75 ns
estimated at the tree stage. The routed repair's hold margin of 0.12 ns left +0.044 ns at the fast corner.

Idle power still missed. Of the 4.31 mW, 1.65 mW were the root chain and root-net buffers, 0.36 mW the clock
pins of the 186 gates, 1.17 mW the buffers of the always enabled branches and 1.15 mW their 276 registers. The
two input queue entries and the sequencer's window and tap records held 196 of those registers, loading their
next state in every cycle. They now load only when it changes (commit 26aa20d), and the root chain and root
nets were spaced for fewer and smaller buffers (commit 478fcd0). The own scan shift, four-state, utilization
and TopMetal2 checks passed.
