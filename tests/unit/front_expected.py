#!/usr/bin/env python3
"""Turns the reference model's dump of a case into the hex files that hic_front_tb.sv compares against."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import hic_model  # noqa: E402


def read_samples(path):
    lines = path.read_text().splitlines()
    names = lines[0].lstrip("#").split()
    return [dict(zip(names, map(int, line.split()))) for line in lines[1:] if line.strip()]


def read_snapshots(path):
    snapshots = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "strobe":
            snapshots.append((int(fields[1]), []))
        else:
            snapshots[-1][1].append((int(fields[1]), int(fields[2])))
    return snapshots


def read_symbols(directory):
    symbols = []
    for path in sorted(directory.glob("symbol_*.txt")):
        header = path.read_text().splitlines()[0].lstrip("#").split()
        values = dict(zip(header[0::2], header[1::2]))
        symbols.append((int(values["first"]), int(values["last"]), int(values["metric"])))
    return symbols


def tap_word(tap):
    re, im = tap
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def snapshot_words(taps, lanes):
    words = []
    for k in range(16):
        high = tap_word(taps[16 + k]) if lanes > 1 else 0
        words.append((high << 32) | tap_word(taps[k]))
    if lanes > 2:
        for i in range(8):
            words.append((tap_word(taps[32 + 2 * i + 1]) << 32) | tap_word(taps[32 + 2 * i]))
    return words


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    case = Path(arguments.case)
    output = Path(arguments.output)
    dump = output / "dump"

    subprocess.run([sys.executable, str(ROOT / "model" / "hic_model.py"), "--case", str(case),
                    "--dump", str(dump)], check=True, stdout=subprocess.DEVNULL)
    samples = read_samples(dump / "samples.txt")
    snapshots = read_snapshots(dump / "taps.txt")
    symbols = read_symbols(dump)
    lanes, stimulus, configs, _ = hic_model.read_case(case)

    first_indices = {index for index, _ in snapshots}
    last_indices = {last for _, last, _ in symbols}
    ring = []
    for row in samples:
        word = (((row["s_im"] & 0xFFFF) << 40) | ((row["s_re"] & 0xFFFF) << 24)
                | ((row["x_im"] & 0xFFF) << 12) | (row["x_re"] & 0xFFF))
        word |= int(row["index"] in first_indices) << 56
        word |= int(row["index"] in last_indices) << 57
        ring.append(word)

    snapshot = []
    for _, taps in snapshots:
        snapshot += snapshot_words(taps, lanes)

    model = hic_model.Model(lanes)
    model.run(stimulus, configs)

    output.mkdir(parents=True, exist_ok=True)
    write_hex(output / "ring.hex", ring, 15)
    write_hex(output / "snapshot.hex", snapshot, 16)
    write_hex(output / "metric.hex", [metric for _, _, metric in symbols], 8)
    write_hex(output / "reset_config.hex", hic_model.reset_config(lanes).words(), 8)
    write_hex(output / "counts.hex", [lanes, len(stimulus), len(configs), len(ring), len(snapshot),
                                      len(symbols), model.dropped], 8)
    print(f"{case.name}: {len(ring)} ring words, {len(snapshot)} snapshot words, {len(symbols)} symbols")
    return 0


if __name__ == "__main__":
    sys.exit(main())
