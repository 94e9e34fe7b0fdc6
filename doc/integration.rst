Integration notes
=================

The canceller is one flat hard block, ``hic``, on IHP SG13G2. It holds about 31,000 standard cells and seven
kit SRAMs and runs on a 100 MHz core clock and an asynchronous 50 MHz APB clock. What the ports do is given
in :doc:`interface`.

Outline and pins
----------------

The outline is a rectangle with an aspect ratio of 1.4:1 at 52% utilization, fixed at RTL freeze. Its size,
the macro placement and the pin positions are given in :doc:`floorplan`. The pins are placed by edge:

========  ==============================================================
Edge      Pins
========  ==============================================================
west      ``sample_*``, ``symbol_start``
east      ``bin_*``
north     ``apb_*``
south     ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_*``, ``test_mode``
========  ==============================================================

The block routes on Metal1 to Metal5 and TopMetal1 and holds no TopMetal2 shape. The chip must not route
over the block below TopMetal2.

Clocks
------

=======  ===================  ==========================================
Clock    Function             Scan shift
=======  ===================  ==========================================
clk      10 ns                40 ns
pclk     20 ns, asynchronous  40 ns
=======  ===================  ==========================================

Setup uncertainty is 3% of the period and hold uncertainty 50 ps. The chip constraints must treat ``clk`` and
``pclk`` as asynchronous, because the only crossings inside are the APB handshake and the reset
synchronizers. The block's clock tree has an insertion delay of at most 2.7 ns and a skew of at most 0.6 ns
over every ``clk`` sink, macro clock pins included, at both corners, so it balances with the other baseband
blocks. The root clock gates sit inside the block.

Port timing
-----------

The budgets give the part of the period that is spent outside the block. Every port in the table is registered
at its pin except ``bin_ready``, which drives the load enable of the bin output register and so has 5.2 ns
inside the block (10 ns less 4.5 ns outside and 0.3 ns of uncertainty).

.. list-table::
   :header-rows: 1
   :widths: 55 10 15 20

   * - Ports
     - Clock
     - Direction
     - Outside
   * - ``sample_valid``, ``sample_i``, ``sample_q``, ``symbol_start``
     - clk
     - in
     - 4.0 ns
   * - ``sample_ready``
     - clk
     - out
     - 4.0 ns
   * - ``bin_ready``
     - clk
     - in
     - 4.5 ns
   * - ``bin_valid``, ``bin_i``, ``bin_q``, ``bin_index``
     - clk
     - out
     - 4.5 ns
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``, ``apb_wdata``
     - pclk
     - in
     - 10 ns
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - pclk
     - out
     - 10 ns

The timing views assume a ``sg13g2_buf_4`` driving every input and 10 fF on every output.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are asserted asynchronously and released through two-flop
synchronizers inside the block, so the chip needs no timing relation between them and the clocks. Each must
be held low for at least 80 ns with both clocks running. The two are independent, and either may be asserted
alone. In ``test_mode`` the pins drive the resets directly.

Power
-----

The supply pins (VDD and VSS) are the block's TopMetal1 straps, which run vertically over the core and the
macros. The SRAM array supply is connected to VDD inside the block. TopMetal2 belongs to the chip grid. The
chip's TopMetal2 straps must run horizontally across the block and connect to every TopMetal1 strap of their
net that they cross, through TopVia2. The block's IR-drop figure assumes the chip grid below, and a wider pitch
voids it.

=========  ============================  ==========================================
Net        TopMetal2 strap centres        Feed points (crossings with TopMetal1)
=========  ============================  ==========================================
VDD        y = 45 um + n x 180 um         340, on 34 TopMetal1 straps
VSS        y = 135 um + n x 180 um        344, on 36 TopMetal1 straps
=========  ============================  ==========================================

The y values count from the block's bottom edge. ``make ir-sources`` writes these points into
``signoff/hic_sources.toml``, from which sign-off feeds the grid.

The specification's static IR-drop limit is 2.5% of the supply on each rail, from the chip's supply to every
cell. Because the drops of the chip grid and the block add, the limit is divided between the levels. The
block's figure is measured with ideal sources at the crossing points, and the chip grid's drop to those points
must fit in the rest.

Scan
----

The block has eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``). Chain 0 holds the ``pclk`` flops and
chains 1 to 7 the ``clk`` flops, so no chain mixes clocks. In shift, ``scan_en`` and ``test_mode`` are high and
both clocks run at 25 MHz, with 10 ns outside the block on ``scan_in`` and ``scan_out``. ``scan_en`` also opens
every clock gate through its SCE input. The chain lengths are given in the scan insertion report.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into ``build/handoff/``.

============  ==================================================================
View          Contents
============  ==================================================================
GDS           routed layout, standard cells and SRAMs merged
LEF           abstract with pins, TopMetal1 supply straps and blockages
Liberty       timing model at the slow (1.08 V, 125 C) and fast (1.32 V) corners
netlist       final Verilog netlist, scan chains included
SPEF          parasitics of the routed block
SDC           constraints of the ``func`` and ``shift`` modes
============  ==================================================================

The power reports behind the idle figure (the testbench's idle and workload runs on the final netlist) are
written to the same folder.
