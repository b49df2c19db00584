#!/usr/bin/env python3
# ============================================================================
# spare_list.py  --  spare cells of the routed layout
# ============================================================================
"""Usage: flow/spare_list.py --out LIST.txt FINAL.def

Writes the cluster and place of every spare cell (spare_NN_<role>_<k>) for
metal-only changes, and whether a metal-only change has taken it, with the
net that its output now drives. The master is taken from the DEF, because
repair can resize the spare flops."""

import argparse
import math
import os
import re
import sys

SPARE_NAME = re.compile(r"spare_(\d{2})_([a-z0-9_]+)_(\d+)$")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(text):
    sys.exit(f"spare_list: {text}")


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

def read_spares(path):
    """Returns the units, the die's lower-left corner and the spare cells."""
    dbu = None
    die = None
    cells = []
    statement = ""
    section = False
    with open(path) as text:
        for line in text:
            if not section:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = re.findall(r"-?\d+", line)
                    die = (int(numbers[0]), int(numbers[1]))
                elif line.startswith("COMPONENTS "):
                    section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-" or not words[1].startswith("spare_"):
                continue
            name, master = words[1], words[2]
            match = SPARE_NAME.match(name)
            if not match:
                fail(f"{name} in {path} does not follow spare_NN_<role>_<k>")
            place = PLACE.search(" ".join(words))
            if not place:
                fail(f"{name} has no place in {path}")
            cells.append({"name": name, "master": master, "cluster": match.group(1),
                          "x": int(place.group(1)), "y": int(place.group(2)), "orient": place.group(3)})
        else:
            fail(f"no complete COMPONENTS section in {path}")
    if dbu is None or die is None:
        fail(f"no units or die area in {path}")
    return dbu, die, cells


TIE_NET = re.compile(r"spare_\d+_(low|high)(_\d+)?$")
OUTPUTS = ("X", "Y", "Q")


def read_pins(path, names):
    """Returns the net on each pin of the named cells, from the NETS section."""
    pins = {name: {} for name in names}
    loads = {}
    statement = ""
    section = False
    with open(path) as text:
        for line in text:
            if not section:
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            statement += line
            if ";" not in line:
                continue
            entry, statement = statement, ""
            head = entry.split("+ ROUTED")[0]
            match = re.match(r"\s*-\s+(\S+)", head)
            if not match:
                continue
            net = match.group(1)
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            loads[net] = len(connections)
            for instance, pin in connections:
                instance = instance.replace("\\", "")
                if instance in pins:
                    pins[instance][pin] = net
        else:
            fail(f"no complete NETS section in {path}")
    return pins, loads


def state_of(cell, pins, loads):
    """Free while wired as made, else taken with the net of its output."""
    master = cell["master"]
    wiring = pins[cell["name"]]
    if "tielo" in master or "tiehi" in master:
        return "tie", "-"
    if "antenna" in master:
        return ("free", "-") if not wiring else ("taken", next(iter(wiring.values())))
    output = next((wiring[pin] for pin in OUTPUTS if pin in wiring), None)
    if master.startswith("sg13g2_sdfrbpq"):
        taken = not TIE_NET.match(wiring.get("D", ""))
    else:
        inputs = [net for pin, net in wiring.items() if pin not in OUTPUTS]
        taken = any(not TIE_NET.match(net) for net in inputs) or (output is not None and loads[output] > 1)
    return ("taken", output or "-") if taken else ("free", "-")


# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

def write_list(path, def_path, dbu, die, cells, states):
    decimals = max(3, math.ceil(math.log10(dbu)))

    def um(value):
        return f"{value / dbu:.{decimals}f}"

    clusters = {}
    for cell in cells:
        clusters.setdefault(cell["cluster"], []).append(cell)

    lines = [
        "# " + "=" * 76,
        "# azdec_spares.txt  --  spare cells of the routed layout",
        "# " + "=" * 76,
        f"# Generated by flow/spare_list.py from {def_path}",
        f"# {len(clusters)} clusters, {len(cells)} cells",
        "#",
        "# Places are in um from the die's lower-left corner, which is the",
        "# origin of the abstract. x and y give the lower-left corner of the",
        "# placed cell, and the orientation is that of the DEF. A cluster line",
        "# gives the box that holds the corners of its cells. A cell is free",
        "# while wired as made, or taken by a metal-only change, with the net",
        "# that its output drives; tie cells hold the free cells' inputs.",
        f"# {sum(state == 'taken' for state, _ in states.values())} cells taken",
        "",
        f"# {'cluster':<12}{'cells':>5}{'x_min':>11}{'y_min':>11}{'x_max':>11}{'y_max':>11}",
    ]
    for number, members in sorted(clusters.items()):
        xs = [cell["x"] - die[0] for cell in members]
        ys = [cell["y"] - die[1] for cell in members]
        lines.append(f"{'cluster':<8}{number:<6}{len(members):>5}{um(min(xs)):>11}{um(min(ys)):>11}"
                     f"{um(max(xs)):>11}{um(max(ys)):>11}")

    lines += ["", f"# {'cell':<6}{'instance':<26}{'master':<20}{'x':>10}{'y':>11}  {'orient':<8}"
                  f"{'cluster':<9}{'state':<7}net"]
    for cell in sorted(cells, key=lambda cell: cell["name"]):
        state, net = states[cell["name"]]
        lines.append(f"{'cell':<8}{cell['name']:<26}{cell['master']:<20}{um(cell['x'] - die[0]):>10}"
                     f"{um(cell['y'] - die[1]):>11}  {cell['orient']:<8}{cell['cluster']:<9}{state:<7}{net}")

    temporary = path + ".new"
    with open(temporary, "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(temporary, path)
    return len(clusters)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("def_path", metavar="FINAL.def")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not os.path.exists(args.def_path):
        fail(f"missing {args.def_path}")

    dbu, die, cells = read_spares(args.def_path)
    if not cells:
        fail(f"no spare cells in {args.def_path}")
    pins, loads = read_pins(args.def_path, {cell["name"] for cell in cells})
    states = {cell["name"]: state_of(cell, pins, loads) for cell in cells}
    count = write_list(args.out, args.def_path, dbu, die, cells, states)
    taken = sum(state == "taken" for state, _ in states.values())
    print(f"spare_list: {count} clusters, {len(cells)} cells ({taken} taken) written to {args.out}")


if __name__ == "__main__":
    main()
