#!/usr/bin/env python3
"""Host suppression of the fixed-point design on the synthetic hybrid signal."""

import argparse
import sys

import numpy as np

import hic_model as hic
import make_cases

def run(lanes, symbols, reset_symbol):
    first = make_cases.FIRST_STROBE
    samples = first + symbols * hic.SYMBOL_LENGTH
    (re, im), (clean_re, clean_im) = make_cases.hybrid_signal(samples, first)
    strobes = {first + n * hic.SYMBOL_LENGTH for n in range(symbols)}
    reset_index = first + reset_symbol * hic.SYMBOL_LENGTH + 1000

    model = hic.Model(lanes)
    for index in range(samples):
        if index == reset_index:
            model.core_reset()
        config = hic.reset_config(lanes) if index in strobes else None
        model.sample(index, int(re[index]), int(im[index]), config)

    # The reference R0 is the same digital signal and noise without the host,
    # transformed over the same window. The host power is then abs(R - R0)**2
    # before cancellation and abs(out - R0)**2 after it.
    rows = []
    for result in model.symbols:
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
    return rows


def decibels(ratio):
    return 10 * np.log10(ratio)


def summary(rows, first, last):
    chosen = [row for row in rows if first <= row[0] <= last]
    before = sum(row[1] for row in chosen)
    after = sum(row[2] for row in chosen)
    digital = sum(row[3] for row in chosen)
    return decibels(before / digital), decibels(after / digital), decibels(before / after)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--symbols", type=int, default=60)
    parser.add_argument("--reset-symbol", type=int, default=30)
    parser.add_argument("--settle", type=int, default=20,
                        help="symbols left out after the start and after the reset")
    parser.add_argument("--lanes", type=int, action="append", choices=(1, 2, 3))
    parser.add_argument("--verbose", action="store_true", help="print every symbol")
    arguments = parser.parse_args()

    symbols = arguments.symbols
    reset_symbol = arguments.reset_symbol
    settle = arguments.settle
    if not settle < reset_symbol < symbols - settle:
        parser.error("the reset must leave settled symbols on both sides")
    spans = ((settle, reset_symbol - 1), (reset_symbol + settle, symbols - 1))

    print(f"{symbols} symbols, core reset in symbol {reset_symbol}")
    print("host and residual power in the sideband bins against the digital sidebands, in dB")
    print(f"{'':5}  {'symbols ' + str(spans[0][0]) + '..' + str(spans[0][1]):^29}  "
          f"{'symbols ' + str(spans[1][0]) + '..' + str(spans[1][1]) + ' (after the reset)':^29}")
    print(f"{'LANES':>5}  {'host':>7}  {'residual':>8}  {'suppression':>11}  "
          f"{'host':>7}  {'residual':>8}  {'suppression':>11}")
    for lanes in arguments.lanes or (1, 2, 3):
        rows = run(lanes, symbols, reset_symbol)
        if arguments.verbose:
            for number, before, after, digital in rows:
                print(f"  symbol {number:3d}  host {decibels(before / digital):6.1f}  "
                      f"residual {decibels(after / digital):6.1f}  "
                      f"suppression {decibels(before / after):6.1f}")
        line = f"{lanes:>5}"
        for span in spans:
            host, residual, suppression = summary(rows, *span)
            line += f"  {host:7.1f}  {residual:8.1f}  {suppression:11.1f}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
