#!/usr/bin/env python3
"""Transform engine unit test vectors: the specification's transform, butterfly by butterfly."""

import argparse
import math
import random
import sys
from pathlib import Path

POINTS = 2048
STAGES = 11

# load gap patterns of the testbench
BACK_TO_BACK = 0
RANDOM_GAPS = 1
RING_STALLS = 2


def rnd(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def quarter_wave():
    return [math.floor(16384 * math.cos(2 * math.pi * i / POINTS) + 0.5) for i in range(513)]


TABLE = quarter_wave()


def twiddle(r):
    if r <= 512:
        return TABLE[r], -TABLE[512 - r]
    return -TABLE[1024 - r], -TABLE[r - 512]


def bitrev11(k):
    return int(format(k, "011b")[::-1], 2)


def halving_stages(tap, lanes):
    taps = 16 * lanes
    return [not tap or stage == 1 or (1 << (STAGES - stage)) < taps for stage in range(1, STAGES + 1)]


def transform(points, tap, lanes):
    """points: list of (re, im); returns the bins in natural order."""
    data = list(points)
    halving = halving_stages(tap, lanes)
    for stage in range(1, STAGES + 1):
        span = 1 << (STAGES - stage)
        for butterfly in range(1024):
            p = (butterfly // span) * 2 * span + butterfly % span
            r = (p % span) << (stage - 1)
            (a_re, a_im), (b_re, b_im) = data[p], data[p + span]
            c, s = twiddle(r)
            d_re, d_im = a_re - b_re, a_im - b_im
            p_re, p_im = d_re * c - d_im * s, d_re * s + d_im * c
            if halving[stage - 1]:
                data[p] = (sat16(rnd(a_re + b_re, 1)), sat16(rnd(a_im + b_im, 1)))
                data[p + span] = (sat16(rnd(p_re, 15)), sat16(rnd(p_im, 15)))
            else:
                data[p] = (sat16(a_re + b_re), sat16(a_im + b_im))
                data[p + span] = (sat16(rnd(p_re, 14)), sat16(rnd(p_im, 14)))
    return [data[bitrev11(k)] for k in range(POINTS)]


def word(value):
    re, im = value
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def tap_points(taps, spike_index):
    points = [(0, 0)] * POINTS
    for k, value in enumerate(taps):
        points[(k - spike_index) % POINTS] = value
    return points


def cases(lanes, generator):
    taps = 16 * lanes
    full = [-32768, 32767]
    result = []

    impulse = [(0, 0)] * POINTS
    impulse[0] = (16 * 2047, 0)
    result.append(("window impulse", False, BACK_TO_BACK, impulse))

    impulse = [(0, 0)] * POINTS
    impulse[generator.randrange(POINTS)] = (16 * -2048, 16 * 1234)
    result.append(("window impulse elsewhere", False, RANDOM_GAPS, impulse))

    tone = []
    for n in range(POINTS):
        angle = 2 * math.pi * 437 * n / POINTS
        tone.append((round(16 * 2000 * math.cos(angle)), round(16 * 2000 * math.sin(angle))))
    result.append(("window tone", False, BACK_TO_BACK, tone))

    alternating = [(full[n % 2 ^ 1], full[n % 2]) for n in range(POINTS)]
    result.append(("window full scale", False, RING_STALLS, alternating))

    extremes = [(generator.choice(full), generator.choice(full)) for _ in range(POINTS)]
    result.append(("window random extremes", False, BACK_TO_BACK, extremes))

    noise = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(POINTS)]
    result.append(("window random", False, RANDOM_GAPS, noise))

    host = [(generator.randint(-4000, 4000), generator.randint(-4000, 4000)) for _ in range(POINTS)]
    result.append(("window small random", False, RING_STALLS, host))

    result.append(("tap spike", True, BACK_TO_BACK,
                   tap_points([(16384 if k == taps // 2 else 0, 0) for k in range(taps)], taps // 2)))

    random_taps = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(taps)]
    result.append(("tap random", True, RANDOM_GAPS, tap_points(random_taps, generator.randrange(taps))))

    extreme_taps = [(generator.choice(full), generator.choice(full)) for _ in range(taps)]
    result.append(("tap full scale", True, BACK_TO_BACK, tap_points(extreme_taps, generator.randrange(taps))))

    noise = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(POINTS)]
    result.append(("tap rule on random points", True, RING_STALLS, noise))
    return result


def read_dump(directory):
    """Windows and taps of the first symbol in a reference model dump, with its V, R and S bins."""
    directory = Path(directory)
    lines = (directory / "samples.txt").read_text().splitlines()
    columns = lines[0].lstrip("# ").split()
    samples = {}
    for line in lines[1:]:
        row = dict(zip(columns, (int(v) for v in line.split())))
        samples[row["index"]] = row

    lines = (directory / "symbol_000.txt").read_text().splitlines()
    words = lines[0].lstrip("# ").split()
    header = {words[i]: int(words[i + 1]) for i in range(0, len(words) - 1, 2) if words[i + 1].lstrip("-").isdigit()}
    columns = lines[1].lstrip("# ").split()
    sideband = [dict(zip(columns, (int(v) for v in line.split()))) for line in lines[2:]]

    taps = []
    strobe = None
    for line in (directory / "taps.txt").read_text().splitlines():
        if line.startswith("strobe"):
            strobe = int(line.split()[1])
        elif not line.startswith("#") and strobe == header["first"]:
            _, re, im = (int(v) for v in line.split())
            taps.append((re, im))
    return samples, header, sideband, taps


def dump_cases(directory, lanes):
    samples, header, sideband, taps = read_dump(directory)
    first = header["first"]
    spike_index = header["spike_index"]

    def matches(bins, name):
        return all(bins[row["k"]] == (row[name + "_re"], row[name + "_im"]) for row in sideband)

    tap = tap_points(taps, spike_index)
    if not matches(transform(tap, True, lanes), "V"):
        raise ValueError("tap job bins differ from the dump's V")

    host = [(samples[first + n]["s_re"], samples[first + n]["s_im"]) for n in range(112, 112 + POINTS)]
    if not matches(transform(host, False, lanes), "S"):
        raise ValueError("host window bins differ from the dump's S")

    # The received window leads the host window by a delay that the dump does not state, so we look for the
    # one whose bins reproduce R.
    received = None
    for lead in range(112):
        window = [(16 * samples[first + n]["x_re"], 16 * samples[first + n]["x_im"]) for n in range(112 - lead, 112 - lead + POINTS)]
        if matches(transform(window, False, lanes), "R"):
            received = window
            break
    if received is None:
        raise ValueError("no received window gives the dump's R")
    return [("model symbol 0 taps", True, BACK_TO_BACK, tap),
            (f"model symbol 0 received window, lead {lead}", False, BACK_TO_BACK, received),
            ("model symbol 0 host window", False, BACK_TO_BACK, host)]


def model_transform(model_directory):
    """The reference model's own transform, when the model is present."""
    path = Path(model_directory) / "hic_model.py"
    if not path.exists():
        return None
    sys.path.insert(0, str(path.parent))
    import hic_model

    def run(points, tap, lanes):
        halving = hic_model.tap_halving(lanes) if tap else hic_model.window_halving()
        bins_re, bins_im = hic_model.transform([v[0] for v in points], [v[1] for v in points], halving)
        return [(int(re), int(im)) for re, im in zip(bins_re, bins_im)]
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--model", default="model", help="folder of hic_model.py, compared when present")
    parser.add_argument("--dump", help="reference model dump whose first symbol is added as three cases")
    parser.add_argument("output")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    other = model_transform(arguments.model)

    work = cases(arguments.lanes, generator)
    if arguments.dump:
        work += dump_cases(arguments.dump, arguments.lanes)
    control = []
    for number, (name, tap, gaps, points) in enumerate(work):
        bins = transform(points, tap, arguments.lanes)
        if other is not None and other(points, tap, arguments.lanes) != bins:
            print(f"case {number} ({name}): the reference model's transform differs")
            return 1
        (output / f"input_{number}.hex").write_text("".join(f"{word(v):08x}\n" for v in points))
        (output / f"bins_{number}.hex").write_text("".join(f"{word(v):08x}\n" for v in bins))
        control.append((gaps << 4) | int(tap))
        print(f"case {number}: {name}, {'tap' if tap else 'window'} job, gaps {gaps}")
    (output / "control.hex").write_text(f"{len(control):08x}\n" + "".join(f"{v:08x}\n" for v in control))
    if other is None:
        print("reference model not found, bins from this script only")
    else:
        print("bins agree with the reference model's transform")
    return 0


if __name__ == "__main__":
    sys.exit(main())
