# Spare-cell plan from a placed database (run by openroad -python), written to flow/spare_plan.csv

import argparse
import os
import re
import sys
from collections import Counter

import odb

from image_extract import UNITS, unit_of_name

TILE_COLUMNS = 12
TILE_ROWS = 8
# A tile gets a cluster when logic covers at least this share of it.
TILE_LOGIC_SHARE = 0.01
MACRO_CLEARANCE = 10.0
CLUSTER_SPACING = 10.0

# Two rows of cells, each group with its tie cell in the middle. A tie drives at most eight inputs, which is
# the kit's fanout limit.
LOWER_ROW = [("tielo_0", ["sdfrbpq_1", "mux2_1"]),
             ("tielo_1", ["and2_1", "xor2_1", "xnor2_1", "or2_1"])]
UPPER_ROW = [("tielo_2", ["inv_1_0", "inv_4", "buf_4", "buf_1", "inv_1_1", "nand2_1"]),
             ("tielo_3", ["nor2_1", "a21oi_1", "o21ai_1"])]

REVISION_BITS = 24
REVISION_COLUMNS = 6
REVISION_TIE = "u_regs.g_revision\\[{}\\].g_tie.u_tie"
REVISION_SINK = re.compile(r"^u_regs\.response_rdata\\\[(\d+)\\\]")
REPEATED = re.compile(r"^(inv_1|tielo)_\d$")


def master_of(kind):
    match = REPEATED.match(kind)
    return "sg13g2_" + (match.group(1) if match else kind)


class Floor:
    """Rows, obstacles and occupied places of the core, in microns."""

    def __init__(self, block):
        self.dbu = block.getDefUnits()
        core = block.getCoreArea()
        self.core = [value / self.dbu for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
        self.rows = {}
        for row in block.getRows():
            box = row.getBBox()
            self.site = row.getSite().getWidth() / self.dbu
            self.row_height = (box.yMax() - box.yMin()) / self.dbu
            self.rows.setdefault(box.yMin() / self.dbu, []).append(
                (box.xMin() / self.dbu, box.xMax() / self.dbu, row.getOrient()))
        self.row_ys = sorted(self.rows)
        self.obstacles = []
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                self.obstacles.append(self.grown(inst.getBBox(), MACRO_CLEARANCE))
        for blockage in block.getBlockages():
            self.obstacles.append(self.grown(blockage.getBBox(), MACRO_CLEARANCE))

    def grown(self, box, margin):
        return (box.xMin() / self.dbu - margin, box.yMin() / self.dbu - margin,
                box.xMax() / self.dbu + margin, box.yMax() / self.dbu + margin)

    def orient(self, y):
        return self.rows[min(self.row_ys, key=lambda row_y: abs(row_y - y))][0][2]

    def free_spans(self, first, count, bottom, top):
        spans = [(start, end) for start, end, _ in self.rows[self.row_ys[first]]]
        for index in range(first + 1, first + count):
            spans = [(max(a, c), min(b, d)) for a, b in spans for c, d, _ in self.rows[self.row_ys[index]]
                     if max(a, c) < min(b, d)]
        for left, low, right, high in self.obstacles:
            if low >= top or high <= bottom:
                continue
            cut = []
            for start, end in spans:
                if right <= start or left >= end:
                    cut.append((start, end))
                    continue
                if left > start:
                    cut.append((start, left))
                if right < end:
                    cut.append((right, end))
            spans = cut
        return spans

    def place(self, target_x, target_y, width, rows):
        """Site-aligned lower left corner of a free footprint whose centre lies nearest the target."""
        best = None
        height = rows * self.row_height
        for first in range(len(self.row_ys) - rows + 1):
            bottom = self.row_ys[first]
            if abs(self.row_ys[first + rows - 1] - bottom - (rows - 1) * self.row_height) > 1e-6:
                continue
            centre_y = bottom + height / 2
            if best is not None and abs(centre_y - target_y) >= best[0]:
                continue
            for start, end in self.free_spans(first, rows, bottom, bottom + height):
                wanted = min(max(target_x - width / 2, start), end - width)
                sites = round((wanted - self.core[0]) / self.site)
                x = self.core[0] + sites * self.site
                if x < start - 1e-6:
                    x += self.site
                if x + width > end + 1e-6:
                    continue
                distance = abs(x + width / 2 - target_x) + abs(centre_y - target_y)
                if best is None or distance < best[0]:
                    best = (distance, round(x, 2), bottom)
        if best is None:
            sys.exit(f"no free place for a footprint of {width:.2f} um by {rows} rows")
        x, y = best[1], best[2]
        self.obstacles.append((x - CLUSTER_SPACING, y - CLUSTER_SPACING, x + width + CLUSTER_SPACING,
                               y + height + CLUSTER_SPACING))
        return x, y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--distance", type=float, required=True, help="largest distance of logic from a cluster, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        sys.exit(f"cannot read the database {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    if block is None:
        sys.exit(f"no block in {args.odb}")
    floor = Floor(block)
    dbu = floor.dbu

    def width(master_name):
        master = db.findMaster(master_name)
        if master is None:
            sys.exit(f"the kit has no cell {master_name}")
        return master.getWidth() / dbu

    # logic of the source placement
    revision_ties = {REVISION_TIE.format(bit) for bit in range(REVISION_BITS)}
    logic = []
    sinks = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock() or master.isFiller() or name.startswith("spare_") or name in revision_ties:
            continue
        if inst.getPlacementStatus() not in ("PLACED", "LOCKED", "FIRM"):
            sys.exit(f"{name} is not placed: the plan needs a placed database")
        box = inst.getBBox()
        logic.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu,
                      master.getWidth() * master.getHeight() / dbu / dbu, unit_of_name(name)))
        match = REVISION_SINK.match(name)
        if match and int(match.group(1)) < REVISION_BITS and master.getName().startswith("sg13g2_sdf"):
            sinks.append(logic[-1])
    if len(sinks) != REVISION_BITS:
        sys.exit(f"found {len(sinks)} of the {REVISION_BITS} read data registers that take REVISION")
    logic_area = sum(cell[2] for cell in logic)

    # REVISION group
    # Pairs of ties stand in rows of six at the centre of the read data registers that the bits reach, with
    # a free pair width between neighbours for the wiring.
    tie_width = max(width("sg13g2_tiehi"), width("sg13g2_tielo"))
    pair_pitch = 4 * tie_width
    group_rows = (REVISION_BITS + REVISION_COLUMNS - 1) // REVISION_COLUMNS
    group_width = (REVISION_COLUMNS - 1) * pair_pitch + 2 * tie_width
    target_x = sum(cell[0] for cell in sinks) / len(sinks)
    target_y = sum(cell[1] for cell in sinks) / len(sinks)
    group_x, group_y = floor.place(target_x, target_y, group_width, group_rows)
    plan = []
    for bit in range(REVISION_BITS):
        x = round(group_x + (bit % REVISION_COLUMNS) * pair_pitch, 2)
        y = round(group_y + (bit // REVISION_COLUMNS) * floor.row_height, 2)
        tie = REVISION_TIE.format(bit)
        plan.append([tie, "revision", "-", "-", "bus", x, y, floor.orient(y), "-"])
        plan.append([f"spare_revision_{bit}", "revision_spare", "-", "-", "bus", round(x + tie_width, 2), y,
                     floor.orient(y), tie])

    # clusters
    # Each tile in which logic covers enough of the area gets a cluster at the centre of that logic's area.
    # A cluster is then added beside the cell farthest from every cluster, until none lies beyond the distance.
    row_widths = [sum(width(master_of(kind)) for tie, kinds in row for kind in [tie] + kinds)
                  for row in (LOWER_ROW, UPPER_ROW)]
    cluster_width = max(row_widths)
    cluster_height = 2 * floor.row_height
    core_left, core_bottom, core_right, core_top = floor.core
    tile_width = (core_right - core_left) / TILE_COLUMNS
    tile_height = (core_top - core_bottom) / TILE_ROWS
    tiles = {}
    for x, y, area, _ in logic:
        key = (min(TILE_ROWS - 1, int((y - core_bottom) / tile_height)),
               min(TILE_COLUMNS - 1, int((x - core_left) / tile_width)))
        tile = tiles.setdefault(key, [0.0, 0.0, 0.0])
        tile[0] += area
        tile[1] += area * x
        tile[2] += area * y
    clusters = []
    for key in sorted(tiles):
        area, moment_x, moment_y = tiles[key]
        if area >= TILE_LOGIC_SHARE * tile_width * tile_height:
            clusters.append(floor.place(moment_x / area, moment_y / area, cluster_width, 2))
    tile_clusters = len(clusters)

    def centre(cluster):
        return cluster[0] + cluster_width / 2, cluster[1] + cluster_height / 2

    def nearest(x, y):
        return min(abs(x - cx) + abs(y - cy) for cx, cy in map(centre, clusters))

    distances = [nearest(x, y) for x, y, _, _ in logic]
    while max(distances) > args.distance:
        farthest = max(range(len(logic)), key=distances.__getitem__)
        print(f"Cell at ({logic[farthest][0]:.1f}, {logic[farthest][1]:.1f}) lies {distances[farthest]:.1f} um "
              f"from every cluster")
        clusters.append(floor.place(logic[farthest][0], logic[farthest][1], cluster_width, 2))
        cx, cy = centre(clusters[-1])
        distances = [min(distance, abs(x - cx) + abs(y - cy)) for distance, (x, y, _, _) in zip(distances, logic)]
        if distances[farthest] > args.distance:
            sys.exit(f"no free place within {args.distance} um of ({logic[farthest][0]:.1f}, {logic[farthest][1]:.1f})")

    # Clusters are numbered by tile row from the south and then from the west.
    clusters.sort(key=lambda cluster: (int((centre(cluster)[1] - core_bottom) / tile_height), cluster[0]))

    # A cluster serves the unit that holds most of the named cells' area around it.
    def unit_near(x, y):
        for reach in (100.0, 200.0, args.distance):
            counted = Counter()
            for cell_x, cell_y, area, unit in logic:
                if unit is not None and abs(cell_x - x) + abs(cell_y - y) <= reach:
                    counted[unit] += area
            if counted:
                return min(counted.items(), key=lambda item: (-item[1], UNITS.index(item[0])))[0]
        return "top"

    units = Counter()
    spare_area = 0.0
    for number, (x, y) in enumerate(clusters):
        unit = unit_near(*centre((x, y)))
        units[unit] += 1
        for row_index, row in enumerate((LOWER_ROW, UPPER_ROW)):
            row_y = round(y + row_index * floor.row_height, 2)
            cell_x = x
            for tie, kinds in row:
                half = (len(kinds) + 1) // 2
                for kind in kinds[:half] + [tie] + kinds[half:]:
                    name = f"spare_{number}_{kind}"
                    role = "tie" if kind == tie else "spare"
                    plan.append([name, role, master_of(kind), number, unit, round(cell_x, 2), row_y,
                                 floor.orient(row_y), "-" if role == "tie" else f"spare_{number}_{tie}"])
                    cell_x += width(master_of(kind))
                    spare_area += width(master_of(kind)) * floor.row_height
    spare_area += REVISION_BITS * tie_width * floor.row_height

    with open(args.out, "w") as stream:
        stream.write(f"# Generated by scripts/spare_plan.py from {os.path.basename(args.odb)}, "
                     f"{len(clusters)} clusters within {args.distance:g} um of all logic; do not edit\n")
        stream.write("name,role,master,cluster,unit,x_um,y_um,orient,tie\n")
        for row in plan:
            stream.write(",".join(f"{value:.2f}" if isinstance(value, float) else str(value) for value in row) + "\n")

    print(f"Tiles {TILE_COLUMNS} x {TILE_ROWS} of {tile_width:.1f} x {tile_height:.1f} um, "
          f"{tile_clusters} clusters from tiles and {len(clusters) - tile_clusters} added for distance")
    print(f"Clusters {len(clusters)} ({', '.join(f'{unit} {units[unit]}' for unit in UNITS if units[unit])}), "
          f"footprint {cluster_width:.2f} x {cluster_height:.2f} um")
    print(f"REVISION group at ({group_x:.2f}, {group_y:.2f}), {group_width:.2f} x "
          f"{group_rows * floor.row_height:.2f} um, read data registers at ({target_x:.1f}, {target_y:.1f})")
    print(f"Spare area {spare_area:.1f} um2, {100 * spare_area / logic_area:.2f}% of {logic_area:.0f} um2 "
          f"of standard cells")
    print(f"Largest distance of logic from a cluster {max(distances):.1f} um")


if __name__ == "__main__":
    main()
