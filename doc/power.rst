Power
=====

Most of the block only works while samples arrive. The equalizer lanes with the error unit and remodulator, the
transform engine, the inversion, the canceller and the configuration registers each sit behind a root clock
gate (``sg13g2_slgcp_1``) with further gates below it, and a gate is enabled only while its unit has work. The
input stage, the sequencers, the gate enables, the bin output control and the ``pclk`` side stay on the
free-running clocks, together with the clock pins of the ring, snapshot and spectrum memories. The working-set
banks are clocked from the transform engine's gate.

Idle is the state of the radio during a seek or on an analog-only station: the block is configured and
enabled, but no samples arrive. The specification's limit is an idle standard-cell power of at most 15% of the
standard-cell power at full load, for the radio's listening budget with the ignition off. Full load is the
testbench's sustained workload, in which ``sample_valid`` is held high, so a sample is taken every 32 cycles and
a symbol every 69,120 cycles, with ``bin_ready`` held high.

Measurement
-----------

``make idle-power`` measures both figures on the final netlist of a layout. It builds the testbench with the
final netlist in Verilator, runs the idle and workload tests, and writes the activity of a window of each run
as SAIF. OpenSTA then reads the routed database with the kit's typical Liberty (1.20 V, 25 C), the typical
SPEF that sign-off extracts, and the final SDC, and reports the power of every instance. The typical corner is
the power corner, the one sign-off uses for its own power figure.

==================  ============================================================================================
Run                 Window
==================  ============================================================================================
``+test=idle``      10,000 ``clk`` cycles (4,720 to 104,720 ns). The testbench releases both resets, writes the
                    seven configuration registers with their reset values (``ENABLE`` = 1) and waits 100 cycles.
                    During the window ``sample_valid`` is low, the sample inputs are steady, no APB transfer
                    takes place and ``pclk`` runs. The testbench checks that ``sample_ready`` stays high and
                    ``bin_valid`` low, and reads the registers back before and after.
``+test=workload``  Two symbol periods (138,240 cycles, ``clk`` cycles 72,335 to 210,575) from the acceptance of
                    the strobe of symbol 1 in the three-symbol workload case. Each period holds the window job of
                    the symbol before, the tap job of its own symbol and 2,160 equalizer slots. Symbol 0 is left
                    out, since no window job runs beside it. Every bin is compared with the model, and the run
                    must take its symbols at exactly 69,120 cycles or the window would not line up.
==================  ============================================================================================

The idle window follows configuration after a reset. We expect the same state once traffic stops and the last
symbol's bins have left, because every gate enable has then dropped, but no run measures idle after traffic.

Activity is annotated on 180,392 of 180,448 pins (99.97%) in both windows, and the script fails below 90%.
The 56 pins left are the inputs of the antenna diodes. Every loaded net carries parasitics. The gate-level
simulation has no delays, so glitches are not counted. The SRAM figures come from the kit's typical Liberty
only, so they are estimates.

The report splits each figure into parts:

=========================  ===============================================================================
Part                       Contents
=========================  ===============================================================================
ungated clock tree         buffers, inverters and dummy loads of the free-running ``clk`` and ``pclk``
                           trees, and the internal power of the root gates on them
gated clock trees          the gates below the root gates, the buffers below every gate, and the power
                           of the nets that the root gates drive
registers                  every flop, clock pin included
combinational logic        every other standard cell
leakage                    leakage of all standard cells
SRAMs                      the seven macros, leakage included
=========================  ===============================================================================

The trees are traced forward from the clock ports, so buffers that the tree builder left without a load are
counted with their tree. The parts must add up to OpenSTA's total for the standard cells and for the macros
within 0.1%, or the script fails.

Results
-------

The figures below come from the layout of run ``signoff_eco`` and sign-off's typical SPEF of that run. They are
in mW at 1.20 V and 25 C.

=======================  =========  ======  ===========  ======
Part                     Idle       Share   Sustained    Share
=======================  =========  ======  ===========  ======
ungated clock tree       4.939      80.9%   4.948        20.0%
gated clock trees        0.000      0.0%    6.125        24.8%
registers                1.153      18.9%   6.980        28.2%
combinational logic      0.000      0.0%    6.668        27.0%
leakage                  0.013      0.2%    0.013        0.1%
standard cells           6.105              24.734
SRAMs                    0.004              2.808
=======================  =========  ======  ===========  ======

Idle standard-cell power is 24.7% of the sustained figure, against the specification's 15%, so the block
misses the target. The two symbols of the workload window, measured apart, give 24.736 and 24.765 mW, so the
sustained figure does not depend on which symbol is taken.

Where the idle power goes
~~~~~~~~~~~~~~~~~~~~~~~~~

Every clock gate stays off for the whole idle window, and no combinational cell switches. All of the idle
figure is the free-running part of the design:

=====================================================  ======  ==========
Cells (idle, run ``signoff_eco``)                      Count   Power (mW)
=====================================================  ======  ==========
``sg13g2_buf_16`` buffers of the free-running trees    224     4.675
dummy loads and buffers that drive nothing             44      0.190
root gates                                             50      0.074
registers on a free-running clock                      271     1.153
=====================================================  ======  ==========

The registers on the free-running clock are mostly those of the sequencer (100) and the input stage (89), which
stay clocked so that a sample can be taken in any cycle. The buffers are the problem. In this layout every register sits behind a
unit gate and a group gate with trees of their own, so the tree builder pads the shallow free-running branches with delay
buffers to balance them against the gated branches, and those buffers toggle every cycle. At 24.73 mW of
sustained power the limit is 0.15 x 24.73 = 3.71 mW, so idle must lose 2.4 mW, about half of the free-running
buffers' power.

Figures for integration
-----------------------

The table gives the block's whole power per mode at the typical corner, standard cells and SRAMs together, and
the current it draws from the 1.20 V supply.

=========================================  ==========  ============  ==============================
Mode                                       Power (mW)  Current (mA)  Source
=========================================  ==========  ============  ==============================
idle (configured, enabled, no samples)     6.11        5.1           measured
reception at 744,187.5 samples/s           11.2        9.3           estimate
sustained, a sample every 32 cycles        27.5        23.0          measured
scan shift at 25 MHz                       \-          \-            not measured
=========================================  ==========  ============  ==============================

The reception figure is derived, not simulated. At the specified input rate a sample arrives every 134.37
cycles, so a symbol lasts 290,249 cycles instead of 69,120. The gated units do the same work for each symbol at
any rate, so we spread the workload's energy above idle over the longer symbol. That energy is 12.88 uJ a symbol
in the standard cells and 1.94 uJ in the SRAMs, and the reception power is

    P = P(idle) + (P(sustained) - P(idle)) x 69,120 / 290,249

which gives 10.54 mW in the standard cells and 0.67 mW in the SRAMs. The decimator delivers samples at this rate,
so this is the figure to budget for digital reception. The sustained figure is the worst case, in which
samples arrive as fast as the block takes them.

In shift mode ``scan_en`` opens every clock gate and both clocks run at 25 MHz, so all flops and both trees
toggle. That mode is used only on the tester. Leakage is given at 25 C only.

Repeating the measurement
-------------------------

``make idle-power`` writes its report to ``build/power/idle_power.txt`` and fails while the ratio is over the
limit. Its table ``power in mW`` gives the rows of the results table above, its list of the free-running trees
gives the idle breakdown, and its estimate line gives the reception figure. After a new layout these figures
are replaced together, with the name of the run that made them. ``make idle-power-fails`` runs the script on
idle activity written under the RTL hierarchy, which annotates no pin, and passes only if the script refuses it.
