#!/usr/bin/env python3
# TopMetal2 shapes and the kit's TM2.bR spacing rule in a streamed layout
import argparse
import json
import os
import sys

import klayout.db as db

KLAYOUT_TECH = "ihp-sg13g2/libs.tech/klayout/tech"


def topmetal2_layers(map_path):
    layers = {}
    with open(map_path) as layer_map:
        for line in layer_map:
            fields = line.split()
            if len(fields) != 4 or fields[0] != "TopMetal2":
                continue
            purposes = fields[1].split(",")
            number = (int(fields[2]), int(fields[3]))
            if "NET" in purposes:
                layers["drawing"] = number
            elif "FILL" in purposes:
                layers["fill"] = number
            elif "PIN" in purposes:
                layers["pin"] = number
    missing = {"drawing", "pin", "fill"} - layers.keys()
    if missing:
        raise SystemExit(f"{map_path} gives no TopMetal2 {', '.join(sorted(missing))} layer")
    return layers


def kit_rule(rules_path):
    with open(rules_path) as rules_file:
        rules = json.load(rules_file)["drc_rules"]
    return rules["TM2_bR"], rules["TM2_bR_w"], rules["TM2_bR_cr"]


def flat_region(layout, top_cells, number):
    region = db.Region()
    index = layout.find_layer(*number)
    if index is None:
        return region, 0
    shapes = 0
    for top in top_cells:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        region.insert(top.begin_shapes_rec(index))
    return region, shapes


def parallel_run(pair):
    first, second = pair.first, pair.second
    dx, dy = first.dx(), first.dy()
    length = first.length()
    along = [((point.x - first.p1.x) * dx + (point.y - first.p1.y) * dy) / length for point in (second.p1, second.p2)]
    return max(0.0, min(length, max(along)) - max(0.0, min(along)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    arguments = parser.parse_args()

    tech = os.path.join(arguments.pdk_root, KLAYOUT_TECH)
    layers = topmetal2_layers(os.path.join(tech, "sg13g2.map"))
    space, width, run = kit_rule(os.path.join(tech, "drc/rule_decks/sg13g2_tech_default.json"))

    layout = db.Layout()
    layout.read(arguments.gds)
    top_cells = layout.top_cells()
    if not top_cells:
        raise SystemExit(f"{arguments.gds} holds no cell")
    unit = layout.dbu

    # shapes over the whole hierarchy
    print(f"TopMetal2 in {arguments.gds}, top cell {', '.join(cell.name for cell in top_cells)}")
    metal = db.Region()
    total = 0
    for purpose in ("drawing", "pin", "fill"):
        region, shapes = flat_region(layout, top_cells, layers[purpose])
        print(f"  {purpose:8s} {layers[purpose][0]}/{layers[purpose][1]:<3d} {shapes} shapes")
        total += shapes
        if purpose != "fill":
            metal += region
    metal.merge()

    # TM2.bR
    # Lines wider than the rule's width survive an opening by half that width. The check then measures every
    # line against those wide parts. Shielding is off, because with it two wide lines hide each other: the
    # edge of each line in the first layer lies on its own edge in the second.
    half_width = int(round(width / 2 / unit))
    wide = metal.sized(-half_width).sized(half_width)
    pairs = metal.separation_check(wide, int(round(space / unit)), False, db.Region.Euclidian, None,
                                   int(round(run / unit)) + 1, None, False)
    violations = {}
    for pair in pairs.each():
        key = tuple(sorted((str(pair.first), str(pair.second))))
        violations.setdefault(key, pair)
    print(f"TM2.bR: {space:g} um between TopMetal2 lines where one is wider than {width:g} um and they run "
          f"side by side for more than {run:g} um, on drawing and pin shapes")
    for pair in sorted(violations.values(), key=lambda pair: (pair.bbox().left, pair.bbox().bottom)):
        box = pair.bbox()
        print(f"  spacing {pair.distance() * unit:.3f} um over {parallel_run(pair) * unit:.3f} um at "
              f"({box.left * unit:.3f}, {box.bottom * unit:.3f}) to ({box.right * unit:.3f}, {box.top * unit:.3f})")

    verdict = "FAIL" if total or violations else "PASS"
    print(f"topmetal2: {verdict}, TopMetal2 shapes {total}, TM2.bR violations {len(violations)}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
