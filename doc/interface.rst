Interface
=========

The block takes samples on the west edge, sends corrected sideband bins on the east edge and is configured
through an APB slave on the north edge. Clocks, resets and scan come in on the south edge. Everything runs on
``clk`` except the APB slave, which runs on ``pclk``. The arithmetic behind the bins is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Port
     - Dir.
     - Width
     - Clock
     - Meaning
   * - ``sample_valid``
     - in
     - 1
     - clk
     - a sample is offered
   * - ``sample_ready``
     - out
     - 1
     - clk
     - the input register is free, see Sample interface
   * - ``sample_i``, ``sample_q``
     - in
     - 12 each
     - clk
     - received I/Q, two's complement
   * - ``symbol_start``
     - in
     - 1
     - clk
     - the offered sample is the first of a symbol
   * - ``bin_valid``
     - out
     - 1
     - clk
     - the output register holds a bin
   * - ``bin_ready``
     - in
     - 1
     - clk
     - the demodulator takes the bin
   * - ``bin_i``, ``bin_q``
     - out
     - 16 each
     - clk
     - corrected bin, two's complement
   * - ``bin_index``
     - out
     - 11
     - clk
     - FFT bin number ``k`` of the bin
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - pclk
     - APB select, access phase and direction
   * - ``apb_addr``
     - in
     - 8
     - pclk
     - byte address
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1 each
     - pclk
     - end of transfer and its error flag
   * - ``clk``
     - in
     - 1
     -
     - core clock, 10 ns
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 20 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - both low in function, both high in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - clk, pclk
     - scan chains 0 to 7

Every output comes straight from a flop. Every input goes into a flop through at most its load-enable logic.

Sample interface
----------------

A sample is accepted at the rising ``clk`` edge at which ``sample_valid`` and ``sample_ready`` are both high.
Only the values of ``sample_i``, ``sample_q`` and ``symbol_start`` at that edge count, and ``symbol_start`` is
ignored when no sample is accepted. The block places no requirement on ``sample_*`` while ``sample_ready`` is
low.

The accepted sample waits in a one-sample input register until the prefilter takes it, which it does at most
once every 32 cycles, and ``sample_ready`` is high only while that register is empty. So with ``sample_valid``
held high after a pause, the second sample is accepted a few cycles after the first, and every later one 32
cycles after the one before (a symbol of 2,160 samples in 69,120 cycles). The input register stays full, and
``sample_ready`` low, in these cases:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Cause
     - Released when
   * - core reset
     - the core is out of reset, and ``sample_ready`` rises one ``clk`` edge later, at the third ``clk`` edge
       after ``rst_n`` rises (the fourth if ``rst_n`` rises just before an edge)
   * - prefilter busy
     - the prefilter takes the sample, 32 cycles after it took the previous one
   * - ring full (the sample's ring write would overwrite a window that is still to be transformed)
     - the engine has read that window
   * - strobe sample while both snapshot halves are owned
     - the older symbol's tap job has read its half

The output bins do not depend on the gaps between samples, only on their order.

Symbols
~~~~~~~

A sample with ``symbol_start`` opens a symbol of 2,160 samples (positions 0 to 2,159) and latches the
configuration for it (see Registers). Once position 2,159 is accepted, the symbol is complete and its bins will
leave on the bin interface. The table gives the outcome of each kind of strobe.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - strobe on the sample after position 2,159
     - normal case, the next symbol opens
   * - strobe before position 2,159 of the open symbol is accepted
     - the open symbol is dropped: it sends no bins, DROPPED counts it, its snapshot half is freed and its tap
       job is skipped if it has not started. The strobe opens a new symbol.
   * - no strobe after position 2,159
     - the following samples are equalized and stored but belong to no symbol and give no bins. The complete
       symbol is processed normally.
   * - first strobe after a core reset
     - opens symbol 0. Samples before it only train the equalizer.
   * - strobe that latches ``ENABLE = 0``
     - drops the open symbol, if there is one, as an early strobe would. No symbol opens and the strobe sample
       is discarded. Work already queued (a complete symbol's tap job, window job and bins) finishes.
   * - strobe while ``ENABLE = 0`` is active that latches ``ENABLE = 1``
     - the equalizer restarts from the centre spike before this sample's filter pass, and the sample opens a
       symbol
   * - strobe while ``ENABLE = 0`` is active that latches ``ENABLE = 0``
     - the sample is discarded and no symbol opens

While ``ENABLE = 0`` is active, accepted samples are discarded without a prefilter run, a slot or a ring
write, so neither a busy prefilter, a full ring nor the snapshot holds them back. The rate at which they are
accepted is not specified.

Bin interface
-------------

A bin is taken at the rising ``clk`` edge at which ``bin_valid`` and ``bin_ready`` are both high. ``bin_ready``
goes without a register to the load enable of the bin output register, which loads the next bin (or becomes
empty) whenever ``bin_ready`` is high or the register is empty. A bin is therefore taken once. Once
``bin_valid`` is high, it stays high with ``bin_i``, ``bin_q`` and ``bin_index`` unchanged until the bin is
taken, and the demodulator may wait for ``bin_valid`` before raising ``bin_ready``. A core reset is the one
exception, because it clears ``bin_valid`` at once.

Each complete symbol sends 382 bins, in symbols' order and in increasing bin number within a symbol:
``bin_index`` runs 356 to 546 and then 1,502 to 1,692. No flag marks a symbol's first or last bin, so the
demodulator can count bins or watch ``bin_index`` return to 356. The canceller makes at most one bin every two
cycles, so ``bin_valid`` can drop between bins of a symbol even with ``bin_ready`` held high.

With ``bin_ready`` high, at any input rate, the last bin of a symbol is taken within the specification's limit
of 30,000 cycles after the acceptance of that symbol's last sample (about 23,800 at the full rate, the slowest
case). When ``bin_ready`` stays low, the two-entry output buffer fills and the window job stops. The next
tap job cannot start, and the ring or the snapshot fills, so ``sample_ready`` falls and no sample is lost. At
the full input rate, a stall that begins during a symbol's bins lowers ``sample_ready`` after
roughly 78,000 cycles, when the following symbol's window is about to be overwritten. When ``bin_ready`` returns,
the bins are the same as without the stall, and the latency bound does not apply to the symbols involved.

APB interface
-------------

The slave follows the APB protocol with wait states and error response. A transfer has a setup phase
(``apb_sel`` high, ``apb_enable`` low) and an access phase (both high) that lasts until ``apb_ready`` is high.
It ends at the rising ``pclk`` edge at which ``apb_sel``, ``apb_enable`` and ``apb_ready`` are high, and
``apb_slverr`` and, for a read, ``apb_rdata`` are valid only in that cycle. ``apb_rdata`` is zero at the end of
a write and of a transfer with an error. ``apb_ready`` is high for one cycle in each transfer and low otherwise.
The master must hold ``apb_addr``, ``apb_write`` and ``apb_wdata`` from the setup phase to the end of the
transfer, and the outcome of any other master behaviour is undefined.

Each transfer crosses into the ``clk`` domain through the four-phase request and acknowledge handshake, so it
always has wait states. Their number depends on the phase of the two clocks and must not be assumed. With
both clocks at their nominal periods and no reset, a transfer ends within 16 ``pclk`` cycles of its setup
phase. The master may start the next setup phase in the cycle after a transfer ends. The slave then holds the
new transfer in wait states until the previous handshake has returned to idle, and no transfer is lost,
merged or repeated.

A transfer ends with ``apb_slverr`` high and has no effect on any register in these cases:

* an address that is not in the register table, or ``apb_addr[1:0]`` not zero
* a write to a read-only register
* a write of SPIKE with ``SPIKE_VALUE = 0`` or ``SPIKE_INDEX >= L`` (``L = 16 * LANES``)
* any access while the core is in reset, or as it goes into or comes out of reset (see the collisions table)

Registers
---------

A write goes into the pending value of the register, and a read returns the pending value. The pending values
of all configuration registers are latched together into the active set by the next accepted sample with
``symbol_start`` and apply from that sample on. Every unit uses the set latched for its symbol, including the
tap job, the inversion and the window job that run while the next symbol is received. For example, a write of
``STEP = 3`` in the middle of symbol 5 reads back as 3 at once, the equalizer keeps the old step up to the end
of symbol 5, and symbol 6 is processed with 3 throughout.

.. list-table::
   :header-rows: 1
   :widths: 9 12 8 10 61

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - RW
     - 1
     - bit 0 ENABLE
   * - 0x04
     - ADAPT
     - RW
     - 0x0906
     - bits 3:0 STEP, bits 11:8 LEAK
   * - 0x08
     - SPIKE
     - RW
     - see below
     - bits 15:0 SPIKE_VALUE (signed), bits 21:16 SPIKE_INDEX
   * - 0x0C
     - MODULUS
     - RW
     - see below
     - bits 23:0 MODULUS
   * - 0x10
     - AMPLITUDE
     - RW
     - see below
     - bits 14:0 AMPLITUDE
   * - 0x14
     - CLIP
     - RW
     - see below
     - bits 14:0 CLIP
   * - 0x18
     - CANCEL
     - RW
     - 13
     - bits 4:0 CANCEL_SHIFT
   * - 0x20
     - METRIC
     - RO
     - 0
     - bits 31:0 sum of ``abs(d(n))`` over the last complete symbol
   * - 0x24
     - SYMBOLS
     - RO
     - 0
     - bits 15:0 symbols whose last bin has been taken, wrapping
   * - 0x28
     - DROPPED
     - RO
     - 0
     - bits 15:0 dropped symbols, wrapping
   * - 0x2C
     - ID
     - RO
     - constant
     - bits 7:0 LANES, bits 31:8 0x484943 (0x48494301 at ``LANES = 1``)
   * - 0x30
     - REVISION
     - RO
     - constant
     - bits 7:0 METAL, bits 15:8 MINOR, bits 23:16 MAJOR (0x00020100 in release 2.1)

The reset values of SPIKE, MODULUS, AMPLITUDE and CLIP are those of the specification's Registers table, which
are set from the model's suppression run. SPIKE_INDEX resets to ``L / 2``.

Reserved bits read as zero and ignore writes, and a write with reserved bits set is otherwise carried out.
SPIKE_VALUE reads back in bits 15:0 without sign extension. AMPLITUDE is accepted up to 32,767, but the host
saturates above 19,894. METRIC is loaded when the error of a symbol's position 2,159 is done, and SYMBOLS and
DROPPED count up by one at each event. METRIC changes, and DROPPED counts a drop, within 300 ``clk`` cycles of
the acceptance of position 2,159 or of the dropping strobe, unless a bin stall has filled the ring or the
snapshot and holds the input (Bin interface).
REVISION's METAL field goes up with each metal-only revision of the layout. A write to it ends with
``apb_slverr``, as for the other read-only registers.

SPIKE_VALUE and SPIKE_INDEX load the taps only at a restart (core reset, or a strobe that latches
``ENABLE = 1`` after ``ENABLE = 0``). From every strobe on they also set the target of the tap leak, and
SPIKE_INDEX places the windows and the taps of every symbol.
To move the spike, software writes ``ENABLE = 0`` and the new SPIKE, lets one strobe latch them, and then
writes ``ENABLE = 1`` for the next strobe.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB slave. Both are asserted asynchronously and released through
two-flop synchronizers. Each must be held low for at least 80 ns (four ``pclk`` cycles), with both clocks
running, which covers the release of both domains and a handshake in flight. The two resets are independent
and may overlap or be released in either order. In ``test_mode`` the pins drive the resets directly.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - What the ports do
   * - ``rst_n`` low
     - ``sample_ready`` and ``bin_valid`` fall at once and stay low. The sample in the input register, the open
       symbol, queued jobs and bins in the buffer are discarded. Taps, ring, configuration (pending and active),
       METRIC, SYMBOLS and DROPPED return to their reset values. Every APB access ends with ``apb_slverr`` and
       no effect. The APB slave keeps running.
   * - ``rst_n`` released
     - Two ``clk`` edges later the core runs with the reset configuration and the equalizer restarts from the
       centre spike. A sample offered from the first cycle is accepted once ``sample_ready`` rises. No bins
       leave before a symbol has been opened and completed.
   * - ``presetn`` low
     - ``apb_ready``, ``apb_slverr`` and ``apb_rdata`` are low and the transfer in flight is abandoned. Samples,
       bins and configuration are not affected, except that a write whose request had reached the ``clk`` side
       may still take effect.
   * - ``presetn`` released
     - The slave takes a transfer two ``pclk`` edges later. A transfer that starts earlier is held in wait states
       and then carried out.
   * - both low
     - As in the two rows above. If ``presetn`` is released first, accesses end with ``apb_slverr`` until the
       core is out of reset.

Clocks and scan
---------------

``clk`` (100 MHz) and ``pclk`` (50 MHz) are asynchronous. The only crossings are the APB handshake and the
reset synchronizers, including the ``clk`` domain's two-flop copies of ``presetn`` and ``rst_n``. In scan
shift (``scan_en = 1``, ``test_mode = 1``) both clocks run at 25 MHz. ``scan_en`` drives the scan enable of
every scan flop and the SCE input of every clock gate, and ``test_mode`` bypasses the reset synchronizers.
Chain 0 holds the ``pclk`` flops and chains 1 to 7 the ``clk`` flops. ``scan_out`` is tied low in the RTL and
connected by scan insertion. In function both ``scan_en`` and ``test_mode`` must be low.

Collisions
----------

The table lists every place where two requests can meet on one address or resource, and the outcome. Apart
from the resets, none of them changes a bin.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - ring write and loader read of the same ring macro in one cycle
     - The write wins and the loader repeats its read in the next cycle. The latency table allows 64 cycles for
       this.
   * - the two ports of a working-set bank
     - Port A reads and port B writes. They do not address the same word in one cycle, because the two points
       of a butterfly lie in different banks and the pipeline drains between stages.
   * - two sideband bins written in one cycle of the last stage (``k`` = 478 to 546)
     - The second waits in the holding register and is written in the next free cycle. The backlog never
       exceeds one.
   * - the engine's jobs
     - One job at a time, in the order tap job of symbol 0, window job of symbol 0, tap job of symbol 1, and so
       on. Symbol ``n``'s window job uses only the estimate of its own tap job.
   * - snapshot write and tap-job read in one cycle
     - The write wins and the tap job repeats its read in the next cycle.
   * - strobe sample while neither snapshot half is free
     - The sample waits in the input register and ``sample_ready`` stays low.
   * - ``bin_ready`` low for a long time
     - As under Bin interface: ``sample_ready`` falls, nothing is lost.
   * - early or missing strobe
     - As under Symbols.
   * - configuration write inside a symbol
     - Pending until the next accepted strobe. Reads return the pending value at once.
   * - configuration write and strobe acceptance close together
     - A write that ended before the strobe sample was accepted is in that symbol's set. A write whose setup
       phase begins after the acceptance is not. For a write in flight across the acceptance the order is free,
       and the set holds either the old or the new value of the register.
   * - two writes to one register before a strobe
     - The strobe latches the last one.
   * - read of METRIC, SYMBOLS or DROPPED as it changes
     - The order is free. The read returns the whole old or the whole new value.
   * - APB access while ``presetn`` is low
     - No transfer completes.
   * - APB access while ``rst_n`` is low
     - ``apb_slverr``, no effect.
   * - ``presetn`` falls during a write whose request has reached the ``clk`` side
     - The write may take effect, and then the register holds the whole new value. The master sees no end of
       transfer and should read the register back.
   * - ``presetn`` falls during a read, or a write whose request has not reached the ``clk`` side
     - The transfer is abandoned and has no effect.
   * - ``rst_n`` falls around a read
     - If a synchronized copy of ``rst_n`` is low in the ``clk`` cycle in which the read takes its data or in
       any of the three cycles after it, the read ends with ``apb_slverr``. An OKAY read returns the value from
       before the reset, never a torn one.
   * - ``rst_n`` falls around a write
     - Treated as a read is. The write ends with ``apb_slverr`` and its value is lost with the rest of the
       configuration.
   * - APB access in the first cycles after ``rst_n`` rises
     - The order is free. It ends normally, or with ``apb_slverr`` and no effect if its request reaches the
       ``clk`` side before the synchronized copy of ``rst_n`` has risen.
