First full sign-off
===================

``signoff run signoff/hic.toml -j 6 --out build/signoff/hic-full`` was run on the layout of ``route_first``,
with ``patience = 3`` in the configuration, since the decks and extraction on this die can take longer than the
default time-outs allow. The run took 47 minutes, most of it in the kit's DRC deck, and ended with SIGNOFF FAIL:
23 checks passed, six failed and ``record`` could not run. Every failure is now listed in ``signoff/pending``,
which did not exist when the run started, so the next run should end with SIGNOFF OPEN.

Timing
------

Setup and hold slack by mode and corner, extracted parasitics, 5% derates:

=========  ================  ===========  ==============================
Mode       Corner            Setup WNS    Hold WNS (endpoints missed)
=========  ================  ===========  ==============================
func       slow_1p08V_125C   +0.017 ns    -0.333 ns (57)
func       typ_1p20V_25C     +3.684 ns    -0.230 ns (82)
func       fast_1p32V_m40C   +4.304 ns    -0.197 ns (207)
shift      slow_1p08V_125C   +4.813 ns    -0.333 ns (57)
shift      typ_1p20V_25C     +6.947 ns    -0.230 ns (82)
shift      fast_1p32V_m40C   +8.135 ns    -0.197 ns (207)
=========  ================  ===========  ==============================

Setup TNS is 0 everywhere. The worst setup path is the lane's tap loop (``tap_select[0]`` to ``tap_im[251]``),
which the flow's own report put at +0.32 ns: sign-off's maximum RC and derates take 0.3 ns from it.

The worst hold misses end at SRAM data inputs, and register-to-register misses follow at -0.15 ns
(``u_front.filtered_im`` to ``u_input.queue``, the butterfly to ``u_engine.read_enable0``). The worst one shows
the cause at the SRAMs, a macro clock that arrives 0.6 ns after the launching register's, ahead of a hold
requirement of 0.97 ns::

   3.3345 ^ u_back.u_ring.g_macro[0].u_ram.write_data[38]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
   4.1488 ^ u_back.u_ring.g_macro[0].u_ram.write_data[38]$_DFFE_PP_/Q
   4.5295 ^ u_back.u_ring.g_macro[0].u_ram.u_macro/A_DIN[38] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
            4.5295   data arrival time
   3.9379 ^ u_back.u_ring.g_macro[0].u_ram.u_macro/A_CLK
   0.9734   4.8627   library hold time
           -0.3332   slack (VIOLATED)

The flow repaired hold to +0.05 ns on placement parasitics after the tree and never again, so routing took the
margin from the register paths too, and the SRAM clock pins were 0.04 to 0.61 ns behind the registers where
0.3 ns ahead was planned.

Checks
------

=============  =======  ====================================================================================
Check          Result   Figure
=============  =======  ====================================================================================
lock, design   pass
bench          pass     16 runs, ``bench_symbol_cycles`` 69,120, ``bench_latency_cycles`` 23,827
coverage       pass
gatesim        pass     synthesized and final netlists
size           pass
equiv          pass     with ``scan_en`` and ``test_mode`` at 0
crossings      pass
structure      fail     ``apb_wdata[31:24]`` unread and not listed
placement      pass
macros, grid   pass
routing        pass     no marker, open or short
antenna        fail     15 nets, worst ratio 333.7 (limit 200)
parasitics     fail     ``net19150`` has no extracted parasitics
power          pass     28.97 mW on the workload (clock 13.86, sequential 7.48, switching 8.19)
ir             pass     0.45 mV (0.04%), fed over the TopMetal1 pins
drc            pass     0 markers, main and extra rules, density not checked
lvs            pass     SRAMs compared at their pins
corners, sdc   pass
constrained    pass
exceptions     pass
clocks         pass     mean arrival 3.42 ns (slow), 2.19 ns (typical), 1.51 ns (fast), clock slew 115 ps
electrical     fail     clock fanout 16 (limit 8), SRAM pin slew 0.736 ns (0.595), SRAM output load 75.7 fF (64)
slack          fail     hold, table above
rtl            fail     243 of 6,005 registers differ from the RTL or have no partner
goals          pass
record         error    ``runs/signoff.csv`` has no row for ``hic``
=============  =======  ====================================================================================

Sign-off reads a clock skew of 1.03 ns, a port skew of 0.43 ns, a utilization of 53.0% and a standard-cell area
of 912,275 um2. Of the failures, only ``rtl`` and ``structure`` lie upstream of layout. Since the synthesized
and final netlists are proved equal (``equiv``) and the bench passes on both, the 31 registers that differ (the
butterfly's ``product_carry_stage2``) and the 212 without a partner (among them ``u_engine.load0``) come from
synthesis and still have to be traced.

``net19150`` is routed and passes the routing check, but its two halves appear to meet only through the Metal1 pin of one
cell (two Via1 on it at x = 1852.80 um), and OpenRCX writes no D_NET for it.

The ``clocks`` check passes, but it does not hold the tree to the specification's insertion delay of 2.7 ns and
skew of 0.6 ns. Measured from ``4_cts.odb`` at the slow corner, the registers' arrivals run from 3.47 to 4.42 ns
(mean 3.82 ns), and on the final layout sign-off reads a mean arrival of 3.42 ns and a skew of 1.03 ns. No
script of the project holds the layout to these limits yet.

What comes next
---------------

* Move the SRAM clock pins ahead of the registers (``flow/macro_clock.tcl``, now in ``flow/post_cts.tcl``) and
  repair hold again on global-route parasitics with a larger margin at the SRAM inputs.
* Run ``repair_design`` after the tree (now in ``flow/post_cts.tcl``) for the slew and load at the SRAM pins.
* Split the gated root with 16 loads, and route ``net19150`` again.
* Place fill after antenna repair on the routed design, or leave a diode's room in the rows.
* Run sign-off once with ``--record`` and commit ``runs/signoff.csv``.
* Cut the tree's insertion delay by taking the second level of clock gates off the front and back gates'
  trees and placing the gates close together near the root.
