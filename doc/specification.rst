Host interference canceller: specification
==========================================

The block removes the analog FM host of a hybrid FM IBOC signal from the primary digital sidebands before OFDM
demodulation. It learns an equalizer for the host with a constant-modulus filter, rebuilds a clean
constant-envelope host from the equalizer output, transforms the received signal and the rebuilt host over each
OFDM symbol, and subtracts the host, passed through the channel that the equalizer has measured, bin by bin. It
is one flat block (top module ``hic``) on IHP SG13G2 with seven kit SRAMs, a 100 MHz core clock ``clk`` and an
asynchronous 50 MHz APB clock ``pclk``.

This document is the contract for the reference model, the RTL and the testbench. Every arithmetic step below is
bit-exact. Where a figure was first estimated in the plan, it is derived again here.

The RTL is frozen at commit ``5517185``. The outline was fixed from the area measured then (see the floorplan
document). A later RTL change needs a reason from a report, a review finding or a failing test, written in
its commit. One change has followed, for the idle power that the layout measured (commit ``26aa20d``): the
input queue and the sequencer's window and tap records load only when their next state differs, which is the
same function with a clock gate that stays off between samples.

Release 2.0 changes the RTL again to take back area on new base layers, and every bin and register stays
bit-exact. Each lane runs its filter products and its update terms on one complex multiplier, the canceller's
products run on the butterfly's multiplier, and the prefilter carries its coefficients in 14 bits. The area
record of release 1.1 (``runs/area_1_1.rst``) measures each change. The cycles that they move are given with
the slot schedule, the snapshot memory, the canceller and the latency table, and the coefficient width with the
prefilter coefficients. The outline of release 2.0 is derived again from its own measured area.

Notation
--------

All values are two's complement integers. A complex value ``v`` has components ``v.re`` and ``v.im`` and every
operation on it acts on each component. We use these operators throughout:

=================  ==============================================================================================
``a >>> s``        arithmetic shift right by ``s`` bits (floor division by 2\ :sup:`s`)
``rnd(a, s)``      ``(a + 2**(s-1)) >>> s`` for ``s >= 1`` (round half up), and ``a`` for ``s = 0``
``sat16(a)``       ``a`` clipped to the range -32,768 to 32,767
``conj(v)``        ``(v.re, -v.im)``
``u * v``          complex product: ``(u.re*v.re - u.im*v.im, u.re*v.im + u.im*v.re)``, exact
=================  ==============================================================================================

Intermediate results are exact (wide enough never to wrap) unless ``sat16`` is applied. ``LANES`` is the number
of equalizer lanes (1 to 3) and ``L = 16 * LANES`` the number of equalizer taps.

Data flow
---------

Each accepted sample first passes a fixed lowpass prefilter that keeps only the host band, and then opens a
32-cycle slot in which the filtered sample runs through the equalizer lanes. The equalizer output
goes to the error unit, which finishes the constant-modulus error for the next slot's tap update, and to the
host remodulator, which turns it into a constant-envelope host sample. The received sample and its remodulated
host are written together into one word of the sample ring, about three slots after the sample was accepted.

The taps that the equalizer holds at the first sample of a symbol are stored in the snapshot memory. The
transform engine takes them (the tap job), transforms them, and the channel inversion turns the result into the
channel estimate over the 382 sideband bins. When the symbol's last sample is in the ring, the engine
transforms the received window and then the host window (the window job), and the canceller streams the 382
corrected sideband bins out of the east edge.

The engine runs one job at a time, in this order: tap job of symbol 0, window job of symbol 0, tap job of
symbol 1, window job of symbol 1, and so on. Symbol n's tap job starts once symbol n-1's window job has sent its
last bin into the output buffer, and normally runs while symbol n is still being received. Symbol n's window job
starts once its last sample is in the ring and its tap job has finished, and it uses only the estimate that its
own tap job made.

Prefilter
---------

The constant-modulus error must see only the host. If it also sees the digital sidebands, the equalizer learns
to notch them, its response over the sideband bins falls towards zero, and the inverted estimate there is
useless (see Model results). A fixed lowpass filter in front of the equalizer keeps the host band and removes
the sidebands:

.. code-block:: text

   xf(n) = sat12(rnd(sum over i = 0 .. T-1 of c[i] * x(n-i), 14))        per component

``c`` holds ``T`` symmetric integer coefficients (``c[i] = c[T-1-i]``) that add up to 16,384, given in
Prefilter coefficients, and ``sat12`` clips to -2,048 .. 2,047. The prefilter accepts a sample every 32
cycles and delivers ``xf(n)`` a fixed number of cycles later (at most 40), and the equalizer slot of sample
``n`` starts once ``xf(n)`` is ready. Samples before the first sample
after a reset or a restart count as zero. The equalizer, the error unit and the remodulator work on ``xf``, while the ring
keeps the raw received sample ``x``. The prefilter delays the host by ``(T-1)/2`` samples. Its latency from
acceptance to ``xf(n)`` is 28 cycles at ``T = 47``. A restart clears its history before the strobe sample
enters it, and samples dropped while ``ENABLE = 0`` never enter it. It is clocked under the equalizer's root
clock gate.

Prefilter coefficients
~~~~~~~~~~~~~~~~~~~~~~

``T`` is 47, so the prefilter delays the host by 23 samples. The coefficients are a least-squares lowpass at
744,187.5 samples/s. Its passband runs from 0 to 100 kHz and its stopband from 129 kHz, just below the first
sideband bin (356, at 129.4 kHz), to half the sample rate, with the stopband weighted 100 times the passband.
The taps are scaled to add up to 16,384 and rounded to the nearest integer, and the centre tap takes the
remainder, so the DC gain is exactly one. The passband stays within +0.28 and -0.94 dB, and the stopband lies
at least 37.9 dB down (39.6 dB over the sideband bins). A 63-tap filter of the same design left the residual of
the suppression run within 0.5 dB of this one, so the shorter delay line was kept.

With ``c[46 - i] = c[i]``, the coefficients are

=====  ======  =====  ======  =====  ======  =====  ======
i      c[i]    i      c[i]    i      c[i]    i      c[i]
=====  ======  =====  ======  =====  ======  =====  ======
0      26      6      -12     12     -272    18     -987
1      40      7      126     13     27      19     -721
2      20      8      198     14     404     20     549
3      -40     9      110     15     527     21     2,469
4      -102    10     -111    16     182     22     4,203
5      -104    11     -302    17     -491    23     4,906
=====  ======  =====  ======  =====  ======  =====  ======

Their magnitudes add up to 28,952, so an input that follows the signs of the taps at full scale drives the sum
to 1.77 times the 12-bit range before ``sat12``. The script ``tools/make_prefilter.py`` holds the design above
and computes these values. ``python3 tools/make_prefilter.py rtl/hic_prefilter_coefficients.sv`` writes them as
the RTL module ``hic_prefilter_coefficients`` (``index`` 0 to 23 in, ``coefficient`` out), and the model takes
its coefficients from the same script.

The module's ``coefficient`` output is 16 bits wide, and the prefilter keeps 14 of them (-8,192 to 8,191, against
the largest coefficient of 4,906). The script knows nothing of that width, so the prefilter asserts on every
coefficient it reads that the value fits in 14 bits. A new design whose coefficients need more bits then fails
every simulation instead of filtering with wrapped values.

Equalizer
---------

Filter
~~~~~~

The equalizer holds taps ``w[0] .. w[L-1]`` (complex, 16 bits each component) and a delay line of the filtered
samples. In this section and the next, ``x(n)`` stands for the prefilter output ``xf(n)`` (12 bits each
component). Lane ``l`` holds taps ``16*l .. 16*l+15`` and the delay-line entries
that they need. The output for sample ``n`` is

.. code-block:: text

   acc(n) = sum over k = 0 .. L-1 of w[k] * x(n-k)          exact
   y(n)   = sat16(rnd(acc(n), 14))                           per component

A tap value of 16,384 is a gain of one. Samples before the first sample after a reset or restart count as zero.

Slot schedule and the tap loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is 32 cycles, and each lane does all its products on one complex multiplier. In the filter pass the lane
reads its tap ``k`` (the local index) and multiplies it with the matching delay-line entry for sample ``n``. In
the update pass the same multiplier forms the update term of tap ``k`` for sample ``n-1``, and the tap loop
then reads tap ``k``, updates it and writes it back. So ``y(n)`` is computed with the taps after the updates of
all samples up to ``n-2``. The table gives the cycle of each step for tap ``k`` (0 to 15), counted from the
first cycle of the slot.

==============  =========================  ================  ==========================================
Step            Resource                   Cycle of tap k    Slot cycles
==============  =========================  ================  ==========================================
filter read     tap file, filter read mux  ``k``             0 to 15
filter product  lane multiplier            ``k + 1``         1 to 16
update term     lane multiplier            ``17 + k``        17 to 31, and 0 of the next slot
tap loop        tap file, loop read mux    ``19 + k``        19 to 31, and 0 to 2 of the next slot
==============  =========================  ================  ==========================================

The last update term and the last three tap loops of a slot fall into the next slot when slots run back to
back, so the multiplier is then busy in every cycle. The tap loop has a read mux of its own, so it can run
beside the next slot's first filter reads, and tap ``k`` of sample ``n-1`` is still written after slot ``n``
has read it and before slot ``n+1`` does. A slot begins only when a sample is available, and the arithmetic
depends only on the order of the samples, never on the gaps between them.

The update of tap ``k`` for sample ``m = n-1`` is

.. code-block:: text

   u[k] = rnd(e(m) * conj(x(m-k)), 12 + STEP)                exact, fits 18 bits
   leak(v) = 0 if LEAK = 0, else v >>> LEAK                  per component, floor
   w[k] = sat16(w[k] - leak(w[k]) + leak(w0[k]) + u[k])      per component

``STEP`` (0 to 15) and ``LEAK`` (0 to 15) are configuration fields. ``w0`` is the start-up tap set of the
active configuration (see Start-up state), so ``leak(w0[k])`` is ``SPIKE_VALUE >>> LEAK`` in the real part of
tap ``SPIKE_INDEX`` and zero everywhere else. The sum ``u[k] + leak(w0[k])`` still fits 18 bits. It is
computed and registered in the cycle before, and the read of ``w[k]``, the leak, the three-input add, the
saturation and the write-back happen in one cycle.

The leak pulls the taps toward the start-up taps rather than toward zero. The prefilter leaves the equalizer
almost no signal over the sideband bins, so nothing trains its response there. With no leak that response
drifts, and a leak toward zero would pull the spike down until the estimate over the sidebands is several
times too large. Because ``w0`` comes from the active set, a new SPIKE latched at a strobe moves the target at
once, although the taps themselves are set only at a restart.

Error unit
~~~~~~~~~~

For each equalized sample:

.. code-block:: text

   p(n)  = y.re(n)**2 + y.im(n)**2                           unsigned, 32 bits
   d(n)  = sat16(rnd(MODULUS - p(n), 10))
   e(n)  = (sat16(rnd(y.re(n) * d(n), 8)), sat16(rnd(y.im(n) * d(n), 8)))

``MODULUS`` is the target squared modulus (24-bit configuration field). ``e(n)`` is ready before the update pass
of the next slot, whatever the gap between samples. The four products share one 16 by 16 multiplier.

The convergence metric is the sum of ``abs(d(n))`` over the 2,160 samples of a symbol. It is loaded into the
METRIC register when the error of the symbol's last sample (position 2,159) is done, and holds until the next
completed symbol.

Start-up state
~~~~~~~~~~~~~~

The constant-modulus algorithm has a fixed point at all-zero taps, so the taps never start at zero. After a core
reset, and when a symbol start latches ``ENABLE = 1`` while the active set had ``ENABLE = 0``, the equalizer
restarts: the taps take the start-up values ``w0``, which are zero except
``w0[SPIKE_INDEX] = (SPIKE_VALUE, 0)``, the delay line is zero and ``e = 0``. A restart at a symbol start
happens before that sample's filter pass, with the newly latched fields.

Host remodulator
----------------

The remodulator limits ``y(n)`` to a constant envelope while keeping its phase. It runs a CORDIC in vectoring
mode on ``y`` and, in the same iterations, rotates the vector ``(AMPLITUDE, 0)`` the opposite way, so the second
vector ends at the phase of ``y``. All vectors are 20 bits wide and all shifts are floor shifts.

.. code-block:: text

   (vx, vy) = y(n), or (1, 0) if y(n) = (0, 0)
   flip = 1 if vx < 0, and then (vx, vy) = (-vx, -vy); else flip = 0
   (ax, ay) = (AMPLITUDE, 0)
   for i = 0 .. 13:
       if vy >= 0:  (vx, vy, ax, ay) = (vx + (vy >>> i), vy - (vx >>> i), ax - (ay >>> i), ay + (ax >>> i))
       else:        (vx, vy, ax, ay) = (vx - (vy >>> i), vy + (vx >>> i), ax + (ay >>> i), ay - (ax >>> i))
   if flip: (ax, ay) = (-ax, -ay)
   s(n) = (sat16(ax), sat16(ay))

The right-hand sides use the values from before the iteration. The magnitude of ``s(n)`` is about
1.6468 times ``AMPLITUDE``, so ``AMPLITUDE`` must stay below 19,895 for the output not to saturate. A zero
input is replaced by (1, 0), which does not give phase zero. From the second iteration on ``vx >>> i`` is zero,
so ``vy`` stays at -1 and every later rotation turns the same way, and the result lies about 9.9 degrees below
phase zero, (30,259, -5,263) at ``AMPLITUDE`` 18,655. It is a fixed value at the full constant envelope, so the
inversion and the canceller never see an undefined host.

Sample ring
-----------

The ring holds the last 3,072 samples. Sample ``j`` (counted from the last core reset) is held in ring macro
``j mod 3`` at word ``(j div 3) mod 1024``. The 64-bit word is

=========  ====================
Bits       Field
=========  ====================
11:0       ``x.re`` (received)
23:12      ``x.im``
39:24      ``s.re`` (host)
55:40      ``s.im``
63:56      zero
=========  ====================

Samples ``j`` and ``j + 1024`` always lie in different macros, so the loader reads two of them in one cycle. A
ring write (at most one every 32 cycles) wins over a loader read of the same macro, and the loader then waits
one cycle.

A new slot is not started while the ring write of its sample could overwrite a sample that a pending window
still needs: positions ``112-D`` onwards until the received window's load has ended, and positions 112 onwards
until the host window's load has ended. Up to two samples then wait between the input register and the slot,
and ``sample_ready`` stays low until they move on, so no sample is lost. The exact cycle in which
``sample_ready`` falls is not specified.

Symbols and windows
-------------------

A symbol is the sample that carries ``symbol_start`` and the 2,159 samples after it (positions 0 to 2,159).
The configuration set is latched by every accepted sample with ``symbol_start`` and travels with that sample
(see Registers). Samples accepted earlier keep the set they were accepted under, even when they are still in
the prefilter. The set switches at the start of the strobe sample's equalizer slot: its filter pass, the update
pass inside that slot (for the previous sample), and the error and remodulation of the strobe sample onwards
use the new set. Two strobes accepted close together each latch the pending values at their own acceptance. A strobe that arrives before position 2,159 of the open symbol drops that symbol: it sends no
bins, the DROPPED counter counts it, and the strobe opens a new symbol. Samples after position 2,159 with no new
strobe are equalized and written to the ring but belong to no symbol.

With ``d = SPIKE_INDEX`` of the symbol and ``D = d + (T-1)/2``, the windows of a symbol are

=================  ==========================================
Window             Positions
=================  ==========================================
host window        112 .. 2,159 (host part of the ring words)
received window    112-D .. 2,159-D (received part)
=================  ==========================================

The prefilter delays the host by ``(T-1)/2`` samples and the equalizer by the spike position ``d``, so the host
in the host window is that of received positions ``112-D .. 2,159-D``. Taking the received window ``D`` samples
earlier, inside the 112-sample cyclic prefix, lines the two windows up. ``D`` is at most 47 + 23 = 70. The
received bins then carry a fixed phase ramp of ``exp(-j*2*pi*k*D/2048)`` on bin ``k`` against the nominal window
112 .. 2,159, which the demodulator takes out as a timing offset.

A received sample enters the transform as ``16 * x`` (the 12-bit sample placed in the top of 16 bits). A host
sample enters as ``s``.

Transform engine
----------------

The engine computes a 2,048-point radix-2 decimation-in-frequency transform in place, one butterfly a cycle,
in 11 stages. Stage ``t`` (1 to 11) has span ``m = 2**(11-t)``. Its butterfly ``b`` (0 to 1,023) works on the
points ``p = (b div m) * 2m + (b mod m)`` and ``p + m`` with twiddle index ``r = (p mod m) * 2**(t-1)``:

.. code-block:: text

   A = X[p], B = X[p+m], D = A - B, P = D * W(r)           exact
   halving stage:   X[p] = sat16(rnd(A + B, 1)),  X[p+m] = sat16(rnd(P, 15))
   other stage:     X[p] = sat16(A + B),          X[p+m] = sat16(rnd(P, 14))

Every stage of a window transform halves. The output is in bit-reversed order: bin ``k`` ends at address
``bitrev11(k)``, and the last stage's butterfly ``b`` writes bins ``k`` and ``k + 1024`` with
``k = bitrev11(2b)``.

Twiddles
~~~~~~~~

``W(r) = (c(r), s(r))`` approximates ``16384 * exp(-j*2*pi*r/2048)`` for ``r = 0 .. 1023``. They come from a
quarter-wave table ``T[i] = floor(16384 * cos(2*pi*i/2048) + 0.5)`` for ``i = 0 .. 512``:

===============  ================  =================
``r``            ``c(r)``          ``s(r)``
===============  ================  =================
0 .. 512         ``T[r]``          ``-T[512 - r]``
513 .. 1023      ``-T[1024 - r]``  ``-T[r - 512]``
===============  ================  =================

Working set and banks
~~~~~~~~~~~~~~~~~~~~~

The 2,048 points are held in two 2-port 1024 by 32 macros. Point ``a`` lies in bank ``parity(a[10:0])`` at word
``a[10:1]``, as ``{im, re}`` (``re`` in bits 15:0). The two points of every butterfly differ in one address bit,
so they always lie in different banks, and each bank serves one read (port A) and one write (port B) a cycle.
Within a stage no two butterflies touch one point, and the engine lets its pipeline drain (16 cycles) between
stages, so a bank is never read and written at one address in the same cycle.

Loading
~~~~~~~

The loader is merged with stage 1: in cycle ``b`` it reads window points ``b`` and ``b + 1024`` and feeds the
butterfly directly, so a load and stage 1 take 1,024 cycles.

Tap job
~~~~~~~

The tap job places tap ``k`` at point ``(k - d) mod 2048`` with ``d = SPIKE_INDEX`` of the symbol, and zero
elsewhere. The nonzero points then form a circular run of ``L`` points around point 0, so in every stage whose
span ``m`` is at least ``L`` each butterfly has one zero input and cannot grow. The tap job therefore halves only
in stage 1 (for headroom against the twiddle rotation) and in the stages with ``m < L``. ``n_h``, the number of
halving stages after stage 1, is 4, 5 and 6 for ``LANES`` = 1, 2 and 3. A centre spike of 16,384 then gives
every bin a magnitude of ``16384 / 2**(1 + n_h)``, 256 at ``LANES = 2``, where halving in all 11 stages would
leave 8.

The snapshot word ``i`` of a half holds two taps (below), and the loader reads one word a cycle at most. Each
stage-1 butterfly needs at most one tap, because ``L < 1024``.

Channel inversion
-----------------

The inversion works on the tap job's result ``V(k)`` at the 382 sideband bins (``k`` in 356 .. 546 and
1,502 .. 1,692). The estimate of the channel is ``1 / V(k)``, held as a 16-bit mantissa with an exponent common
to the symbol, and clipped to the register limit ``CLIP``.

Pass 1, over the 382 bins:

.. code-block:: text

   P(k) = V.re(k)**2 + V.im(k)**2                            unsigned, 32 bits
   Pmax = max of P(k);  nb = bit length of Pmax (0 for Pmax = 0)
   G = 12 + ((nb + 1) >>> 1)

Pass 2, bin by bin:

.. code-block:: text

   if P(k) = 0:  M(k) = (CLIP, 0)
   else:         M.re(k) = sign(V.re) * min(floor(abs(V.re) * 2**G / P(k)), CLIP)
                 M.im(k) = -sign(V.im) * min(floor(abs(V.im) * 2**G / P(k)), CLIP)

So ``M(k) = 2**G * conj(V(k)) / abs(V(k))**2``, truncated toward zero, with each component's magnitude clipped
to ``CLIP`` (0 to 32,767). The strongest bins get mantissas between 4,096 and 8,192, so with ``CLIP`` at
32,767 a bin 12 to 18 dB weaker than the strongest still fits before the clip, depending on where the strongest
mantissa falls in that range. ``G`` is kept for the window job of the symbol. Each pass takes at most 20
cycles a bin, 15,280 cycles for both.

Canceller and output
--------------------

The received bins ``R(k)`` are written into the spectrum memory during the last stage of the received window's
transform, and the host bins ``S(k)`` stay in the working set after the host window's transform. For each
sideband bin, in increasing bin number (356 .. 546, then 1,502 .. 1,692):

.. code-block:: text

   Q   = M(k) * S(k)                                         exact
   sh  = max(0, G + n_h - CANCEL_SHIFT)
   out = (sat16(R.re - rnd(Q.re, sh)), sat16(R.im - rnd(Q.im, sh)))

and the bin leaves as ``bin_i = out.re``, ``bin_q = out.im``, ``bin_index = k``. The derivation of the gain is
given under Sizes and margins.

The canceller has no multiplier of its own. The engine runs no job while the canceller runs, so its butterfly
forms ``Q`` in an exact mode: the host point ``S(k)`` enters as ``A`` against ``B = 0``, ``M(k)`` takes the
place of ``W(r)``, the rounding half is left out and both components of ``P`` return whole. They fit in 32
bits, because each component of ``M`` is at most 32,767 in magnitude and ``2 * 32,767 * 32,768`` is below
2\ :sup:`31`. A product is ready two cycles later than from the multiplier that the canceller had before
release 2.0, and the cancel step of Schedule and latency includes those two cycles.

Bins leave through a two-entry buffer and an output register that loads when ``bin_ready`` is high or the
register is empty. ``bin_ready`` enters that load enable directly, with no register of its own, so a bin is
taken exactly once, in the cycle where ``bin_valid`` and ``bin_ready`` are both high.

Spectrum memory
~~~~~~~~~~~~~~~

=================  ===================================================
Words              Contents
=================  ===================================================
0 .. 190           ``R(k)`` for ``k`` = 356 .. 546, as ``{im, re}``
191 .. 381         ``R(k)`` for ``k`` = 1,502 .. 1,692
512 .. 893         ``M(k)`` in the same order
=================  ===================================================

In the last stage, 69 butterflies (``k`` = 478 .. 546) produce two sideband bins in one cycle. A one-entry
holding register in front of the single-port macro spreads these writes, and the backlog never exceeds one.

Snapshot memory
~~~~~~~~~~~~~~~

The 64 by 64 snapshot memory has two halves of 32 words. In the slot of a sample with ``symbol_start``, the
taps as read in the filter pass are written into the half that the symbol owns: word ``k`` (0 to 15) holds lane
0's tap ``k`` in bits 31:0 and lane 1's tap ``k`` in bits 63:32 (zero at ``LANES = 1``), each as ``{im, re}``.
At ``LANES = 3``, lane 2's taps ``2i`` and ``2i+1`` go to word ``16 + i`` (bits 31:0 and 63:32), taken from the
reads of the tap loops, which return the same values. A symbol owns its half from its strobe until its tap
job has read it. A strobe sample does not start its slot while neither half is free, and the held sample then
keeps ``sample_ready`` low. A dropped symbol frees its half, and its tap job is skipped if it has not started. A
write into the snapshot wins over a read by the tap job in the same cycle, and the read is repeated in the
next cycle. At ``LANES = 3`` this rule is met with no margin, because the write of word 23 falls in cycle 35 of
the strobe sample's slot, the first cycle in which the tap job may read. A tap job that has already started when
its symbol is dropped runs to its end, and the next symbol's tap job replaces its estimate. At ``LANES = 3``, a
symbol that is dropped by a strobe on the next sample can miss the write of its word 23, because the next
slot's filter-pass write can take the port in that cycle. Nothing reads the word, since the half is free by
then.

Schedule and latency
--------------------

Latency is counted from the acceptance of a symbol's last sample to the acceptance of its last bin, with
``bin_ready`` held high and samples arriving at the full rate.

=======================================================================  ============
Step after the last sample (full rate)                                   Cycles
=======================================================================  ============
prefilter, then the last remodulated sample reaches the ring             96
received window: load and stage 1, stages 2 to 11, pipeline drains       11,440
host window: the same                                                    11,440
cancel: 382 bins, two spectrum reads each, butterfly pipeline            786
ring writes that stall the loader (one in 32 cycles of the two loads)    64
total                                                                    about 23,850
=======================================================================  ============

The budget is 27,000 cycles and the specification's limit 30,000. The tap job of the next symbol (1,024 for
the load, 11,440 for the transform and at most 15,280 for the inversion) then ends about 52,000 cycles into that
symbol's 69,120. The ring keeps ``1024 - D`` samples beyond a window (954 at the largest ``D``), and the host window has been read about 12,500
cycles (390 samples) after the symbol's end, so at the full rate no slot ever waits for the ring. When
``bin_ready`` is held low long enough, the ring or the snapshot fills, ``sample_ready`` falls and the latency
bound no longer applies.

Registers
---------

The APB registers are in the ``pclk`` domain only for the transfer itself. The configuration registers live in
the ``clk`` domain and are reset by ``rst_n``. Written values are pending until the next accepted sample with
``symbol_start``, which latches all of them at once into the active set of that symbol. Every unit, the tap
job, the inversion and the canceller included, uses the set latched for its symbol. Addresses are byte
addresses on ``apb_addr[7:0]``.

=======  ==========  ======  ========  ==================================================================
Address  Name        Access  Reset     Fields
=======  ==========  ======  ========  ==================================================================
0x00     CONTROL     RW      1         bit 0 ENABLE
0x04     ADAPT       RW      0x0906    bits 3:0 STEP, bits 11:8 LEAK
0x08     SPIKE       RW      0x087800  bits 15:0 SPIKE_VALUE (signed), bits 21:16 SPIKE_INDEX
0x0C     MODULUS     RW      0x384000  bits 23:0 MODULUS
0x10     AMPLITUDE   RW      0x48DF    bits 14:0 AMPLITUDE
0x14     CLIP        RW      0x4000    bits 14:0 CLIP
0x18     CANCEL      RW      13        bits 4:0 CANCEL_SHIFT
0x20     METRIC      RO      0         bits 31:0 convergence metric
0x24     SYMBOLS     RO      0         bits 15:0 symbols whose last bin has left, wrapping
0x28     DROPPED     RO      0         bits 15:0 dropped symbols, wrapping
0x2C     ID          RO      const     bits 7:0 LANES, bits 31:8 0x484943
0x30     REVISION    RO      const     bits 7:0 METAL, bits 15:8 MINOR, bits 23:16 MAJOR (0x020100 in 2.1)
=======  ==========  ======  ========  ==================================================================

Reserved bits read as zero and ignore writes. Registers read back their pending value. An access to any other
address, an access with ``apb_addr[1:0]`` not zero, a write to a read-only register, a write of SPIKE with
``SPIKE_VALUE = 0`` or ``SPIKE_INDEX >= L``, and any access while the core is in reset end with ``apb_slverr``
and have no effect. SPIKE_INDEX resets to ``L / 2`` (the table shows ``LANES = 1``) and SPIKE_VALUE to 30,720.

REVISION names the layout. MAJOR and MINOR are the release (2.1 reads 0x020100, 2.0 read 0x020000), and METAL counts the
metal-only revisions made on that release's base layers. Every REVISION bit is driven by a tie cell of its own
with a tie cell of the other value beside it, so a new METAL value is a change in metal only.

With ``ENABLE = 0`` in the active set, accepted samples are dropped without being equalized, no symbol opens,
and a strobe that latches ``ENABLE = 0`` drops the open symbol. Work already queued (a pending window job, its
bins) finishes.

Clocks, resets and modes
------------------------

=======  ======  ==========================  ===============================================
Clock    Port    Period                      Domain
=======  ======  ==========================  ===============================================
clk      clk     10 ns                       everything but the APB slave
pclk     pclk    20 ns, asynchronous to clk  APB slave and its half of the handshake
=======  ======  ==========================  ===============================================

In mode ``shift`` both clocks run at 40 ns and shift the scan chains. Modes are ``func`` (``scan_en = 0``,
``test_mode = 0``) and ``shift`` (``scan_en = 1``, ``test_mode = 1``).

APB transfers cross into the ``clk`` domain by a four-phase request and acknowledge handshake with two-flop
synchronizers. The ``pclk`` side holds address, write data and direction stable while its request is high. The
``clk`` side of the handshake is cleared synchronously by a two-flop synchronized copy of ``presetn``, never
asynchronously, so a ``presetn`` edge cannot tear a configuration load. Its held read data is not reset.

``rst_n`` and ``presetn`` are asserted asynchronously and released through two-flop synchronizers (``rst_n`` in
the ``clk`` domain, ``presetn`` in the ``pclk`` domain). Each must be held low for at least 80 ns, four ``pclk``
cycles, which covers the two-flop release of both domains and the four-phase handshake. In ``test_mode`` the
synchronized resets are bypassed by the pins.

=========================  ==================================================================================
Event                      Effect
=========================  ==================================================================================
``rst_n`` low              Equalizer, symbols, ring and transform state, output buffer and configuration reset.
                           ``sample_ready`` and ``bin_valid`` are low. APB accesses end with ``apb_slverr``.
``rst_n`` released         Two ``clk`` edges later the core runs with the reset configuration.
``presetn`` low            ``apb_ready``, ``apb_slverr`` and ``apb_rdata`` are low, the transfer in flight is
                           abandoned. A write whose request had already reached the ``clk`` side may still
                           take effect. The core keeps running.
``presetn`` released       The APB slave accepts a transfer two ``pclk`` edges later.
=========================  ==================================================================================

A read takes its data in the ``clk`` cycle in which the request arrives and is acknowledged with an error if a
two-flop synchronized copy of ``rst_n`` was low at that edge or at any of the next three edges (the third
covers a synchronizer flop that stays metastable for a cycle). A write is
treated alike: if the core was or went into reset around it, the access ends with ``apb_slverr`` and its value
is lost.

Clock gating sits near the root. From release 2.1 one idle gate (``u_idle_gate``) clocks the whole core
(``core_clk``) apart from the register file, the input register with its handshake, the reset synchronizer and
the idle gate's own enable register, which stay on ``clk``. Below the idle gate there is one ``sg13g2_slgcp_1``
each for the equalizer lanes with the error unit and remodulator, the transform engine, the inversion and the
canceller, with per-unit gates below them, and the configuration registers have a gate of their own on ``clk``.
A gate's enable is registered and its SCE input is driven by ``scan_en``. The ring, the snapshot and the
spectrum memory have no unit gate. Their registers load only while an access is in flight, and synthesis gates
their clock by those load enables.

The idle gate's enable (``idle_clock_enable``) is a register on ``clk``. It is set in the cycle after a sample is
offered (``sample_valid``), and while any unit is active: the input stage holds or queues a sample or has work
for the prefilter and slot, the front's gate is open, the sequencer is not idle or starts a job, the engine is
busy, the inversion, canceller or capture runs, a bin is pending, or the register file sees an APB request. It
is cleared after 63 cycles without any of these, which outlasts every count that runs on after the last
activity (the sequencer's open age saturates after 32 cycles). A sample offered while the gate is closed is
taken by the input register on ``clk``, and the gate is open again at the edge that takes it into the core. The
gate is open during reset. Releases 2.0 and earlier have no idle gate. When idle (configured, enabled, no
samples) only the register file, the input register, the idle gate's enable and the ``pclk`` side are clocked.

Ports
-----

========  ============================================================================================
Edge      Ports
========  ============================================================================================
west      ``sample_valid``, ``sample_ready``, ``sample_i[11:0]``, ``sample_q[11:0]``, ``symbol_start``
east      ``bin_valid``, ``bin_ready``, ``bin_i[15:0]``, ``bin_q[15:0]``, ``bin_index[10:0]``
north     ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr[7:0]``, ``apb_wdata[31:0]``,
          ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
south     ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
          ``scan_out[7:0]``
========  ============================================================================================

Every output is driven by a flop. Every input goes into a flop through at most its load-enable logic, with one
exception: ``bin_ready`` drives the load enable of the bin output register directly, because a registered
ready would duplicate or lose a bin when it drops. ``scan_out`` is tied low in the RTL and rewired by scan
insertion. Chain 0 holds the ``pclk`` flops and chains 1 to 7 the ``clk`` flops.

The part of each period that lies outside the block is

==================================  ======  ===============  ================
Ports                               Clock   Input delay      Output delay
==================================  ======  ===============  ================
``sample_*``, ``symbol_start``      clk     4.0 ns           4.0 ns
``bin_*``                           clk     4.5 ns           4.5 ns
``apb_*``                           pclk    10 ns            10 ns
==================================  ======  ===============  ================

counted from the mean clock arrival at the block's registers, with a minimum of zero. ``bin_ready`` therefore
has 10 - 4.5 - 0.30 = 5.2 ns inside the block to reach the output register's load enable.

The input stage holds one sample, and ``sample_ready`` (a flop) is high while that register is free to take a
sample in the cycle, and low during a core reset. A held sample waits while ``ring_hold`` is set, or while it
carries ``symbol_start`` and neither snapshot half is free. A sample with ``symbol_start`` latches the
configuration when it is accepted, and the update pass inside its slot (for the previous sample) already uses
the new STEP and LEAK. Samples dropped while ``ENABLE = 0`` are not written to the ring and are not counted in
the ring's sample index.

Sizes and margins
-----------------

Planned size. The statement of work plans about 31,000 cells. The first synthesis of the full RTL corrected this
to 42,594 logic cells at ``LANES = 1``, flat and without the buffers that ABC adds (review finding R8,
``runs/unit_count.rst``). Of the 11,594 cells over the plan, the lane accounts for 3,975 (12,975 against the
9,000 of the first estimate) and the host-band prefilter, which the first estimate did not have, for 6,307. The
other 1,312 are spread over the units. One lane is the count nearest the plan, and every size, outline and power
figure of the block is for it. Release 2.0 takes the flat count down to 37,370 logic cells (sign-off's count in
run ``signoff_2_0``), which is still 21% over the plan. Its synthesis also maps the buffers that ABC adds back
to plain connections, except on the REVISION tie nets, because the floorplan removed all of them before
placement anyway. Sign-off counts the synthesized netlist against a bar of 1.5 times the locked 62,000 cells,
and that netlist holds 37,479 cells in place of release 1.1's 89,766.

Canceller gain. A tap of 16,384 is a gain of one, so the equalizer's response is ``W = sum of w[k] *
exp(-j*2*pi*f*k/2048) / 2**14``, and the tap job returns ``V = W * 2**(13 - n_h)`` after placing tap ``k`` at
``k - d``. The host in the received bins is ``16 * (1/V) * 2**(13 - n_h) * S / g`` where ``g`` is the ratio of
the remodulated host to the equalizer output, ``1.6468 * AMPLITUDE / sqrt(MODULUS)`` once the modulus has
converged. With ``M = 2**G / V`` this is ``M * S * 2**(17 - n_h - G) / g``, so for ``g = 2**a`` the shift is
``G + n_h - (17 - a)``, and ``CANCEL_SHIFT = 17 - a``. The reset values set ``a = 4``.

Model results
-------------

The reset values assume a host at about half of the input's full scale (amplitude 1,024). MODULUS is 1,920
squared (3,686,400), so the equalized host settles at a magnitude of 1,920, and SPIKE_VALUE 30,720 (a gain of
1.875) starts the equalizer at that level. AMPLITUDE 18,655 makes the remodulated host 16 times the equalizer
output (30,720, just below full scale), which is ``a = 4`` and matches ``CANCEL_SHIFT = 13``. CLIP 16,384 is
twice the largest mantissa of the strongest bin, so every bin within 6 dB of the strongest is inverted without
clipping. The choice of LEAK 9 is explained under Long runs and the leak.

The suppression run drives the model with a synthetic hybrid signal with a fixed seed. The FM host carries two
audio tones, the 19 kHz pilot and a tone on the 38 kHz stereo subcarrier (peak deviation 72.5 kHz). QPSK OFDM
on the 382 sideband bins lies 20 dB below the host, both pass a second path of 0.12 at a delay of three
samples, and noise 45 dB below the host is added before quantization to 12 bits. For every symbol, the run also
transforms the same digital signal and noise without the host over the received window (``R0``). The host power
is then the power of ``R - R0`` over the sideband bins, the residual that of ``out - R0``, and the suppression
their ratio. The first three columns cover symbols 20 to 29. A core reset cuts symbol 30, and the next three
columns cover symbols 50 to 59. The last column is the suppression over symbols 550 to 599 of a separate run of
600 symbols without a reset. Powers and suppression are in dB, powers against the digital sidebands.

=====  ======  ========  ===========  ============  ==============  =================  ===========
LANES  Host    Residual  Suppression  Host          Residual        Suppression        Suppression
                                      after reset   after reset     after reset        550 to 599
=====  ======  ========  ===========  ============  ==============  =================  ===========
1      -20.2   -33.6     13.4         -20.0         -33.4           13.4               14.1
2      -21.7   -32.9     11.2         -20.7         -33.0           12.3               12.9
3      -20.2   -32.5     12.3         -20.6         -32.2           11.6               12.8
=====  ======  ========  ===========  ============  ==============  =================  ===========

The figures come from ``python3 model/suppression.py --long``, which takes about five minutes on three
processes. Without ``--long`` the first six columns take about 10 s. The residual lies about 33 dB below the
digital sidebands at every ``LANES``, before and after the reset. The host figure moves by about 1.5 dB between
rows because the received window moves with ``D``, so the residual is the steadier measure.

Without the prefilter, the same run gave a negative suppression at every ``LANES``, from -20.1 to -25.9 dB. The
constant-modulus error then also saw the digital sidebands, so the equalizer learned a notch over them, and the
clipped inverse scaled the host bins far above the host in the received bins.

Long runs and the leak
~~~~~~~~~~~~~~~~~~~~~~

Nothing trains the equalizer's response over the sideband bins, so over a long run that response is set by the
leak. With ``LEAK = 0`` it spreads, and the suppression over symbols 550 to 599 falls to 11.7, 8.1 and 5.3 dB
at ``LANES`` 1, 2 and 3 (``--long --leak 0``). At ``LANES = 1`` it keeps falling, to 5.4 dB over symbols
2,950 to 2,999 (``--lanes 1 --long 3000 --leak 0``). With the reset values it is 13.5 dB over the same
symbols (``--lanes 1 --long 3000``), and the windows of 10 symbols that ``--verbose`` prints show no trend.

The leak is a floor shift, and that has two side effects which grow with ``LEAK``. The spike tap is pulled
only while ``w >>> LEAK`` differs from ``SPIKE_VALUE >>> LEAK``, so it can rest anywhere in a band ``2**LEAK``
wide (30,720 to 31,231 at ``LEAK = 9``). A small negative tap component also rises by one every sample, while
a positive one below ``2**LEAK`` is left alone. At ``LEAK = 14`` the band reaches down to 16,384, so the spike
tap can sink to about half of SPIKE_VALUE and the suppression keeps falling. The table gives the suppression at
``LANES = 1`` for the runs above and for the cases of the next section (``--lanes 1 --long --leak N``, symbols
550 to 599 except in the first column).

=====  ===========  ===========  ===========  =============  ===========
LEAK   Symbols      Long run     Host at 512  Host at 1,448  Echo 0.5
       20 to 29
=====  ===========  ===========  ===========  =============  ===========
0      13.3         11.7         2.2          7.2            -1.0
8      13.5         14.3         -1.1         9.8            3.3
9      13.4         14.1         -1.6         9.8            4.0
10     12.6         13.4         -2.0         9.3            4.6
12     9.9          10.2         -4.8         12.3           3.3
14     9.9          6.7          -2.3         8.6            -3.7
=====  ===========  ===========  ===========  =============  ===========

``LEAK`` 8 and 9 hold the suppression of the first symbols and keep it over the long run. ``LEAK = 9`` is the
reset value because it keeps 0.7 dB more of the echo case, for 0.2 dB less in the long run and 0.5 dB less with
the host at 512. With ``LEAK = 0`` the host at 512 starts at -6.5 dB (symbols 20 to 59), and its later figure
moves only with the drift.

Host level and echoes
~~~~~~~~~~~~~~~~~~~~~

The estimate over the sideband bins is the spike's flat gain, not a measured channel. The prefilter leaves the
equalizer no signal there, so its response over the sideband bins is that of the start-up taps, and ``1/V``
there follows SPIKE_VALUE rather than the channel. Suppression therefore depends on the host level and is
capped by echoes. The canceller subtracts the host at about the level that the reset values assume, whatever
the actual level. For a host at 512 the equalizer would need a gain of 3.75 (a tap of 61,440), beyond the
range of a tap, so the spike saturates at 32,767 and the canceller subtracts nearly twice the host. For a host
at 1,448 it subtracts only about 1,024/1,448 of the host, which alone caps the suppression at 10.7 dB. A second
path of 0.5 at five samples makes the channel over the sideband bins vary between about 0.5 and 1.5, which a
flat estimate cannot follow. The table gives the suppression over symbols 550 to 599 of 600-symbol runs with
the reset values (``--long``). The whole input (host, digital sidebands and noise) is scaled for the level
cases, and the second path replaces the nominal one in the echo case.

=====================  ===========  ===========  ===========
Case                   LANES = 1    LANES = 2    LANES = 3
=====================  ===========  ===========  ===========
nominal                14.1         12.9         12.8
host at 512            -1.6         -1.7         -1.3
host at 1,448          9.8          9.2          8.1
echo 0.5 at 5 samples  4.0          4.7          5.0
=====================  ===========  ===========  ===========

Over symbols 20 to 59 the same cases lie within 0.5 dB of these figures, so they are floors rather than a
slow start.
