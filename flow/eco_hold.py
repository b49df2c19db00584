#!/usr/bin/env python3
# =============================================================================
# eco_hold.py  --  held wires as special nets, and the ECO routes spliced
# =============================================================================
"""Usage: flow/eco_hold.py special EDIT.def TOUCHED.txt TECH.lef OUT.def [RELEASED.txt]
          flow/eco_hold.py splice EDIT.def ROUTED.def TOUCHED.txt OUT.def [RELEASED.txt]
          flow/eco_hold.py release MARKERS.rpt TOUCHED.txt RELEASED.txt EDIT.def

special: every net that the ECO does not touch becomes a special net whose
wires are special wires of the same shapes, so that the router takes them as
fixed and routes only the touched nets. A regular wire ends half its width
past its points, so each segment is lengthened by that much.

splice: the routes of the touched nets are taken from ROUTED into EDIT,
whose other nets keep their wiring text as it was.

release: a held net that a route marker names beside a touched net blocks
the access to a taken spare's pin. It is added to the released nets, whose
wires are taken away and routed again with the touched ones in the next
round. Supply nets are never released, and a marker on a clock net (USE
CLOCK in EDIT) stops the stage, since the clock tree must keep its wires.
Exit 0 after adding nets, 1 when none is added, 2 when a marker has no
touched net or names a clock net."""

import os
import re
import sys


def read_widths(tech_lef):
    widths = {}
    layer = None
    routing = False
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, routing = words[1], False
        elif words[0] == "TYPE" and layer:
            routing = words[1].rstrip(";") == "ROUTING"
        elif words[0] == "WIDTH" and layer and routing and layer not in widths:
            widths[layer] = float(words[1].rstrip(";"))
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    return widths


def sections(lines):
    """Line numbers of the DEF's SPECIALNETS and NETS sections."""
    found = {}
    for number, line in enumerate(lines):
        words = line.split()
        if words and words[0] in ("SPECIALNETS", "NETS") and len(words) >= 2 and words[1].isdigit():
            found[words[0]] = number
        elif len(words) >= 2 and words[0] == "END" and words[1] in ("SPECIALNETS", "NETS"):
            found["END " + words[1]] = number
    for key in ("SPECIALNETS", "END SPECIALNETS", "NETS", "END NETS"):
        if key not in found:
            sys.exit(f"eco_hold: the DEF has no {key} line")
    return found


def entries(lines, start, end):
    """Net entries between a section's head and end line, as (name, text)."""
    result = []
    current = []
    for line in lines[start + 1:end]:
        if not current and not line.strip().startswith("- "):
            sys.exit(f"eco_hold: unexpected line in NETS: {line.strip()[:80]}")
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            result.append((name, "".join(current)))
            current = []
    if current:
        sys.exit("eco_hold: the NETS section ends inside an entry")
    return result


def ndr_widths(lines, dbu):
    rules = {}
    name = None
    for line in lines:
        words = line.split()
        if words[:1] == ["NONDEFAULTRULES"]:
            name = ""
        elif name is not None and words[:1] == ["-"]:
            name = words[1]
            rules[name] = {}
        elif name and words[:2] == ["+", "LAYER"]:
            rules[name][words[2]] = int(words[4])
        elif words[:2] == ["END", "NONDEFAULTRULES"]:
            break
    return rules


# Manufacturing grid in database units
GRID = 5

TOKEN = re.compile(r"\(|\)|;|\+|[^\s()+;]+")


def to_special(name, text, widths, rules, dbu):
    tokens = TOKEN.findall(text)
    if tokens[0] != "-" or tokens[1] != name:
        sys.exit(f"eco_hold: cannot read the entry of {name}")
    index = 2
    connections = []
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append("( " + " ".join(tokens[index + 1:close]) + " )")
        index = close + 1

    use = "SIGNAL"
    rule = None
    shapes = []
    rects = []
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            sys.exit(f"eco_hold: {name}: unexpected {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "USE":
            use = tokens[index]
            index += 1
        elif keyword == "NONDEFAULTRULE":
            rule = tokens[index]
            index += 1
        elif keyword == "ROUTED":
            index = read_wiring(name, tokens, index, widths, rules.get(rule, {}), dbu, shapes, rects)
        else:
            sys.exit(f"eco_hold: {name}: + {keyword} is not handled")

    out = [f"    - {name} " + " ".join(connections) + f" + USE {use}\n"]
    for number, shape in enumerate(shapes):
        out.append(("      + ROUTED " if number == 0 else "      NEW ") + shape + "\n")
    for rect in rects:
        out.append("      + " + rect + "\n")
    out.append("    ;\n")
    return "".join(out)


def read_wiring(name, tokens, index, widths, rule, dbu, shapes, rects):
    while True:
        layer = tokens[index]
        index += 1
        if layer not in widths:
            sys.exit(f"eco_hold: {name}: {layer} is not a routing layer")
        width = rule.get(layer, round(widths[layer] * dbu))
        if index < len(tokens) and tokens[index] == "TAPER":
            width = round(widths[layer] * dbu)
            index += 1
        half = width / 2
        if half != int(half):
            sys.exit(f"eco_hold: {name}: odd width {width} on {layer}")
        half = int(half)
        last = None
        after_via = False
        while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) != 2:
                    sys.exit(f"eco_hold: {name}: point {values} is not handled")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if after_via:
                    sys.exit(f"eco_hold: {name}: a path goes on past a via")
                if last is not None:
                    shapes.append(segment(layer, width, half, last, (x, y)))
                last = (x, y)
                index = close + 1
            elif tokens[index] == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                x1, y1 = last[0] + values[0], last[1] + values[1]
                x2, y2 = last[0] + values[2], last[1] + values[3]
                # The reader wants a special net's rectangle to have one even
                # side and takes no polygon, so a patch with two odd sides is
                # written as two overlapping rectangles, one grid step short
                # at either end, which cover it exactly and stay on the grid
                if (x2 - x1) % 2 and (y2 - y1) % 2:
                    if y2 - y1 > GRID:
                        rects.append(f"RECT {layer} ( {x1} {y1} ) ( {x2} {y2 - GRID} )")
                        rects.append(f"RECT {layer} ( {x1} {y1 + GRID} ) ( {x2} {y2} )")
                    elif x2 - x1 > GRID:
                        rects.append(f"RECT {layer} ( {x1} {y1} ) ( {x2 - GRID} {y2} )")
                        rects.append(f"RECT {layer} ( {x1 + GRID} {y1} ) ( {x2} {y2} )")
                    else:
                        # A patch of one grid step grows by one step
                        rects.append(f"RECT {layer} ( {x1} {y1} ) ( {x2 + GRID} {y2} )")
                else:
                    rects.append(f"RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
                index += 7
            elif tokens[index] in ("VIRTUAL", "MASK", "TAPERRULE", "STYLE"):
                sys.exit(f"eco_hold: {name}: {tokens[index]} is not handled")
            else:
                shapes.append(f"{layer} 0 ( {last[0]} {last[1]} ) {tokens[index]}")
                after_via = True
                index += 1
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index


def segment(layer, width, half, start, end):
    (x1, y1), (x2, y2) = sorted([start, end])
    if y1 == y2:
        x1, x2 = x1 - half, x2 + half
    elif x1 == x2:
        y1, y2 = min(y1, y2) - half, max(y1, y2) + half
    else:
        sys.exit(f"eco_hold: diagonal segment on {layer}")
    return f"{layer} {width} ( {x1} {y1} ) ( {x2} {y2} )"


def read_names(*paths):
    names = set()
    for path in paths:
        if path:
            names |= set(open(path).read().split())
    return names


def unrouted(text):
    """A net entry without its wiring."""
    start = text.find("+ ROUTED")
    if start < 0:
        return text
    return text[:start].rstrip() + "\n    ;\n"


def special(edit, touched_path, tech_lef, out_path, released_path=None):
    lines = open(edit).readlines()
    released = read_names(released_path)
    touched = read_names(touched_path) | released
    found = sections(lines)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:200])).group(1))
    widths = read_widths(tech_lef)
    rules = ndr_widths(lines, dbu)

    nets = entries(lines, found["NETS"], found["END NETS"])
    kept, held = [], []
    for name, text in nets:
        (kept if name in touched else held).append((name, text))
    missing = touched - {name for name, _ in kept}
    if missing:
        sys.exit(f"eco_hold: touched nets not in the DEF: {sorted(missing)[:5]}")

    old_special = int(lines[found["SPECIALNETS"]].split()[1])
    with open(out_path, "w") as out:
        out.writelines(lines[:found["SPECIALNETS"]])
        out.write(f"SPECIALNETS {old_special + len(held)} ;\n")
        out.writelines(lines[found["SPECIALNETS"] + 1:found["END SPECIALNETS"]])
        for name, text in held:
            out.write(to_special(name, text, widths, rules, dbu))
        out.writelines(lines[found["END SPECIALNETS"]:found["NETS"]])
        out.write(f"NETS {len(kept)} ;\n")
        for name, text in kept:
            out.write(unrouted(text) if name in released else text)
        out.writelines(lines[found["END NETS"]:])
    print(f"eco_hold: {len(held)} nets held as special nets, {len(kept)} left to route, "
          f"{len(released)} of them released")


def splice(edit, routed, touched_path, out_path, released_path=None):
    lines = open(edit).readlines()
    touched = read_names(touched_path, released_path)
    found = sections(lines)
    routed_lines = open(routed).readlines()
    routed_found = sections(routed_lines)
    routes = dict(entries(routed_lines, routed_found["NETS"], routed_found["END NETS"]))
    missing = touched - set(routes)
    if missing:
        sys.exit(f"eco_hold: touched nets not in the routed DEF: {sorted(missing)[:5]}")

    spliced = 0
    with open(out_path, "w") as out:
        out.writelines(lines[:found["NETS"] + 1])
        for name, text in entries(lines, found["NETS"], found["END NETS"]):
            if name in touched:
                text = routes[name]
                spliced += 1
            out.write(text)
        out.writelines(lines[found["END NETS"]:])
    print(f"eco_hold: routes of {spliced} touched nets spliced in")


def clock_nets(edit):
    names = set()
    for line in open(edit):
        if "+ USE CLOCK" in line:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                names.add(match.group(1))
    return names


def release(markers, touched_path, released_path, edit):
    touched = read_names(touched_path)
    released = read_names(released_path) if os.path.exists(released_path) else set()
    clocks = clock_nets(edit)
    if not clocks:
        print(f"eco_hold: no clock net found in {edit}")
        return 2
    text = open(markers).read()
    added = set()
    for block in re.split(r"(?=violation type:)", text):
        if not block.strip():
            continue
        nets = set(re.findall(r"net:(\S+)", block))
        if not nets & (touched | released):
            print(f"eco_hold: a marker without a touched net: {block.split(chr(10))[0]} {sorted(nets)}")
            return 2
        if nets & clocks:
            print(f"eco_hold: a marker on the clock net {sorted(nets & clocks)[0]}, which is never released")
            return 2
        added |= {net for net in nets - touched - released if net not in SUPPLIES}
    if not added:
        print("eco_hold: no held net to release")
        return 1
    with open(released_path, "a") as out:
        out.write("".join(f"{net}\n" for net in sorted(added)))
    print(f"eco_hold: {len(added)} held nets released: {' '.join(sorted(added))}")
    return 0


SUPPLIES = {"VDD", "VSS"}


def main():
    if len(sys.argv) in (6, 7) and sys.argv[1] == "special":
        special(*sys.argv[2:])
    elif len(sys.argv) in (6, 7) and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "release":
        sys.exit(release(*sys.argv[2:]))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
