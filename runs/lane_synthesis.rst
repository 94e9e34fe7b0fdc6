One-lane synthesis at the slow corner
=====================================

The tap loop of an equalizer lane (tap register, read mux, leak, three-input add, saturation, tap register) has
to close in one cycle of 10 ns with scan flops, 5% OCV and 0.30 ns of setup uncertainty. The plan left about
(10 - 0.30 - 0.34) / 1.05 - 0.35 = 8.56 ns for its logic against an estimate of 8.3 ns (Design review, R10). We
synthesized ``hic_lane`` alone to replace that estimate before the rest of the front was closed.

How it was run
--------------

``make lane`` in ``flow/lane`` runs Yosys on ``rtl/hic_lane.sv`` and then OpenSTA on the netlist. Synthesis uses
Booth multipliers and Kogge-Stone carry trees, turns every register group with a common load enable into a
``sg13g2_slgcp_1`` gate (test enable tied low), maps the registers to ``sg13g2_dfrbpq_1`` and replaces each by
the scan flop ``sg13g2_sdfrbpq_1``, and maps the logic with ABC for a 10 ns target. Timing uses the slow Liberty
(1.08 V, 125 C), a 10 ns clock, 0.30 ns setup uncertainty and derates of 0.95 and 1.05. Clocks are ideal and
there are no wires. Lane inputs arrive 0.35 ns after the edge, as from a neighbouring flop. The target fails
when the worst slack is negative, and it did fail with an 8 ns clock (slack -0.341 ns on the tap loop).

Result
------

The loop closes with 1.33 ns to spare before placement, so the RTL keeps the loop as the specification states.
The worst path starts at the one-hot read select, whose 32 loads are buffered, and ends at a tap register. The
path from a tap register itself arrives at 7.52 ns::

   0.297    0.297 v tap_re[4]_reg/Q (sg13g2_sdfrbpq_1)
   0.315    0.949 ^ _10660_/Y (sg13g2_nor2_1)            read mux
   0.381    6.206 v _19146_/X (sg13g2_a21o_1)            overflow, 18 loads
   0.678    7.515 ^ _19194_/Y (sg13g2_o21ai_1)           saturation, 16 loads
  -0.526    9.174   library setup time
            1.659   slack (MET)

The last gate drives the same data input of all 16 taps, so its slew (0.72 ns) raises the setup time to 0.53 ns.
Placement will buffer that net and move some of the margin into wire delay.

==========================  ==========
Register group              Slack (ns)
==========================  ==========
tap registers (real)        1.334
tap registers (imaginary)   1.811
filter product              1.682
update correlation          1.794
update term                 3.224
lane sum                    3.625
==========================  ==========

The two complex multipliers come next after the loop, at 1.7 ns.

Area
----

The first synthesis gave 12,514 cells for a lane, about 40% above the plan's 9,000, almost all of it in the two
complex multipliers (about 4,200 cells each). We rewrote both products with three real multipliers instead of
four (``re = c(a + b) - b(c + d)``, ``im = c(a + b) + a(d - c)``), with the pre-adds registered in the operand
stage. That saved 880 cells and left the loop unchanged. The comparison without clock gates shows what the
per-tap write enables buy: the hold muxes cost about 2,100 cells, while the loop is as fast, because ABC folds
the mux into the saturation gates.

===============================  ======  =====  ===========  ==================  =================
Run                              Cells   Flops  Clock gates  Worst slack (ns)    Tap loop (ns)
===============================  ======  =====  ===========  ==================  =================
four multipliers a product       12,514  1,288  24           not timed           not timed
three multipliers a product      11,635  1,334  24           1.334               1.659
same, without clock gates        13,760  1,333  0            1.245               1.855
with the anchor term             11,825  1,334  24           1.490               1.773
===============================  ======  =====  ===========  ==================  =================

The counts include ABC's buffers (517 in the second run), so a lane is about 11,100 cells of logic and
flops. The same script gives these counts for the other units of the front that are not lanes:

===================  ======  =====
Unit                 Cells   Flops
===================  ======  =====
``hic_error``        2,197   214
``hic_remodulator``  1,652   172
``hic_input``        1,284   557
===================  ======  =====

The input stage carries the configuration three times (latched with the strobe, active, and the set before it
for samples still ahead of a strobe) and two samples between their prefilter run and their slot, which is most
of its flops.

Anchor term
-----------

The leak now pulls the taps toward the start-up taps, so the update term of the spike tap carries
``SPIKE_VALUE >>> LEAK`` as well. It enters the rounding add of the update term, one cycle ahead of the loop, and
the loop's logic is unchanged. The last row of the table above is this version. The worst slack is now 1.490 ns
(into ``tap_im`` from the read select) and the path from a tap register back to a tap register has 1.773 ns.
Because the loop is the same, the swap between the real and the imaginary group comes from ABC's mapping. The
update term itself still has 3.1 ns to spare, and the lane grew by 190 cells.

What this does not cover
------------------------

These figures come before placement, with ideal clocks and no wire load. The clock gates' test enables are tied
low here. In the block they take ``scan_en``, which adds nothing to the data paths. Hold was not checked. The
first run's timing was not measured, because its report script failed to match the register names.
