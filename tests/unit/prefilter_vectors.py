#!/usr/bin/env python3
"""Stimulus, expected results and test coefficient tables for the hic_prefilter unit testbench."""

# stimulus.hex has one 64-bit word a sample:
#   11:0 in_re, 23:12 in_im, 31:24 gap (cycles since the last in_valid),
#   39:32 clear offset (0 for none), 47:40 reset offset (0 for none), 50:48 reset length.
# A clear or reset offset counts cycles after the last in_valid and always lies inside the gap.
# expected.hex has one 24-bit word a sample: 11:0 xf.re, 23:12 xf.im.

import argparse
import math
import random
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import hic_model as hic  # noqa: E402

MAX_TAPS = 63
MIN_GAP = 32
MAX_GAP = 200


def reference(coefficients):
    prefilter = hic.Prefilter()
    prefilter.coefficients = np.array(coefficients, dtype=np.int64)
    prefilter.line_re = np.zeros(len(coefficients), dtype=np.int64)
    prefilter.line_im = np.zeros(len(coefficients), dtype=np.int64)
    return prefilter


def sign_pattern(coefficients, positive):
    # x(n-i) at full scale with the sign of c[i] drives the sum far beyond 12 bits.
    same, other = (2047, -2048) if positive else (-2048, 2047)
    return [same if value >= 0 else other for value in reversed(coefficients)]


def samples(coefficients, count, generator):
    full = lambda: generator.randint(-2048, 2047)
    extreme = lambda: generator.choice((-2048, 2047))
    values = []
    while len(values) < count:
        kind = generator.randrange(6)
        length = generator.randint(20, 120)
        if kind == 0:
            values += [(full(), full()) for _ in range(length)]
        elif kind == 1:
            values += [(extreme(), extreme()) for _ in range(length)]
        elif kind == 2:
            pattern_re = sign_pattern(coefficients, generator.random() < 0.5)
            pattern_im = sign_pattern(coefficients, generator.random() < 0.5)
            values += list(zip(pattern_re, pattern_im)) * 2
        elif kind == 3:
            level = (extreme(), extreme())
            values += [level] * length
        elif kind == 4:
            values += [(full() >> 6, full() >> 6) for _ in range(length)]
        else:
            low = (-2048, -2048)
            high = (2047, 2047)
            values += ([low] * len(coefficients) + [high] * len(coefficients))
    return values[:count]


def schedule(count, generator):
    """Gap, clear offset, reset offset and reset length for each sample."""
    events = []
    for number in range(count):
        gap = MIN_GAP if generator.random() < 0.5 else generator.randint(MIN_GAP + 1, MAX_GAP)
        clear_at = 0
        reset_at = 0
        reset_length = 0
        draw = generator.random()
        if number > 0 and draw < 0.02:
            # in flight, around the output, or just ahead of the next sample
            clear_at = generator.choice((generator.randint(1, 31), generator.randint(32, 44), gap - 1))
            gap = max(gap, clear_at + 1)
        elif number > 0 and draw < 0.03:
            reset_at = generator.choice((generator.randint(1, 35), generator.randint(36, 60)))
            reset_length = generator.randint(1, 4)
            # The next sample may arrive in the first cycle after the reset ends.
            gap = reset_at + reset_length + generator.choice((0, 0, 1, generator.randint(2, 40)))
        events.append((gap, clear_at, reset_at, reset_length))
    return events


def write_vectors(coefficients, count, seed, output):
    generator = random.Random(seed)
    values = samples(coefficients, count, generator)
    events = schedule(count, generator)
    prefilter = reference(coefficients)
    stimulus = []
    expected = []
    saturated = {"low": 0, "high": 0}
    largest = 0
    for (x_re, x_im), (gap, clear_at, reset_at, reset_length) in zip(values, events):
        if clear_at or reset_at:
            prefilter.restart()
        xf_re, xf_im = prefilter.step(x_re, x_im)
        for line in (prefilter.line_re, prefilter.line_im):
            largest = max(largest, abs(int(np.dot(prefilter.coefficients, line))))
        for value in (xf_re, xf_im):
            if value == -2048:
                saturated["low"] += 1
            if value == 2047:
                saturated["high"] += 1
        if not (-2048 <= x_re <= 2047 and -2048 <= x_im <= 2047):
            sys.exit(f"prefilter_vectors: sample ({x_re}, {x_im}) out of range")
        stimulus.append((x_re & 0xFFF) | (x_im & 0xFFF) << 12 | gap << 24 | clear_at << 32 | reset_at << 40
                        | reset_length << 48)
        expected.append((xf_re & 0xFFF) | (xf_im & 0xFFF) << 12)
    if min(saturated.values()) == 0:
        sys.exit(f"prefilter_vectors: no saturation at one end ({saturated}), choose another seed")
    output.mkdir(parents=True, exist_ok=True)
    (output / "stimulus.hex").write_text("".join(f"{word:016x}\n" for word in stimulus))
    (output / "expected.hex").write_text("".join(f"{word:06x}\n" for word in expected))
    clears = sum(1 for event in events if event[1])
    resets = sum(1 for event in events if event[2])
    print(f"prefilter_vectors: {count} samples, T = {len(coefficients)}, {clears} clears, {resets} resets, "
          f"{saturated['low']} low and {saturated['high']} high saturations, largest sum 2**{math.log2(largest):.2f}")


def table_text(coefficients, module, origin):
    half = coefficients[:(len(coefficients) + 1) // 2]
    lines = [f"// Written by tests/unit/prefilter_vectors.py: {origin}",
             f"module {module} (",
             "  input  logic        [5:0]  index,",
             "  output logic signed [15:0] coefficient",
             ");",
             "",
             "  always_comb begin",
             "    case (index)"]
    for position, value in enumerate(half):
        lines.append(f"      6'd{position}: coefficient = 16'sh{value & 0xFFFF:04x};")
    lines += ["      default: coefficient = '0;",
              "    endcase",
              "  end",
              "",
              "endmodule",
              ""]
    return "\n".join(lines)


def random_coefficients(taps, width, generator):
    # mostly filter-sized values, with the extremes of the width to reach the top of the accumulator
    half = [generator.randint(-3000, 3000) for _ in range((taps + 1) // 2)]
    for position in generator.sample(range(len(half)), 3):
        half[position] = generator.choice((-(1 << (width - 1)), (1 << (width - 1)) - 1))
    return half + half[-2::-1]


def wrong_table(table, output, position):
    """The table under test renamed, behind a wrapper that flips the LSB of one coefficient."""
    text = Path(table).read_text()
    if "module hic_prefilter_coefficients" not in text:
        sys.exit(f"prefilter_vectors: no module hic_prefilter_coefficients in {table}")
    renamed = text.replace("module hic_prefilter_coefficients", "module hic_prefilter_coefficients_correct", 1)
    wrapper = f"""// Written by tests/unit/prefilter_vectors.py: coefficient {position} off by its LSB
module hic_prefilter_coefficients (
  input  logic        [5:0]  index,
  output logic signed [15:0] coefficient
);

  logic signed [15:0] correct;

  hic_prefilter_coefficients_correct u_correct (
    .index       (index),
    .coefficient (correct)
  );

  assign coefficient = (index == 6'd{position}) ? (correct ^ 16'sd1) : correct;

endmodule
"""
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(renamed + "\n" + wrapper)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, required=True, help="folder for the vectors")
    parser.add_argument("--samples", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--taps", type=int, help="a test table of this length in place of the project's, "
                        "written into the output folder")
    parser.add_argument("--table", choices=("random", "extreme"), default="random",
                        help="random: symmetric, with a few extremes of the width; extreme: every coefficient at "
                        "the most negative value of the width")
    parser.add_argument("--width", type=int, default=14, choices=range(4, 17), metavar="4..16",
                        help="coefficient width of the test table; the prefilter keeps 14 bits")
    parser.add_argument("--wrong-table", type=Path, help="write a wrong copy of this table into the output folder")
    arguments = parser.parse_args()

    if arguments.wrong_table:
        wrong_table(arguments.wrong_table, arguments.output / "hic_prefilter_coefficients.sv", 3)
        return

    if arguments.taps:
        if arguments.taps % 2 == 0 or not 3 <= arguments.taps <= MAX_TAPS:
            sys.exit(f"prefilter_vectors: T must be odd, 3 to {MAX_TAPS}")
        if arguments.table == "random":
            coefficients = random_coefficients(arguments.taps, arguments.width, random.Random(arguments.seed + 1000))
        else:
            coefficients = [-(1 << (arguments.width - 1))] * arguments.taps
        arguments.output.mkdir(parents=True, exist_ok=True)
        (arguments.output / "hic_prefilter_coefficients.sv").write_text(
            table_text(coefficients, "hic_prefilter_coefficients", f"{arguments.table} test table, T = {arguments.taps}"))
    else:
        coefficients = list(hic.PREFILTER_COEFFICIENTS)
    write_vectors(coefficients, arguments.samples, arguments.seed, arguments.output)


if __name__ == "__main__":
    main()
