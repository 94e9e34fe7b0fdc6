First placement: the lane's filter product misses by 1.27 ns
============================================================

The first run of the full flow through placement (``make synth floorplan place``, ``LANES = 1``) mapped the
multipliers as plain arrays. The outline was 2,577.12 x 1,840.86 um, derived from that synthesis
(47,366 cells, 684,353 um2 without buffers). ``make timing`` then read the placed design with the functional
constraints, placement parasitics and ideal clocks::

   slow  setup WNS  -1.268 ns  TNS   -16.252 ns  hold WNS  -0.682 ns
   fast  setup WNS   4.526 ns  TNS     0.000 ns  hold WNS  -0.283 ns

Cause
-----

Every failing endpoint but three lies in the lane's filter and update products. The worst path runs from the
operand register into the product register through 55 gates of the 17 x 12 multiplier and its subtraction::

   Startpoint: u_front.u_equalizer.g_lane[0].u_lane.operand_w_sum[3]$_DFFE_PN0P_
   Endpoint:   u_front.u_equalizer.g_lane[0].u_lane.product_re[27]$_DFFE_PN0P_
     0.575    0.575 ^ operand_w_sum[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     ...
     0.463   10.341 ^ _139637_/X (sg13g2_xor2_1)
    10.631   data arrival time
     9.363   data required time
    -1.268   slack (VIOLATED)

Of the 40 worst endpoints, 29 are ``product_re``, ``product_im`` and ``correlation_*`` of the lane, and the next
group (the canceller's ``scaled``) meets with 0.01 ns. The stock flow runs no timing repair before the clock
tree, so the placed figure is that of the synthesized logic.

Fix
---

Two fixes were tried on this run's inputs, each in a work folder of its own:

==========================================================  ==========  ========  ==================
Change                                                      Slow WNS    Slow TNS  Cells (no buffers)
==========================================================  ==========  ========  ==================
none                                                        -1.268      -16.252   47,366
``repair_timing`` after detailed placement (380 s)          -1.047      -15.382   47,366 + 203
Booth multipliers in synthesis (``synth -booth``)           +0.570      0.000     42,548
==========================================================  ==========  ========  ==================

Repair resizes and buffers around the product but can't shorten its 55 levels. With Booth encoding the
multiplier is shallower and 6% smaller, and the path meets with margin, so the flow's synthesis now uses it.
The RTL needs no change for this path.

What failed or went unchecked
-----------------------------

The repair row was measured on the functional constraints. The resizer's own report, on the flow's
constraints, gave -0.703 ns. Hold at the slow corner misses at the SRAM data inputs, as the plan expects; it is
repaired after the clock tree. Nothing was routed.
