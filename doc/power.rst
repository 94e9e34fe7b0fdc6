Power
=====

Most of the block only works while samples arrive. Every register and SRAM clock pin sits one clock gate
(``sg13g2_slgcp_1``) below its clock pin, and a gate is enabled only while its registers have work. The gates
that synthesis infers inside the equalizer lanes with the error unit and remodulator, the transform engine, the
inversion, the canceller and the configuration registers are merged with the unit gates. The registers that
must see every cycle (in the input stage and the sequencers, the gate enables, the bin output control and the
``pclk`` side) sit behind always enabled gates, together with the clock pins of the ring, snapshot and
spectrum memories. The working-set banks are clocked from the transform engine's gate.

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

Activity is annotated on 184,533 of 184,627 pins (99.95%) in both windows, and the script fails below 90%.
The 94 pins left are the inputs of the antenna diodes. Every loaded net carries parasitics. The gate-level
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

The figures below come from the layout of run ``signoff_final`` and sign-off's typical SPEF of that run. They
are in mW at 1.20 V and 25 C.

=======================  =========  ======  ===========  ======
Part                     Idle       Share   Sustained    Share
=======================  =========  ======  ===========  ======
ungated clock tree       1.377      65.6%   1.426        8.0%
gated clock trees        0.425      20.2%   3.169        17.8%
registers                0.286      13.6%   6.242        35.1%
combinational logic      0.000      0.0%    6.955        39.1%
leakage                  0.011      0.5%    0.012        0.1%
standard cells           2.099              17.804
SRAMs                    0.004              2.808
=======================  =========  ======  ===========  ======

Idle standard-cell power is 11.79% of the sustained figure, against the specification's 15%, so the block
meets the target. The two symbols of the workload window, measured apart, give 17.800 and 17.833 mW, so the
sustained figure does not depend on which symbol is taken.

Where the idle power goes
~~~~~~~~~~~~~~~~~~~~~~~~~

Every gate of a unit stays off for the whole idle window, and no combinational cell switches. The idle figure
is the free-running part of the trees and the few branches whose gate stays enabled:

=======================================================  ======  ==========
Cells (idle, run ``signoff_final``)                      Count   Power (mW)
=======================================================  ======  ==========
buffers of the free-running trees (42 ``sg13g2_buf_8``)  52      1.096
dummy loads and buffers that drive nothing               22      0.011
clock gates on the root nets                             170     0.287
buffers and nets below the gates that stay enabled       \-      0.425
registers behind the gates that stay enabled             70      0.286
=======================================================  ======  ==========

The gate row also holds the switching power of the gate outputs (0.017 mW), which the row below it counts as
well, so the rows add up to slightly more than the idle figure.

.. image:: images/hic_clock_tree.png
   :width: 640

The picture shows the clock nets of the same layout, with the free-running trees in red, the gated trees in
blue and the gates in black. The red part is the root chain from the clock pins on the south edge and the
H-tree of root nets that feeds the gates.

The 70 registers that stay clocked are state that must see every cycle, so that a sample or a transfer can be
taken at once. They are spread over the sequencer, the input stage, the engine's control, the configuration
registers, the bin output and the APB handshake. In run ``signoff_eco`` the idle figure was 6.105 mW, and three
changes brought it down:

* Every register now sits one gate below the root, with the same three buffers below each gate. The tree
  builder then has no shallow branches to pad, whereas the nested gates of run ``signoff_eco`` left 224
  ``sg13g2_buf_16`` on the free-running trees, which drew 4.675 mW while idle.
* The root chain places a ``sg13g2_buf_16`` every 800 um and the H-tree of root nets a buffer every 450 um,
  mostly ``sg13g2_buf_8``. The wide spacing keeps the count low and the smaller buffer keeps each one cheap, so
  the 52 buffers of both free-running trees draw 1.096 mW.
* The two input queue entries and the sequencer's window and tap records loaded their next state in every
  cycle, which kept 196 registers clocked in run ``signoff_clock``. Since commit ``26aa20d`` they load only
  when the next state differs, so their gates stay off while idle. The registers that stay clocked now draw
  0.286 mW, against 1.153 mW in run ``signoff_eco``.

At 17.80 mW of sustained power the limit is 0.15 x 17.80 = 2.67 mW, which leaves 0.57 mW of margin to the
idle figure.

Figures for integration
-----------------------

The table gives the block's whole power per mode at the typical corner, standard cells and SRAMs together, and
the current it draws from the 1.20 V supply.

=========================================  ==========  ============  ==============================
Mode                                       Power (mW)  Current (mA)  Source
=========================================  ==========  ============  ==============================
idle (configured, enabled, no samples)     2.10        1.8           measured
reception at 744,187.5 samples/s           6.51        5.4           estimate
sustained, a sample every 32 cycles        20.6        17.2          measured
scan shift at 25 MHz                       \-          \-            not measured
=========================================  ==========  ============  ==============================

The reception figure is derived, not simulated. At the specified input rate a sample arrives every 134.37
cycles, so a symbol lasts 290,249 cycles instead of 69,120. The gated units do the same work for each symbol at
any rate, so we spread the workload's energy above idle over the longer symbol. That energy is 10.86 uJ a symbol
in the standard cells and 1.94 uJ in the SRAMs, and the reception power is

    P = P(idle) + (P(sustained) - P(idle)) x 69,120 / 290,249

which gives 5.84 mW in the standard cells and 0.67 mW in the SRAMs. The decimator delivers samples at this rate,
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
