First routed repair: hold closed, wires damaged by extraction
=============================================================

This run was the last one on the RTL before freeze and on the first outline (2,556.00 x 1,825.74 um), with the
new stages of ``flow/``: a buffer every 300 um in the clock tree, SRAM clock pins moved up their buffer chains
(``flow/macro_clock.tcl``), clock nets over eight loads split (``flow/post_cts.tcl``), and the routed repair
in the density-fill hook (``flow/eco.tcl``), which extracts the routed design, repairs hold, slew and load,
routes again and repairs antennas. It took 69 minutes at 8 threads, 30 of them in the routed repair. Sign-off
ran on it without the ``rtl`` and ``bench`` groups, since the RTL had changed meanwhile, and was stopped
before ``drc``.

Hold and antennas
-----------------

Moving the SRAM clock pins took the macros from up to 0.6 ns late to 0.1 to 0.3 ns ahead of the registers::

   [INFO FLW-0811] Register clock mean 3.156 ns, macro clock target 2.856 ns.
   [INFO FLW-0812] u_back.u_ring.g_macro\[1\].u_ram.u_macro/A_CLK: 3.731 ns before, 2.932 ns after.

The repair after the tree then needed 718 hold cells instead of 976. On the routed layout the worst hold was
-0.18 ns (the snapshot's capture flops and the bank 0 inputs), and the routed repair added 250 cells. Its
first detailed route left 20 antenna nets, which two rounds of diodes cleared, since the fill cells were out of
the rows.

========================================  ======================  ======================
Figure                                    ``signoff_first``       this run
========================================  ======================  ======================
hold, slow / typical / fast (sign-off)    -0.333 / -0.230 /       met at every corner in
                                          -0.197 ns               both modes
antenna nets (sign-off)                   15                      0
LVS                                       passes                  passes
setup, functional, slow (sign-off)        +0.017 ns               -0.184 ns, 135 endpoints
slew at SRAM inputs (sign-off)            0.736 ns                0.670 ns
========================================  ======================  ======================

What failed
-----------

Sign-off's router check found 19,460 Min Area markers on Metal2 to Metal4, and a note said why: no wire had a
patch. ``extract_parasitics`` rewrites the wires that it measures, and the repair had extracted in the same
session as it wrote the database, so the router's 92,493 minimum-area patches were gone (175 remained). The
repair now extracts a written copy in a session of its own. The same rewrite had stopped the first attempt of
the repair's detailed route on non-orthogonal wires (DRT-1010).

The clock nets split for the fanout limit got the same name as their buffers (``clock_split21020``), so the
SPEF could not be read for five nets and Yosys refused the final netlist, which stopped ``structure``,
``crossings``, ``equiv``, ``gatesim`` and ``power``. The nets are now named ``clock_split_net``.

Setup on the tap loop was +0.13 ns on the flow's extraction and -0.18 ns at sign-off, because sign-off times
the slow corner with 12% more wire capacitance. The repair now reads its parasitics with the same scaling.
The slew at ring 1's ``A_DIN[1]`` comes from a hold cell, so slew and load are repaired again after the hold
cells.
