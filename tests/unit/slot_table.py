#!/usr/bin/env python3
"""Reads the slot table of the specification and writes the cycle of each step for taps 0 to 15."""

import argparse
import re
import sys
from pathlib import Path

SECTION = "Slot schedule and the tap loop"
STEPS = ("filter read", "filter product", "update term", "tap loop")
TAPS = 16
SLOT = 32


def is_border(line):
    return re.fullmatch(r"=+( +=+)+", line) is not None


def is_heading(lines, number):
    return (number + 1 < len(lines) and lines[number].strip() != "" and not is_border(lines[number])
            and re.fullmatch(r"([~=-])\1*", lines[number + 1]) is not None)


def section_table(text):
    lines = text.splitlines()
    starts = [number for number in range(len(lines)) if lines[number] == SECTION and is_heading(lines, number)]
    if len(starts) != 1:
        raise ValueError(f"no single section '{SECTION}'")

    # the first simple table of the section, before its next heading
    borders = []
    for number in range(starts[0] + 2, len(lines)):
        if is_heading(lines, number):
            break
        if is_border(lines[number]):
            borders.append(number)
            if len(borders) == 3:
                break
    if len(borders) != 3:
        raise ValueError(f"section '{SECTION}' holds no simple table")

    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        cells = [line[start:end if number < len(spans) - 1 else None].strip()
                 for number, (start, end) in enumerate(spans)]
        if not any(cells):
            continue
        if cells[0] or not rows:
            rows.append(cells)
        else:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
    return rows


def cycle_of_tap(cell):
    match = re.fullmatch(r"(?:(\d+) \+ )?k(?: \+ (\d+))?", cell.strip())
    if not match or (match.group(1) and match.group(2)):
        raise ValueError(f"'{cell}' is not a cycle of the form k, k + N or N + k")
    return int(match.group(1) or match.group(2) or 0)


def slot_cycles(cell):
    match = re.fullmatch(r"(\d+)(?: to (\d+))?(?:, and (\d+)(?: to (\d+))? of the next slot)?", cell.strip())
    if not match:
        raise ValueError(f"'{cell}' is not a range of slot cycles")
    first, last, next_first, next_last = match.groups()
    cycles = set(range(int(first), int(last or first) + 1))
    if next_first is not None:
        cycles |= set(range(SLOT + int(next_first), SLOT + int(next_last or next_first) + 1))
    return cycles


def schedule(path):
    rows = section_table(Path(path).read_text())
    found = {}
    for row in rows:
        if len(row) != 4:
            raise ValueError(f"row '{' '.join(row)}' does not have four columns")
        step, _, tap_cell, range_cell = [cell.replace("``", "") for cell in row]
        if step not in STEPS:
            raise ValueError(f"unknown step '{step}'")
        if step in found:
            raise ValueError(f"step '{step}' appears twice")
        offset = cycle_of_tap(tap_cell)
        cycles = [offset + tap for tap in range(TAPS)]
        if set(cycles) != slot_cycles(range_cell):
            raise ValueError(f"{step}: cycle {tap_cell} of taps 0 to {TAPS - 1} does not give slot cycles "
                             f"'{range_cell}'")
        found[step] = cycles
    missing = [step for step in STEPS if step not in found]
    if missing:
        raise ValueError(f"no row for {', '.join(missing)}")
    return [found[step] for step in STEPS]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("specification")
    parser.add_argument("output", help="$readmemh file, one cycle a line, step by step in table order")
    arguments = parser.parse_args()

    try:
        cycles = schedule(arguments.specification)
    except ValueError as error:
        print(f"slot table: {error}", file=sys.stderr)
        return 1
    Path(arguments.output).write_text("".join(f"{cycle:02x}\n" for step in cycles for cycle in step))
    for step, step_cycles in zip(STEPS, cycles):
        print(f"{step}: slot cycles {step_cycles[0]} to {step_cycles[-1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
