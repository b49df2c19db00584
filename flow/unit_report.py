#!/usr/bin/env python3
# ============================================================================
# unit_report.py  --  cells, flops and area of a netlist by unit
# ============================================================================
"""Usage: unit_report.py NETLIST LEF [LEF ...]"""

import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\]]+)\s*\(")


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                    name = None
    return sizes


def kind_of(cell):
    if re.search(r"_(s?dfrbpq?|sdfbbp|dlh|dll)", cell):
        return "flops"
    if "_tie" in cell:
        return "ties"
    if re.search(r"_(buf|dlygate)_", cell):
        return "buffers"
    return "logic"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    sizes = cell_sizes(sys.argv[2:])
    counts = defaultdict(lambda: defaultdict(int))
    areas = defaultdict(lambda: defaultdict(float))
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire"):
                continue
            cell, name = match.groups()
            if cell not in sizes:
                continue
            name = name.lstrip("\\")
            unit = name.split(".")[0] if "." in name else "(top)"
            kind = "macros" if cell.startswith("RM_") else kind_of(cell)
            counts[unit][kind] += 1
            areas[unit][kind] += sizes[cell]

    kinds = ("logic", "flops", "buffers", "ties")
    header = f"{'unit':<18}{'cells':>9}{'flops':>8}{'buffers':>9}{'ties':>7}" \
             f"{'cell um2':>13}{'flop um2':>12}{'macros':>8}"
    print(header)
    print("-" * len(header))
    total_counts = defaultdict(int)
    total_areas = defaultdict(float)
    for unit in sorted(counts, key=lambda u: -sum(areas[u][k] for k in kinds)):
        cells = sum(counts[unit][k] for k in kinds)
        area = sum(areas[unit][k] for k in kinds)
        print(f"{unit:<18}{cells:>9}{counts[unit]['flops']:>8}{counts[unit]['buffers']:>9}"
              f"{counts[unit]['ties']:>7}{area:>13.0f}{areas[unit]['flops']:>12.0f}"
              f"{counts[unit]['macros']:>8}")
        for kind in kinds + ("macros",):
            total_counts[kind] += counts[unit][kind]
            total_areas[kind] += areas[unit][kind]
    print("-" * len(header))
    cells = sum(total_counts[k] for k in kinds)
    area = sum(total_areas[k] for k in kinds)
    print(f"{'total':<18}{cells:>9}{total_counts['flops']:>8}{total_counts['buffers']:>9}"
          f"{total_counts['ties']:>7}{area:>13.0f}{total_areas['flops']:>12.0f}"
          f"{total_counts['macros']:>8}")
    print()
    print(f"standard cell area {area / 1e6:.3f} mm2, macro area {total_areas['macros'] / 1e6:.3f} mm2")


if __name__ == "__main__":
    main()
