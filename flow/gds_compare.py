#!/usr/bin/env python3
# ============================================================================
# gds_compare.py  --  two layouts compared layer by layer
# ============================================================================
"""Usage: gds_compare.py START.gds ECO.gds --map MAP --allow LAYER... [--top NAME] [--self-test]

Every layer and datatype of either layout is compared flat (XOR of the
merged shapes under the top cell); text labels are not compared. The layers that differ are the change's
mask set. The comparison fails when a layer outside the --allow list
differs, such as any layer below Metal1, or when a layout cannot be read.
Layer names come from the layout's map file; a layer that the map does not
name is printed by its numbers and is never allowed. --self-test plants a
shape of the active layer (1/0) in the ECO's top cell, and passes only if
the comparison then fails on that layer."""

PLANTED = (1, 0)

import argparse
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 4 and not line.startswith("#") and words[2].isdigit() and words[3].isdigit():
                key = (int(words[2]), int(words[3]))
                names.setdefault(key, words[0] if words[1] != "FILL" else f"{words[0]}.fill")
    return names


def load(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top) if top else layout.top_cell()
    if cell is None:
        sys.exit(f"FAIL: gds compare: {path} has no top cell {top or ''}")
    return layout, cell


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--map", required=True)
    parser.add_argument("--allow", nargs="+", required=True)
    parser.add_argument("--top", default="azdec")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    names = layer_names(args.map)
    start, start_top = load(args.start, args.top)
    eco, eco_top = load(args.eco, args.top)
    if args.self_test:
        box = eco_top.bbox()
        centre = box.center()
        side = round(1.0 / eco.dbu)
        eco_top.shapes(eco.layer(*PLANTED)).insert(db.Box(centre.x, centre.y, centre.x + side, centre.y + side))
        print(f"self-test: a 1 x 1 um shape on {PLANTED[0]}/{PLANTED[1]} planted in the ECO's layout")

    keys = set()
    for layout in (start, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    print(f"{'layer':<16} {'gds':>7} {'start shapes':>13} {'eco shapes':>11} {'xor polygons':>13} {'xor um2':>10}")
    changed = []
    store = db.DeepShapeStore()
    store.threads = args.threads
    for key in sorted(keys):
        regions = []
        counts = []
        for layout, top in ((start, start_top), (eco, eco_top)):
            index = layout.find_layer(db.LayerInfo(*key))
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            region = db.Region(top.begin_shapes_rec(index), store)
            regions.append(region)
            counts.append(region.count())
        difference = regions[0] ^ regions[1]
        polygons = difference.count()
        area = difference.area() * start.dbu * start.dbu
        name = names.get(key, f"{key[0]}/{key[1]}")
        print(f"{name:<16} {key[0]:>4}/{key[1]:<2} {counts[0]:>13} {counts[1]:>11} {polygons:>13} {area:>10.3f}")
        if polygons:
            changed.append(name)

    outside = [name for name in changed if name not in args.allow]
    print(f"mask set of the change: {' '.join(changed) or 'none'}")
    if args.self_test:
        planted = names.get(PLANTED, f"{PLANTED[0]}/{PLANTED[1]}")
        if planted in outside:
            print(f"PASS: gds compare self-test: the planted shape on {planted} fails the comparison")
            return 0
        print(f"FAIL: gds compare self-test: the planted shape on {planted} was not caught")
        return 1
    if outside:
        print(f"FAIL: gds compare: layers outside {' '.join(args.allow)} differ: {' '.join(outside)}")
        return 1
    print(f"PASS: gds compare: only {' '.join(changed) or 'no layer'} differ, all within the allowed set")
    return 0


if __name__ == "__main__":
    sys.exit(main())
