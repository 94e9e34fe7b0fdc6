#!/usr/bin/env python3
"""Outline from a measured cell and macro area: core at the target utilization, die at 1.4:1 on the cell grid."""
import argparse

SITE_UM = 0.48
ROW_UM = 3.78
SIDE_MARGIN_UM = 10.08
END_MARGIN_UM = 11.34


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", type=float, required=True, help="standard-cell area in um2, fill excluded")
    parser.add_argument("--macros", type=float, required=True, help="macro area in um2")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=1.4)
    args = parser.parse_args()

    target = (args.cells + args.macros) / args.utilization
    best = None
    for rows in range(300, 700):
        core_height = rows * ROW_UM
        die_height = core_height + 2 * END_MARGIN_UM
        sites = round((args.aspect * die_height - 2 * SIDE_MARGIN_UM) / SITE_UM)
        for width_sites in (sites - 1, sites, sites + 1):
            core_width = width_sites * SITE_UM
            core_area = core_width * core_height
            if core_area < target:
                continue
            die_width = core_width + 2 * SIDE_MARGIN_UM
            aspect_error = abs(die_width / die_height / args.aspect - 1)
            area_excess = core_area / target - 1
            score = aspect_error + area_excess
            if best is None or score < best[0]:
                best = (score, width_sites, rows, core_width, core_height, die_width, die_height, core_area)

    if best is None:
        raise SystemExit("no outline found")
    _, width_sites, rows, core_width, core_height, die_width, die_height, core_area = best
    utilization = (args.cells + args.macros) / core_area
    print(f"target core area     {target:,.0f} um2")
    print(f"core                 {width_sites} sites x {rows} rows = {core_width:.2f} x {core_height:.2f} um"
          f" ({core_area:,.0f} um2, {100 * utilization:.2f}%)")
    print(f"die                  {die_width:.2f} x {die_height:.2f} um ({die_width * die_height:,.0f} um2,"
          f" {die_width / die_height:.4f}:1)")
    print(f"DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"CORE_AREA = {SIDE_MARGIN_UM:.2f} {END_MARGIN_UM:.2f} {SIDE_MARGIN_UM + core_width:.2f}"
          f" {END_MARGIN_UM + core_height:.2f}")


if __name__ == "__main__":
    main()
