Integration notes
=================

The canceller is delivered as one flat hard block, ``hic``, for the IHP SG13G2 PDK. It measures
2,529.12 x 1,806.84 um, holds seven kit SRAMs, and runs on a 100 MHz core clock ``clk`` and an asynchronous 50 MHz
APB clock ``pclk``. Its signal pins sit on the four edges by interface, its supply pins are TopMetal1 straps across
the whole block, and TopMetal2 is left to the chip grid. What the ports do is specified in the interface document.
Figures that depend on the layout come from run ``signoff_2_0``, the layout of release 2.0, and each table that
holds them names that run. That layout passes sign-off at every corner and in both modes. Release 2.0 has new base
layers and a smaller outline than release 1.1 (2,581.92 x 1,844.64 um), so a chip that placed 1.1 must take the new
abstract, pins and supply straps.

Release 2.1 (run ``signoff_2_1``) has new base layers again but keeps release 2.0's outline, macro places, pin
places and power grid, and its abstract equals release 2.0's (``make check-abstract``, below), so a chip that
placed 2.0 takes 2.1 with no change to its floorplan, pins or grid. Its timing views are new: the idle gate adds
its delay to every register, and the mean clock arrival at the port registers at slow is 2.048 ns for ``clk``
and 1.349 ns for ``pclk``. Its idle power is a quarter of 2.0's (0.56 against 2.13 mW at typical, ``doc/power.rst``),
and its other power figures for the chip are in the same document.

Outline and placement
---------------------

The abstract has its origin at the lower left corner, and the outline is a whole number of ``CoreSite`` sites
(0.48 x 3.78 um), so the block drops onto the chip's site grid. The abstract allows the X and Y mirror images,
but the edges, coordinates and feed points below are given for R0. Rows and macros stay 10.08 um inside the
outline at the sides and 11.34 um at the top and bottom, which leaves the pins room for access.

Pin map
-------

Every signal pin is a 0.20 um wide rectangle that reaches 0.72 um into the outline from its edge, on Metal3 at
the west and east edges and on Metal2 at the north and south edges. The tables give the centre of each pin
along its edge, in um from the lower left corner. A bus range lists its bits in the order of position, so
``apb_wdata[31:24]`` has bit 31 at the first coordinate and bit 24 at the last. Pins are grouped only where
they are evenly spaced with no other pin between them. The flow places each pin near the logic it connects to,
within its edge's window, so buses do not follow bit order.

The tables of this section and the supply table under Supply and IR drop were printed from the abstract of run
``signoff_2_0`` (release 2.0) by::

    python3 scripts/pin_map.py build/views/hic.lef

They are replaced together whenever the abstract changes.

West edge (27 pins)
~~~~~~~~~~~~~~~~~~~

================  ====  ======  ============  ===========  ==========
Pins              Dir.  Layer   y first (um)  y last (um)  Pitch (um)
================  ====  ======  ============  ===========  ==========
``sample_i[11]``  in    Metal3  683.34
``sample_i[5]``   in    Metal3  684.18
``sample_i[6]``   in    Metal3  685.02
``sample_q[11]``  in    Metal3  685.86
``sample_i[1]``   in    Metal3  686.70
``sample_q[1]``   in    Metal3  687.54
``sample_q[6]``   in    Metal3  688.38
``sample_q[3]``   in    Metal3  689.22
``sample_q[8]``   in    Metal3  690.06
``sample_i[2]``   in    Metal3  690.90
``sample_q[7]``   in    Metal3  691.74
``sample_q[4]``   in    Metal3  692.58
``sample_i[7]``   in    Metal3  693.42
``sample_q[0]``   in    Metal3  694.26
``sample_q[5]``   in    Metal3  695.10
``sample_i[4]``   in    Metal3  695.94
``sample_i[3]``   in    Metal3  696.78
``sample_q[2]``   in    Metal3  697.62
``sample_q[10]``  in    Metal3  698.46
``sample_i[0]``   in    Metal3  700.14
``sample_i[8]``   in    Metal3  700.98
``sample_i[9]``   in    Metal3  708.54
``sample_i[10]``  in    Metal3  709.38
``sample_q[9]``   in    Metal3  710.22
``sample_ready``  out   Metal3  794.22
``symbol_start``  in    Metal3  795.06
``sample_valid``  in    Metal3  795.90
================  ====  ======  ============  ===========  ==========

East edge (45 pins)
~~~~~~~~~~~~~~~~~~~

=================  ====  ======  ============  ===========  ==========
Pins               Dir.  Layer   y first (um)  y last (um)  Pitch (um)
=================  ====  ======  ============  ===========  ==========
``bin_i[13]``      out   Metal3  643.02
``bin_index[7]``   out   Metal3  652.26
``bin_index[5]``   out   Metal3  653.10
``bin_index[6]``   out   Metal3  653.94
``bin_index[8]``   out   Metal3  654.78
``bin_index[9]``   out   Metal3  655.62
``bin_q[15]``      out   Metal3  656.46
``bin_valid``      out   Metal3  657.30
``bin_index[0]``   out   Metal3  658.98
``bin_index[1]``   out   Metal3  659.82
``bin_index[10]``  out   Metal3  660.66
``bin_q[1]``       out   Metal3  665.70
``bin_ready``      in    Metal3  675.78
``bin_index[4]``   out   Metal3  676.62
``bin_i[1]``       out   Metal3  682.50
``bin_index[3]``   out   Metal3  683.34
``bin_index[2]``   out   Metal3  685.02
``bin_i[14]``      out   Metal3  686.70
``bin_q[14]``      out   Metal3  697.62
``bin_i[15]``      out   Metal3  703.50
``bin_i[12]``      out   Metal3  707.70
``bin_i[2]``       out   Metal3  708.54
``bin_i[8]``       out   Metal3  709.38
``bin_i[10]``      out   Metal3  710.22
``bin_q[11]``      out   Metal3  711.06
``bin_q[13]``      out   Metal3  711.90
``bin_q[2]``       out   Metal3  713.58
``bin_i[0]``       out   Metal3  719.46
``bin_q[12]``      out   Metal3  722.82
``bin_q[10]``      out   Metal3  726.18
``bin_q[0]``       out   Metal3  729.54
``bin_i[11]``      out   Metal3  734.58
``bin_i[3]``       out   Metal3  753.06
``bin_q[8]``       out   Metal3  755.58
``bin_q[7]``       out   Metal3  757.26
``bin_q[3]``       out   Metal3  763.98
``bin_q[9]``       out   Metal3  770.70
``bin_i[5]``       out   Metal3  771.54
``bin_i[9]``       out   Metal3  772.38
``bin_q[5]``       out   Metal3  775.74
``bin_i[6]``       out   Metal3  779.94
``bin_i[4]``       out   Metal3  781.62
``bin_i[7]``       out   Metal3  784.14
``bin_q[4]``       out   Metal3  791.70
``bin_q[6]``       out   Metal3  801.78
=================  ====  ======  ============  ===========  ==========

North edge (77 pins)
~~~~~~~~~~~~~~~~~~~~

====================  ====  ======  ============  ===========  ==========
Pins                  Dir.  Layer   x first (um)  x last (um)  Pitch (um)
====================  ====  ======  ============  ===========  ==========
``apb_rdata[22]``     out   Metal2  1,660.32
``apb_rdata[27]``     out   Metal2  1,661.28
``apb_addr[3]``       in    Metal2  1,662.24
``apb_addr[4]``       in    Metal2  1,663.20
``apb_rdata[1]``      out   Metal2  1,664.16
``apb_rdata[24]``     out   Metal2  1,665.12
``apb_rdata[4]``      out   Metal2  1,666.08
``apb_enable``        in    Metal2  1,667.04
``apb_addr[7]``       in    Metal2  1,668.00
``apb_addr[0]``       in    Metal2  1,668.96
``apb_rdata[25]``     out   Metal2  1,669.92
``apb_rdata[10]``     out   Metal2  1,670.88
``apb_rdata[15]``     out   Metal2  1,671.84
``apb_rdata[16]``     out   Metal2  1,672.80
``apb_rdata[0]``      out   Metal2  1,673.76
``apb_rdata[26]``     out   Metal2  1,674.72
``apb_addr[1]``       in    Metal2  1,675.68
``apb_rdata[29]``     out   Metal2  1,676.64
``apb_rdata[23]``     out   Metal2  1,677.60
``apb_rdata[17]``     out   Metal2  1,678.56
``apb_rdata[11]``     out   Metal2  1,679.52
``apb_addr[6]``       in    Metal2  1,680.48
``apb_rdata[18]``     out   Metal2  1,681.44
``apb_rdata[21]``     out   Metal2  1,682.40
``apb_addr[5]``       in    Metal2  1,683.36
``apb_rdata[13]``     out   Metal2  1,684.32
``apb_rdata[12]``     out   Metal2  1,685.28
``apb_rdata[30]``     out   Metal2  1,686.24
``apb_rdata[28]``     out   Metal2  1,687.20
``apb_addr[2]``       in    Metal2  1,688.16
``apb_rdata[31]``     out   Metal2  1,689.12
``apb_rdata[19]``     out   Metal2  1,690.08
``apb_rdata[2]``      out   Metal2  1,691.04
``apb_rdata[20]``     out   Metal2  1,692.00
``apb_rdata[3]``      out   Metal2  1,692.96
``apb_rdata[8]``      out   Metal2  1,693.92
``apb_rdata[14]``     out   Metal2  1,694.88
``apb_rdata[5]``      out   Metal2  1,695.84
``apb_rdata[7]``      out   Metal2  1,696.80
``apb_rdata[6]``      out   Metal2  1,697.76
``apb_ready``         out   Metal2  1,698.72
``apb_sel``           in    Metal2  1,699.68
``apb_slverr``        out   Metal2  1,700.64
``apb_wdata[0]``      in    Metal2  1,701.60
``apb_wdata[10:19]``  in    Metal2  1,702.56      1,711.20     0.96
``apb_wdata[1]``      in    Metal2  1,712.16
``apb_wdata[20:23]``  in    Metal2  1,713.12      1,716.00     0.96
``apb_wdata[2:9]``    in    Metal2  1,716.96      1,723.68     0.96
``apb_write``         in    Metal2  1,724.64
``apb_rdata[9]``      out   Metal2  1,725.60
``apb_wdata[31:24]``  in    Metal2  2,075.04      2,081.76     0.96
====================  ====  ======  ============  ===========  ==========

South edge (22 pins)
~~~~~~~~~~~~~~~~~~~~

=================  ====  ======  ============  ===========  ==========
Pins               Dir.  Layer   x first (um)  x last (um)  Pitch (um)
=================  ====  ======  ============  ===========  ==========
``scan_in[2]``     in    Metal2  800.16
``scan_in[1]``     in    Metal2  801.12
``clk``            in    Metal2  802.08
``scan_en``        in    Metal2  803.04
``scan_in[3]``     in    Metal2  922.08
``scan_in[4]``     in    Metal2  1,064.16
``pclk``           in    Metal2  1,088.16
``test_mode``      in    Metal2  1,089.12
``scan_out[7:0]``  out   Metal2  1,090.08      1,096.80     0.96
``scan_in[7:5]``   in    Metal2  1,097.76      1,099.68     0.96
``scan_in[0]``     in    Metal2  1,100.64
``rst_n``          in    Metal2  1,101.60
``presetn``        in    Metal2  1,102.56
=================  ====  ======  ============  ===========  ==========

Supply and IR drop
------------------

The block has one supply, ``VDD`` (1.08, 1.20 and 1.32 V at the slow, typical and fast corners), and ground
``VSS``. The SRAM array supply joins ``VDD`` inside the block. The supply pins are the TopMetal1 straps of the
block grid, 4.0 um wide and alternating between the nets every 37.8 um. They run the full height of the
outline, except two short ``VSS`` straps in the macro channels. The power drawn in each mode is given in the
power document (Figures for integration).

Supply pins
~~~~~~~~~~~

=======  =========  ======  ==========  ============  ===========  ==========  ====================
Net      Layer      Straps  Width (um)  x first (um)  x last (um)  Pitch (um)  y (um)
=======  =========  ======  ==========  ============  ===========  ==========  ====================
``VDD``  TopMetal1  33      4.00        66.78         2,485.98     75.60       0.00 to 1,806.84
``VSS``  TopMetal1  33      4.00        28.98         2,448.18     75.60       0.00 to 1,806.84
``VSS``  TopMetal1  1       4.00        810.86                                 1,447.11 to 1,796.13
``VSS``  TopMetal1  1       4.00        1,814.06                               10.71 to 405.09
=======  =========  ======  ==========  ============  ===========  ==========  ====================

Chip grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's TopMetal2 straps must cross the block horizontally, with ``VDD`` and ``VSS`` each at a pitch of
180 um, and connect through TopVia2 to every TopMetal1 strap of their net that they cross. The block's IR-drop
figure is computed with an ideal source at each of these crossings, so it holds only for this grid or a denser
one.

=============================================  ====================  ====================
Chip grid over the block                       ``VDD``               ``VSS``
=============================================  ====================  ====================
TopMetal2 strap centres, y from the bottom     45 um + n x 180 um    135 um + n x 180 um
straps over the block                          10 (n = 0 to 9)       10 (n = 0 to 9)
feed points (crossings of the same net)        330                   334
=============================================  ====================  ====================

The feed points are written to ``signoff/hic_sources.toml`` by ``make ir-sources``, which takes the pitch and
offsets from the ``CHIP_GRID`` setting of the Makefile. The sign-off of run ``signoff_2_0`` fed its IR-drop
analysis from these 330 and 334 points. For another chip grid we change that setting, write the points again
and rerun sign-off.

IR-drop budget
~~~~~~~~~~~~~~

The specification's limit of 2.5% a rail covers the whole path from the chip's supply to every cell, and the
drops of the chip grid and the block add. We take 0.5% (6 mV at 1.20 V) for the block, from the feed points to
its cells, and leave 2.0% (24 mV) to the chip grid and package up to the feed points. Sign-off judges the
block's static drop at the typical corner and the power of its workload, with ideal sources at the feed
points, against the locked 2.5%. The configuration cannot hold a tighter bar on a figure that the locked
limits already set, so the 0.5% share rests on the measured figure below.

=============================================  ====================  ====================
Static IR drop, run ``signoff_2_0``            ``VDD``               ``VSS``
=============================================  ====================  ====================
power of the sign-off workload                 17.1 mW               17.1 mW
worst drop                                     0.026% (0.31 mV)      0.032% (0.39 mV)
block's share                                  0.5% (6 mV)           0.5% (6 mV)
=============================================  ====================  ====================

Layers and keep-outs
--------------------

The block routes on Metal1 to Metal5 and TopMetal1. The abstract obstructs all six of these layers over the
whole outline, so the chip routes across the block only on TopMetal2, where the block holds no shape
(``make check-topmetal2`` counts none in the GDS). The chip's TopMetal2 over the block is the chip's to check,
the kit's TM2.bR spacing among its own straps included. The abstract also gives each signal pin the gate area
behind an input or the diffusion area behind an output, summed from the cell LEFs, so the chip's antenna check
can judge its wire up to the pin.

Clocks
------

``clk`` has a period of 10 ns and ``pclk`` of 20 ns, and in scan shift both run at 40 ns. The chip must
treat the two as asynchronous. The only crossings inside are the APB handshake and the reset synchronizers,
and the constraints bound each direction by 10 ns without a hold check. The chip delivers free-running clocks,
because every clock gate sits inside the block. Each clock pin drives a chain of ``sg13g2_buf_16`` and an H-tree
of root nets, every register and SRAM clock pin sits one clock gate below its pin, and below each gate every
register sees the same three buffers. The tree of each clock is described in the floorplan document (Clocking).

For balancing with the other baseband blocks, the chip takes the mean clock arrival at the block's registers as
the block's insertion delay. The port budgets count from the same mean. The table gives the arrivals from the
clock pin with an ideal edge, on sign-off's extracted parasitics. Each is the nominal arrival, midway between
the early and late paths under the 5% derates. Shift mode gives the same figures, since it opens the gates
without changing the tree.

=================================================  =========  =========  =========  ==========
Clock arrival, run ``signoff_2_0``                 slow (ns)  typ (ns)   fast (ns)  Limit (ns)
=================================================  =========  =========  =========  ==========
``clk`` register mean, ideal edge (chip SDCs)      1.808      1.145      0.768
``pclk`` register mean, ideal edge (chip SDCs)     1.245      0.800      0.552
``clk`` register mean behind a ``sg13g2_buf_4``    1.887      1.192      0.796
``clk`` earliest sink                              1.650      1.039      0.698
``clk`` latest sink                                2.144      1.354      0.901      2.7
``clk`` skew                                       0.494      0.314      0.203      0.6
``clk`` SRAM clock pins, earliest                  1.736      1.092      0.730
``clk`` SRAM clock pins, latest                    1.910      1.206      0.805
``pclk`` earliest sink                             1.251      0.802      0.554
``pclk`` latest sink                               1.432      0.912      0.621
=================================================  =========  =========  =========  ==========

The first two rows are what ``scripts/views_corner.tcl`` measures for the views, with an ideal edge at the pin. The
rows behind a ``sg13g2_buf_4`` are what ``make check-clock-tree`` measures, with the mode SDC's driving cell in
front of the pin, which makes every arrival later by the same amount (0.079 ns for ``clk`` at slow) and leaves the
skew alone. This layout meets the specification's insertion and skew limits at every corner and in both modes.
Every SRAM clock pin has a leaf buffer of its own and lies within the registers' spread. The earliest sink is a
configuration register, whose gate serves a few flops near the root, and the latest a lane tap at the far end of
the front, which leaves 0.106 ns of the skew limit at the slow corner (0.05 ns in release 1.1). The Liberty views
give the clock pin capacitance as 0.0206, 0.0212 and 0.0221 pF for ``clk`` and 0.0205, 0.0211 and 0.0220 pF for
``pclk`` at slow, typical and fast.

The Liberty views carry the earliest and latest sink of each clock as ``min_clock_tree_path`` and
``max_clock_tree_path`` (the rising values above), and every setup, hold and clock-to-output arc of a port
includes the block's insertion. The chip SDCs carry the register mean as ``set_clock_latency`` on an ideal
clock, at the corner named by the Tcl variable ``hic_corner`` (``slow`` when it is not set), so that each
port budget counts from the clock at the pin. We write them with ``scripts/views_sdc.tcl`` from the mode SDCs
and the arrivals that ``scripts/views_corner.tcl`` measures at each corner.

Port budgets
------------

A budget is the part of the period spent outside the block, counted from the mean clock arrival at the block's
registers. Every input and output has a minimum of zero outside. The chip SDCs state the same budgets against
the clock at the pin, with the latency above. On top of the budgets, setup uncertainty is 0.30 ns on ``clk``
and 0.60 ns on ``pclk`` in function and 1.20 ns in shift, hold uncertainty is 0.05 ns, and the derates are 5%
early and late.

.. list-table::
   :header-rows: 1
   :widths: 55 10 9 13 13

   * - Ports
     - Clock
     - Dir.
     - ``func`` (ns)
     - ``shift`` (ns)
   * - ``sample_valid``, ``sample_i``, ``sample_q``, ``symbol_start``
     - clk
     - in
     - 4.0
     - 16.0
   * - ``sample_ready``
     - clk
     - out
     - 4.0
     - 16.0
   * - ``bin_ready``
     - clk
     - in
     - 4.5
     - 16.0
   * - ``bin_valid``, ``bin_i``, ``bin_q``, ``bin_index``
     - clk
     - out
     - 4.5
     - 16.0
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``, ``apb_wdata``
     - pclk
     - in
     - 10.0
     - 16.0
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - pclk
     - out
     - 10.0
     - 16.0
   * - ``scan_in[0]``
     - pclk
     - in
     - 8.0
     - 16.0
   * - ``scan_out[0]``
     - pclk
     - out
     - 8.0
     - 16.0
   * - ``scan_in[7:1]``
     - clk
     - in
     - 4.0
     - 16.0
   * - ``scan_out[7:1]``
     - clk
     - out
     - 4.0
     - 16.0

Every input goes into a register at its pin through at most its load-enable logic, and every output comes from
a register, with one exception. ``bin_ready`` drives the load enable of the bin output register directly, so it
has 10 - 4.5 - 0.30 = 5.2 ns inside the block. The scan ports get 40% of their clock's period outside, and
``scan_out`` is held low in function (see Scan). ``apb_wdata[31:24]`` are not read, since no register field
lies above bit 23, so the Liberty views have no arcs for them.

The other pins have no budget. ``scan_en`` and ``test_mode`` are constant in each mode. ``rst_n`` and
``presetn`` have a 10 ns bound from the pin to their synchronizers and no hold check, in both modes.

Sign-off drives every input with a ``sg13g2_buf_4`` and loads every output with 10 fF. The Liberty views are
written without either, so the chip's own drivers and loads apply. The chip SDCs keep both commands from the
mode SDCs, and a chip that times the block with its own drivers and loads leaves those two lines out.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB slave. Both are active low, asserted asynchronously and
released through two-flop synchronizers inside the block, so in function the chip needs no timing relation
between a reset and the clocks. The two are independent and may overlap or be released in either order.

===========  ===========  ====================  ==============  ================================================
Reset        Domain       Minimum low           Released after  Asserted alone
===========  ===========  ====================  ==============  ================================================
``rst_n``    ``clk``      80 ns, both clocks    two ``clk``     The core clears, ``sample_ready`` and
                          running               edges           ``bin_valid`` fall at once, and APB accesses end
                                                                with ``apb_slverr``. The APB slave keeps running.
``presetn``  ``pclk``     80 ns, both clocks    two ``pclk``    The transfer in flight is abandoned. The core
                          running               edges           keeps running and keeps its configuration.
===========  ===========  ====================  ==============  ================================================

The 80 ns are four ``pclk`` cycles, enough for the release in both domains and a handshake in flight. The
outcome of every case, accesses that meet a reset among them, is specified in the specification (Clocks,
resets and modes) and the interface document (Resets, Collisions). Note that a write whose request had reached
the ``clk`` side when ``presetn`` fell may still take effect, so software reads such a register back.

In ``test_mode`` the pins drive the resets of the flops directly. The tester holds ``rst_n`` and ``presetn`` high
while the chains shift and changes them only with the clocks stopped.

Scan
----

The block has eight chains. Each runs from ``scan_in[n]`` to ``scan_out[n]``, and no chain mixes clocks. The
tester shifts at 25 MHz on both clock pins with ``scan_en`` and ``test_mode`` high. ``scan_en`` selects the scan
input of every flop and opens every clock gate through its SCE input, and ``test_mode`` bypasses the reset
synchronizers. Each ``scan_out`` comes from an AND of its chain's last flop and ``scan_en``, so it stays low in
function. In function both ``scan_en`` and ``test_mode`` must be low.

======  ========  ================================  ============================
Chain   Clock     Holds                             Flops, run ``signoff_2_0``
======  ========  ================================  ============================
0       ``pclk``  the APB slave                     73
1       ``clk``   westmost of seven strips          833
2 to 6  ``clk``   the next strips, west to east     833 each
7       ``clk``   eastmost strip                    828
======  ========  ================================  ============================

A full load takes as many shift cycles as the longest chain has flops. Every chain starts and ends near the
scan pins on the south edge. The flow writes the flop order of each chain to ``scan_chains.txt`` in its reports
folder, and ``make scan-shift`` shifts a pattern through all eight chains of the final netlist. Only the shift
is constrained (see Not checked).

Hand-off views
--------------

``make views`` builds the views into ``build/views`` (``VIEWS_OUT`` moves them) from the routed layout in
``build/flow`` and from the parasitics that sign-off extracts into ``build/signoff/hic-full``. So it needs
``make flow`` and a sign-off run first, and ``make signoff`` runs all three. Each file is a rule of its own on
its sources, so a changed script rebuilds only its views. The timing views are written at the three corners
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

==============================  =====================================================================
File                            Contents and source
==============================  =====================================================================
``hic.gds``                     routed layout with the SRAMs, a copy of the flow's final GDS
``hic.lef``                     abstract with pins, TopMetal1 supply straps, antenna areas and
                                obstructions, from ``scripts/views.tcl``
``hic.v``                       final netlist with the scan chains, a copy of the flow's final netlist
``hic_lvs.v``                   netlist with supply pins and without filler cells, for LVS, from
                                ``scripts/views.tcl``
``lib/hic_CORNER.lib``          functional-mode timing model at one corner, without driving cell or
                                load, from ``scripts/views_corner.tcl``
``spef/hic_CORNER.spef``        parasitics at one corner, a copy of sign-off's extraction
``sdc/hic_MODE.sdc``            chip constraints of the ``func`` or ``shift`` mode with the clock latency
                                at every corner, from ``scripts/views_sdc.tcl``
==============================  =====================================================================

The idle and sustained power behind the idle target come from ``make idle-power``, which writes its report to
``build/power`` (the power document, Repeating the measurement).

``make check-views`` holds the views to the routed database and to a timing run of the netlist. It reports each
part and fails unless every part passes.

==========================  =============================================================================
Part                        What is compared
==========================  =============================================================================
files                       all twelve present, and the GDS, netlist and SPEF copies equal to their sources
abstract                    size, site and class, then every pin's direction, use and shapes against the
                            database ports, every signal pin on its edge, supply pins on TopMetal1 only,
                            antenna areas, and obstructions over the whole outline on Metal1 to TopMetal1
Liberty                     read by OpenSTA at each corner, with the outline's area, the block's ports and
                            directions, and the supply pins as ``pg_pin``
chip SDCs                   read at each corner on the block's ports alone, with no reference to its registers
LVS netlist                 the database's instances less filler, each with its supply pins
timing, at each corner      every setup, hold and clock-to-output arc against a timing run of the LVS netlist
                            on the same SPEF, within 5 ps, the clock tree paths against the clock tree check,
                            and the chip SDCs' latency against the register mean
==========================  =============================================================================

``make check-views-fails`` moves one pin in a copy of the abstract and scales one clock-to-output arc in a copy of
the fast view, and passes only when the check refuses the copy and names both.

================================================  ==============================
``make check-views``, run ``signoff_2_0``         Result
================================================  ==============================
abstract                                          pass, 173 pins
LVS netlist                                       pass, 47,464 instances
timing, each corner                               pass, 442 arcs
largest arc difference                            1.78 ps (typical corner)
================================================  ==============================

Release 2.1 keeps release 2.0's outline, macro places, pins and power grid, so that the chip takes its abstract
unchanged. ``make check-abstract`` holds the views to that. It compares the abstract that ``make views`` writes
with a listing of release 2.0's abstract in ``tests/fixtures/abstract_2_0.lef.txt``: the size, origin, class,
site and symmetry, every pin's direction and use, every port rectangle with its layer, and the obstructions.
It also lists the macro places and the supply wires of the routed database and compares them with
``tests/fixtures/abstract_2_0.layout.txt``. Straps and rails are compared one by one, while the grid's vias and
via-stack fill are compared by count and a digest of their shapes. Antenna areas are left out, because they
follow the cells behind each pin, and ``make check-views`` already holds them to the database. The check names
every difference and fails on any of them, as it does when the abstract is missing, cannot be read or is older
than the routed database. Both listings were written from run ``signoff_2_0`` by ``make abstract-reference``,
which takes the abstract and the routed database by path (``ABSTRACT_SOURCE_LEF`` and ``ABSTRACT_SOURCE_ODB``).

Note that the obstructions do not depend on placement, because ``scripts/views.tcl`` obstructs Metal1 to
TopMetal1 over the whole outline whatever the layout holds. The signal pins do, since the flow places them
after global placement within their edge windows. A new layout keeps release 2.0's abstract only if its pins
are placed where release 2.0 placed them, so from release 2.1 the flow places every pin at release 2.0's place
(``flow/pin_places.tcl``, written from that layout) and leaves the pin placer nothing to place. On release 2.1's
layout (run ``signoff_2_1``) the check read ``check_abstract: PASS, 173 pins, 371 pin shapes, 6 obstructions, 7 macros, 1084 grid wires``.

``make check-abstract-fails`` moves one pin and drops the TopMetal1 obstruction in a copy of the abstract and
moves one macro by a site in a copy of the layout listing, then cuts the abstract in half and finally leaves it
out. It passes only when the check refuses all three and names the damage.

================================================  ==============================
``make check-abstract``, run ``signoff_2_0``      Result
================================================  ==============================
abstract                                          pass, 173 pins, 371 pin shapes,
                                                  6 obstructions
layout                                            pass, 7 macros, 1,084 grid
                                                  wires, 21 via and fill kinds
================================================  ==============================

Revision and metal-only changes
-------------------------------

Software and testers read the layout's revision from REVISION at 0x30, whose value in this release the
interface document gives. The block carries 69 clusters of spare cells and a tie pair for each REVISION bit,
so a fix after masks can be made in metal only (the metal-only ECO document). Such an ECO keeps the base
layers, the outline, the pins and the clock tree, so the chip's floorplan and abstract stay as they are. Its
timing views, netlists, SPEF and GDS are rebuilt from the ECO's layout (``make eco-views``) and replace the
release's.

Not checked
-----------

* The Liberty views are functional only and give each arc at an ideal input edge, so a slow edge from the chip
  is not in them. Shift timing exists only in the chip SDC of that mode, and ``scan_en`` and ``test_mode`` have
  no arcs.
* The chip SDCs are checked to read on the block's ports and to carry the measured latency. No timing run of
  the block in a chip has used them.
* Static IR drop is judged at the typical corner with ideal sources at the feed points. The chip grid's drop to
  those points, dynamic drop and current density are not judged, and the 0.5% share is not a sign-off bar.
* The abstract's antenna areas cover the cells behind each pin, not the block's wire from the pin to them.
* No capture mode is constrained and no test patterns are made, so the chains are proved to shift but not to
  capture.
* Power in scan shift is measured from the scan shift check's activity (``make shift-power``), whose single
  fill of each chain toggles the data part less than random patterns would.
* The block passes DRC and LVS on its own with the kit decks. No check places it in a chip, and the feed points
  and edges assume R0.
