#!/usr/bin/env python3
# ============================================================================
# gds.py  --  final DEF merged with cell and SRAM layouts
# ============================================================================
"""Stream a routed DEF to GDS with KLayout and check what it holds.

Usage: gds.py DEF GDS --lef LEF... --cells GDS... --map MAP [--top NAME]
"""

import argparse
import re
import sys

import klayout.db as db


# Words that can follow a point of a route and are no via
ROUTE_WORDS = {"RECT", "MASK", "VIRTUAL", "NEW", "TAPER", "TAPERRULE", "STYLE", "SHAPE"}


def def_counts(path):
    """Components by master, and vias in the routed signal nets."""
    masters = {}
    vias = 0
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[2]] = masters.get(words[2], 0) + 1
            elif section == "NETS":
                vias += sum(1 for match in re.finditer(r"\)\s+([A-Za-z_]\w*)", line)
                            if match.group(1) not in ROUTE_WORDS)
    return masters, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", default="azdec")
    parser.add_argument("--allow-empty", default=r"RM_IHPSG13_\dP_BITKIT_.*")
    args = parser.parse_args()

    # Read the DEF
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.map
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.produce_net_names = True
    # Cells are left empty here and filled from their own GDS below
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.top_cell()
    if top is None or top.name != args.top:
        sys.exit(f"gds: top cell is {top.name if top else 'missing'}, expected {args.top}")

    # Fill the cells
    for path in args.cells:
        layout.read(path)

    # Every placed master must now have a layout of its own
    masters, net_vias = def_counts(args.def_file)
    allow = re.compile(args.allow_empty)
    empty = []
    for name in masters:
        cell = layout.cell(name)
        if cell is None or cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
            empty.append(name)
    for cell in layout.each_cell():
        if cell.is_ghost_cell() and not allow.fullmatch(cell.name):
            empty.append(cell.name)
    empty = sorted(set(empty))
    if empty:
        sys.exit(f"gds: {len(empty)} cells without layout, first {empty[:5]}")

    # Vias of the signal nets arrive as instances of via cells in the top
    master_names = set(masters)
    via_instances = 0
    placed = 0
    for instance in top.each_inst():
        name = instance.cell.name
        count = instance.size() if instance.is_regular_array() else 1
        if name in master_names:
            placed += count
        else:
            via_instances += count
    if placed != sum(masters.values()):
        sys.exit(f"gds: {placed} cell instances in the top, the DEF places {sum(masters.values())}")
    if via_instances < net_vias:
        sys.exit(f"gds: {via_instances} vias in the top, the DEF's nets hold {net_vias}; were the LEFs found?")

    layout.write(args.gds_file)
    print(f"gds: {args.gds_file}: {placed} cells of {len(masters)} masters, "
          f"{via_instances} via instances for {net_vias} signal vias")


if __name__ == "__main__":
    main()
