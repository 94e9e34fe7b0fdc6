Proof ECO on release 1.1 (run ``eco_revision_metal1``)
=====================================================

The ECO ``eco/revision_metal1`` ran on the layout of run ``signoff_1_1`` from commit a63ff7b, with the targets
that ``make signoff`` calls after its own checks from that commit on: ``make eco-synth eco eco-signoff
ECO=eco/revision_metal1``. It moves REVISION bit 0 from its ``sg13g2_tielo`` to the ``sg13g2_tiehi`` beside it,
so METAL reads 1, and puts two spare inverters in series on the net ``_009102_``, which keeps the function.

The stage's report (``build/eco/revision_metal1/eco.txt``):

::

    Before, on sign-off's parasitics, slow corner: worst setup slack 0.2308 ns, worst hold slack 0.2128 ns
    Before, on sign-off's parasitics, fast corner: worst setup slack 4.4719 ns, worst hold slack 0.0188 ns
    tie u_regs.g_revision\[0\].g_tie.u_tie -> spare_revision_0 (sg13g2_tiehi), 1.92 um away, net u_regs.revision\[0\], loads 1
    gate pair_first (sg13g2_inv_1) -> spare spare_69_inv_1_1 at (1407.60, 1408.05), 53.04 um from its pins
    gate pair_second (sg13g2_inv_1) -> spare spare_69_inv_1_0 at (1395.60, 1408.05), 37.86 um from its pins
    move _092008_/B1 from _009102_ to revision_metal1_pair_out
    Nets rerouted: 5
    Incremental route: global 1 s, detailed 388 s
    Routing violations 0, antenna violations 0
    After, on the ECO's own extraction, slow corner: worst setup slack 0.2300 ns, worst hold slack 0.2128 ns
    After, on the ECO's own extraction, fast corner: worst setup slack 4.4719 ns, worst hold slack 0.0188 ns

The synthesis of the patched RTL (``make eco-synth``) has three REVISION ties high, bits 0, 8 and 16, where
the release has two. Sign-off on the ECO's layout, with the patched RTL and its bench, ``+revision_metal=1`` on
every run:

::

    PASS  bench        16 of 16 items passed, 151 s
    PASS  slack        39 of 39 items passed, 160 s
    PASS  frozen       7 of 7 items passed, 310 s
    PASS  gatesim      24 of 24 items passed, 686 s
    PASS  equiv        6 of 6 items passed, 963 s
    PASS  lvs          13 of 13 items passed, 971 s
    PASS  rtl          7 of 7 items passed, 1194 s
    PASS  drc          3 of 3 items passed, 2555 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hic: 31 passed; not applicable: rebuilt, levels, faults

The frozen check compared the ECO's layout with the released database and found no change in any kept kind
(base layers, placement, ports, pins, pin order, outline, clock tree: 0 changes each). Its figures count
connections: the REVISION net left one tie cell for the other, so one cell counts as added and one as removed,
while both stay where they were in the base layers.

==============================  ==========  ==============================================
Figure                          Value       Goal of ``hic_eco.toml``
==============================  ==========  ==============================================
cells_added / cells_removed     1 / 1       none
cells_resized                   0           0 at most
cells_moved                     0           0 at most
nets_rerouted                   12          20 at most
setup WNS at slow (ns)          +0.230      (release 1.1: +0.231)
hold WNS at fast (ns)           +0.019      (release 1.1: +0.019)
DRC markers                     0
==============================  ==========  ==============================================

Sign-off counted 12 changed nets where the stage rerouted 5, because the detailed router redrew a few
neighbouring wires, all in metal. The gate-level bench (``gatesim``) ran all twelve runs on the ECO's netlist
and on the patched RTL's synthesis, each from three random starts and from all ones, and REVISION read
0x010101 in every one. The run record compared the ECO with release 1.1's record and found every main figure
within 2%.

Not run on this layout: the own checks other than those that sign-off makes, and the hand-off views
(``make eco-views``, which was run on a scratch layout only). The change gives no flop a clock, so the clock
tree is frozen and our clock check was not rerun.
