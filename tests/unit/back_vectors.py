#!/usr/bin/env python3
"""Writes the front-to-back traffic of a case for the hic_back unit testbench."""

# We run the model with its trace on and write, for every input sample, its
# ring word and the flags that the front sends with it, and for every symbol
# start the fields and taps that go to the back.

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import hic_model as hic  # noqa: E402

# flag bits above the 56-bit ring word
WRITE = 56
STROBE = 57
OPEN = 58
DROP = 59
FIRST = 60
LAST = 61
RESET = 62


def own_case(name, directory, lanes):
    """Cases of the unit test alone: long stalls, drops around a running tap job, other lane counts."""
    import make_cases

    symbol = hic.SYMBOL_LENGTH
    start = make_cases.FIRST_STROBE
    default = hic.reset_config(lanes)
    if name == "stall":
        # the early strobe in the third symbol waits on strobe_hold while bin_ready is low
        early = start + 2 * symbol + 600
        strobes = [start, start + symbol, start + 2 * symbol, early, early + symbol, early + 2 * symbol]
        samples = early + 3 * symbol + 40
    elif name == "drops":
        # drops during a tap job's transform, during its inversion and before it starts
        transform = start + 2 * symbol + 1000
        inversion = transform + 700
        waiting = inversion + 100
        strobes = [start, start + symbol, start + 2 * symbol, transform, inversion, waiting, waiting + symbol]
        samples = waiting + 2 * symbol + 40
    else:
        strobes = [start + i * symbol for i in range(3)]
        samples = start + 3 * symbol
    case = make_cases.Case(name, name, samples, {index: default for index in strobes})
    make_cases.write_case(case, lanes, Path(directory).parent)


def convert(case_directory, output):
    lanes, stimulus, configs, _ = hic.read_case(case_directory)
    model = hic.Model(lanes, keep_trace=True)
    symbols = model.run(stimulus, configs)
    trace = {row[0]: row for row in model.trace}
    snapshots = {index: (taps_re, taps_im) for index, taps_re, taps_im in model.snapshots}

    words = []
    opens = []
    taps = []
    strobe_number = 0
    enabled = True
    open_start = None
    for index, stimulus_word in enumerate(stimulus):
        word = 0
        if (stimulus_word >> hic.STIMULUS_RESET_BIT) & 1:
            word |= 1 << RESET
            enabled = True
            open_start = None
        if (stimulus_word >> hic.STIMULUS_STROBE_BIT) & 1:
            config = configs[strobe_number]
            strobe_number += 1
            word |= 1 << STROBE
            if open_start is not None:
                word |= 1 << DROP
                open_start = None
            enabled = bool(config.enable)
            if enabled:
                word |= 1 << OPEN
                open_start = index
                opens.append(config.spike_index | (config.clip << 6) | (config.cancel_shift << 21))
                taps_re, taps_im = snapshots[index]
                taps += [((im & 0xFFFF) << 16) | (re & 0xFFFF) for re, im in zip(taps_re, taps_im)]
        if enabled:
            row = trace[index]
            x_re, x_im, s_re, s_im = row[1], row[2], row[-2], row[-1]
            word |= 1 << WRITE
            word |= (x_re & 0xFFF) | ((x_im & 0xFFF) << 12) | ((s_re & 0xFFFF) << 24) | ((s_im & 0xFFFF) << 40)
            if open_start is not None:
                position = index - open_start
                if position == 0:
                    word |= 1 << FIRST
                if position == hic.SYMBOL_LENGTH - 1:
                    word |= 1 << LAST
                    open_start = None
        words.append(word)

    bins, spans = hic.expected_words(symbols)
    output = Path(output)
    output.mkdir(parents=True, exist_ok=True)
    (output / "samples.hex").write_text("".join(f"{w:016x}\n" for w in words))
    (output / "opens.hex").write_text("".join(f"{w:08x}\n" for w in opens) or "0\n")
    (output / "taps.hex").write_text("".join(f"{w:08x}\n" for w in taps) or "0\n")
    (output / "expected.hex").write_text("".join(f"{w:012x}\n" for w in bins) or "0\n")
    (output / "symbols.hex").write_text("".join(f"{w:016x}\n" for w in spans) or "0\n")
    (output / "counts.hex").write_text(f"{lanes:08x}\n{len(words):08x}\n{len(opens):08x}\n{len(symbols):08x}\n")
    print(f"{case_directory}: {len(words)} samples, {len(opens)} symbol starts, {len(symbols)} symbols")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, help="case directory, or where to write an own case")
    parser.add_argument("--output", required=True, help="directory for the testbench's files")
    parser.add_argument("--make", choices=("stall", "drops", "workload"), help="write this own case first")
    parser.add_argument("--lanes", type=int, default=2)
    arguments = parser.parse_args()
    if arguments.make:
        own_case(arguments.make, arguments.case, arguments.lanes)
    convert(arguments.case, arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
