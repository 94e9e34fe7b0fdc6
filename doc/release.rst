Release 1.0
===========

Release 1.0 of the host interference canceller is the layout of run ``signoff_final``: ``make signoff`` from a
clean clone of commit ``dbce5a9`` with an empty ``build/``. Sign-off ended SIGNOFF PASS with every check
passed, and every own check of ``make own-checks`` passed along with the bad input that it must refuse. The
release bars were then run on the same layout (``signoff run signoff/hic.toml --release``, run
``signoff_release``) from commit ``d89a310`` and ended SIGNOFF PASS with 30 checks passed. That commit differs
from ``dbce5a9`` in documents, the empty pending list, the record of ``signoff_final`` and the views checks'
report procedures, which moved into ``scripts/check_report.tcl``. ``make check-views`` and its bad input were
run again on the same layout with the same results.

What the release holds
----------------------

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

Figures
-------

The README's table gives every target against its result. In short, at the slow corner: setup +0.026 ns and hold
+0.269 ns (+0.074 ns at fast), clock insertion 2.14 ns and skew 0.56 ns, idle power 11.8% of full load, static IR
drop 0.034%, 0 DRC markers, LVS clean, 51.1% utilization on 4,762,713 um2.

Open items
----------

The pending list (``signoff/pending``) is empty.

Known weaknesses
----------------

* The channel estimate over the sideband bins follows SPIKE_VALUE rather than the channel (review finding C6).
  Suppression therefore depends on the host level and is capped by strong echoes, as the specification's
  model results give.
* Four mutants survive, none of them visible at a port (``doc/verification.rst``).
* The block has 43,633 logic cells against the 31,000 planned, for the reasons that the specification gives
  under Sizes and margins (review finding R8).
* Setup at slow keeps 0.026 ns on the lane's tap loop, and the clock skew at slow keeps 0.04 ns of its 0.6 ns.
  A change to the lane or the clock tree needs both figures checked again.
* The tree builder places 22 ``sg13g2_inv_2`` as dummy loads on the root nets, which drive nothing and take
  0.011 mW while idle. Its ``-dont_use_dummy_load`` option would remove them, but the signed-off run did not use it.
* Not checked: capture-mode timing and test patterns, shift power, dynamic IR drop, and the block inside a chip
  (``doc/integration.rst``).
