Metal-only ECO
==============

From release 1.1 the core carries clusters of spare cells (see Spare cells in the floorplan document), and every
REVISION tie has an unconnected tie of the other value beside it. A gate-level change after masks is made by
rewiring these cells on the signed-off layout, so that only metal and vias differ from the release. The stage
``flow/metal_eco.tcl`` reads the routed database that ``make signoff`` builds, or an earlier release's layout
that the ECO's settings name, applies a change file, routes again only the nets that the change touches, and
then hands over to the flow's final stage, which writes the database, DEF, netlist, parasitics and GDS as it
does for the release. The ECO is then signed off with a configuration of its own, whose ``[frozen]`` table is
what proves that the change is metal-only.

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
``settings.mk``         only for an ECO on another release's layout: that layout (``ECO_START``), its sign-off
                        parasitics (``ECO_PARASITICS``), its flow settings (``ECO_CONFIG``) and the ECO's
                        reach (``ECO_SPARE_REACH``). ``mk/eco.mk`` reads it ahead of its own defaults.
``cone.sv``,            optional: the changed logic cut at nets that the layout already has, and the gate list
``cone_gates.txt``      that ``scripts/eco_cone.tcl`` synthesizes from it onto the spare masters
======================  ====================================================================================

The frozen RTL and flow scripts stay as they are, so ``make signoff`` still rebuilds the release, and then
builds and signs off every ECO in ``ECOS`` on top of it.

Change file
-----------

A change file holds one change per line, and ``#`` starts a comment. Instance and net names are written as the
database spells them, with the brackets of generated names escaped (``u_regs.g_revision\[0\].g_tie.u_tie``).

=================================================  ================================================================
Line                                               Change
=================================================  ================================================================
``gate LABEL CELL PIN=REFERENCE ...``              a new gate of the kit cell ``CELL``, taken from the nearest
                                                   free spare of that cell. Every named pin is wired, inputs that
                                                   are not named stay on their tie, and at least one output must
                                                   be named. ``LABEL`` stands for the spare in later lines.
``gate LABEL CELL spare=NAME PIN=REFERENCE ...``   the same on the free spare ``NAME``
``move INSTANCE/PIN REFERENCE``                    moves a load pin from its net to another one
``tie INSTANCE``                                   moves the net of a tie cell onto the unconnected tie of the
                                                   other value beside it
``tie INSTANCE/PIN``                               moves one load of a tie's net onto that tie of the other value
=================================================  ================================================================

================================  ==================================================================================
Reference                         Net
================================  ==================================================================================
``net:NAME``                      an existing net, or one that an earlier line created
``new:NAME``                      a new net
``pin:INSTANCE/PIN``              the net on that pin, where ``INSTANCE`` may also be a gate's label
``clock:INSTANCE``                for a flop's clock pin only: a leaf buffer of the gated tree that clocks
                                  ``INSTANCE``, a register or a clock gate, or the leaf buffer itself when
                                  ``INSTANCE`` is a ``clock_leaf_N``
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
to, pins that later ``move`` lines bring to its nets included, unless ``spare=NAME`` names one. Naming the spare
keeps a group of gates in one cluster, or leaves a cell free for a later gate that has no other choice.

The reach of a gate is the distance from its spare to the nearest pin of each net that it joins, taken for the
farthest of those nets. A long net can be joined anywhere along it, so its nearest pin counts rather than the
middle of all its pins. The stage refuses a gate whose reach is over ``ECO_SPARE_REACH``. The default of 250 um
is a little over the largest distance in the spare plan from any logic cell to its nearest cluster, so a gate is
refused only when its own cluster has no free cell of that kind left. A change larger than one cluster sets a
reach of its own in its ``settings.mk`` (450 um for release 1.1.2, below). Once used, a spare keeps its
``dont_touch``, so a later repair leaves it alone.

Every net that the change touches must end with at most eight loads, the kit's fanout limit. Where a net has no
room for its new loads, a spare buffer copies it and the new loads go on the copy.

A spare flop's clock pin must be given as ``clock:INSTANCE``. The stage follows the named register's clock up
to its gate, and wires the flop to the nearest leaf buffer below that gate (``clock_leaf_*`` of
``flow/clock_structure.tcl``) that drives fewer than eight sinks. ``clock:clock_leaf_N`` takes that leaf and no
other. Every register then still sits one gate and three buffers below the root, and the tree is not rebuilt.
The gate above the leaf must be enabled in every cycle in which the RTL register may load. A leaf of an
always enabled gate is safe for any register, and a leaf beside an existing register is safe when that
register loads under the same condition. Sign-off's equivalence check judges the choice.

The ``[frozen]`` table of such an ECO keeps ``clock_tree`` with the new flops listed under ``except``, and our
clock tree check runs on the ECO's layout with its sign-off parasitics (``make eco-signoff`` adds it whenever
the change file uses ``clock:``).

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
``make eco ECO=eco/NAME ECO_MAP_ONLY=1``          a trial of the mapping alone: ``eco.txt`` and the edited
                                                  netlist ``6_eco_mapped.v``, with no route
``make eco-signoff ECO=eco/NAME``                 ``signoff run eco/NAME/hic_eco.toml`` into
                                                  ``build/signoff/eco_NAME/``, with the clock tree check after it
                                                  when the change gives a flop a clock
``make eco-views ECO=eco/NAME``                   the hand-off views of the ECO's layout, the LVS netlist among
                                                  them, from its sign-off parasitics
================================================  ================================================================

The stage starts from ``build/flow/results/ihp-sg13g2/hic/base/6_final.odb`` with its SDC and from sign-off's
parasitics in ``build/signoff/hic-full/parasitics/``, unless the ECO's ``settings.mk`` names another layout.

Routing and timing
~~~~~~~~~~~~~~~~~~

Each net that gains or loses a pin loses its wires, and only those nets are routed again. Run on the whole
database, the detailed router redraws wires in every region that it works on, the clock roots included (17
changed nets for 9 rerouted on release 1.1, 22 for 5 on release 2.1). So the route runs in an OpenROAD session
of its own (``flow/metal_eco_route.tcl``), which reads the edited layout from DEF. In a session read from the
released database with the same holds, the detailed router crashed while it wrote its pin access points
(signal 11 in ``dbITerm::setAccessPoint``). The session copies every other net's wires, segments, vias and patches, into special wiring, which
the router keeps as fixed shapes, then routes the changed nets globally and in detail. A held wire that crosses
a newly connected pin on Metal1 or Metal2, within 0.5 um, could leave the pin without access, so its net is
left free for the router to move. The stage copies the session's wiring of the changed nets, and of any free
neighbour that the session moved, back into the database, writes it out as DEF again and stops unless each
copied net reads back exactly as the session wrote it. A neighbour that carries a non-default rule is not
copied, and the stage stops instead. Every other wire stays as released, bit for bit.

A rerouted long net can break the antenna rule, and a metal-only change cannot add a diode. Each net over the
rule after the route loses its wires and is routed again in a new session among the new ones, up to two more
times.
A new load is best joined where its net is short. In release 1.1.2 the new loads of the strobe's drop take the
net ahead of its buffer, because the first trial of that layout put one on the buffered net, which runs far,
and broke the rule.

``eco.txt`` lists every mapping with its spare, place and reach, every rerouted net with its pin count, the
route's times, any antenna rounds, and the worst setup and hold slack at the slow and fast corners before the
change (on sign-off's parasitics) and after it (on the stage's own extraction, scaled by corner as the routed
repair does), with the slack at each rerouted net.
Sign-off's run on the ECO's layout gives the binding figures.

What the stage refuses
~~~~~~~~~~~~~~~~~~~~~~

The stage never places, moves, resizes or removes a cell, so it adds no fill and no antenna diode. It stops
with an error, and writes no result, on:

* a line that is not ``gate``, ``move`` or ``tie``, a cell that the kit lacks, a pin that the cell lacks, a net
  or instance that does not exist, or a new net whose name is taken;
* a gate that drives nothing, or whose output would join a net that already has a driver, and a ``move`` of
  an output pin;
* a gate with no free spare of its cell within ``ECO_SPARE_REACH``, or a ``spare=`` that names no free spare of
  the cell;
* a clock pin wired by anything but ``clock:``, ``clock:`` on any other pin, or a gated tree (or a named leaf)
  without a leaf buffer that has room;
* a tie swap with no unconnected tie of the other value within 10 um;
* a changed net that ends with no driver or two, with no load unless a tie drives it, or with over eight loads;
* a route session that stops, a held net whose patch the session cannot copy, a moved neighbour with a
  non-default rule, and a copied net that does not read back exactly as the session routed it;
* routing violations or an unrouted net after the reroute, and antenna violations that are left after two more
  rounds. The database is then kept as ``6_eco_failed.odb`` for inspection, and nothing else is written.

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

On release 2.1's layout (run ``eco_2_1``) the stage took the REVISION twin 1.92 um away and the two inverters of
cluster 42, 33 and 45 um from their pins, and rerouted 5 nets. With the detailed router run on the whole
database, sign-off counted 22 changed nets against the goal of 20 in ``hic_eco.toml``, twelve of them clock
nets of the root, and ended SIGNOFF FAIL. The route now runs in a session of its own with every other wire
held. On the same layout (run ``eco_2_1_held``) it left 5 nets free beside the pair's pins, moved 2 of them,
and took 76 s. Sign-off counted 7 changed nets and ended SIGNOFF PASS with 31 checks, the frozen check and the
gate-level bench with REVISION at 0x020101 among them (``runs/eco_2_1.rst``). The goal is kept as it was set
for release 1.1.

Release 1.1.2
-------------

Release 1.1 locks up when two strobes arrive on consecutive samples (review finding V1). The second strobe drops
the first symbol while that symbol's open is still on its way to the back, and the back applies a drop ahead of
an open, so the drop finds no record, the orphan record holds both snapshot halves and ``sample_ready`` stays
low. Release 2.0 fixed the input stage on new base layers. Release 1.1.2 makes the same fix in metal on release
1.1's layout, on the spares and REVISION ties that 1.1 placed for this purpose, so 1.1's base layers stay usable.
REVISION reads 0x010102. METAL 1 was the proof ECO's number, so it is not reused.

The ECO's folder is ``eco/release_1_1_2/``. Its start is release 1.1's layout, which make rebuilds from commit
``a1cc191`` with that commit's own scripts in ``build/release_1_1/source/`` (``mk/release_1_1.mk``), and its
``settings.mk`` names that layout, its sign-off parasitics and its flow settings.

The RTL change
~~~~~~~~~~~~~~

``change.patch`` carries 2.0's fix into 1.1's ``rtl/hic_input.sv``. A strobe taken while a symbol is open
(``drop_taken``) drops that symbol, and the drop is sent where the symbol's open is at that moment: with it in
queue entry 1 or 0, with it in the slot registers, or straight to the back when the open has already left. A
drop that travels with its open reaches the back in the cycle after the open. The guard for entry 1
(``drop_in_queue1``) stays as in 2.0. Its unreachability was proved on 2.0's RTL only.

In 2.0 the queue's dropped flag is a field of each entry. In 1.1 an entry loads only when its other fields
change (commit ``26aa20d``), and a flag that joined the entry would need its own change to open the entry's
gate. The patch therefore keeps the entries as they are and gives each flag a register of its own beside its
entry, which loads in every cycle and keeps its value when the entry does not change.

=======================  ===================  ==============================================================
Register                 Loads                Next value
=======================  ===================  ==============================================================
``queue_dropped[0]``     every cycle          entry 1's flag on a start, else its own. Set by a drop in
                                              entry 0 without a start, or by one in entry 1 with a start.
                                              Cleared when an arrival fills entry 0.
``queue_dropped[1]``     every cycle          cleared on a start, set by a drop in entry 1 without one, and
                                              cleared when an arrival fills entry 1
``slot_dropped``         on a start, with     entry 0's flag, or a drop in entry 0 in the same cycle
                         the slot registers
``open_dropped``         every cycle, beside  set with ``symbol_open`` when the slot carries a drop
                         ``symbol_open``      (``slot_dropped``) or a drop meets the open in the slot
``symbol_drop``          every cycle          a drop sent straight to the back, or ``symbol_open`` with
                                              ``open_dropped``
=======================  ===================  ==============================================================

The patch also sets METAL to 2 in ``rtl/hic_revision.sv`` and adds ``+revision_major=1 +revision_minor=1
+revision_metal=2`` to every bench run of ``design.json``.

The gate list
~~~~~~~~~~~~~

``cone.sv`` holds the new logic alone, cut at nets that release 1.1's layout already has: the drop taken
(``_074400_``), ``start`` (``_007163_`` and its copy ``net16685``), ``push`` (``_007473_``), the D of
``symbol_open`` (``_001170_``, ``slot_start && slot_opens``) and the ``valid`` and ``opens`` bits of both queue
entries. ``make eco-cone-1-1-2`` synthesizes it onto the spare masters with ``scripts/eco_cone.tcl`` and
compares the list with the committed ``cone_gates.txt``, which holds 23 gates: seven ``inv_1``, five ``nand2``,
four ``a21oi``, three ``o21ai``, two ``and2``, one ``mux2`` and one ``or2``.

That list was then rewritten by hand into ``changes.eco``, since a cluster holds two inverters and one of each
other gate. It has 24 gates and four flops:

* positive gates where the layout already has the complement, such as ``_074577_``, the inverse of
  ``slot_start && slot_opens``, in place of a new inverter;
* a ``mux2`` with ``A0`` left on its tie, which is an AND gate (``drop_later`` in cluster 43);
* two spare ``buf_1`` copies, of ``push`` and of entry 0's ``valid``, whose nets have no room for two more loads
  under the fanout limit;
* the drop taken joined ahead of its buffer. Its buffered copy (``net16402``) was the D of ``symbol_drop`` and
  runs far to the dropped count's gate, so the new loads stay off it, and ``symbol_drop`` takes its new D from
  the ECO.

=========  ====================================================================================
Cluster    Cells taken
=========  ====================================================================================
29         ``buf_1``, ``nand2``, both ``inv_1``, ``nor2``, ``and2``, ``mux2``, ``a21oi``, ``or2``,
           the flop of ``queue_dropped[0]``
30         ``buf_1``, ``nand2``, one ``inv_1``, ``nor2``, ``and2``, ``or2``, ``mux2``, ``a21oi``,
           the flop of ``queue_dropped[1]``
31         ``and2``
43         ``mux2``, the flop of ``slot_dropped``
55         ``or2``, ``and2``, ``nand2``
56         ``nand2``, the flop of ``open_dropped``
57         ``nand2``
=========  ====================================================================================

REVISION bit 1 moves to its ``sg13g2_tiehi`` twin (``tie u_regs.g_revision\[1\].g_tie.u_tie``).

Registers, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new flop is clocked from a leaf whose gate is on in every cycle in which its RTL register may load (review
finding E1). Release 1.1's entry gates open only when the old fields change, so no flag hangs on them. Each
flop is stitched in metal into the scan chain that passes nearest (finding E4). Its ``SCD`` takes the Q of the
flop before it, the next flop's ``SCD`` moves onto the new Q, and its ``SCE`` goes on a scan-enable net with room.
Its ``RESET_B`` goes on a reset net with room under eight loads.

====================  ======================  ===============================  ====================================
Register              Spare flop              Clock                            Scan chain
====================  ======================  ===============================  ====================================
``queue_dropped[0]``  ``spare_29_sdfrbpq_1``  ``clock_leaf_1341`` below the    2, after ``position[11]``, ahead
                                              always enabled                   of the ring's ``write_data[9]``
                                              ``clock_gate_29``
``queue_dropped[1]``  ``spare_30_sdfrbpq_1``  ``clock_leaf_1342`` below        3, after ``queue[18]``, ahead of
                                              ``clock_gate_29``                ``queue[72]``
``slot_dropped``      ``spare_43_sdfrbpq_1``  a leaf of ``clock_gate_22``,     2, after the ring's
                                              enabled by ``start``, beside     ``write_data[38]``, ahead of lane
                                              ``slot_opens``                   0's ``line_re[164]``
``open_dropped``      ``spare_56_sdfrbpq_1``  a leaf of the always enabled     4, after ``active[68]``, ahead of
                                              ``clock_gate_31``, beside        ``previous[70]``
                                              ``symbol_open``
====================  ======================  ===============================  ====================================

``clock_gate_29`` is the always enabled gate of ``slot_start`` and ``symbol_is_open``. Chains 2, 3 and 4 grow
from 843 to 845, 844 and 844 flops. ``make eco-scan-chains-1-1-2`` writes the ECO's chain file from release
1.1's with ``scripts/stitch_scan_chains.py``, and the scan shift check runs on it.

Reach and timing
~~~~~~~~~~~~~~~~

One flop a cluster puts the third and fourth flops about 250 to 320 um from the input stage, so the ECO sets
``ECO_SPARE_REACH`` to 450 um (finding E2). The new paths run within the input stage over these longer wires.
They must meet setup at slow and hold at fast, and the new sinks must keep the clock skew within the
specification's 0.6 ns. Release 1.1 kept +0.231 ns of setup at slow, +0.019 ns of hold at fast and 0.55 ns of
skew at slow, and a far flop on a leaf is where skew can be lost.

Sign-off
~~~~~~~~

``hic_eco.toml`` is a configuration of its own (``hic-1_1_2``, finding E3). It holds the ECO to release 1.1's
record (rows ``hic-1_1_2`` of ``runs/signoff.csv``, copied from release 1.1's run), reads 1.1's sources list with
its IR feed points, and checks equivalence against the patched RTL as a1cc191's synthesis script maps it, with
ABC's buffers kept as in 1.1. Its ``[frozen]`` table starts from the rebuilt ``6_final.odb`` and keeps the base
layers, placement, ports, pins, pin order, outline and clock tree, except the four spare flops. Its goals are
no cell moved or resized and at most 90 nets rerouted.

==================================  ===========================================================================
Command                             Result
==================================  ===========================================================================
``make release-1-1-2``              the whole release from a clean checkout, in steps that run side by side
                                    where they can, failing at the end if any step failed
``make release-1-1-base``           release 1.1's layout by its own ``make final``, its sign-off parasitics,
                                    the check against its 17 record figures and repair lines, and the
                                    database checksums (finding E5)
``make release-1-1-strobes``        the renewed strobes case on release 1.1's RTL and both netlists, which
                                    must hang each run by the watchdog
``make eco-source-1-1-2``           the patched copy of release 1.1's tree and the design json for sign-off
``make eco-synth-1-1-2``            the patched RTL synthesized by release 1.1's script
``make eco-bench-1-1-2``            the frozen testbench on close strobes at ``LANES`` 1 and 3, patched RTL
``make eco-cone-1-1-2``             the gate list made again from ``cone.sv`` and compared with the committed one
``make eco-layout-1-1-2``           ``make eco`` on the rebuilt layout
``make eco-signoff-1-1-2``          sign-off with ``hic_eco.toml``
``make eco-checks-1-1-2``           the own checks on the ECO's layout, each with its bad input
==================================  ===========================================================================

On the rebuilt layout (run ``eco_1_1_2``, ``runs/release_1_1_2.rst``) the stage mapped 24 gates and four flops
onto spares and swapped one tie, rerouted 72 nets and moved or resized no cell. Sign-off ended SIGNOFF PASS with
31 checks passed, setup +0.230 ns at slow and hold +0.019 ns at fast.
