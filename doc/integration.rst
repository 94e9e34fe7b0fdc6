Integration notes
=================

The canceller is delivered as one flat hard block, ``hic``, for the IHP SG13G2 PDK. It measures 2,581.92 x
1,844.64 um, holds seven kit SRAMs, and runs on a 100 MHz core clock ``clk`` and an asynchronous 50 MHz APB
clock ``pclk``. Its signal pins sit on the four edges by interface, its supply pins are TopMetal1 straps across
the whole block, and TopMetal2 is left to the chip grid. What the ports do is specified in the interface
document. Figures that depend on the layout come from run ``signoff_1_1``, the layout of release 1.1, and each
table that holds them names that run. That layout passes sign-off at every corner and in both modes.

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
``signoff_1_1`` (release 1.1) by::

    python3 scripts/pin_map.py build/views/hic.lef

They are replaced together whenever the abstract changes.

West edge (27 pins)
~~~~~~~~~~~~~~~~~~~

================  ====  ======  ============  ===========  ==========
Pins              Dir.  Layer   y first (um)  y last (um)  Pitch (um)
================  ====  ======  ============  ===========  ==========
``sample_q[6]``   in    Metal3  602.70
``sample_i[10]``  in    Metal3  603.54
``sample_q[2]``   in    Metal3  604.38
``sample_q[3]``   in    Metal3  605.22
``sample_i[11]``  in    Metal3  606.06
``sample_i[8]``   in    Metal3  606.90
``sample_i[9]``   in    Metal3  609.42
``sample_i[5]``   in    Metal3  610.26
``sample_i[6]``   in    Metal3  611.94
``sample_i[1]``   in    Metal3  616.14
``sample_q[4]``   in    Metal3  616.98
``sample_q[1]``   in    Metal3  617.82
``sample_i[4]``   in    Metal3  618.66
``sample_q[0]``   in    Metal3  621.18
``sample_i[0]``   in    Metal3  622.02
``sample_i[3]``   in    Metal3  625.38
``sample_i[2]``   in    Metal3  627.90
``sample_i[7]``   in    Metal3  628.74
``sample_q[8]``   in    Metal3  647.22
``sample_q[9]``   in    Metal3  655.62
``sample_q[11]``  in    Metal3  658.14
``sample_q[10]``  in    Metal3  667.38
``sample_q[5]``   in    Metal3  675.78
``sample_q[7]``   in    Metal3  676.62
``symbol_start``  in    Metal3  726.18
``sample_valid``  in    Metal3  727.02
``sample_ready``  out   Metal3  744.66
================  ====  ======  ============  ===========  ==========

East edge (45 pins)
~~~~~~~~~~~~~~~~~~~

=================  ====  ======  ============  ===========  ==========
Pins               Dir.  Layer   y first (um)  y last (um)  Pitch (um)
=================  ====  ======  ============  ===========  ==========
``bin_index[6]``   out   Metal3  803.46
``bin_valid``      out   Metal3  869.82
``bin_index[2]``   out   Metal3  870.66
``bin_index[3]``   out   Metal3  878.22
``bin_index[0]``   out   Metal3  885.78
``bin_index[8]``   out   Metal3  886.62
``bin_index[5]``   out   Metal3  887.46
``bin_index[1]``   out   Metal3  888.30
``bin_index[4]``   out   Metal3  889.98
``bin_ready``      in    Metal3  898.38
``bin_index[9]``   out   Metal3  903.42
``bin_i[14]``      out   Metal3  915.18
``bin_i[0]``       out   Metal3  921.06
``bin_index[10]``  out   Metal3  921.90
``bin_i[2]``       out   Metal3  922.74
``bin_index[7]``   out   Metal3  923.58
``bin_q[0]``       out   Metal3  924.42
``bin_q[2]``       out   Metal3  925.26
``bin_q[14]``      out   Metal3  926.10
``bin_i[7]``       out   Metal3  929.46
``bin_q[7]``       out   Metal3  930.30
``bin_q[9]``       out   Metal3  937.02
``bin_i[4]``       out   Metal3  940.38
``bin_i[9]``       out   Metal3  952.14
``bin_i[15]``      out   Metal3  952.98
``bin_q[13]``      out   Metal3  953.82
``bin_q[6]``       out   Metal3  954.66
``bin_i[6]``       out   Metal3  956.34
``bin_q[15]``      out   Metal3  957.18
``bin_i[13]``      out   Metal3  959.70
``bin_i[8]``       out   Metal3  966.42
``bin_i[1]``       out   Metal3  969.78
``bin_i[3]``       out   Metal3  970.62
``bin_q[3]``       out   Metal3  977.34
``bin_q[8]``       out   Metal3  978.18
``bin_q[1]``       out   Metal3  980.70
``bin_i[10]``      out   Metal3  988.26
``bin_q[4]``       out   Metal3  989.10
``bin_q[5]``       out   Metal3  1,003.38
``bin_q[10]``      out   Metal3  1,007.58
``bin_q[11]``      out   Metal3  1,008.42
``bin_i[5]``       out   Metal3  1,010.94
``bin_i[11]``      out   Metal3  1,011.78
``bin_q[12]``      out   Metal3  1,018.50
``bin_i[12]``      out   Metal3  1,022.70
=================  ====  ======  ============  ===========  ==========

North edge (77 pins)
~~~~~~~~~~~~~~~~~~~~

====================  ====  ======  ============  ===========  ==========
Pins                  Dir.  Layer   x first (um)  x last (um)  Pitch (um)
====================  ====  ======  ============  ===========  ==========
``apb_addr[1:7]``     in    Metal2  1,660.32      1,666.08     0.96
``apb_enable``        in    Metal2  1,667.04
``apb_rdata[0]``      out   Metal2  1,668.00
``apb_rdata[10:19]``  out   Metal2  1,668.96      1,677.60     0.96
``apb_rdata[1]``      out   Metal2  1,678.56
``apb_rdata[20:29]``  out   Metal2  1,679.52      1,688.16     0.96
``apb_rdata[2]``      out   Metal2  1,689.12
``apb_rdata[30]``     out   Metal2  1,690.08
``apb_rdata[31]``     out   Metal2  1,691.04
``apb_rdata[3:9]``    out   Metal2  1,692.00      1,697.76     0.96
``apb_ready``         out   Metal2  1,698.72
``apb_sel``           in    Metal2  1,699.68
``apb_slverr``        out   Metal2  1,700.64
``apb_wdata[0]``      in    Metal2  1,701.60
``apb_wdata[10:19]``  in    Metal2  1,702.56      1,711.20     0.96
``apb_wdata[1]``      in    Metal2  1,712.16
``apb_wdata[20:23]``  in    Metal2  1,713.12      1,716.00     0.96
``apb_wdata[2:9]``    in    Metal2  1,716.96      1,723.68     0.96
``apb_write``         in    Metal2  1,724.64
``apb_addr[0]``       in    Metal2  1,725.60
``apb_wdata[31:24]``  in    Metal2  2,127.84      2,134.56     0.96
====================  ====  ======  ============  ===========  ==========

South edge (22 pins)
~~~~~~~~~~~~~~~~~~~~

=================  ====  ======  ============  ===========  ==========
Pins               Dir.  Layer   x first (um)  x last (um)  Pitch (um)
=================  ====  ======  ============  ===========  ==========
``scan_in[1]``     in    Metal2  800.16
``clk``            in    Metal2  801.12
``scan_en``        in    Metal2  802.08
``scan_in[2]``     in    Metal2  807.84
``scan_in[3]``     in    Metal2  936.48
``scan_in[4]``     in    Metal2  1,073.76
``pclk``           in    Metal2  1,140.96
``test_mode``      in    Metal2  1,141.92
``scan_out[7:0]``  out   Metal2  1,142.88      1,149.60     0.96
``scan_in[7]``     in    Metal2  1,150.56
``scan_in[6]``     in    Metal2  1,151.52
``scan_in[0]``     in    Metal2  1,152.48
``rst_n``          in    Metal2  1,153.44
``scan_in[5]``     in    Metal2  1,154.40
``presetn``        in    Metal2  1,155.36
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
``VDD``  TopMetal1  34      4.00        66.78         2,561.58     75.60       0.00 to 1,844.64
``VSS``  TopMetal1  34      4.00        28.98         2,523.78     75.60       0.00 to 1,844.64
``VSS``  TopMetal1  1       4.00        810.86                                 1,484.91 to 1,833.93
``VSS``  TopMetal1  1       4.00        1,864.22                               10.71 to 405.09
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
feed points (crossings of the same net)        340                   344
=============================================  ====================  ====================

The feed points are written to ``signoff/hic_sources.toml`` by ``make ir-sources``, which takes the pitch and
offsets from the ``CHIP_GRID`` setting of the Makefile. The sign-off of run ``signoff_1_1`` fed its IR-drop
analysis from these 340 and 344 points. For another chip grid we change that setting, write the points again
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
Static IR drop, run ``signoff_1_1``            ``VDD``               ``VSS``
=============================================  ====================  ====================
power of the sign-off workload                 17.5 mW               17.5 mW
worst drop                                     0.023% (0.28 mV)      0.032% (0.39 mV)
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
Clock arrival, run ``signoff_1_1``                 slow (ns)  typ (ns)   fast (ns)  Limit (ns)
=================================================  =========  =========  =========  ==========
``clk`` register mean, ideal edge (chip SDCs)      1.792      1.137      0.764
``pclk`` register mean, ideal edge (chip SDCs)     1.264      0.819      0.569
``clk`` register mean behind a ``sg13g2_buf_4``    1.869      1.183      0.792
``clk`` earliest sink                              1.607      1.015      0.686
``clk`` latest sink                                2.157      1.374      0.936      2.7
``clk`` skew                                       0.550      0.359      0.251      0.6
``clk`` SRAM clock pins, earliest                  1.655      1.041      0.699
``clk`` SRAM clock pins, latest                    1.886      1.194      0.797
``pclk`` earliest sink                             1.278      0.824      0.570
``pclk`` latest sink                               1.443      0.930      0.639
=================================================  =========  =========  =========  ==========

The first two rows are what ``scripts/views_corner.tcl`` measures for the views, with an ideal edge at the
pin. The rows behind a ``sg13g2_buf_4`` are what ``make check-clock-tree`` measures, with the mode SDC's driving
cell in front of the pin, which makes every arrival later by the same amount (0.077 ns for ``clk`` at slow)
and leaves the skew alone. This layout meets the specification's insertion and skew limits at every corner and
in both modes. Every SRAM clock pin has a leaf buffer of its own and lies within the registers' spread. The
earliest sink is a configuration register, whose gate serves a few flops near the root, and the latest a lane
tap at the far end of the front, which leaves 0.05 ns of the skew limit at the slow corner. The clock pin
capacitance was measured on release 1.0 (0.0195, 0.0202 and 0.0212 pF for ``clk`` and 0.0199, 0.0206 and
0.0215 pF for ``pclk`` at slow, typical and fast), and the clock pins and their first buffers are the same in
release 1.1.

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
Chain   Clock     Holds                             Flops, run ``signoff_1_1``
======  ========  ================================  ============================
0       ``pclk``  the APB slave                     73
1       ``clk``   westmost of seven strips          843
2 to 6  ``clk``   the next strips, west to east     843 each
7       ``clk``   eastmost strip                    839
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
``make check-views``, run ``signoff_1_1``         Result
================================================  ==============================
abstract                                          pass, 173 pins
LVS netlist                                       pass, 58,097 instances
timing, each corner                               pass, 442 arcs
largest arc difference                            2.19 ps (slow corner)
================================================  ==============================

Revision and metal-only changes
-------------------------------

Software and testers read the layout's revision from REVISION at 0x30 (the interface document), which reads
0x00010100 in release 1.1. The block carries 74 clusters of spare cells and a tie pair for each REVISION bit,
so a fix after masks can be made in metal only (the metal-only ECO document). Such an ECO keeps the base layers,
the outline, the pins and the clock tree, so the chip's floorplan and abstract stay as they are. Its timing
views, netlists, SPEF and GDS are rebuilt from the ECO's layout (``make eco-views``) and replace the release's.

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
* Power in scan shift is not measured.
* The block passes DRC and LVS on its own with the kit decks. No check places it in a chip, and the feed points
  and edges assume R0.
