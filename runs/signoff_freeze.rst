Frozen RTL on the derived outline
=================================

Three runs were made on the frozen RTL (commit ``5517185``) and the outline derived from the measured area
(2,581.92 x 1,844.64 um), each with the routed repair of ``flow/eco.tcl`` extracting in a session of its own.
All three ran at 8 threads, from synthesis to GDS in about 72 minutes: 80 s of synthesis, 7 minutes of
placement, 3 of clock tree, 4 of global route, 18 of detailed route, 35 of routed repair (a full detailed route
and two or three rounds of antenna repair) and 3 of reporting.

============================  ==========================================================  ===================
Run                           What changed                                                Sign-off
============================  ==========================================================  ===================
``route_freeze``              first run on the frozen RTL and outline                     partial, stopped
``signoff_freeze``            setup repaired after the tree with 0.4 ns to spare          whole, ``--record``
``signoff_eco``               routed repair: slew pass on estimates, setup margin 0.1 ns  whole, ``--record``
============================  ==========================================================  ===================

The second and third runs start from the placement of the first (the same synthesis, floorplan and placement),
and the third from the routed database of the second.

Setup and the tap loop
----------------------

On placement parasitics the tree's repair left +0.03 ns in ``route_freeze``, and the routed layout read -0.46 ns
at the slow corner (TNS -15.5 ns, 150 tap registers) once the wire capacitance was scaled by 1.12, as sign-off
does. The routed repair could only resize eight cells in the loop and ended at -0.016 ns at sign-off. With
0.4 ns kept in hand after the tree (``SETUP_SLACK_MARGIN``), ``signoff_freeze`` reached the routed stage at
-0.11 ns and sign-off at -0.0028 ns on one endpoint::

   fail setup/func/slow_1p08V_125C: -0.002803 ns (at least 0), u_front.u_equalizer.g_lane[0].u_lane.tap_select[3]$_DFF_PN0_/Q
     to u_front.u_equalizer.g_lane[0].u_lane.tap_im[116]$_DFFE_PN0P_/D; 1 of 12442 endpoints miss

Hold
----

The SRAM clock pins now arrive 0.1 to 0.3 ns ahead of the registers' mean, and the routed repair closes hold on
extracted parasitics. ``signoff_freeze`` met hold at every corner in both modes (worst +0.003 ns at the fast
corner), against -0.333 ns in ``signoff_first``.

Slew and load at the SRAM pins
------------------------------

``signoff_freeze`` had eight SRAM data inputs over the slew limit (worst ``A_DIN[17]`` of ring 0, 1.108 ns
against 0.595 ns) and one SRAM output over its load (66.2 fF against 64 fF). Each input is driven by a hold cell
whose new net had no parasitics when the last slew pass ran, so the resizer took it as a wire-load model
(EST-0027). ``signoff_eco`` runs that pass on placement estimates.

Other findings
--------------

- The IR check stopped in ``signoff_freeze`` on a feed point of the first outline that lies on no VDD wire of the
  new one. ``make signoff`` now writes the feed points from the floorplan being signed off.
- Two port registers (``u_back.u_bin_output.count``) arrive 0.51 ns after the clock mean, against 0.5 ns.
- The RTL comparison fails on 61 of 6,034 registers (243 before freeze): 29 carry bits of the butterfly's
  carry-save product, 32 bits of the working-set write data and 17 of the lane's correlation registers, while
  every output, clock, reset and macro input is proved equal. The cause lies in synthesis and is not traced.
- Seven delay buffers of the clock tree drive nothing: moving an SRAM clock pin up its chain leaves the lower
  buffers without a load. They are harmless for timing and cost a little power.

Result of ``signoff_eco``
-------------------------

``signoff run signoff/hic.toml -j 6 --record`` took 46 minutes, most of it in the kit's DRC deck. It ended SIGNOFF
FAIL, but the only failures beyond those now in ``signoff/pending`` were rows of the old list that no longer
fail (unread inputs, antennas, parasitics, slew, capacitance, fanout, the record), and those rows are removed.

=========  ================  ===========  ==============================
Mode       Corner            Setup WNS    Hold WNS
=========  ================  ===========  ==============================
func       slow_1p08V_125C   +0.012 ns    +0.086 ns
func       typ_1p20V_25C     +3.621 ns    +0.054 ns
func       fast_1p32V_m40C   +4.220 ns    -0.015 ns (2 endpoints)
shift      slow_1p08V_125C   +4.845 ns    +0.086 ns
shift      typ_1p20V_25C     +7.009 ns    +0.054 ns
shift      fast_1p32V_m40C   +8.218 ns    -0.015 ns (2 endpoints)
=========  ================  ===========  ==============================

DRC 0 markers with the main and extra rules, LVS passes, routing clean, no antenna, slew, capacitance or
fanout violation, IR drop 0.04% (0.48 mV) fed at 340 VDD and 344 VSS points where the chip's TopMetal2 straps
cross, utilization 51.7%, 902,138 um2 of cells, power 24.12 mW on the workload (10.22 mW clock). The two hold
misses are the bank 0 address input ``A_ADDR[7]`` (-0.015 ns) and the ring 0 data input ``A_DIN[49]``
(-0.009 ns), which the routed repair had left at +0.05 ns on its own extraction before the detailed route that
follows it. The port skew (0.514 ns) and the RTL comparison (61 registers) stay open.

The own checks on this layout (``make own-checks``): scan shift through all eight chains and the four-state
reset pass, utilization 51.70% and TopMetal2 (no shape) pass, and every bad input is refused. The clock tree
misses at slow (insertion 3.365 ns, skew 1.066 ns) and typical (2.124 ns, 0.651 ns) and meets at fast (1.485 ns,
0.477 ns). Idle power is 6.11 mW against 24.73 mW, 24.7% against 15%, down from 33.9% before the ring, snapshot
and spectrum registers were gated. 4.29 mW of the idle figure are the 197 clock buffers of the ungated clk tree.
