#!/usr/bin/env python3
"""Cells by unit from hierarchical syntheses, without ABC's buffers.

Each argument is a synth_stat.json, either under a folder named lanesN (one column for each LANES value) or as
NAME=PATH (one column named NAME, in the order given).
"""
import json
import re
import sys

PLANNED = 31000


def lanes_of(path):
    found = re.search(r"lanes(\d+)", path)
    if not found:
        sys.exit(f"unit_count: no LANES value in the path {path}")
    return int(found.group(1))


def unit_name(module):
    # Each instance is a module of its own, named after its module and its place (hic_lane$hic.u_front...).
    return module.split("$")[0]


def count(path):
    with open(path) as stat_file:
        stat = json.load(stat_file)
    modules = {name.lstrip("\\"): contents for name, contents in stat["modules"].items()}
    top = "hic"
    instances = {}

    def walk(module, copies):
        instances[module] = instances.get(module, 0) + copies
        for cell_type, number in modules[module]["num_cells_by_type"].items():
            if cell_type in modules:
                walk(cell_type, copies * number)

    walk(top, 1)
    units = {}
    for module, copies in instances.items():
        own = sum(
            number
            for cell_type, number in modules[module]["num_cells_by_type"].items()
            if cell_type not in modules and not cell_type.startswith("sg13g2_buf_")
        )
        units[unit_name(module)] = units.get(unit_name(module), 0) + own * copies
    return units


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: unit_count.py synth_stat.json ...")
    named = all("=" in argument for argument in sys.argv[1:])
    if named:
        pairs = [argument.split("=", 1) for argument in sys.argv[1:]]
        results = {name: count(path) for name, path in pairs}
        columns = [name for name, _ in pairs]
        headings = columns
    else:
        results = {lanes_of(path): count(path) for path in sys.argv[1:]}
        columns = sorted(results)
        headings = [f"LANES={lanes}" for lanes in columns]
    width = max([12] + [len(heading) + 2 for heading in headings])
    names = sorted({name for units in results.values() for name in units})
    print("unit".ljust(24) + "".join(heading.rjust(width) for heading in headings))
    for name in names:
        print(name.ljust(24) + "".join(f"{results[column].get(name, 0):{width},d}" for column in columns))
    totals = {column: sum(results[column].values()) for column in columns}
    print("total".ljust(24) + "".join(f"{totals[column]:{width},d}" for column in columns))
    if not named:
        nearest = min(columns, key=lambda lanes: abs(totals[lanes] - PLANNED))
        print(f"nearest to {PLANNED:,d} cells: LANES = {nearest} ({totals[nearest]:,d})")


if __name__ == "__main__":
    main()
