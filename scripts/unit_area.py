#!/usr/bin/env python3
"""Standard-cell area by unit from the cell list of scripts/image_extract.py."""
import argparse
import json
import os
import sys

CLOCK_KINDS = ("ungated", "gated", "root_gate", "gate")

# instance paths of the hierarchical synthesis, as image_extract.py groups the layout
PREFIXES = [("u_front", "front"), ("u_back.u_engine", "engine"), ("u_back", "back"), ("u_regs", "bus"),
            ("u_apb", "bus")]


def load(path, what):
    if not os.path.isfile(path):
        sys.exit(f"unit_area: no {what} {path}")
    with open(path) as stream:
        return json.load(stream)


def unit_of_path(path):
    for prefix, unit in PREFIXES:
        if path == prefix or path.startswith(prefix + "."):
            return unit
    return "top"


def logic_cells(stat_path):
    """Flops and other cells of the hierarchical synthesis without ABC's buffers, SRAMs and ties, by layout unit."""
    stat = load(stat_path, "synthesis report")
    modules = {name.lstrip("\\"): contents["num_cells_by_type"] for name, contents in stat["modules"].items()}
    counts = {}

    def visit(module):
        # Each instance is a module of its own, named after its module and its place (hic_lane$hic.u_front...).
        path = module.split("$", 1)[1][len("hic."):] if "$" in module else ""
        unit = unit_of_path(path)
        for cell, number in modules[module].items():
            if cell in modules:
                visit(cell)
            elif not cell.startswith(("sg13g2_buf_", "RM_", "sg13g2_tie")):
                counted = counts.setdefault(unit, {"flops": 0, "other": 0})
                counted["flops" if "df" in cell else "other"] += number

    visit("hic")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="json written by scripts/image_extract.py")
    parser.add_argument("--cells", help="synth_stat.json of make count at LANES = 1, for the area per logic cell")
    parser.add_argument("--expected", type=float,
                        help="standard-cell area of the layout without fill and antenna diodes, which the json lacks")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed difference from --expected (um2)")
    arguments = parser.parse_args()

    layout = load(arguments.layout, "layout file")
    units = layout["units"]
    scale = layout["dbu"] ** 2
    area = {unit: {"logic": 0.0, "register": 0.0, "clock": 0.0} for unit in units}
    placed = {unit: 0 for unit in units}
    for x_min, y_min, x_max, y_max, unit_number, kind in layout["cells"]:
        unit = units[unit_number]
        group = "clock" if kind in CLOCK_KINDS else kind
        if group not in area[unit]:
            sys.exit(f"unit_area: unknown cell kind {kind}")
        area[unit][group] += (x_max - x_min) * (y_max - y_min) / scale
        placed[unit] += 1
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in (macro["box"] for macro in layout["macros"]))
    macro_area /= scale

    total = sum(sum(groups.values()) for groups in area.values())
    cells = logic_cells(arguments.cells) if arguments.cells else {}
    missing = [unit for unit in units if arguments.cells and unit not in cells and unit != "top"]
    if missing:
        sys.exit(f"unit_area: no synthesized cells for {', '.join(missing)}")

    heading = f"{'unit':12}{'logic':>10}{'flops':>10}{'clock':>9}{'total um2':>11}{'share':>7}{'placed':>8}"
    heading += f"{'um2/placed':>11}"
    if cells:
        heading += f"{'synth flops':>12}{'other':>8}{'um2/cell':>9}{'logic/other':>12}"
    print(heading)
    for unit in units + ["total"]:
        if unit == "total":
            groups = {group: sum(area[name][group] for name in units) for group in ("logic", "register", "clock")}
            count = sum(placed.values())
            synthesized = {kind: sum(counted[kind] for counted in cells.values()) for kind in ("flops", "other")}
        else:
            groups = area[unit]
            count = placed[unit]
            synthesized = cells.get(unit, {"flops": 0, "other": 0})
        unit_total = sum(groups.values())
        line = (f"{unit:12}{groups['logic']:10,.0f}{groups['register']:10,.0f}{groups['clock']:9,.0f}"
                f"{unit_total:11,.0f}{100 * unit_total / total:6.1f}%{count:8,d}{unit_total / max(count, 1):11.2f}")
        if cells:
            line += f"{synthesized['flops']:12,d}{synthesized['other']:8,d}"
            # Top holds the spare cells and ties that the floorplan adds, so it has no area per synthesized cell.
            if unit != "top" and synthesized["other"]:
                line += (f"{unit_total / (synthesized['flops'] + synthesized['other']):9.2f}"
                         f"{groups['logic'] / synthesized['other']:12.2f}")
        print(line)
    print(f"SRAM macros {len(layout['macros'])}, {macro_area:,.1f} um2 (not in the table)")

    print(f"standard cells without fill: {total:,.1f} um2")
    if arguments.expected is not None:
        difference = total - arguments.expected
        if abs(difference) > arguments.tolerance:
            print(f"unit_area: FAIL, the units add up to {total:,.1f} um2 against {arguments.expected:,.1f} um2 "
                  f"({difference:+,.1f})")
            sys.exit(1)
        print(f"unit_area: PASS, the units add up to the expected {arguments.expected:,.1f} um2 ({difference:+.1f})")


if __name__ == "__main__":
    main()
