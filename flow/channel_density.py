#!/usr/bin/env python3
# ============================================================================
# channel_density.py  --  placement density of the macro channels
# ============================================================================
"""Usage: flow/channel_density.py [--max PERCENT] PLACED.def

Prints the standard-cell density of each region of the floorplan: the two
channels between the rows of each strip, the centre band and the west and
east regions. Density is cell area over the free area of the region, the
area less macros and halos. Fails if a region has no free area, or, with
--max, if a channel is denser than PERCENT."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import cell_sizes, read_def, settings, union_area  # noqa: E402

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"


def overlap(box, region):
    x0, y0 = max(box[0], region[0]), max(box[1], region[1])
    x1, y1 = min(box[2], region[2]), min(box[3], region[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--max", type=float, default=None)
    args = parser.parse_args()

    values = settings()
    layout = read_def(args.def_path)
    sizes = cell_sizes([os.environ["CELL_LEF"], os.environ["SRAM_LEF"]])
    dbu = layout["dbu"]
    halo = float(values["macro_halo"])

    macros = []
    cells = []
    for name, (master, x, y, _) in layout["components"].items():
        if x is None or master not in sizes:
            continue
        width, height = sizes[master]
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if master == SRAM:
            macros.append((name, box))
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cells.append(box)
    if len(macros) != 12:
        print(f"FAIL: channel density: {len(macros)} SRAMs placed, not 12")
        sys.exit(1)

    # Regions from the macro rows: the channels lie between the rows of a
    # strip, the centre band between the strips
    die = [value / dbu for value in layout["die"]]
    x_low = min(box[0] for _, box in macros)
    x_high = max(box[2] for _, box in macros)
    by_row = {}
    for _, box in macros:
        by_row.setdefault(round(box[1], 1), []).append(box)
    rows = sorted(by_row)
    if len(rows) != 4:
        print(f"FAIL: channel density: macros stand in {len(rows)} rows, not 4")
        sys.exit(1)
    south_outer, south_inner, north_inner, north_outer = (by_row[row][0] for row in rows)
    regions = {
        "south channel": (x_low, south_outer[3], x_high, south_inner[1]),
        "north channel": (x_low, north_inner[3], x_high, north_outer[1]),
        "centre band": (x_low, south_inner[3], x_high, north_inner[1]),
        "west region": (die[0], die[1], x_low, die[3]),
        "east region": (x_high, die[1], die[2], die[3]),
    }

    halos = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for _, box in macros]
    failures = []
    print(f"{'region':<15} {'free um2':>12} {'cells um2':>12} {'density':>8}")
    for name, region in regions.items():
        blocked = union_area([part for part in (overlap(box, region) for box in halos) if part])
        free = (region[2] - region[0]) * (region[3] - region[1]) - blocked
        used = sum((part[2] - part[0]) * (part[3] - part[1])
                   for part in (overlap(box, region) for box in cells) if part)
        if free <= 0:
            failures.append(f"{name} has no free area")
            continue
        density = 100.0 * used / free
        print(f"{name:<15} {free:12.0f} {used:12.0f} {density:7.1f}%")
        if args.max is not None and name.endswith("channel") and density > args.max:
            failures.append(f"{name} at {density:.1f}% is over {args.max:.1f}%")

    if failures:
        print("FAIL: channel density: " + "; ".join(failures))
        sys.exit(1)
    print("PASS: channel density")


if __name__ == "__main__":
    main()
