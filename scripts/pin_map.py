#!/usr/bin/env python3
# Pin map by edge and supply straps of a block's abstract LEF, as reStructuredText tables
import argparse
import re
import sys

EDGES = ("west", "east", "north", "south")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
GROUP_MINIMUM = 3


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


def read_lef(path, macro_name):
    with open(path) as stream:
        lines = stream.read().splitlines()

    units = None
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]

        if keyword == "DATABASE" and len(words) >= 3 and words[1] == "MICRONS":
            units = int(words[2])
        elif keyword == "MACRO":
            if macro is not None and not macro_name:
                raise SystemExit(f"{path} holds several macros, so one must be named with --macro")
            macro = words[1]
        elif macro is None or (macro_name and macro != macro_name):
            continue
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = Pin(words[1])
            pins[pin.name] = pin
            layer = None
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin.name:
            pin = None
        elif in_obstruction or pin is None:
            continue
        elif keyword == "DIRECTION":
            pin.direction = words[1]
        elif keyword == "USE":
            pin.use = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [float(word) for word in words[1:5]]
            pin.shapes.append((layer, *values))
        elif keyword in ("POLYGON", "VIA"):
            raise SystemExit(f"{path}:{number}: {keyword} in pin {pin.name} is not read here")

    if units is None or size is None or not pins:
        raise SystemExit(f"{path}: no units, macro size or pins found")
    return units, size, pins


def pin_edge(pin, size):
    width, height = size
    touching = {}
    for _, x1, y1, x2, y2 in pin.shapes:
        for edge, on_edge, low, high in (("west", x1 == 0.0, y1, y2), ("east", x2 == width, y1, y2),
                                         ("south", y1 == 0.0, x1, x2), ("north", y2 == height, x1, x2)):
            if on_edge:
                bottom, top = touching.get(edge, (low, high))
                touching[edge] = (min(bottom, low), max(top, high))
    if len(touching) != 1:
        raise SystemExit(f"pin {pin.name} touches {len(touching)} edges of the outline, not one")
    edge, (low, high) = touching.popitem()
    layers = sorted({shape[0] for shape in pin.shapes})
    return edge, (low + high) / 2, "/".join(layers)


def bus_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_runs(items, units):
    # Items are (key, index, attributes, position, rank), sorted by key and index. A run holds consecutive
    # indices of one key with the same attributes and one pitch, with no other pin between them (rank is the
    # place along the edge). Shorter runs than GROUP_MINIMUM stay single rows.
    def step(first, second):
        return round((second[3] - first[3]) * units)

    def follows(first, second):
        return (first[0] == second[0] and first[2] == second[2] and first[1] is not None
                and second[1] == first[1] + 1 and step(first, second) != 0 and abs(second[4] - first[4]) == 1)

    rows = []
    start = 0
    while start < len(items):
        end = start
        while end + 1 < len(items) and follows(items[end], items[end + 1]) \
                and step(items[end], items[end + 1]) == step(items[start], items[start + 1]):
            end += 1
        run = items[start:end + 1]
        if len(run) >= GROUP_MINIMUM:
            if run[0][3] > run[-1][3]:
                run = run[::-1]
            rows.append((run[0][0], run[0][1], run[-1][1], run[0][2], run[0][3], run[-1][3],
                         run[1][3] - run[0][3]))
            start = end + 1
        else:
            key, index, attributes, position, _ = items[start]
            rows.append((key, index, None, attributes, position, None, None))
            start += 1
    return sorted(rows, key=lambda row: row[4])


def row_name(key, first, last):
    if first is None:
        return key
    if last is None:
        return f"{key}[{first}]"
    return f"{key}[{first}:{last}]"


def number(value):
    return "" if value is None else f"{value:,.2f}"


def print_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def heading(text):
    print(text)
    print("~" * len(text))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("--macro", help="macro to read, when the LEF holds several")
    args = parser.parse_args()

    units, size, pins = read_lef(args.lef, args.macro)

    # signal pins by edge
    by_edge = {edge: [] for edge in EDGES}
    for pin in pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        edge, position, layer = pin_edge(pin, size)
        key, index = bus_bit(pin.name)
        attributes = (DIRECTIONS.get(pin.direction, pin.direction.lower()), layer)
        by_edge[edge].append((key, index, attributes, position))

    for edge in EDGES:
        along = sorted(by_edge[edge], key=lambda item: item[3])
        items = [(*item, rank) for rank, item in enumerate(along)]
        items.sort(key=lambda item: (item[0], -1 if item[1] is None else item[1]))
        if not items:
            continue
        axis = "y" if edge in ("west", "east") else "x"
        heading(f"{edge.capitalize()} edge ({len(items)} pins)")
        rows = []
        for key, first, last, attributes, start, end, pitch in group_runs(items, units):
            rows.append((f"``{row_name(key, first, last)}``", attributes[0], attributes[1], number(start),
                         number(end), number(pitch)))
        print_table(("Pins", "Dir.", "Layer", f"{axis} first (um)", f"{axis} last (um)", "Pitch (um)"), rows)
        print()

    # supply straps
    # Each strap gets a running index in x order among the straps of its net, layer, width and extent, so
    # that evenly spaced straps group as the bits of a bus do.
    straps = []
    for pin in pins.values():
        if pin.use not in ("POWER", "GROUND"):
            continue
        spans = {}
        for layer, x1, y1, x2, y2 in pin.shapes:
            bottom, top = spans.get((layer, x1, x2), (y1, y2))
            spans[(layer, x1, x2)] = (min(bottom, y1), max(top, y2))
        for (layer, x1, x2), (bottom, top) in spans.items():
            extent = f"{number(bottom)} to {number(top)}"
            straps.append((pin.name, (layer, number(x2 - x1), extent), (x1 + x2) / 2))
    if not straps:
        return 0
    straps.sort()
    indexed = []
    for net, attributes, position in straps:
        index = sum(1 for item in indexed if item[0] == net and item[2] == attributes)
        indexed.append((net, index, attributes, position, index))

    rows = []
    for net, first, last, attributes, start, end, pitch in group_runs(indexed, units):
        count = 1 if last is None else last - first + 1
        rows.append((net, -count, start, attributes, end, pitch))
    rows.sort()
    heading("Supply pins")
    print_table(("Net", "Layer", "Straps", "Width (um)", "x first (um)", "x last (um)", "Pitch (um)", "y (um)"),
                [(f"``{net}``", attributes[0], -count, attributes[1], number(start), number(end), number(pitch),
                  attributes[2]) for net, count, start, attributes, end, pitch in rows])
    return 0


if __name__ == "__main__":
    sys.exit(main())
