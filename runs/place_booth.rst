Placement with Booth multipliers
================================

This is the current reference run: ``make synth floorplan place`` at ``LANES = 1`` with Booth multipliers, on
the outline that this synthesis gives (2,556.00 x 1,825.74 um, derived in the floorplan document).

Results
-------

=====================================  ========================
Figure                                 Value
=====================================  ========================
cells at synthesis, without buffers    42,594 (5,952 flops, 115 clock gates, 110 of them inferred)
cell area after placement              803,064 um2
utilization (cells and macros)         50.6%
slow corner, setup WNS / TNS           +0.282 ns / 0 ns
fast corner, setup WNS                 +4.338 ns
slow corner, hold WNS                  -0.683 ns (184 endpoints)
fast corner, hold WNS                  -0.284 ns (185 endpoints)
scan chains                            73 flops on ``pclk``, 7 x 839 or 840 on ``clk``
run time, synthesis to placement       11 minutes on 8 threads
=====================================  ========================

The figures are from ``make timing``: functional constraints, slow and fast Liberty with the SRAMs' own views,
placement parasitics, ideal clocks, 5% derates and the specification's uncertainties. The worst setup paths at
the slow corner are::

   u_lane.product_im[28]/D        9.37    9.08    0.28   filter product, from operand_x_difference
   u_inversion.remainder_im[21]/D 9.32    8.67    0.65   divider step
   u_lane.tap_im[90]/D            9.34    8.67    0.67   tap loop
   u_spectrum.macro_write_data[30]/D  9.14  8.46  0.67   spectrum write path

Every hold miss is at an SRAM input (the snapshot's ``A_DIN`` first, needing 0.98 ns against 0.30 ns), as the
plan expects; the clock tree and hold repair take them.

The same flow on a 476-row outline (2,550.72 x 1,821.96 um, 50.8% after placement) gave +0.602 ns. The
difference comes from the placement of the lane's multiplier, not from a change of logic.

Checks
------

``check_floorplan`` passes on this design. It was seen to fail on ``tests/cases/floorplan_bad.tcl``, which turns
a south-row macro to R0, moves ``bin_valid`` to the north edge, drops a flop into a channel, draws a TopMetal2
strap, cuts one scan enable and sets the top routing layer to TopMetal2: each of the six faults was reported.

``check_reports`` passes. On an earlier placement it failed twice, and both led to changes: the resizer's
buffers had no supply connection until ``flow/supplies.tcl`` ran ``global_connect`` after detailed placement,
and OpenSTA listed the ``presetn`` synchronizer on ``clk`` as unconstrained, although its set_max_delay times it.
The check now accepts such an endpoint only if a timed path reaches it.

``signoff run --early`` on this design passes lock, exceptions, constrained and sdc in both modes when the
sign-off configuration gives port budgets for ``scan_*`` in the functional mode and for every port in shift
mode (40% of the period). Without those entries the sdc check fails on those ports.

The whole of ``.ci/run`` (sign-off's lock, design and bench, then this flow and its checks) took 13.7 minutes
from a fresh copy of the tree.

What was not run
----------------

No clock tree, hold repair or routing, so no overflow or DRC figure. Setup is with ideal clocks and the
estimated wires of placement.
