Verification
============

The block is checked against the bit-exact reference model (``model/hic_model.py``) at three levels: unit
testbenches for the large units, the self-checking top-level testbench that sign-off runs on the RTL and on the
netlists, and model checks of the arithmetic. The top-level testbench was written from the specification, not
from the RTL, and compares every bin with ``tests/cases/``, which ``model/make_cases.py`` generates.

Top-level testbench
-------------------

``tb/hic_tb.sv`` has twelve runs in sign-off and one more test that the idle-power measurement runs. Each has a
watchdog and ends with ``BENCH PASS`` only if every check held.

=================================  ============================================================================
Run                                What it shows
=================================  ============================================================================
``+test=workload``                 sustained input, every bin and METRIC exact, ``FIGURE symbol_cycles`` and
                                   ``FIGURE latency_cycles`` against 69,120 and 30,000 cycles
``+test=idle``                     configured, enabled, no samples: no bins, ``sample_ready`` high (idle power)
``+test=idle_after_traffic``       two symbols and 1,000 samples of a third, bit-exact, then no samples. After a
                                   30,000-cycle drain for the third symbol's tap job, 10,000 cycles with no bin
                                   and ``sample_ready`` high, then the counters unchanged. Not in sign-off's
                                   list, run by the idle-power measurement.
``+test=rate``                     the real input rate (about 134.4 cycles a sample, with jitter), bit-exact
``+test=backpressure +seed=1``     random ``bin_ready`` with single-cycle drops and a 90,000 to 120,000-cycle
                                   stall across symbols: 382 bins a symbol in order, no sample lost (R1, R5, C9)
``+test=strobes``                  an early strobe (drop) and a missing strobe, DROPPED read back (R5)
``+test=config``                   configuration written inside and between symbols, CLIP at 0 and 32,767,
                                   ENABLE off and on (R3, C8)
``+test=apb +seed=1``              every register, reset values, reserved bits and every error case, REVISION
                                   written with all ones, zero, its complement and a walking one
``+test=core_reset``               ``rst_n`` alone in mid-traffic at 80 ns, an access in the first cycle after
                                   (R6, R7)
``+test=apb_reset``                ``presetn`` alone in mid-traffic at 80 ns, an access in the first cycle after
``+test=both_resets +seed=1``      both resets from a random start, then a clean bit-exact case (C3)
``+test=both_resets +seed=2``      the same from another start and clock phase
``+test=reset_in_transfer``        ``rst_n`` and then ``presetn`` in each ``pclk`` cycle of a read and a write (R7, C3)
=================================  ============================================================================

Every run reads ID and REVISION after its first reset, and the runs that check the registers after idle or
after resets read them again. REVISION must read MAJOR 1, MINOR 1 and bits 31:24 zero. The expected METAL
field comes from ``+revision_metal=N`` (0 by default), so a metal-only revision of the layout is simulated with
the same testbench. With ``+revision_metal=1`` on release 1.1 every run fails at its first REVISION read.

Figures from sign-off's run ``signoff_1_1`` of release 1.1 (commit a1cc191, the RTL with REVISION): all
twelve runs pass on RTL and on both netlists, ``symbol_cycles`` 69,120 and ``latency_cycles`` 23,827.
Mutants: 27 of 30 caught over all modules and 19 of 20 in control logic, with the same four survivors as in
release 1.0. Coverage: 97.3% of lines and 95.6% of branches (96.9% and 95.2% in release 1.0). CI runs the same
groups, with the lock, on every landing.

Surviving mutants
-----------------

None of the four survivors changes a port, so no testbench can catch them.

=====================================================  ========================================================
Mutant                                                 Why no port shows it
=====================================================  ========================================================
``hic_input``: ``slot_member`` stuck at 1              The metric sum is reloaded by a symbol's first sample and
                                                       read at its last, and every sample between belongs to
                                                       the symbol, so the condition never changes a value.
``hic_error``: ``member`` stuck at 1 in the metric     The same holds for the error unit's own copy of the
                                                       flag: a symbol's first sample reloads the sum, and no
                                                       sample outside a symbol is its last.
``u_back.inversion_enable`` stuck at 1 at the gate     The inversion is clocked while idle. Its registers only
                                                       change while it runs, so only power changes.
``u_back.inversion_enable`` never reset                The enable reloads from a signal that is low during
                                                       reset at the first edge of any legal reset.
=====================================================  ========================================================

Unit testbenches
----------------

========================================  ============================================================
Script                                    Unit and checks
========================================  ============================================================
``tests/unit/run_front.sh``               ``hic_front`` at ``LANES`` 1, 2 and 3: ring and snapshot words,
                                          metrics, drops, random holds, against model dumps
``tests/unit/run_back.sh``                ``hic_back`` with the real engine: bins, latency, long stalls,
                                          drops during tap jobs and inversions
``tests/unit/run_engine.sh``              ``hic_engine``: window and tap jobs, 11,440 cycles, the bank and
                                          two-port assertions (R4)
``tests/unit/run_prefilter.sh``           ``hic_prefilter``: impulse, saturation, clears, gaps
``tests/unit/run_handshake.sh``           ``hic_apb`` and ``hic_regs``: both resets in every cycle of a
                                          transfer, random clock phase, one four-state Icarus run
========================================  ============================================================

Each was seen to fail on an injected fault. The model checks (``model/test_model.py``) cover the remodulator's
zero input, the inversion's zero bin and clip extremes, the tap-job magnitude, the anchored leak and the
prefilter.

Known gaps
----------

- No case reaches the state in which both snapshot halves are owned and a strobe sample waits on them. A
  symbol's tap job waits only for the previous window job, and a stall long enough to hold two tap jobs fills
  the ring first, so the ring hold always stops the input before the snapshot hold can.
- The channel estimate over the sideband bins follows SPIKE_VALUE rather than the channel (review finding C6),
  so suppression depends on the host level and is capped by strong echoes. The model's suppression run gives
  the figures.
- The idle power check measures the gates' effect, but it runs on the layout, not in the mutant draw, so the
  inversion gate's survivors stay.

Netlist checks of our own
-------------------------

Sign-off simulates the bench on the synthesized and the final netlist. Six checks that it does not make run
on the final netlist or layout from ``make signoff``, and each is seen to fail on a bad input from
``tests/cases/``:

==============================  ==============================================================================
Check                           What it shows
==============================  ==============================================================================
``make scan-shift``             In shift mode at 40 ns, a marker and an 840-bit pattern pass through all eight
                                chains at once, and each chain's length equals the flow's scan report.
``make four-state``             Icarus, four-state, from every flop and SRAM output unknown: after both resets
                                for 80 ns no control output (``sample_ready``, ``bin_valid``, ``apb_ready``,
                                ``apb_slverr``, ``apb_rdata``, ``scan_out``) is unknown, for 256 idle cycles.
``make idle-power``             The bench's idle, idle-after-traffic and workload runs on the final netlist
                                (Verilator), activity over 10,000 idle cycles each and two steady symbols, at
                                the slow and typical corners with sign-off's parasitics: idle standard-cell
                                power against 15% of the workload's, judged at slow.
``make check-spares``           Every spare cell and REVISION tie of the plan in the final layout, with its
                                master, place and orientation, fixed, inputs tied and output open.
``make check-views``            The hand-off views against the layout: the abstract's size, pins and layers
                                against the database, and each timing model's setup, hold and clock-to-output
                                against a timing run of the LVS netlist on the same SPEF, within 5 ps.
==============================  ==============================================================================

The two Icarus runs give every flop a 100 ps clock-to-output delay in a copy of the kit's cell models, made in
the work folder, because with zero delay Icarus passes a new value on behind the clock tree within the same
edge. The Verilator build for the power runs replaces the kit's flop primitive with an equivalent two-state
flop, which ran 60 times faster and bit-exact. These are functional checks, and shift-mode timing is left to
sign-off.
