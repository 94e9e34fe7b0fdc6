First layout with spare cells (runs ``tree_sram_leaf``, ``spares_first`` and ``eco_rounds``)
============================================================================================

These runs took release 1.1's RTL (the REVISION register, commit f40090d) through the flow at 8 threads before
the release run, to judge the clock changes, the spare cells and the routed repair. The working folders were
x11a to x11e, and two commit messages name the last two runs by them.

Tree stage (run ``tree_sram_leaf``)
-----------------------------------

One placement of the new RTL, without spares, went through the tree stage three times, and
``make check-clock-tree-cts`` judged each on wires estimated from placement:

=================================================  ==================  ==================  ==================
Figure (slow / typ / fast, ns)                     SRAM pins on mid    SRAM pins on leaf   leaf, no dummy
=================================================  ==================  ==================  ==================
insertion                                          2.439 / 1.729 /     2.439 / 1.729 /     2.434 / 1.726 /
                                                   1.306               1.306               1.304
skew                                               0.425 / 0.306 /     0.425 / 0.306 /     0.426 / 0.306 /
                                                   0.241               0.241               0.242
SRAM clock pins at slow, register mean 2.256       2.024 to 2.239      2.120 to 2.339      2.120 to 2.333
dummy loads on the root nets                       22                  22                  0
=================================================  ==================  ==================  ==================

At the tree stage the registers set the skew in all three, so it does not move. The SRAM pins move 0.1 ns later
with a leaf of their own, which matters once routed, where they gain most. The dummy loads change the figures
by 5 ps at most, so the flow builds without them.

Routed (run ``spares_first``)
-----------------------------

The same RTL with the spare cells, the SRAM leaves and no dummy loads, run from synthesis to GDS in 58 minutes.
Sign-off ended SIGNOFF FAIL for one cause: every spare tie net carried its tie cell's name. Yosys refused the
netlist (``Cannot add cell `\spare_0_tielo_0' because a signal with the same name was already created``), so the
netlist checks, gate-level simulation, power and IR could not run, and 296 nets lost their parasitics in the
SPEF's name map. The nets are now named ``NAME_net`` (commit 9f73bfb). Every other check passed, DRC and LVS
among them, and ``make check-spares`` passed with 74 clusters and 24 REVISION pairs as planned.

The routed clock check gave insertion 2.157 / 1.374 / 0.936 ns and skew 0.550 / 0.359 / 0.251 ns. The SRAM pins
now lie at 1.655 to 1.886 ns against a register mean of 1.869 ns at slow, and the skew is set by registers, from
the configuration registers (1.607 ns) to the lane taps (2.157 ns).

Setup at slow came out at +0.038 ns. The routed repair had reached +0.18 ns with its 0.2 ns margin, and
rerouting every net after it took the lane tap loop back:

::

    worst slack max 0.07
    ...
        final |       0 |       4 |        0 |      0 |     0 |    +0.0% |    0.182 |      -91.1 |        0.0 |      3 | u_front.u_equalizer.g_lane\[0\].u_lane.tap_...
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    ...
    [INFO FLW-0831] Routed repair: 626 new or resized cells, 56604 nets routed again.
    ...
    worst slack max 0.04

The first line is the routed layout before the repair, the next the setup repair on its extraction (+0.182 ns,
the TNS column counts against the margin), and the last the extraction after the full reroute.

Repair rounds after the reroute (run ``eco_rounds``)
----------------------------------------------------

The rounds that followed the full reroute mended only hold. They now also repair setup under 0.1 ns and reroute
only the nets of the changed cells (commit a1cc191). Run again on the routed database of ``spares_first``:

::

    [INFO FLW-0832] Setup slack 0.0384 ns and hold slack 0.0005 ns on the extracted layout: repair round 1.
    [INFO FLW-0833] Round 1: 2 new or resized cells, 4 nets routed again.
    [INFO FLW-0832] Setup slack 0.2308 ns and hold slack 0.0188 ns on the extracted layout: repair round 2.
    [INFO FLW-0833] Round 2: 0 new or resized cells, 0 nets routed again.

==========================================  ==================  ==================
Figure (flow's extraction, slow and fast)   ``spares_first``    ``eco_rounds``
==========================================  ==================  ==================
setup WNS (ns)                              +0.04               +0.23
hold WNS (ns)                               +0.02               +0.02
==========================================  ==================  ==================

Hold stays at +0.019 ns at fast on a data input of ring memory 2. The SRAM pins are now clocked at the
registers' depth instead of a stage early, so their inputs' hold needs more delay than in release 1.0, where the
same figure was +0.074 ns. In the second round the resizer reads that endpoint at +0.037 ns once it has updated
its own parasitics, above its 25 ps margin, and changes nothing. Not checked in these runs: the own checks other
than the clock tree and the spares, and the views.
