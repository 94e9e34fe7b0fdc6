Proof ECO on release 2.1 (runs ``eco_2_1``, ``eco_2_1_held`` and ``rebuild_2_1``)
===================================================================================

The ECO ``eco/revision_metal1`` moves REVISION bit 0 from its ``sg13g2_tielo`` to the ``sg13g2_tiehi`` beside
it, so METAL reads 1 and REVISION 0x020101, and puts two spare inverters in series between the error unit's
product register and its power copy, which keeps the function. Its own goals in ``hic_eco.toml`` allow no cell
to move or change size and at most 20 nets to change.

First run: the router on the whole database (``eco_2_1``)
---------------------------------------------------------

The last step of ``make signoff`` of 587b6d3 (run ``signoff_2_1``) made the ECO on release 2.1's layout. The
stage swapped the tie, mapped the pair onto cluster 42 and rerouted 5 nets, with 0 routing and antenna
violations, and sign-off passed 30 checks with the base layers frozen. It failed one goal:

::

    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 22 (at most 20)

The detailed router ran on the whole database and redrew wires in every region that it worked on. A comparison
of the nets in the frozen check's start and final DEF listed 23 nets whose wiring differed, the 5 rerouted and
18 neighbours (sign-off counted 22). Twelve of the neighbours were clock nets of the root: ``clock_root_clk``,
``clock_root_core``, ``clock_root_pclk``, five of their first tree nets and four delay nets of the always-on
root. Some of them had only lost the ``TAPER`` mark of a segment, while others had new segments. On release
2.0 the same change counted 12.

Route in a session of its own (``eco_2_1_held``)
------------------------------------------------

The stage now routes the changed nets in an OpenROAD session of its own, read from DEF, in which every other
net's wires are held as fixed special wiring (``doc/eco.rst``, Routing and timing). The first trial held every
net but the changed ones, in the stage's own session from the released database. The router left two shorts
on Metal2, where ``net18474`` runs over the output pin of ``spare_42_inv_1_1`` and no access was left, and then
crashed while it wrote its pin access points (signal 11 in ``dbITerm::setAccessPoint``). The stage that was
kept reads the layout from DEF and leaves free each net with a Metal1 or Metal2 wire within 0.5 um of a newly
connected pin. It ran with ``make eco ECO=eco/revision_metal1`` and ``make eco-signoff`` on the layout of run
``signoff_2_1`` (commit b1d5c18's stage):

::

    Nets rerouted: 5
    neighbour net net18474 moved off a connected pin, 7 pins
    neighbour net net19279 moved off a connected pin, 9 pins
    Route session 1: 46860 nets held, 5 left free beside the connected pins, 7 nets copied back, 0 routing violations, 76 s
    Routing violations 0, antenna violations 0
    Nets changed: 7

Of the 5 nets left free, the router moved 2 and left 3 as they were. Sign-off on the ECO's layout:

::

    PASS  frozen       7 of 7 items passed, 219 s
    PASS  gatesim      24 of 24 items passed, 647 s
    PASS  lvs          13 of 13 items passed, 916 s
    PASS  equiv        6 of 6 items passed, 942 s
    PASS  drc          3 of 3 items passed, 2169 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hic: 31 passed; not applicable: rebuilt, levels, faults

==============================  ====================  ====================  ==========================
Figure                          ``eco_2_1``           ``eco_2_1_held``      Goal of ``hic_eco.toml``
==============================  ====================  ====================  ==========================
nets_rerouted                   22                    7                     20 at most
cells_moved / cells_resized     0 / 0                 0 / 0                 0 at most
route time (4 threads)          335 s                 76 s
setup WNS at slow (ns)          +0.322                +0.322                (release 2.1: +0.322)
hold WNS at fast (ns)           +0.040                +0.040                (release 2.1: +0.040)
DRC markers                     0                     0
verdict                         SIGNOFF FAIL (goals)  SIGNOFF PASS, 31
==============================  ====================  ====================  ==========================

A comparison of the nets in the frozen check's DEF found exactly the 7 nets of the stage's report changed:
``u_regs.revision\[0\]``, ``spare_42_tielo_2_net``, ``u_front.u_error.product\[2\]``, the pair's two new
nets, ``net18474`` and ``net19279``. Every clock net kept its wires. The gate-level bench passed its twelve
runs on the ECO's netlist and on the patched RTL's synthesis with REVISION at 0x020101.

Release rebuild (runs ``rebuild_2_1`` and ``eco_2_1_rebuild``)
--------------------------------------------------------------

``make signoff`` of commit b1d5c18 from a clean clone with an empty ``build/`` ended with exit status 0 after
165 minutes. Its databases equal those of run ``signoff_2_1`` from the floorplan to the final stage
(``6_final.odb``, ``6_final.def`` and ``6_final.v`` byte for byte, ``6_final.gds`` by ``scripts/gds_checksum.py``,
which leaves out the dates of writing). Only the global route database ``5_1_grt.odb`` differed, as in earlier
rebuilds, and the routed database after it was equal again. Sign-off ended SIGNOFF PASS with 29 checks,
setup +0.322 ns and hold +0.040 ns, and the record check wrote the same rows into ``runs/signoff.csv``. The
frozen testbench passed at ``LANES`` 2 and 3 and on the close-strobes case, the idle test passed and refused its
late idle gate, and every own check passed and refused its bad input.

The ECO's stage report equals that of run ``eco_2_1_held`` but for the layout's path and the route's time (95 s),
and its ``6_final.odb`` is byte for byte the same. Its sign-off:

::

    PASS  bench        16 of 16 items passed, 160 s
    PASS  frozen       7 of 7 items passed, 176 s
    PASS  gatesim      24 of 24 items passed, 574 s
    PASS  lvs          13 of 13 items passed, 859 s
    PASS  equiv        6 of 6 items passed, 861 s
    PASS  drc          3 of 3 items passed, 2208 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hic: 31 passed; not applicable: rebuilt, levels, faults

with ``nets_rerouted`` 7 against the goal of 20, setup +0.322 ns and hold +0.040 ns.

The release bars (``signoff run signoff/hic.toml --release``) from commit a76ab03 on this layout (run
``rebuild_2_1_release``) ended SIGNOFF PASS with 30 checks, the record check among them.

Not run or open
---------------

* The route session frees each net with a Metal1 or Metal2 wire within 0.5 um of a newly connected pin. The
  margin was set from the one short seen (``net18474`` over the output pin of ``spare_42_inv_1_1``) and has not
  been tried on other changes. A change whose pins are crowded more widely will need a larger one, and the
  router then reports violations and the stage stops.
* The stage stops rather than copy a moved neighbour that carries a non-default rule, such as a clock net.
* The copy check (each copied net must read back as the session routed it) was seen to fail once, on a scratch
  copy of the stage that added a 0.48 um Metal2 stub to the first copied net: ``[ERROR FLW-0876] The routing
  of u_regs.revision\[0\] differs from the route session's after the copy.``
* The hand-off views of the ECO's layout (``make eco-views``) were not made in these runs.
