Clock structure at the tree stage
=================================

The stock tree of the frozen layout (run ``signoff_eco``) missed insertion and skew at slow and typical, and its
free-running part held most of the idle power. The builder built a tree under every gate, the unit gates and the
gates inside them in series, and then padded every shallower branch with delay buffers on the free-running
part. We replaced it with our own structure (``flow/clock_structure.tcl``, clocking section of
``doc/floorplan.rst``) and judged each version at the tree stage, before routing, with
``make check-clock-tree-cts`` (wires estimated from placement) and an estimate of the free-running clock cells'
power at the typical corner with every clock net toggling. The power column compares versions. It is not the
idle figure, which comes from ``make idle-power`` on the final layout.

Each row is one run of the tree stage (``do-4_1_cts``) on a copy of the placed design, with the same repair after
the tree. The first six rows are on the placement of run ``signoff_eco``, the last three on that of the
netlist from the synthesis that maps register arrays to flops (commit 5cb0241).

==============================================================  =========  =========  ==========  ============
Structure                                                       Insertion  Skew       Free clock  Hold buffers
                                                                slow (ns)  slow (ns)  cells (mW)  after tree
==============================================================  =========  =========  ==========  ============
stock builder, gates in series, delay buffers (``signoff_eco``)  3.72       0.80       4.80        686
one gate level, gate buffer and leaves, 64 sinks a gate          2.67       0.70       --          511
as above, gates within 300 um and leaves within 80 um            2.45       0.31       5.48        --
gate, mid and leaf buffers, all ``buf_16``/``buf_8``             2.60       0.32       3.20        --
as above, buffers sized to their loads                           2.58       0.39       2.52        --
as above, root nets with ``buf_8``                               2.63       0.39       2.27        268
current netlist, root chain 300 um, root nets 300 um             2.75       0.45       2.25        291
current netlist, root chain 600 um, root nets 600 um             2.53       0.43       2.12        325
current netlist, root chain 800 um, root nets 450 um             2.49       0.49       1.71        312
==============================================================  =========  =========  ==========  ============

What decided each step:

* Merging the nested gates and giving the free-running registers a gate of their own took 1 ns off the
  insertion, since no branch needs padding. The first version kept the SRAM pin moves of the old flow, which
  put two SRAM clock pins on a gate output 200 um away and made that gate the slowest stage (0.45 ns). SRAM pins
  now hang on mid buffers.
* Bounding the span of gates and leaves brought the skew from 0.70 to 0.31 ns, but 412 gates on the root nets
  cost 160 root buffers. Three buffers under each gate let a gate serve 512 registers, which halved the gates.
* Sizing each buffer below a gate to its load, and letting the builder use ``sg13g2_buf_8`` on the root nets,
  took the free-running estimate from 3.20 to 2.27 mW, for 0.07 ns of skew.
* A buffer's delay is mostly its own here (about 0.13 ns at slow), so longer spacing on the root chain and the
  root nets took 0.26 ns off the insertion. At 450 um the builder chooses ``sg13g2_buf_8`` for most root-net
  buffers, which took the estimate down to 1.71 mW. The skew rose to 0.49 ns, within the 0.6 ns limit.

The last row is the flow's setting. The routed figures of the full run are in its own record.
