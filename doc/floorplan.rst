Floorplan
=========

The block is a 1.4:1 rectangle with its seven SRAMs in two rows, one along the north core edge and one along
the south core edge. Every SRAM has all its pins on one long edge, and the macros block Metal1 to Metal4, so
each row turns its pin edge towards the central band, where the logic sits. Samples enter at the west edge and
bins leave at the east edge, so the front (input stage, prefilter, lane, error unit, remodulator) settles in the
west half and the transform engine, inversion and canceller in the east half, next to the working set and the
spectrum memory.

.. image:: images/hic_placed.png
   :width: 640

The picture is the placed design of the run ``place_booth`` in the run records. The upright lines are the TopMetal1
supply straps, which are also the block's supply pins.

Outline
-------

The outline follows from the first synthesis of the full RTL at ``LANES = 1``, with Booth multipliers
(``make synth``). Cell area is counted without ABC's buffers, which the floorplan stage removes, and scan
replacement then turns every ``sg13g2_dfrbpq_1`` (48.99 um2) into an ``sg13g2_sdfrbpq_1`` (63.50 um2). The
clock tree and timing repair are allowed 18% on top, and the core is sized so that cells and macros together
fill 52% of it.

=================================================  ===================
Figure                                             Value
=================================================  ===================
cells at synthesis, without ABC's buffers          42,594
their area                                         644,760 um2
flops replaced by scan flops                       5,952 (+86,394 um2)
cell area after scan replacement                   731,155 um2
with 18% for the clock tree and repair             862,763 um2
macros, the seven SRAMs of the table below         1,510,845 um2
core at 52% utilization                            4,564,630 um2
=================================================  ===================

A 1.4:1 core of that area would be 2,528 by 1,806 um. The core is laid on the cell grid (0.48 um sites,
3.78 um rows) and sits 10.08 um inside the die at the sides and 11.34 um at the top and bottom, which leaves
room to reach the pins. Of the grid points near the target, 5,283 sites by 477 rows gives a die of exactly
1.4:1 (to 0.002%) at a projected 51.9%:

=====  ===================  ======================================
Area   Size (um)            Corners (um)
=====  ===================  ======================================
die    2,556.00 x 1,825.74  (0, 0) and (2,556.00, 1,825.74)
core   2,535.84 x 1,803.06  (10.08, 11.34) and (2,545.92, 1,814.40)
=====  ===================  ======================================

After placement the design fills 50.6% of the core (803,064 um2 of cells). Repair has already added
buffers to the scan enable, reset and long nets, so most of the 18% is spent before the clock tree. The outline
is fixed at RTL freeze from the area measured then.

Macro rows
----------

The north row stands at R0 with its top on the core's top edge, the south row at MX with its bottom on the
core's bottom edge, so both pin rows face the middle. Macros of a row stand flush with the core's west and east
edges, and what is left over between them becomes a pin window. The snapshot memory is the only macro in the
interior. It stands at the west edge, 200 um below the north row, with its pins facing down towards the lane.
The scripts find each macro by its kit master and take the rings and banks in instance name order.

==================  ================================  ===========  ====================
Instance            Macro                             Orientation  Lower left (um)
==================  ================================  ===========  ====================
ring 0              RM_IHPSG13_1P_1024x64_c2_bm_bist  R0           (10.08, 1,477.94)
ring 1              RM_IHPSG13_1P_1024x64_c2_bm_bist  R0           (854.88, 1,477.94)
spectrum            RM_IHPSG13_1P_1024x32_c2_bm_bist  R0           (2,129.28, 1,477.94)
snapshot            RM_IHPSG13_1P_64x64_c2_bm_bist    R0           (10.08, 1,213.58)
ring 2              RM_IHPSG13_1P_1024x64_c2_bm_bist  MX           (10.08, 11.34)
working set bank 0  RM_IHPSG13_2P_1024x32_c2_bm_bist  MX           (1,134.72, 11.34)
working set bank 1  RM_IHPSG13_2P_1024x32_c2_bm_bist  MX           (1,860.43, 11.34)
==================  ================================  ===========  ====================

The south row needs 784.48 + 685.49 + 40 + 685.49 = 2,195.46 um of macro and channel, so the 2,535.84 um core
leaves a 340 um window between ring 2 and bank 0. The north row leaves a 490 um window between ring 1 and the
spectrum memory for the APB pins and the register file.

Channels and keep-outs
----------------------

A gap of less than 200 um between neighbours in a row is a channel. There are two: 60.32 um between ring 0
and ring 1, and 40.22 um between the working-set banks. Each is covered by a soft placement blockage, which
keeps logic out, so that global routing does not overflow at the channel mouths, but still lets the resizer put
buffers there. Rows are cut 4 um away from every macro edge, which leaves the SRAM pins room for access on
Metal2 and Metal3. Channel positions are rounded outwards to the site grid so that the rows beside them end
cleanly.

Pins
----

Pins are placed by the flow within a window on each edge, between the macros. The windows are measured from
the placed macros.

=====  ===========================================================  ====================
Edge   Ports                                                        Window (um)
=====  ===========================================================  ====================
west   ``sample_valid``, ``sample_ready``, ``sample_i``,              y 367.8 to 1,193.6
       ``sample_q``, ``symbol_start``
east   ``bin_valid``, ``bin_ready``, ``bin_i``, ``bin_q``,           y 416.7 to 1,457.9
       ``bin_index``
north  ``apb_*``                                                    x 1,659.4 to 2,109.3
south  ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``,       x 799.6 to 1,129.7
       ``test_mode``, ``scan_in``, ``scan_out``
=====  ===========================================================  ====================

The west window runs from 20 um above ring 2 to 20 um below the snapshot, the east window from 20 um above
bank 1 to 20 um below the spectrum memory, and the north and south windows are the gaps of their rows less
20 um and 5 um at each end.

Power grid
----------

TopMetal2 belongs to the chip's grid, so the block's grid ends on TopMetal1 and signals route on Metal2 to
TopMetal1.

=============  ==============================================  =======================================
Layer          Shapes                                          Purpose
=============  ==============================================  =======================================
Metal1         0.44 um rails on every row                      cell supplies
TopMetal1      4.0 um straps, VDD and VSS alternating every    block supply pins, and the path down
               37.8 um across the whole die, over the macros   to the rails and the SRAM stripes
               too
Metal5         2.0 um stripes over each SRAM, VDD and VSS      reach the SRAMs' Metal4 bars
               alternating every 6.3 um
=============  ==============================================  =======================================

An SRAM's supplies are upright Metal4 bars: ``VDD!`` mostly over the 39 um periphery at its pin edge,
``VDDARRAY!`` over the array and ``VSS!`` over the whole height. ``VDD!`` and ``VDDARRAY!`` both join ``VDD``.
The 12.6 um pitch of each net's stripes puts several of them over the periphery and at least one over the
19 um array of the snapshot macro, and leaves about ten Metal5 tracks between stripes for signals that cross a
macro. The chip joins the block by vias from its own TopMetal2 straps down onto the TopMetal1 straps.

Scan
----

Every flop becomes a scan flop before the grid is built, and its scan enable, like the test enable of every
clock gate, is tied to ``scan_en``. The chains are stitched after the first global placement, by location.
Chain 0 holds the 73 ``pclk`` flops. The ``clk`` flops are split into seven strips from west to east, one
chain each (839 or 840 flops). A chain runs north through the west half of its strip and back south through
the east half, turning in 50 um bands, so that it starts and ends near the scan pins on the south edge. No
chain ends on the first stage of a synchronizer. The flow writes the order of each chain to
``scan_chains.txt`` in its reports.

Checks
------

``make check-floorplan`` holds the placed design and the flow's settings to this plan: utilization between
44% and 52% (52% divided by 1.18, and 52%), the 1.4:1 outline, macro rows, orientations and the snapshot's
place, channels of at least 40 um with their blockages and nothing but buffers in them, every port on its edge,
supply pins on TopMetal1 only, no TopMetal2 shape, routing from Metal2 to TopMetal1, scan flops on
``scan_en`` and complete chains. ``make check-floorplan-fails`` runs the same check on a copy of the design
damaged by ``tests/cases/floorplan_bad.tcl`` and passes only when the check refuses it.
