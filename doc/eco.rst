Metal-only ECO
==============

From release 1.1 the core carries clusters of spare cells (see Spare cells in the floorplan document), and every
REVISION tie has an unconnected tie of the other value beside it. A gate-level change after masks is made by
rewiring these cells on the signed-off layout, so that only metal and vias differ from the release. The stage
``flow/metal_eco.tcl`` reads the routed database that ``make signoff`` builds, applies a change file, routes
again only the nets that the change touches, and then hands over to the flow's final stage, which writes the
database, DEF, netlist, parasitics and GDS as it does for the release. The ECO is then signed off with a
configuration of its own, whose ``[frozen]`` table is what proves that the change is metal-only.

Each ECO has a folder under ``eco/``:

======================  ====================================================================================
File                    Contents
======================  ====================================================================================
``changes.eco``         the gate-level change that the stage applies
``change.patch``        the same change in the RTL and the bench settings, as a patch to ``rtl/`` and
                        ``design.json``. ``make eco-source`` applies it to copies in ``build/eco/NAME/source/``,
                        and the patched design json names the changed RTL copies in place of the originals.
``hic_eco.toml``        the sign-off configuration: the block's limits and common settings, the ECO's files,
                        ``[frozen]`` with the released database as its start, and the ECO's own goals
======================  ====================================================================================

The frozen RTL and flow scripts stay as they are, so ``make signoff`` still rebuilds the release, and then
builds and signs off every ECO in ``ECOS`` on top of it.

Change file
-----------

A change file holds one change per line, and ``#`` starts a comment. Instance and net names are written as the
database spells them, with the brackets of generated names escaped (``u_regs.g_revision\[0\].g_tie.u_tie``).

============================================  ========================================================================
Line                                          Change
============================================  ========================================================================
``gate LABEL CELL PIN=REFERENCE ...``         a new gate of the kit cell ``CELL``, taken from the nearest free spare
                                              of that cell. Every named pin is wired, inputs that are not named
                                              stay on their tie, and at least one output must be named.
                                              ``LABEL`` stands for the spare in later lines.
``move INSTANCE/PIN REFERENCE``               moves a load pin from its net to another one
``tie INSTANCE``                              moves the net of a tie cell onto the unconnected tie of the other
                                              value beside it
``tie INSTANCE/PIN``                          moves one load of a tie's net onto that tie of the other value
============================================  ========================================================================

================================  ==================================================================================
Reference                         Net
================================  ==================================================================================
``net:NAME``                      an existing net, or one that an earlier line created
``new:NAME``                      a new net
``pin:INSTANCE/PIN``              the net on that pin, where ``INSTANCE`` may also be a gate's label
``clock:INSTANCE``                for a flop's clock pin only: a leaf buffer of the gated tree that clocks
                                  ``INSTANCE``, a register or a clock gate
================================  ==================================================================================

The ECO ``revision_metal1`` (below) reads:

.. code-block:: text

   # REVISION METAL from 0 to 1
   tie u_regs.g_revision\[0\].g_tie.u_tie

   # inverter pair on _009102_ (nand2 _092007_ to o21ai _092008_ pin B1), a short net with slack to spare
   gate pair_first sg13g2_inv_1 A=net:_009102_ Y=new:revision_metal1_pair
   gate pair_second sg13g2_inv_1 A=pin:pair_first/Y Y=new:revision_metal1_pair_out
   move _092008_/B1 net:revision_metal1_pair_out

Spares and clocks
~~~~~~~~~~~~~~~~~

A spare is free while every input is on a net that a tie cell drives and its output drives nothing. The stage
takes the free spare of the right cell that lies nearest to the middle of the pins the new gate will be wired
to, pins that later ``move`` lines bring to its nets included. It refuses a spare farther than
``ECO_SPARE_REACH`` (250 um), which is a little over the largest distance in the spare plan from any logic
cell to its nearest cluster, so a gate is refused only when its own cluster has no free cell of that kind
left. Once used, a spare keeps its ``dont_touch``, so a later repair leaves it alone.

A spare flop's clock pin must be given as ``clock:INSTANCE``. The stage follows the named register's clock up
to its gate, and wires the flop to the nearest leaf buffer below that gate (``clock_leaf_*`` of
``flow/clock_structure.tcl``) that drives fewer than eight sinks, because eight is the kit's fanout limit. Every
register then still sits one gate and three buffers below the root, and the tree is not rebuilt. Such an ECO
cannot keep ``clock_tree`` in its ``[frozen]`` table, so ``make eco-signoff`` runs our clock tree check on the
ECO's layout with its sign-off parasitics whenever the change file uses ``clock:``.

Running it
----------

================================================  ================================================================
Command                                           Result
================================================  ================================================================
``make eco-source ECO=eco/NAME``                  the patched copies of the RTL and the design json, in
                                                  ``build/eco/NAME/source/``
``make eco-synth ECO=eco/NAME``                   the ECO's RTL synthesized by our flow, in
                                                  ``build/eco/NAME/synth/``, for sign-off's equivalence check
``make eco ECO=eco/NAME``                         the stage and the final stage, in ``build/eco/NAME/``: the
                                                  mapping report ``eco.txt``, and ``6_final.odb``, ``.def``,
                                                  ``.v``, ``.spef`` and ``.gds`` under
                                                  ``results/ihp-sg13g2/hic/base/``
``make eco-signoff ECO=eco/NAME``                 ``signoff run eco/NAME/hic_eco.toml`` into
                                                  ``build/signoff/eco_NAME/``, with the clock tree check after it
                                                  when the change gives a flop a clock
``make eco-views ECO=eco/NAME``                   the hand-off views of the ECO's layout, the LVS netlist among
                                                  them, from its sign-off parasitics
================================================  ================================================================

The stage starts from ``build/flow/results/ihp-sg13g2/hic/base/6_final.odb`` with its SDC and from sign-off's
parasitics in ``build/signoff/hic-full/parasitics/``.

Routing and timing
~~~~~~~~~~~~~~~~~~

The global router is put in incremental mode before the first edit, so it sees every connection that changes.
Each net that gains or loses a pin then loses its wires, and only those nets are routed again, globally and
in detail. The detailed router still runs its passes over the whole die, which took 7 minutes on 4 threads for
nine nets, and a whole ``make eco`` about 12 minutes. The router may also redraw a few neighbouring wires
(sign-off counted 17 changed nets for the 9 that the stage rerouted), and those changes stay in metal too.

``eco.txt`` lists every mapping with its distance, every rerouted net, the route's times, and the worst setup
and hold slack at the slow and fast corners before the change (on sign-off's parasitics) and after it (on the
stage's own extraction, scaled by corner as the routed repair does), with the slack at each rerouted net.
Sign-off's run on the ECO's layout gives the binding figures.

What the stage refuses
~~~~~~~~~~~~~~~~~~~~~~

The stage never places, moves, resizes or removes a cell, so it adds no fill and no antenna diode. It stops
with an error, and writes no result, on:

* a line that is not ``gate``, ``move`` or ``tie``, a cell that the kit lacks, a pin that the cell lacks, a net
  or instance that does not exist, or a new net whose name is taken;
* a gate that drives nothing, or whose output would join a net that already has a driver, and a ``move`` of
  an output pin;
* a gate with no free spare of its cell within ``ECO_SPARE_REACH``;
* a clock pin wired by anything but ``clock:``, ``clock:`` on any other pin, or a gated tree without a leaf
  buffer that has room;
* a tie swap with no unconnected tie of the other value within 10 um;
* a changed net that ends with no driver or two, or with no load unless a tie drives it;
* routing or antenna violations, or an unrouted net, after the reroute. The database is then kept as
  ``6_eco_failed.odb`` for inspection, and nothing else is written.

ECO revision_metal1
-------------------

The first ECO of release 1.1 proves the stage and the spares on the released layout. It raises REVISION's
METAL field from 0 to 1, and adds an inverter pair that keeps the function, so that a gate mapped onto spares
is routed, extracted and signed off as well.

* REVISION bit 0 is driven by ``u_regs.g_revision\[0\].g_tie.u_tie``, an ``sg13g2_tielo``. The ``tie`` line
  moves its net ``u_regs.revision\[0\]`` onto ``spare_revision_0``, the ``sg13g2_tiehi`` that abuts it. The
  change patch sets ``METAL`` to 1 in ``rtl/hic_revision.sv`` and changes ``+revision_metal`` from 0 to 1
  in every bench run, so the testbench expects REVISION to read 0x010101.
* The inverter pair sits on ``_009102_``, which joins an ``sg13g2_nand2_1`` to pin B1 of an
  ``sg13g2_o21ai_1`` 3 um away, about 60 um from cluster 69 beside the register file. Of the two-pin nets
  within 70 um of that cluster with over 6 ns of setup slack and 0.3 ns of hold slack at both corners in
  both modes, it is the shortest. Before the change it had 6.76 ns of setup slack and 0.30 ns of hold slack,
  the worst of the slow and fast corners in either mode. Two inverter delays and the detour to the spares
  then cost nothing that matters, and since the pair only adds delay, hold can only improve.

On the layout of release 1.1 (run ``signoff_1_1``) the stage mapped the pair onto ``spare_69_inv_1_1`` and
``spare_69_inv_1_0``, 53 um and 38 um from their pins, and rerouted five nets: the REVISION net, the pair's
three nets and the tie net that the two spares left. The detailed route took 388 s on 4 threads, and the
whole ``make eco`` about 12 minutes (run ``eco_revision_metal1``, ``runs/eco_revision_metal1.rst``).

==============================  ==================  ==================
Slack (ns), worst of corners    Before              After
==============================  ==================  ==================
``_009102_`` setup / hold       6.759 / 0.301       6.480 / 0.366
block, slow corner setup        0.231               0.230
block, fast corner hold         0.019               0.019
==============================  ==================  ==================

Sign-off on the ECO's layout (``make eco-signoff``) ended SIGNOFF PASS with 31 checks. The frozen check found
0 changes in the base layers, placement, ports, pins, pin order, outline and clock tree, and counted 12 changed
nets, since the router redrew a few neighbouring wires. The equivalence and RTL checks compared the netlist with
the patched RTL, and the gate-level bench passed every run with REVISION at 0x010101.
