#!/usr/bin/env python3
"""Direct checks of the reference model against values worked out by hand."""

import dataclasses
import math
import re
import sys
from pathlib import Path

import numpy as np

import hic_model as hic

failures = []


def check(name, condition, detail=""):
    print(f"{'pass' if condition else 'FAIL'}  {name}{'  ' + detail if detail else ''}")
    if not condition:
        failures.append(name)


# Prefilter

def rtl_coefficients():
    path = Path(__file__).resolve().parent.parent / "rtl" / "hic_prefilter_coefficients.sv"
    if not path.exists():
        return []
    entries = re.findall(r"6'd(\d+): coefficient = (-?)16'sd(\d+);", path.read_text())
    half = dict((int(index), -int(value) if sign else int(value)) for index, sign, value in entries)
    if sorted(half) != list(range(len(half))):
        return []
    half = [half[index] for index in range(len(half))]
    return half + half[-2::-1]


coefficients = list(hic.PREFILTER_COEFFICIENTS)
taps = len(coefficients)
check("prefilter coefficients match the RTL table", coefficients == rtl_coefficients())
check("prefilter coefficients are symmetric and add up to 16384",
      coefficients == coefficients[::-1] and sum(coefficients) == 16384 and taps % 2 == 1)

# The sums before rounding show the taps themselves, since an input of 1 rounds to 0.
prefilter = hic.Prefilter()
response = []
for n in range(taps + 3):
    prefilter.step(1 if n == 0 else 0, -1 if n == 0 else 0)
    response.append(prefilter.sums())
check("prefilter impulse response equals the RTL coefficients",
      response == [(c, -c) for c in rtl_coefficients()] + [(0, 0)] * 3)

prefilter = hic.Prefilter()
outputs = [prefilter.step(1000, -2048) for _ in range(taps)]
outputs += [prefilter.step(2047, -1) for _ in range(taps)]
check("prefilter DC gain is exactly one", outputs[taps - 1] == (1000, -2048)
      and outputs[-1] == (2047, -1), f"{outputs[taps - 1]} {outputs[-1]}")

# A symmetric filter passes a ramp exactly, delayed by (T-1)/2 samples.
prefilter = hic.Prefilter()
ramp = [prefilter.step(3 * n - 500, 500 - 5 * n) for n in range(2 * taps)]
delay = (taps - 1) // 2
check("prefilter delays a ramp by (T-1)/2 samples",
      ramp[taps - 1:] == [(3 * (n - delay) - 500, 500 - 5 * (n - delay)) for n in range(taps - 1, 2 * taps)])
check("received window leads by D = SPIKE_INDEX + (T-1)/2",
      hic.window_delay(dataclasses.replace(hic.reset_config(3), spike_index=5)) == 5 + delay)

# full-scale samples with the signs of the taps drive the sum past 12 bits
prefilter = hic.Prefilter()
pattern = [2047 if c >= 0 else -2048 for c in reversed(coefficients)]
for value in pattern:
    output = prefilter.step(value, -1 - value)
sums = prefilter.sums()
check("prefilter saturates at 12 bits", output == (2047, -2048)
      and hic.rnd(sums[0], 14) > 2047 and hic.rnd(sums[1], 14) < -2048,
      f"{output}, unsaturated {hic.rnd(sums[0], 14)}, {hic.rnd(sums[1], 14)}")

# Samples dropped under ENABLE = 0 never enter the prefilter, and the restart
# clears the history, so the first sample after it sees zeros.
stimulus = [(1900 - 7 * n) & 0xFFF | (((-1800 + 11 * n) & 0xFFF) << 12) for n in range(70)]
for index in (10, 30, 45):
    stimulus[index] |= 1 << hic.STIMULUS_STROBE_BIT
model = hic.Model(2, keep_trace=True)
model.run(stimulus, [hic.reset_config(2), dataclasses.replace(hic.reset_config(2), enable=0),
                     hic.reset_config(2)])
after = [row for row in model.trace if row[0] >= 30]
prefilter = hic.Prefilter()
fresh = [prefilter.step(hic.signed(word, 12), hic.signed(word >> 12, 12)) for word in stimulus[45:]]
check("a restart clears the prefilter, so disabled samples never reach it",
      [row[0] for row in after] == list(range(45, 70))
      and [(row[3], row[4]) for row in after] == fresh)

# Remodulator at zero input

# The (1, 0) substitute leaves vy at -1 from iteration 1 on, because vx >>> i
# stays zero, so the host ends 9.87 degrees below phase zero rather than at it.
host = hic.remodulate(0, 0, 18655)
check("remodulator zero input equals the (1, 0) substitute", host == hic.remodulate(1, 0, 18655))
check("remodulator zero input value", host == (30259, -5263), str(host))
host = hic.remodulate(1000, 0, 18655)
check("remodulator gain on the real axis", abs(math.hypot(*host) / 18655 - 1.6468) < 0.002
      and abs(host[1]) < 64, str(host))

# Inversion

gain, m_re, m_im = hic.invert([4096, 0, -1], [0, 0, -1], 9000)
check("inversion gain for a strongest bin of 4096", gain == 25, str(gain))
check("inversion mantissa of the strongest bin", (m_re[0], m_im[0]) == (8192, 0))
check("inversion of P = 0 gives (CLIP, 0)", (m_re[1], m_im[1]) == (9000, 0),
      str((m_re[1], m_im[1])))
check("inversion clip keeps the sign of conj(V)", (m_re[2], m_im[2]) == (-9000, 9000),
      str((m_re[2], m_im[2])))

gain, m_re, m_im = hic.invert([4096, 0, -1], [0, 0, -1], 0)
check("CLIP 0 gives zero mantissas", m_re == [0, 0, 0] and m_im == [0, 0, 0])

gain, m_re, m_im = hic.invert([4096, 0, -1], [0, 0, -1], 32767)
check("CLIP 32767 bounds a weak bin", (m_re[2], m_im[2]) == (-32767, 32767)
      and (m_re[1], m_im[1]) == (32767, 0))

# Transform of an impulse

zero = np.zeros(hic.POINTS, dtype=np.int64)
impulse = zero.copy()
impulse[0] = 16000
bins_re, bins_im = hic.transform(impulse, zero, hic.window_halving())
check("impulse at point 0 gives 8 in every bin", set(bins_re.tolist()) == {8}
      and set(bins_im.tolist()) == {0})

impulse = zero.copy()
impulse[5] = 16000
bins_re, bins_im = hic.transform(impulse, zero, hic.window_halving())
ideal = 16000 / hic.POINTS * np.exp(-2j * np.pi * 5 * np.arange(hic.POINTS) / hic.POINTS)
error = np.max(np.abs(bins_re + 1j * bins_im - ideal))
check("impulse at point 5 follows exp(-j*2*pi*5*k/2048)", error < 2.0, f"largest error {error:.2f}")


# Tap job of a centre spike

def spike_symbol(lanes, value):
    config = hic.reset_config(lanes)
    taps = 16 * lanes
    snapshot_re = [0] * taps
    snapshot_re[config.spike_index] = value
    return hic.Symbol(0, config, snapshot_re, [0] * taps, [], [], [], [])


for lanes in (1, 2, 3):
    estimate = hic.tap_job(spike_symbol(lanes, 16384), lanes)
    expected = 16384 // 2 ** (1 + hic.halving_stages_after_first(lanes))
    check(f"tap job of a centre spike at LANES = {lanes}",
          set(estimate["v_re"]) == {expected} and set(estimate["v_im"]) == {0},
          f"{sorted(set(estimate['v_re']))} against {expected}")

# Tap loop

# With e = (4096, 0) and STEP 0 an update pass gives u[k] = x(m-k).re exactly.
# With a zero input and e = 0 the taps move by the leak alone.
def updated_taps(config, taps_re, taps_im, x_re=(), error=(0, 0), passes=1):
    equalizer = hic.Equalizer(1)
    equalizer.restart(config)
    equalizer.weight_re[:] = taps_re
    equalizer.weight_im[:] = taps_im
    equalizer.line_re[:len(x_re)] = x_re
    equalizer.error = error
    for _ in range(passes):
        equalizer.step(0, 0, config)
    return equalizer.weight_re.tolist(), equalizer.weight_im.tolist()


anchored = dataclasses.replace(hic.reset_config(1), step=0, leak=10, spike_index=2)
taps_re = [-500, 20000, 20000, -32768] + [0] * 12
taps_im = [700, 0, -3000, 0] + [0] * 12
weights = updated_taps(anchored, taps_re, taps_im, x_re=[0, 0, 0, -100], error=(4096, 0))
check("leak pulls the spike tap toward SPIKE_VALUE and the others toward zero",
      weights == ([-499, 19981, 20011, -32768] + [0] * 12, [700, 0, -2997, 0] + [0] * 12),
      f"{weights[0][:4]} {weights[1][:4]}")

# One saturating add: -32768 + 32 + 30 - 100 stays at -32768, where adding the
# anchor after a first saturation would give -32738.
taps_re[2] = -32768
weights = updated_taps(anchored, taps_re, taps_im, x_re=[0, 0, -100], error=(4096, 0))
check("the anchor term is added in the same saturating add", weights[0][2] == -32768,
      str(weights[0][2]))

weights = updated_taps(dataclasses.replace(anchored, leak=0), [0, 0, 20000] + [0] * 13, [0] * 16)
check("LEAK 0 leaves the taps alone", weights[0][2] == 20000, str(weights[0][2]))

# Without signal the spike tap climbs back to exactly SPIKE_VALUE (30720 is a
# multiple of 2**10), while a tap above it stops at the top of the same 2**LEAK
# band and a plain tap stops just below 2**LEAK.
weights = updated_taps(anchored, [-500, 20000, 20000, 0] + [0] * 12, [700] + [0] * 15, passes=5000)
check("with no signal the spike tap settles at SPIKE_VALUE",
      weights[0][:4] == [0, 1023, 30720, 0] and weights[1][0] == 700, str(weights[0][:4]))
moved = dataclasses.replace(anchored, spike_index=3)
weights = updated_taps(moved, [0, 0, 0, 32000] + [0] * 12, [0] * 16, passes=300)
check("a spike tap above SPIKE_VALUE stops at the top of its band", weights[0][3] == 31743,
      str(weights[0][3]))

# Configuration latched at a strobe

stimulus = [(37 * n % 1500 - 750) & 0xFFF | (((53 * n % 1300 - 650) & 0xFFF) << 12)
            for n in range(80)]
stimulus[20] |= 1 << hic.STIMULUS_STROBE_BIT
stimulus[50] |= 1 << hic.STIMULUS_STROBE_BIT
first = dataclasses.replace(hic.reset_config(2), modulus=1_000_000)
second = dataclasses.replace(hic.reset_config(2), modulus=2_000_000)
model = hic.Model(2, keep_trace=True)
model.run(stimulus, [first, second])
moduli = []
for index, _, _, _, _, y_re, y_im, distance, *_ in model.trace:
    candidates = [m for m in (hic.RESET_MODULUS, 1_000_000, 2_000_000)
                  if hic.sat16(hic.rnd(m - y_re * y_re - y_im * y_im, 10)) == distance]
    moduli.append(candidates)
expected = [hic.RESET_MODULUS] * 20 + [1_000_000] * 30 + [2_000_000] * 30
check("MODULUS takes effect exactly at each strobe sample",
      all(m in c for m, c in zip(expected, moduli)) and len(moduli) == 80)
check("samples between strobes keep the latched set",
      model.active == second and model.open_symbol.config == second)

# Register map against the specification's table

spec_rows = re.findall(r"^0x([0-9A-F]{2}) +([A-Z]+) +(RW|RO) ",
                       (Path(__file__).resolve().parent.parent / "doc" / "specification.rst").read_text(), re.MULTILINE)
spec_map = {name: (int(address, 16), access) for address, name, access in spec_rows}
check("register map equals the specification's table", spec_map == hic.REGISTERS, str(spec_map))
check("REVISION reads 0x020000 in release 2.0", hic.revision_word() == 0x020000, hex(hic.revision_word()))
check("ID reads 0x48494301 at one lane", hic.id_word(1) == 0x48494301, hex(hic.id_word(1)))

if failures:
    print(f"{len(failures)} check(s) failed")
    sys.exit(1)
print("all checks pass")
