First routed layout: clean routing, a slow clock tree
=====================================================

This run takes the Booth placement of ``place_booth`` on through the clock tree, routing and GDS (``make final``,
``LANES = 1``, 8 threads). The flow SDC was changed first, because reading it again after the tree crashed
OpenROAD in ``set_load`` on the supply ports::

   source /work/main/flow/post_cts.tcl
   Signal 11 received
    2# sta::VertexInEdgeIterator::VertexInEdgeIterator(sta::Vertex*, sta::Graph const*)
    4# sta::Sta::delaysInvalidFromFanin(sta::Port const*)

The load now goes on ``[all_inputs]`` and ``[all_outputs]``, which leave out ``VDD`` and ``VSS``. Since the SDC
is an input of synthesis, the whole flow ran again from the start, and placement gave the same slack.

Clock tree and repair
---------------------

The tree was built with clusters of eight sinks and a buffer every 100 um, and ``flow/post_cts.tcl`` then read
the SDC again with the tree built and ran ``repair_timing`` at both corners with a hold margin of 0.05 ns. Hold
repair took 10 seconds and added 976 delay cells, more than twice the 414 that were budgeted at the SRAM pins.

=============================  ===============  ===============
Figure (slow corner)           Before repair    After repair
=============================  ===============  ===============
setup WNS                      +0.14 ns         +0.14 ns
hold WNS                       -1.31 ns         +0.05 ns
hold endpoints missed          923              0
=============================  ===============  ===============

The tree is far slower than planned. At the slow corner the registers' clock arrives 3.82 ns after the port on
average (3.47 to 4.42 ns, 1.94 ns at the fast corner), against an insertion target of 2.7 ns and a skew of
0.6 ns. The earliest register is already beyond the target, because every register sits behind two clock
gates (the front or back gate, then its group's gate), and each gate starts a tree of its own. The builder then
pads the ungated branches and the SRAM branch with up to 20 ``delaybuf`` stages (about 0.1 ns each) to match
them. The SRAM clock pins arrive up to 0.61 ns after the registers' mean (``ring1`` and the spectrum macro)
where 0.3 ns ahead was planned, so the hold at their inputs falls entirely to delay cells.

Two changes were tried afterwards on this placement, at the clock-tree stage only:

==========================================  =================  ==================  ===========
Change                                      Register mean      SRAM clock pins     Hold cells
==========================================  =================  ==================  ===========
this run (buffer distance 100 um)           3.82 ns            +0.04 to +0.61 ns   976
buffer distance 250 um                      3.32 ns            0.00 to +0.55 ns    875
100 um, SRAM pins moved up the tree         3.82 ns            -0.25 to -0.05 ns   741
==========================================  =================  ==================  ===========

The longer buffer distance saves 0.5 ns of insertion but leaves seven gated roots with 16 loads, over the
fanout limit of 8. Moving the SRAM clock pins up their own ``delaybuf`` chains (``flow/macro_clock.tcl``, now
sourced by ``flow/post_cts.tcl`` together with a ``repair_design``) reaches the planned offset for five of the
seven macros. Neither change is in the layout that this record describes.

The second configuration, which is the one now in ``flow/``, was routed as well in a work folder of its own
(4 threads). It routed clean with no overflow and the same 15 antenna nets. Read in the flow's own STA session
(flow SDC, the flow's extraction), it moves the worst hold miss but does not close it:

===================================  ================  ================
Figure (flow STA, extracted)         This run          SRAM pins moved
===================================  ================  ================
setup WNS, slow                      +0.32 ns          +0.18 ns
hold WNS, slow                       -0.40 ns          -0.25 ns
hold WNS, fast                       -0.17 ns          -0.14 ns
hold cells after the tree            976               741
===================================  ================  ================

Its worst slow-corner miss is still an SRAM input (ring2's ``A_DIN[31]``), and at the fast corner a scan input
of the ring's capture register. Hold must therefore be repaired again once routing is known, at global route or
as an ECO on the routed database.

Routing
-------

With the layer adjustments of ``flow/global_route.tcl`` (0.65 on Metal2, 0.5 on Metal3, 0.15 above) global
routing had no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          263340         89501           33.99%             0 /  0 /  0
   Metal3          490115        155614           31.75%             0 /  0 /  0
   Metal4          642466         63384            9.87%             0 /  0 /  0
   Metal5          959909         68014            7.09%             0 /  0 /  0
   TopMetal1       161428          2173            1.35%             0 /  0 /  0

Setup on global-route parasitics read -0.48 ns (TNS -142 ns), as expected on this kit, and no repair was run
there. Antenna repair found 134 violations and left none, with 153 jumpers and 12 diodes. Fill cells went in
ahead of the detailed router, which converged to zero violations in 13.5 minutes (2,742,820 um of wire,
368,363 vias). Its own antenna check then found 15 nets over the limit, which nothing repaired, because the
full rows leave no room for a diode.

Results
-------

==================================  ===================================
Figure                              Value
==================================  ===================================
setup WNS / TNS, slow, extracted    +0.32 ns / 0 (flow report)
global-route overflow               0
router violations                   0
antenna nets (router's check)       15
design area, macros included        2,423,120 um2 (53%)
power, slow corner, flow activity   238 mW
run time, synthesis to GDS          33 minutes (detailed route 13.5)
==================================  ===================================

The sign-off of this layout is in ``signoff_first``.
