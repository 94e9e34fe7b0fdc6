Releases
========

Release 1.1
-----------

Release 1.1 is the layout of run ``signoff_1_1``: ``make signoff`` from a clean clone of commit ``a1cc191`` with
an empty ``build/``. Sign-off ended SIGNOFF PASS with every check passed, and every own check passed along with
the bad input that it must refuse, the new spare-cell check among them. The release bars were then run on the same
layout (run ``signoff_1_1_release``, from commit ``a63ff7b``) and ended SIGNOFF PASS with 30 checks passed. The
release run leaves out the kit's extra DRC rules at this size, which passed in ``signoff_1_1``. That commit
differs from ``a1cc191`` in documents, the run records, the ECO stage and its targets, CI's placed-design check
and the idle-power script, which was run on the same layout again (``doc/power.rst``).

Release 1.1 keeps every target of release 1.0 and adds what a block needs before masks to take a functional
change in metal only:

==========================  =========================================================================
Addition                    Where
==========================  =========================================================================
REVISION register at 0x30   ``rtl/hic_regs.sv`` and ``rtl/hic_revision.sv`` (major 1, minor 1, metal 0,
                            one kit tie cell for each bit with its opposite beside it), the
                            specification's and the interface's register tables, the model's register
                            map and the testbench
spare cells                 74 clusters and the REVISION tie pairs: ``flow/spares.tcl``,
                            ``flow/spare_plan.csv``, Spare cells in ``doc/floorplan.rst``,
                            ``make check-spares``
metal-only ECO stage        ``flow/metal_eco.tcl``, ``mk/eco.mk``, ``doc/eco.rst``, and the proof ECO in
                            ``eco/revision_metal1/`` with ``runs/eco_revision_metal1.rst``
idle power                  judged at the slow corner and measured after traffic as well:
                            ``scripts/idle_power.py``, ``doc/power.rst``
==========================  =========================================================================

The flow changed in three places, each with its run in ``runs/spares_first.rst``. Each SRAM clock pin has a leaf
buffer of its own, so the SRAMs no longer set the skew. The tree builder places no dummy loads. The routed
repair mends setup as well as hold on the extracted layout after its full reroute, which took setup at slow from
+0.04 to +0.23 ns.

The proof ECO ``revision_metal1`` ran through ``make eco`` on this layout and was signed off with its own
configuration (run ``eco_revision_metal1``): SIGNOFF PASS with 31 checks, 0 changes in the base layers, placement,
pins, outline and clock tree, 12 nets changed, and the gate-level bench passing with REVISION at 0x010101. It is
not a release. Release 1.1 is the layout before it, so that the masks of 1.1 carry REVISION 0x010100.

Rebuilding
~~~~~~~~~~

``git checkout dbce5a9 && make signoff`` rebuilds release 1.0 and ``git checkout a1cc191 && make signoff``
release 1.1, each into an empty ``build/``. From commit 97c5233 on, ``make signoff`` also builds the proof ECO
on the layout it has just signed off and signs it off (``make eco-synth eco eco-signoff
ECO=eco/revision_metal1``), and those targets can be run alone on any ``build/`` that holds a signed-off
layout.

Release 1.0
-----------

Release 1.0 of the host interference canceller is the layout of run ``signoff_final``: ``make signoff`` from a
clean clone of commit ``dbce5a9`` with an empty ``build/``. Sign-off ended SIGNOFF PASS with every check
passed, and every own check of ``make own-checks`` passed along with the bad input that it must refuse. The
release bars were then run on the same layout (``signoff run signoff/hic.toml --release``, run
``signoff_release``) from commit ``d89a310`` and ended SIGNOFF PASS with 30 checks passed. That commit differs
from ``dbce5a9`` in documents, the empty pending list, the record of ``signoff_final`` and the views checks'
report procedures, which moved into ``scripts/check_report.tcl``. ``make check-views`` and its bad input were
run again on the same layout with the same results.

What release 1.0 holds
~~~~~~~~~~~~~~~~~~~~~~

=====================================  ===============================================================
Item                                   Where
=====================================  ===============================================================
RTL (``LANES = 1``)                    ``rtl/``, frozen at ``5517185`` with one change at ``26aa20d``
Testbench, model and cases             ``tb/``, ``model/``, ``tests/``
Constraints by mode                    ``constraints/hic_func.sdc``, ``constraints/hic_shift.sdc``
Flow and its hooks                     ``flow/``, built by ``make flow``
Sign-off configuration and limits      ``signoff/``
GDS, abstract LEF, timing models at    ``make views`` into ``build/views/``, checked by
slow, typical and fast, netlists,      ``make check-views``
SPEF, chip SDCs
Integration notes                      ``doc/integration.rst``
Power figures behind the idle target   ``doc/power.rst``
Run records                            ``runs/``, with ``runs/signoff_final.rst`` for this layout
=====================================  ===============================================================

The views are generated, so they are not kept in the repository. ``make signoff`` builds them, and
``make views`` rebuilds them from any final layout.

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

The README's table gives every target against its result. In short, at the slow corner: setup +0.026 ns and hold
+0.269 ns (+0.074 ns at fast), clock insertion 2.14 ns and skew 0.56 ns, idle power 11.8% of full load, static IR
drop 0.034%, 0 DRC markers, LVS clean, 51.1% utilization on 4,762,713 um2.

Open items
----------

The pending list (``signoff/pending``) is empty for both releases.

Known weaknesses
----------------

* The channel estimate over the sideband bins follows SPIKE_VALUE rather than the channel (review finding C6).
  Suppression therefore depends on the host level and is capped by strong echoes, as the specification's
  model results give.
* Four mutants survive, none of them visible at a port (``doc/verification.rst``).
* The block has 43,707 logic cells against the 31,000 planned in release 1.1 (43,633 in 1.0), for the reasons
  that the specification gives under Sizes and margins (review finding R8). ``runs/area_1_1.rst`` counts where
  they go and sizes the changes that would take them back on new base layers.
* Release 1.1 keeps 0.019 ns of hold at fast, at a data input of ring memory 2. With the SRAM pins clocked at
  the registers' depth, their inputs need more hold delay than in 1.0 (+0.074 ns there), and the routed repair's
  last round reads that endpoint above its 25 ps margin once it has updated its own parasitics.
* The clock skew at slow keeps 0.05 ns of its 0.6 ns in release 1.1 (0.04 ns in 1.0). It is now set by
  registers, from the configuration registers to the lane taps. A change to the lane or the clock tree needs
  it checked again.
* In release 1.0 the tree builder placed 22 ``sg13g2_inv_2`` as dummy loads that drive nothing (0.011 mW while
  idle). Release 1.1 builds without them.
* A spare flop has not been used by an ECO on sign-off's parasitics. The stage wires its clock to a leaf of the
  named gate's tree and the clock check is then run again, which was tried on a scratch layout only.
* Not checked: capture-mode timing and test patterns, shift power, dynamic IR drop, and the block inside a chip
  (``doc/integration.rst``).
