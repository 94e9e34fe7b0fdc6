#!/usr/bin/env python3
"""Logic cells of the largest units by function, from the flow's synthesis with HIC_SYNTH_FUNCTIONS=1."""
import argparse
import json
import os
import re
import sys

UNITS = ["hic_lane", "hic_prefilter", "hic_butterfly", "hic_canceller", "hic_inversion", "hic_error"]

CLASSES = [
    ("multipliers", "multipliers"),
    ("adders", "adders, subtractors, compares"),
    ("selects", "selects, read muxes, shifts"),
    ("flops_state", "flops: state"),
    ("flops_pipeline", "flops: pipeline"),
    ("flops_delay_line", "flops: delay line"),
    ("flops_tap_file", "flops: tap file"),
    ("flops_other", "flops: other"),
    ("tables", "tables and constants"),
    ("rest", "rest"),
]

# A child unit that is counted as a class of its parent
CHILD_CLASSES = {("hic_prefilter", "hic_prefilter_coefficients"): "tables"}

CLOCK_GATE = "sg13g2_slgcp_1"
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")


def load_modules(path):
    if not os.path.isfile(path):
        sys.exit(f"function_count: no report {path}")
    with open(path) as stat_file:
        stat = json.load(stat_file)
    return {name.lstrip("\\"): contents["num_cells_by_type"] for name, contents in stat["modules"].items()}


def unit_of(module):
    return module.split("$")[0]


def class_of(module, modules):
    for name, _ in CLASSES:
        if module.endswith("_" + name) and module[: -len(name) - 1] in modules:
            return name
    return None


def is_flop(cell):
    return re.match(r"^sg13g2_(s?df|dl[hl])", cell) is not None


def walk(modules):
    """Cells by (unit, class) over the hierarchy from hic, without ABC's buffers and the SRAMs."""
    counts = {}
    details = {}
    split_units = set()

    def add(unit, function, cell, number):
        key = (unit, function)
        counts[key] = counts.get(key, 0) + number
        for label, test in (("flop cells", is_flop), ("clock gates", lambda name: name == CLOCK_GATE),
                            ("ties", lambda name: name in TIE_CELLS)):
            if test(cell):
                details[(unit, label)] = details.get((unit, label), 0) + number

    def visit(module, copies, parent_unit):
        function = class_of(module, modules)
        if function is not None:
            unit = parent_unit
            split_units.add(unit)
        elif (parent_unit, unit_of(module)) in CHILD_CLASSES:
            unit = parent_unit
            function = CHILD_CLASSES[(parent_unit, unit_of(module))]
        else:
            unit = unit_of(module)
            function = "rest"
        for cell, number in modules[module].items():
            if cell in modules:
                visit(cell, copies * number, unit)
            elif not cell.startswith("sg13g2_buf_") and not cell.startswith("RM_"):
                # ties stay with the constants, whichever module holds them
                add(unit, "tables" if cell in TIE_CELLS else function, cell, number * copies)

    if "hic" not in modules:
        sys.exit("function_count: no top module hic in the report")
    visit("hic", 1, None)
    return counts, details, split_units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--split", required=True, help="synth_stat.json of the synthesis split by function")
    parser.add_argument("--units", required=True, help="synth_stat.json of make count at LANES = 1")
    arguments = parser.parse_args()

    split_modules = load_modules(arguments.split)
    unit_modules = load_modules(arguments.units)
    split, details, split_units = walk(split_modules)
    whole, _, _ = walk(unit_modules)

    missing = []
    for unit in UNITS:
        if not any(key[0] == unit for key in whole):
            missing.append(f"{unit} in {arguments.units}")
        if unit not in split_units:
            missing.append(f"{unit} split by function in {arguments.split}")
    if missing:
        sys.exit("function_count: missing " + ", ".join(missing))

    width = 15
    print("class".ljust(32) + "".join(unit.rjust(width) for unit in UNITS))
    for name, label in CLASSES:
        print(label.ljust(32) + "".join(f"{split.get((unit, name), 0):{width},d}" for unit in UNITS))
    totals = {unit: sum(number for key, number in split.items() if key[0] == unit) for unit in UNITS}
    print("split total".ljust(32) + "".join(f"{totals[unit]:{width},d}" for unit in UNITS))
    for label in ("flop cells", "clock gates", "ties"):
        print(f"  of which {label}".ljust(32) + "".join(f"{details.get((unit, label), 0):{width},d}"
                                                       for unit in UNITS))

    # The unit's own count includes a child unit that the split counts as one of its classes.
    own = {}
    for unit in UNITS:
        own[unit] = sum(number for key, number in whole.items() if key[0] == unit)
    print("unit count (make count)".ljust(32) + "".join(f"{own[unit]:{width},d}" for unit in UNITS))
    print("split over unit".ljust(32) + "".join(f"{totals[unit] - own[unit]:+{width},d}" for unit in UNITS))

    # The flop classes keep their figures, since a flop maps alike on either side of a boundary, and the other
    # classes share what is left of the unit's own count in proportion to the split.
    print()
    print("scaled to the unit count".ljust(32) + "".join(unit.rjust(width) for unit in UNITS))
    flops = {unit: sum(split.get((unit, name), 0) for name, _ in CLASSES if name.startswith("flops_"))
             for unit in UNITS}
    for name, label in CLASSES:
        figures = []
        for unit in UNITS:
            figure = split.get((unit, name), 0)
            if not name.startswith("flops_"):
                figure = figure * (own[unit] - flops[unit]) / (totals[unit] - flops[unit])
            figures.append(f"{round(figure):{width},d}")
        print(label.ljust(32) + "".join(figures))


if __name__ == "__main__":
    main()
