#!/usr/bin/env python3
"""Host suppression of the fixed-point design on the synthetic hybrid signal."""

import argparse
import dataclasses
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import hic_model as hic
import make_cases

PROCESSES = 3
NOMINAL_CHANNEL = make_cases.Channel()
CASES = (
    ("host at 512", 512.0, NOMINAL_CHANNEL),
    ("host at 1,448", 1448.0, NOMINAL_CHANNEL),
    ("echo 0.5 at 5 samples", make_cases.HOST_AMPLITUDE, make_cases.Channel(gain=0.5, delay=5)),
)


def received_signal(samples, level, channel):
    # The generator scales host, sidebands and noise together by HOST_AMPLITUDE,
    # so setting it for one call moves the whole input level.
    nominal = make_cases.HOST_AMPLITUDE
    make_cases.HOST_AMPLITUDE = level
    try:
        return make_cases.hybrid_signal(samples, make_cases.FIRST_STROBE, channel)
    finally:
        make_cases.HOST_AMPLITUDE = nominal


def run(lanes, symbols, reset_symbol=None, leak=None, level=make_cases.HOST_AMPLITUDE,
        channel=NOMINAL_CHANNEL):
    first = make_cases.FIRST_STROBE
    samples = first + symbols * hic.SYMBOL_LENGTH
    (re, im), (clean_re, clean_im) = received_signal(samples, level, channel)
    config = hic.reset_config(lanes)
    if leak is not None:
        config = dataclasses.replace(config, leak=leak)
    strobes = {first + n * hic.SYMBOL_LENGTH for n in range(symbols)}
    reset_index = None if reset_symbol is None else first + reset_symbol * hic.SYMBOL_LENGTH + 1000

    # The reference R0 is the same digital signal and noise without the host,
    # transformed over the same window. The host power is then abs(R - R0)**2
    # before cancellation and abs(out - R0)**2 after it.
    model = hic.Model(lanes)
    rows = []
    for index in range(samples):
        if index == reset_index:
            model.core_reset()
        model.sample(index, int(re[index]), int(im[index]), config if index in strobes else None)
        if len(model.symbols) == len(rows):
            continue

        result = model.symbols[-1]
        start = result["first_index"] + hic.PREFIX - hic.window_delay(result["config"])
        reference_re, reference_im = hic.transform(16 * clean_re[start:start + hic.POINTS],
                                                   16 * clean_im[start:start + hic.POINTS],
                                                   hic.window_halving())
        reference = (reference_re[hic.SIDEBAND_BINS] + 1j * reference_im[hic.SIDEBAND_BINS])
        received = np.array(result["r_re"]) + 1j * np.array(result["r_im"])
        output = np.array(result["out_re"]) + 1j * np.array(result["out_im"])
        number = (result["first_index"] - first) // hic.SYMBOL_LENGTH
        rows.append((number,
                     float(np.sum(np.abs(received - reference) ** 2)),
                     float(np.sum(np.abs(output - reference) ** 2)),
                     float(np.sum(np.abs(reference) ** 2))))
        result.clear()
    return rows


def decibels(ratio):
    return 10 * np.log10(ratio)


def summary(rows, first, last):
    chosen = [row for row in rows if first <= row[0] <= last]
    before = sum(row[1] for row in chosen)
    after = sum(row[2] for row in chosen)
    digital = sum(row[3] for row in chosen)
    return decibels(before / digital), decibels(after / digital), decibels(before / after)


def trend(name, rows):
    windows = [summary(rows, first, first + 9)[2] for first in range(0, len(rows) - 9, 10)]
    print(f"  {name}, suppression over windows of 10 symbols:")
    for first in range(0, len(windows), 10):
        print(f"    {10 * first:5d}  " + " ".join(f"{value:5.1f}" for value in windows[first:first + 10]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--symbols", type=int, default=60)
    parser.add_argument("--reset-symbol", type=int, default=30)
    parser.add_argument("--settle", type=int, default=20,
                        help="symbols left out after the start and after the reset")
    parser.add_argument("--lanes", type=int, action="append", choices=(1, 2, 3))
    parser.add_argument("--leak", type=int, choices=range(16), help="LEAK instead of its reset value")
    parser.add_argument("--long", type=int, nargs="?", const=600,
                        help="add a run of this many symbols (600 if no count is given) without a "
                             "reset, and the level and echo cases over the same length")
    parser.add_argument("--verbose", action="store_true",
                        help="print each run's suppression over windows of 10 symbols")
    arguments = parser.parse_args()

    symbols = arguments.symbols
    reset_symbol = arguments.reset_symbol
    settle = arguments.settle
    long_symbols = arguments.long
    every_lanes = arguments.lanes or (1, 2, 3)
    if not settle < reset_symbol < symbols - settle:
        parser.error("the reset must leave settled symbols on both sides")
    if long_symbols is not None and long_symbols < settle + 90:
        parser.error(f"--long needs at least {settle + 90} symbols")
    spans = ((settle, reset_symbol - 1), (reset_symbol + settle, symbols - 1))

    # runs go out to a pool, at most three at a time
    with ProcessPoolExecutor(max_workers=PROCESSES) as pool:
        main_runs = {lanes: pool.submit(run, lanes, symbols, reset_symbol, arguments.leak)
                     for lanes in every_lanes}
        long_runs = {}
        case_runs = {}
        if long_symbols is not None:
            for lanes in every_lanes:
                long_runs[lanes] = pool.submit(run, lanes, long_symbols, None, arguments.leak)
                for name, level, channel in CASES:
                    case_runs[lanes, name] = pool.submit(run, lanes, long_symbols, None,
                                                         arguments.leak, level, channel)

        leak = "the reset value" if arguments.leak is None else arguments.leak
        print(f"{symbols} symbols, core reset in symbol {reset_symbol}, LEAK {leak}")
        print("host and residual power in the sideband bins against the digital sidebands, in dB")
        header = (f"{'':5}  {'symbols ' + str(spans[0][0]) + '..' + str(spans[0][1]):^29}  "
                  f"{'symbols ' + str(spans[1][0]) + '..' + str(spans[1][1]) + ' (after the reset)':^29}")
        columns = (f"{'LANES':>5}  {'host':>7}  {'residual':>8}  {'suppression':>11}  "
                   f"{'host':>7}  {'residual':>8}  {'suppression':>11}")
        if long_symbols is not None:
            late = (long_symbols - 50, long_symbols - 1)
            header += f"  {'long run':^11}"
            columns += f"  {str(late[0]) + '..' + str(late[1]):>11}"
        print(header)
        print(columns)
        for lanes in every_lanes:
            line = f"{lanes:>5}"
            for span in spans:
                host, residual, suppression = summary(main_runs[lanes].result(), *span)
                line += f"  {host:7.1f}  {residual:8.1f}  {suppression:11.1f}"
            if long_symbols is not None:
                line += f"  {summary(long_runs[lanes].result(), *late)[2]:11.1f}"
            print(line)
        if arguments.verbose:
            for lanes in every_lanes:
                trend(f"LANES {lanes}", main_runs[lanes].result())
                if long_symbols is not None:
                    trend(f"LANES {lanes}, long run", long_runs[lanes].result())

        if long_symbols is None:
            return 0

        early = (settle, settle + 39)
        print()
        print(f"level and echo cases, {long_symbols} symbols without a reset, reset values otherwise")
        print(f"{'LANES':>5}  {'case':<22}  {'suppression':>11}  {'suppression':>11}  {'residual':>8}")
        print(f"{'':5}  {'':22}  {str(early[0]) + '..' + str(early[1]):>11}  "
              f"{str(late[0]) + '..' + str(late[1]):>11}  {str(late[0]) + '..' + str(late[1]):>8}")
        for lanes in every_lanes:
            for name, _, _ in CASES:
                rows = case_runs[lanes, name].result()
                _, _, first_suppression = summary(rows, *early)
                _, residual, last_suppression = summary(rows, *late)
                print(f"{lanes:>5}  {name:<22}  {first_suppression:11.1f}  {last_suppression:11.1f}  "
                      f"{residual:8.1f}")
        if arguments.verbose:
            for lanes in every_lanes:
                for name, _, _ in CASES:
                    trend(f"LANES {lanes}, {name}", case_runs[lanes, name].result())
    return 0


if __name__ == "__main__":
    sys.exit(main())
