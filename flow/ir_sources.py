#!/usr/bin/env python3
# ============================================================================
# ir_sources.py  --  chip grid feed points on the supply straps
# ============================================================================
"""Usage: ir_sources.py [--pitch UM] [--offset UM] [--toml FILE] [--csv FILE] FINAL.def

The chip's TopMetal2 stripes run across the block's TopMetal1 straps, one
stripe of each net every pitch, VDD from the offset and VSS half a pitch
later. Every crossing of a stripe with a strap of its own net is a feed."""

import argparse
import re
import sys

STRAP_LAYER = "TopMetal1"
NETS = ["VDD", "VSS"]
PATH_STARTS = {"ROUTED", "FIXED", "COVER", "SHIELD", "NEW"}
PATH_OPTIONS = {"SHAPE", "STYLE", "MASK"}
FEEDS_PER_LINE = 4


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def fail(text):
    print(f"ir_sources: {text}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF special nets
# ----------------------------------------------------------------------------

def read_def(path, nets):
    units = None
    die = None
    statements = {}
    current = None
    inside = False
    with open(path) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                words = line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
                if words[:1] == ["-"]:
                    current = words[1] if words[1] in nets else None
                    if current:
                        statements[current] = []
                if current:
                    statements[current].extend(words)
                    if words[-1:] == [";"]:
                        current = None
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    for net in nets:
        if net not in statements:
            fail(f"{path}: no special net {net}")
    die = [value / units for value in die]
    return die, {net: wire_boxes(words, units) for net, words in statements.items()}


def wire_boxes(words, units):
    """Rectangles (layer, x0, y0, x1, y1) in um of one special net's wiring."""
    boxes = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "NEW" or (word in PATH_STARTS and words[index - 1] == "+"):
            index += 2 if word == "SHIELD" else 1
            layer, width = words[index], int(words[index + 1])
            index += 2
            points = []
            while index < len(words) and words[index] not in ("NEW", ";"):
                if words[index] == "+":
                    if words[index + 1] not in PATH_OPTIONS:
                        break
                    index += 3
                elif words[index] == "(":
                    x, y = words[index + 1:index + 3]
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    index = words.index(")", index) + 1
                else:
                    index += 1
            # Special wires end flush with their points
            half = width // 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if width == 0:
                    continue
                if x0 == x1:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                else:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                boxes.append((layer, *(value / units for value in box)))
        elif word == "RECT" and words[index - 1] == "+":
            layer = words[index + 1]
            x0, y0, x1, y1 = (int(words[index + offset]) for offset in (3, 4, 7, 8))
            boxes.append((layer, min(x0, x1) / units, min(y0, y1) / units,
                          max(x0, x1) / units, max(y0, y1) / units))
            index += 10
        else:
            index += 1
    return boxes


# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

def straps(boxes):
    """Centre line and span of each strap, and whether the straps run in y."""
    upright = []
    lying = []
    for layer, x0, y0, x1, y1 in boxes:
        if layer != STRAP_LAYER:
            continue
        if y1 - y0 > x1 - x0:
            upright.append((round((x0 + x1) / 2, 3), y0, y1))
        else:
            lying.append((round((y0 + y1) / 2, 3), x0, x1))
    if upright and lying:
        fail(f"{STRAP_LAYER} straps run both ways")
    return upright or lying, bool(upright)


def feeds(die, boxes_by_net, pitch, offset):
    """Feed points (net, x, y) in um, and the stripe positions of each net."""
    points = []
    stripes = {}
    ways = set()
    for order, net in enumerate(NETS):
        lines, upright = straps(boxes_by_net[net])
        if not lines:
            fail(f"no {STRAP_LAYER} strap on {net}")
        ways.add(upright)
        low, high = (die[1], die[3]) if upright else (die[0], die[2])
        first = low + offset + order * pitch / len(NETS)
        count = int((high - first) // pitch) + 1
        stripes[net] = [round(first + index * pitch, 3) for index in range(max(count, 0))]
        found = set()
        for centre, start, end in lines:
            for position in stripes[net]:
                if start <= position <= end:
                    found.add((centre, position) if upright else (position, centre))
        if not found:
            fail(f"no stripe crosses a strap of {net} at pitch {um(pitch)} um")
        points.extend((net, x, y) for x, y in sorted(found))
    if len(ways) > 1:
        fail(f"the {STRAP_LAYER} straps of {' and '.join(NETS)} run different ways")
    return points, stripes, ways.pop()


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_toml(path, points, stripes, upright, pitch, def_path):
    across = "y" if upright else "x"
    lines = [
        f"# Generated by flow/ir_sources.py --pitch {um(pitch)} {def_path}",
        f"# TopMetal2 stripes of each net every {um(pitch)} um, fed where they cross",
        f"# the {STRAP_LAYER} straps of the same net",
        "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for stripe in stripes[net]:
            row = [f'["{STRAP_LAYER}", {um(x)}, {um(y)}]' for name, x, y in points
                   if name == net and (y if upright else x) == stripe]
            if not row:
                continue
            lines.append(f"    # {across} = {um(stripe)}")
            for start in range(0, len(row), FEEDS_PER_LINE):
                lines.append("    " + ", ".join(row[start:start + FEEDS_PER_LINE]) + ",")
        lines.append("]")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_csv(path, points):
    with open(path, "w") as out:
        out.write("net,layer,x_um,y_um\n")
        for net, x, y in points:
            out.write(f"{net},{STRAP_LAYER},{um(x)},{um(y)}\n")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("def_path", metavar="FINAL.def")
    parser.add_argument("--pitch", type=float, default=200.0, help="stripe pitch of each net in um")
    parser.add_argument("--offset", type=float, help="first VDD stripe from the die edge in um; default pitch / 4")
    parser.add_argument("--toml", help="lines of the sign-off's [power] table")
    parser.add_argument("--csv", help="net, layer, x and y of each feed")
    args = parser.parse_args()
    if args.pitch <= 0:
        fail("the pitch must be positive")
    offset = args.pitch / 4 if args.offset is None else args.offset

    die, boxes_by_net = read_def(args.def_path, NETS)
    points, stripes, upright = feeds(die, boxes_by_net, args.pitch, offset)

    if args.toml:
        write_toml(args.toml, points, stripes, upright, args.pitch, args.def_path)
    if args.csv:
        write_csv(args.csv, points)
    for net in NETS:
        count = sum(1 for name, _, _ in points if name == net)
        print(f"{net}: {len(stripes[net])} stripes, {count} feeds")


if __name__ == "__main__":
    main()
