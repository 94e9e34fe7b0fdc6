#!/usr/bin/env python3
"""Bit-exact reference model of the host interference canceller (hic)."""

import argparse
import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))
from make_prefilter import COEFFICIENTS as PREFILTER_COEFFICIENTS

SYMBOL_LENGTH = 2160
PREFIX = 112
POINTS = 2048
STAGES = 11
SIDEBAND_BINS = list(range(356, 547)) + list(range(1502, 1693))

RESET_CONTROL = 0x1
RESET_ADAPT = 0x0906
RESET_SPIKE_VALUE = 30720
RESET_MODULUS = 3_686_400
RESET_AMPLITUDE = 18_655
RESET_CLIP = 16384
RESET_CANCEL = 13

IDENTITY = 0x484943
REVISION_MAJOR = 2
REVISION_MINOR = 0
REVISION_METAL = 0

# register map: address, access
REGISTERS = {
    "CONTROL": (0x00, "RW"),
    "ADAPT": (0x04, "RW"),
    "SPIKE": (0x08, "RW"),
    "MODULUS": (0x0C, "RW"),
    "AMPLITUDE": (0x10, "RW"),
    "CLIP": (0x14, "RW"),
    "CANCEL": (0x18, "RW"),
    "METRIC": (0x20, "RO"),
    "SYMBOLS": (0x24, "RO"),
    "DROPPED": (0x28, "RO"),
    "ID": (0x2C, "RO"),
    "REVISION": (0x30, "RO"),
}

STIMULUS_RESET_BIT = 31
STIMULUS_STROBE_BIT = 24


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat12(value):
    if value < -2048:
        return -2048
    if value > 2047:
        return 2047
    return value


def sat16(value):
    if value < -32768:
        return -32768
    if value > 32767:
        return 32767
    return value


# Vectors are NumPy int64, which is exact here because no intermediate value
# of the lanes or the transform exceeds 2**36.
def rnd_array(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


def sat16_array(values):
    return np.clip(values, -32768, 32767)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def halving_stages_after_first(lanes):
    taps = 16 * lanes
    return sum(1 for stage in range(2, STAGES + 1) if (1 << (STAGES - stage)) < taps)


# Configuration

@dataclass(frozen=True)
class Config:
    enable: int
    step: int
    leak: int
    spike_value: int
    spike_index: int
    modulus: int
    amplitude: int
    clip: int
    cancel_shift: int

    @classmethod
    def from_words(cls, words):
        control, adapt, spike, modulus, amplitude, clip, cancel = words[:7]
        return cls(
            enable=control & 1,
            step=adapt & 0xF,
            leak=(adapt >> 8) & 0xF,
            spike_value=signed(spike, 16),
            spike_index=(spike >> 16) & 0x3F,
            modulus=modulus & 0xFFFFFF,
            amplitude=amplitude & 0x7FFF,
            clip=clip & 0x7FFF,
            cancel_shift=cancel & 0x1F,
        )

    def words(self):
        return [
            self.enable,
            self.step | (self.leak << 8),
            (self.spike_value & 0xFFFF) | (self.spike_index << 16),
            self.modulus,
            self.amplitude,
            self.clip,
            self.cancel_shift,
            0,
        ]


def id_word(lanes):
    return (IDENTITY << 8) | lanes


def revision_word(metal=REVISION_METAL):
    return (REVISION_MAJOR << 16) | (REVISION_MINOR << 8) | metal


def reset_config(lanes):
    spike = (RESET_SPIKE_VALUE & 0xFFFF) | ((8 * lanes) << 16)
    return Config.from_words([RESET_CONTROL, RESET_ADAPT, spike, RESET_MODULUS,
                              RESET_AMPLITUDE, RESET_CLIP, RESET_CANCEL])


# Prefilter

class Prefilter:
    def __init__(self):
        self.coefficients = np.array(PREFILTER_COEFFICIENTS, dtype=np.int64)
        self.line_re = np.zeros(len(self.coefficients), dtype=np.int64)
        self.line_im = np.zeros(len(self.coefficients), dtype=np.int64)

    def restart(self):
        self.line_re[:] = 0
        self.line_im[:] = 0

    def sums(self):
        return int(np.dot(self.coefficients, self.line_re)), int(np.dot(self.coefficients, self.line_im))

    def step(self, x_re, x_im):
        self.line_re[1:] = self.line_re[:-1].copy()
        self.line_im[1:] = self.line_im[:-1].copy()
        self.line_re[0] = x_re
        self.line_im[0] = x_im
        sum_re, sum_im = self.sums()
        return sat12(rnd(sum_re, 14)), sat12(rnd(sum_im, 14))


def window_delay(config):
    """D, the number of samples by which the received window leads the host window."""
    return config.spike_index + (len(PREFILTER_COEFFICIENTS) - 1) // 2


# Equalizer lanes and error unit

class Equalizer:
    def __init__(self, lanes):
        self.taps = 16 * lanes
        self.weight_re = np.zeros(self.taps, dtype=np.int64)
        self.weight_im = np.zeros(self.taps, dtype=np.int64)
        self.line_re = np.zeros(self.taps + 1, dtype=np.int64)
        self.line_im = np.zeros(self.taps + 1, dtype=np.int64)
        self.error = (0, 0)

    def restart(self, config):
        self.weight_re[:] = 0
        self.weight_im[:] = 0
        self.weight_re[config.spike_index] = config.spike_value
        self.line_re[:] = 0
        self.line_im[:] = 0
        self.error = (0, 0)

    def step(self, x_re, x_im, config):
        taps = self.taps
        line_re = self.line_re
        line_im = self.line_im
        weight_re = self.weight_re
        weight_im = self.weight_im

        # delay line: entry k holds x(n-k)
        line_re[1:] = line_re[:-1].copy()
        line_im[1:] = line_im[:-1].copy()
        line_re[0] = x_re
        line_im[0] = x_im

        # filter pass with the taps after the updates up to n-2
        current_re = line_re[:taps]
        current_im = line_im[:taps]
        acc_re = int(np.dot(weight_re, current_re)) - int(np.dot(weight_im, current_im))
        acc_im = int(np.dot(weight_re, current_im)) + int(np.dot(weight_im, current_re))
        y_re = sat16(rnd(acc_re, 14))
        y_im = sat16(rnd(acc_im, 14))

        # update pass for sample n-1: e(n-1) and x(n-1-k)
        previous_re = line_re[1:]
        previous_im = line_im[1:]
        e_re, e_im = self.error
        shift = 12 + config.step
        update_re = rnd_array(e_re * previous_re + e_im * previous_im, shift)
        update_im = rnd_array(e_im * previous_re - e_re * previous_im, shift)
        if config.leak:
            leak_re = weight_re >> config.leak
            leak_im = weight_im >> config.leak

            # leak toward the start-up taps, folded into the update term
            update_re[config.spike_index] += config.spike_value >> config.leak
        else:
            leak_re = 0
            leak_im = 0
        self.weight_re = sat16_array(weight_re - leak_re + update_re)
        self.weight_im = sat16_array(weight_im - leak_im + update_im)

        # error unit
        power = y_re * y_re + y_im * y_im
        distance = sat16(rnd(config.modulus - power, 10))
        self.error = (sat16(rnd(y_re * distance, 8)), sat16(rnd(y_im * distance, 8)))
        return y_re, y_im, distance


# Host remodulator

def remodulate(y_re, y_im, amplitude):
    if y_re == 0 and y_im == 0:
        vx, vy = 1, 0
    else:
        vx, vy = y_re, y_im
    flip = vx < 0
    if flip:
        vx, vy = -vx, -vy
    ax, ay = amplitude, 0
    for i in range(14):
        if vy >= 0:
            vx, vy, ax, ay = vx + (vy >> i), vy - (vx >> i), ax - (ay >> i), ay + (ax >> i)
        else:
            vx, vy, ax, ay = vx - (vy >> i), vy + (vx >> i), ax + (ay >> i), ay - (ax >> i)
    if flip:
        ax, ay = -ax, -ay
    return sat16(ax), sat16(ay)


# Transform engine

def twiddle_table():
    quarter = [math.floor(16384 * math.cos(2 * math.pi * i / POINTS) + 0.5) for i in range(513)]
    cos_part = []
    sin_part = []
    for r in range(1024):
        if r <= 512:
            cos_part.append(quarter[r])
            sin_part.append(-quarter[512 - r])
        else:
            cos_part.append(-quarter[1024 - r])
            sin_part.append(-quarter[r - 512])
    return np.array(cos_part, dtype=np.int64), np.array(sin_part, dtype=np.int64)


TWIDDLE_COS, TWIDDLE_SIN = twiddle_table()
BIT_REVERSE = np.array([int(format(k, "011b")[::-1], 2) for k in range(POINTS)], dtype=np.int64)


def transform(points_re, points_im, halving):
    """Decimation-in-frequency transform, returning bins in natural order."""
    data_re = np.array(points_re, dtype=np.int64)
    data_im = np.array(points_im, dtype=np.int64)
    for stage in range(1, STAGES + 1):
        span = 1 << (STAGES - stage)
        shape = (POINTS // (2 * span), 2, span)
        block_re = data_re.reshape(shape)
        block_im = data_im.reshape(shape)
        a_re, b_re = block_re[:, 0, :], block_re[:, 1, :]
        a_im, b_im = block_im[:, 0, :], block_im[:, 1, :]
        index = np.arange(span) << (stage - 1)
        w_re = TWIDDLE_COS[index]
        w_im = TWIDDLE_SIN[index]
        sum_re = a_re + b_re
        sum_im = a_im + b_im
        diff_re = a_re - b_re
        diff_im = a_im - b_im
        product_re = diff_re * w_re - diff_im * w_im
        product_im = diff_re * w_im + diff_im * w_re
        if halving[stage - 1]:
            top_re, top_im = rnd_array(sum_re, 1), rnd_array(sum_im, 1)
            bottom_re, bottom_im = rnd_array(product_re, 15), rnd_array(product_im, 15)
        else:
            top_re, top_im = sum_re, sum_im
            bottom_re, bottom_im = rnd_array(product_re, 14), rnd_array(product_im, 14)
        result_re = np.empty(shape, dtype=np.int64)
        result_im = np.empty(shape, dtype=np.int64)
        result_re[:, 0, :] = sat16_array(top_re)
        result_re[:, 1, :] = sat16_array(bottom_re)
        result_im[:, 0, :] = sat16_array(top_im)
        result_im[:, 1, :] = sat16_array(bottom_im)
        data_re = result_re.reshape(POINTS)
        data_im = result_im.reshape(POINTS)
    return data_re[BIT_REVERSE], data_im[BIT_REVERSE]


def window_halving():
    return [True] * STAGES


def tap_halving(lanes):
    taps = 16 * lanes
    return [stage == 1 or (1 << (STAGES - stage)) < taps for stage in range(1, STAGES + 1)]


# Channel inversion

def invert(v_re, v_im, clip):
    powers = [re * re + im * im for re, im in zip(v_re, v_im)]
    gain = 12 + ((max(powers).bit_length() + 1) >> 1)
    m_re = []
    m_im = []
    for re, im, power in zip(v_re, v_im, powers):
        if power == 0:
            m_re.append(clip)
            m_im.append(0)
            continue
        magnitude_re = min((abs(re) << gain) // power, clip)
        magnitude_im = min((abs(im) << gain) // power, clip)
        m_re.append(magnitude_re if re > 0 else -magnitude_re if re < 0 else 0)
        m_im.append(-magnitude_im if im > 0 else magnitude_im if im < 0 else 0)
    return gain, m_re, m_im


# Symbol jobs

@dataclass
class Symbol:
    first_index: int
    config: Config
    snapshot_re: list
    snapshot_im: list
    received_re: list
    received_im: list
    host_re: list
    host_im: list
    metric: int = 0
    last_index: int = -1


def tap_job(symbol, lanes):
    taps = 16 * lanes
    points_re = np.zeros(POINTS, dtype=np.int64)
    points_im = np.zeros(POINTS, dtype=np.int64)
    for k in range(taps):
        point = (k - symbol.config.spike_index) % POINTS
        points_re[point] = symbol.snapshot_re[k]
        points_im[point] = symbol.snapshot_im[k]
    bins_re, bins_im = transform(points_re, points_im, tap_halving(lanes))
    v_re = [int(bins_re[k]) for k in SIDEBAND_BINS]
    v_im = [int(bins_im[k]) for k in SIDEBAND_BINS]
    gain, m_re, m_im = invert(v_re, v_im, symbol.config.clip)
    return {"v_re": v_re, "v_im": v_im, "gain": gain, "m_re": m_re, "m_im": m_im}


def window_job(symbol, lanes, estimate):
    start = PREFIX - window_delay(symbol.config)
    received_re = 16 * np.array(symbol.received_re[start:start + POINTS], dtype=np.int64)
    received_im = 16 * np.array(symbol.received_im[start:start + POINTS], dtype=np.int64)
    host_re = np.array(symbol.host_re[PREFIX:PREFIX + POINTS], dtype=np.int64)
    host_im = np.array(symbol.host_im[PREFIX:PREFIX + POINTS], dtype=np.int64)
    r_bins_re, r_bins_im = transform(received_re, received_im, window_halving())
    s_bins_re, s_bins_im = transform(host_re, host_im, window_halving())

    shift = max(0, estimate["gain"] + halving_stages_after_first(lanes) - symbol.config.cancel_shift)
    result = {"shift": shift, "r_re": [], "r_im": [], "s_re": [], "s_im": [],
              "out_re": [], "out_im": []}
    for position, k in enumerate(SIDEBAND_BINS):
        r_re, r_im = int(r_bins_re[k]), int(r_bins_im[k])
        s_re, s_im = int(s_bins_re[k]), int(s_bins_im[k])
        m_re, m_im = estimate["m_re"][position], estimate["m_im"][position]
        q_re = m_re * s_re - m_im * s_im
        q_im = m_re * s_im + m_im * s_re
        result["r_re"].append(r_re)
        result["r_im"].append(r_im)
        result["s_re"].append(s_re)
        result["s_im"].append(s_im)
        result["out_re"].append(sat16(r_re - rnd(q_re, shift)))
        result["out_im"].append(sat16(r_im - rnd(q_im, shift)))
    return result


# Block model

class Model:
    def __init__(self, lanes, keep_trace=False):
        if lanes not in (1, 2, 3):
            raise ValueError("LANES must be 1, 2 or 3")
        self.lanes = lanes
        self.keep_trace = keep_trace
        self.prefilter = Prefilter()
        self.equalizer = Equalizer(lanes)
        self.symbols = []
        self.trace = []
        self.snapshots = []
        self.core_reset()

    def core_reset(self):
        self.active = reset_config(self.lanes)
        self.prefilter.restart()
        self.equalizer.restart(self.active)
        self.open_symbol = None
        self.metric = 0
        self.dropped = 0

    def run(self, stimulus, configs):
        """Runs stimulus words with one configuration per strobe sample."""
        strobe_number = 0
        for index, word in enumerate(stimulus):
            config = None
            if (word >> STIMULUS_STROBE_BIT) & 1:
                config = configs[strobe_number]
                strobe_number += 1
            if (word >> STIMULUS_RESET_BIT) & 1:
                self.core_reset()
            self.sample(index, signed(word, 12), signed(word >> 12, 12), config)
        if strobe_number != len(configs):
            raise ValueError("configuration entries do not match the strobes")
        return self.symbols

    def sample(self, index, x_re, x_im, strobe_config=None):
        if strobe_config is not None:
            if self.open_symbol is not None:
                self.dropped = (self.dropped + 1) & 0xFFFF
                self.open_symbol = None
            was_enabled = self.active.enable
            self.active = strobe_config
            # A restart clears the prefilter history as well, so that no sample from
            # before the disabled stretch reaches the restarted equalizer.
            if self.active.enable and not was_enabled:
                self.prefilter.restart()
                self.equalizer.restart(self.active)
            if self.active.enable:
                self.open_symbol = Symbol(index, self.active,
                                          [int(v) for v in self.equalizer.weight_re],
                                          [int(v) for v in self.equalizer.weight_im],
                                          [], [], [], [])
                if self.keep_trace:
                    self.snapshots.append((index, self.open_symbol.snapshot_re,
                                           self.open_symbol.snapshot_im))

        if not self.active.enable:
            return

        xf_re, xf_im = self.prefilter.step(x_re, x_im)
        y_re, y_im, distance = self.equalizer.step(xf_re, xf_im, self.active)
        s_re, s_im = remodulate(y_re, y_im, self.active.amplitude)
        if self.keep_trace:
            e_re, e_im = self.equalizer.error
            self.trace.append((index, x_re, x_im, xf_re, xf_im, y_re, y_im, distance,
                               e_re, e_im, s_re, s_im))

        symbol = self.open_symbol
        if symbol is None:
            return
        symbol.received_re.append(x_re)
        symbol.received_im.append(x_im)
        symbol.host_re.append(s_re)
        symbol.host_im.append(s_im)
        symbol.metric += abs(distance)
        if len(symbol.received_re) == SYMBOL_LENGTH:
            symbol.last_index = index
            self.metric = symbol.metric & 0xFFFFFFFF
            self.open_symbol = None
            self.finish(symbol)

    def finish(self, symbol):
        estimate = tap_job(symbol, self.lanes)
        result = window_job(symbol, self.lanes, estimate)
        result.update(estimate)
        result["first_index"] = symbol.first_index
        result["last_index"] = symbol.last_index
        result["metric"] = symbol.metric
        result["config"] = symbol.config
        self.symbols.append(result)


# Case files

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_case(directory):
    directory = Path(directory)
    info = {}
    for line in (directory / "case.txt").read_text().splitlines():
        key, _, value = line.partition(" ")
        info[key] = value
    words = read_hex(directory / "config.hex")
    if len(words) % 8:
        raise ValueError("config.hex does not hold whole entries of eight words")
    configs = [Config.from_words(words[i:i + 8]) for i in range(0, len(words), 8)]
    return int(info["lanes"]), read_hex(directory / "stimulus.hex"), configs, info


def expected_words(symbols):
    bins = []
    spans = []
    for symbol in symbols:
        for k, re, im in zip(SIDEBAND_BINS, symbol["out_re"], symbol["out_im"]):
            bins.append((k << 32) | ((im & 0xFFFF) << 16) | (re & 0xFFFF))
        spans.append((symbol["last_index"] << 32) | symbol["first_index"])
    return bins, spans


def metric_words(symbols):
    """METRIC as the register holds it once each symbol's last sample is done."""
    return [symbol["metric"] & 0xFFFFFFFF for symbol in symbols]


def check_case(directory):
    directory = Path(directory)
    lanes, stimulus, configs, info = read_case(directory)
    model = Model(lanes)
    symbols = model.run(stimulus, configs)
    bins, spans = expected_words(symbols)
    failures = 0
    for name, words in (("expected.hex", bins), ("symbols.hex", spans),
                        ("metrics.hex", metric_words(symbols))):
        stored = read_hex(directory / name)
        if stored != words:
            failures += 1
            if len(stored) != len(words):
                print(f"{directory.name}: {name} has {len(stored)} words, the model gives {len(words)}")
            else:
                first = next(i for i, (a, b) in enumerate(zip(stored, words)) if a != b)
                print(f"{directory.name}: {name} differs first at word {first}: "
                      f"{stored[first]:x} stored, {words[first]:x} from the model")
    for key, value in (("lanes", lanes), ("samples", len(stimulus)), ("symbols", len(symbols))):
        if info.get(key) != str(value):
            failures += 1
            print(f"{directory.name}: case.txt gives {key} {info.get(key)}, the model gives {value}")
    if failures:
        return False
    print(f"{directory.name}: {len(symbols)} symbols, {len(bins)} bins match")
    return True


def dump(directory, case_directory):
    lanes, stimulus, configs, _ = read_case(case_directory)
    model = Model(lanes, keep_trace=True)
    model.run(stimulus, configs)
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)

    with open(directory / "samples.txt", "w") as out:
        out.write("# index x_re x_im xf_re xf_im y_re y_im d e_re e_im s_re s_im\n")
        for row in model.trace:
            out.write(" ".join(str(v) for v in row) + "\n")

    with open(directory / "taps.txt", "w") as out:
        out.write("# strobe index, then one line a tap: k w_re w_im\n")
        for index, taps_re, taps_im in model.snapshots:
            out.write(f"strobe {index}\n")
            for k, (re, im) in enumerate(zip(taps_re, taps_im)):
                out.write(f"{k} {re} {im}\n")

    for number, symbol in enumerate(model.symbols):
        config = symbol["config"]
        with open(directory / f"symbol_{number:03d}.txt", "w") as out:
            out.write(f"# first {symbol['first_index']} last {symbol['last_index']} "
                      f"metric {symbol['metric']} G {symbol['gain']} shift {symbol['shift']} "
                      f"spike_index {config.spike_index} clip {config.clip} "
                      f"cancel_shift {config.cancel_shift}\n")
            out.write("# k V_re V_im M_re M_im R_re R_im S_re S_im out_re out_im\n")
            for position, k in enumerate(SIDEBAND_BINS):
                values = [symbol[name][position] for name in
                          ("v_re", "v_im", "m_re", "m_im", "r_re", "r_im",
                           "s_re", "s_im", "out_re", "out_im")]
                out.write(f"{k} " + " ".join(str(v) for v in values) + "\n")
    print(f"{len(model.trace)} samples and {len(model.symbols)} symbols written to {directory}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", default=[],
                        help="case directory to re-run against its expected.hex")
    parser.add_argument("--dump", help="directory for per-sample and per-symbol values of the case")
    arguments = parser.parse_args()
    if not arguments.case:
        parser.error("give at least one --case")
    if arguments.dump:
        if len(arguments.case) != 1:
            parser.error("--dump takes exactly one --case")
        dump(arguments.dump, arguments.case[0])
        return 0
    passed = all([check_case(case) for case in arguments.case])
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
