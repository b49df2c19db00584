#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  --  placed layout against floorplan and scan targets
# ============================================================================
"""Usage: check_floorplan.py [--self-test] PLACED.def

Cell sizes come from the LEF files named by CELL_LEF and SRAM_LEF, and the
targets from flow/settings.tcl. Exit status 1 on any failed check."""

import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def settings():
    script = """
        foreach name {TECH_LEF CELL_LEF SRAM_LEF SLOW_CELL_LIB SLOW_SRAM_LIB FUNC_SDC SHIFT_SDC LEAD_SDC} { set ::env($name) - }
        source flow/settings.tcl
        foreach name [lsort [info vars]] {
            if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive}} continue
            puts "$name\\t[join [set $name] { }]"
        }
    """
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "route_layers": set()}
    with open(path) as text:
        content = text.read()
    layout["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", content)
    layout["die"] = tuple(int(value) for value in die.groups())

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", content, re.S).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            layout["components"][name.replace("\\", "")] = (master, int(x), int(y), orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
            if match:
                layout["components"][match.group(1).replace("\\", "")] = (match.group(2), None, None, None)

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", content, re.S)
    for statement in section.group(1).split(";") if section else []:
        name = re.search(r"-\s+(\S+)", statement)
        if not name or "USE POWER" in statement or "USE GROUND" in statement:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layout["pins"][name.group(1).replace("\\", "")] = (
            layer.group(1) if layer else None,
            (int(place.group(1)), int(place.group(2))) if place else None)

    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", content, re.S)
    if section:
        layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)", section.group(1)))

    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", content, re.S)
    for statement in section.group(1).split(";\n") if section else []:
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        layout["nets"][name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
        layout["route_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    return layout


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            mx, my = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if any(x0 < mx < x1 and y0 < my < y1 for x0, y0, x1, y1 in boxes):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def check(def_path):
    values = settings()
    sizes = cell_sizes([os.environ["CELL_LEF"], os.environ["SRAM_LEF"]])
    layout = read_def(def_path)
    dbu = layout["dbu"]
    failures = []
    notes = []

    def fail(text):
        failures.append(text)

    # Outline
    margin_x = float(values["margin_x"]) * dbu
    margin_y = float(values["margin_y"]) * dbu
    die = layout["die"]
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    notes.append(f"die {(die[2] - die[0]) / dbu:.2f} x {(die[3] - die[1]) / dbu:.2f} um")

    # Macros and their orientation
    sram = values["sram_master"]
    halo = float(values["macro_halo"]) * dbu
    expected = {}
    for row, orient in (("north_outer", "R0"), ("north_inner", "MX"), ("south_outer", "MX"), ("south_inner", "R0")):
        for number in values[row].split():
            expected[int(number)] = (row, ORIENT[orient])
    halos = []
    found = set()
    for name, (master, x, y, orient) in layout["components"].items():
        if master != sram:
            continue
        match = re.search(r"u_ram(\d+)\.u_macro$", name)
        if not match or x is None:
            fail(f"macro {name} is unplaced or not named u_ramN.u_macro")
            continue
        number = int(match.group(1))
        found.add(number)
        row, want = expected.get(number, (None, None))
        if orient != want:
            fail(f"macro {name} has orientation {orient}, {row} needs {want}")
        width, height = sizes[master]
        box = (x, y, x + width * dbu, y + height * dbu)
        halos.append((max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                      min(box[2] + halo, core[2]), min(box[3] + halo, core[3])))
    if found != set(expected):
        fail(f"macros found {sorted(found)}, expected {sorted(expected)}")

    # Keep-outs and utilization
    cell_area = 0.0
    inside = 0
    for name, (master, x, y, orient) in layout["components"].items():
        if master == sram or master not in sizes:
            continue
        width, height = sizes[master]
        if x is None:
            fail(f"cell {name} is unplaced")
            continue
        cell_area += width * height
        x1, y1 = x + width * dbu, y + height * dbu
        for hx0, hy0, hx1, hy1 in halos:
            if x < hx1 and x1 > hx0 and y < hy1 and y1 > hy0:
                inside += 1
                if inside <= 5:
                    fail(f"cell {name} lies in a macro halo")
                break
    if inside > 5:
        fail(f"{inside} cells lie in macro halos in all")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    blocked = union_area(halos) / dbu / dbu
    utilization = cell_area / (core_area - blocked)
    low, high = float(values["utilization_min"]), float(values["utilization_max"])
    notes.append(f"utilization {100 * utilization:.1f}% of {core_area - blocked:.0f} um2 "
                 f"(core {core_area:.0f} less macros and halos {blocked:.0f})")
    if not low <= utilization <= high:
        fail(f"utilization {100 * utilization:.1f}% is outside {100 * low:.0f}% to {100 * high:.0f}%")

    # Pins on their edges and layers
    edges = {"west": (values["west_pins"], values["side_layer"]),
             "east": (values["east_pins"], values["side_layer"]),
             "south": (values["south_pins"], values["south_layer"])}
    placed_pins = 0
    for edge, (names, layer) in edges.items():
        for base in names.split():
            ports = [pin for pin in layout["pins"] if pin == base or re.fullmatch(re.escape(base) + r"\[\d+\]", pin)]
            if not ports:
                fail(f"no port {base}")
            for port in ports:
                pin_layer, place = layout["pins"][port]
                placed_pins += 1
                if place is None:
                    fail(f"port {port} is unplaced")
                    continue
                x, y = place
                side = {"west": x <= die[0] + margin_x, "east": x >= die[2] - margin_x,
                        "south": y <= die[1] + margin_y}[edge]
                if not side:
                    fail(f"port {port} at ({x / dbu:.2f}, {y / dbu:.2f}) is off the {edge} edge")
                if pin_layer != layer:
                    fail(f"port {port} is on {pin_layer}, not {layer}")
    if placed_pins != len(layout["pins"]):
        fail(f"{len(layout['pins']) - placed_pins} ports belong to no edge group")

    # Layers
    top = LAYER_ORDER.index(values["signal_top"])
    used = {layer for layer, _ in layout["pins"].values() if layer} | layout["route_layers"] | layout["special_layers"]
    for layer in sorted(used):
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
            fail(f"{layer} is used above {values['signal_top']}")

    # Scan chains
    loads = defaultdict(list)
    drives = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            loads[net].append((inst, pin))
            drives[(inst, pin)] = net
    scan_masters = set(values["scan_swaps"].split()[1::2])
    flops = {name for name, (master, *_) in layout["components"].items() if master in scan_masters}
    outputs = {pin: net for net, pins in layout["nets"].items() for inst, pin in pins if inst == "PIN"}
    chain_count = int(values["scan_chains"])
    limit = int(values["chain_limit"])

    scan_outs = {net: pin for pin, net in outputs.items() if pin.startswith("scan_out")}
    reached = {}

    # Follow a chain net through buffers and inverters to the next SCD pin
    # or a scan output. Each net is searched once.
    def next_flop(net):
        if net in reached:
            return reached[net]
        reached[net] = None
        step = None
        for inst, pin in loads.get(net, []):
            if inst in flops and pin == "SCD":
                step = ("flop", inst)
                break
        if step is None:
            for inst, pin in loads.get(net, []):
                master = layout["components"].get(inst, ("",))[0]
                if not PASS_THROUGH.match(master):
                    continue
                for out_pin in ("X", "Y"):
                    if (inst, out_pin) in drives:
                        step = next_flop(drives[(inst, out_pin)])
                        if step:
                            break
                if step:
                    break
        if step is None and net in scan_outs:
            step = ("out", scan_outs[net])
        reached[net] = step
        return step

    lengths = []
    stitched = set()
    for index in range(chain_count):
        net = outputs.get(f"scan_in[{index}]")
        length = 0
        end = None
        while net is not None:
            step = next_flop(net)
            if step is None:
                break
            kind, what = step
            if kind == "out":
                end = what
                break
            if what in stitched:
                fail(f"chain {index} meets flop {what} twice")
                break
            stitched.add(what)
            length += 1
            net = drives.get((what, "Q"))
        if end is None:
            fail(f"chain {index} from scan_in[{index}] reaches no scan output")
        lengths.append(length)
    if len(stitched) != len(flops):
        fail(f"{len(flops) - len(stitched)} of {len(flops)} scan flops are in no chain")
    if lengths and max(lengths) > limit:
        fail(f"longest chain holds {max(lengths)} flops, over {limit}")
    notes.append(f"{len(lengths)} chains of {min(lengths or [0])} to {max(lengths or [0])} flops, "
                 f"{len(stitched)} of {len(flops)} scan flops")

    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("floorplan check " + ("FAILED" if failures else "passed"))
    return not failures


def self_test(def_path):
    """A copy of the DEF with one macro turned must fail the check."""
    folder = tempfile.mkdtemp()
    try:
        bad = os.path.join(folder, "turned.def")
        with open(def_path) as source:
            text = source.read()
        turned, count = re.subn(r"(u_ram0\.u_macro\s+\S+\s.*?\+\s+\w+\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)N\b",
                                r"\1FN", text, count=1, flags=re.S)
        if not count:
            print("self-test: no upright macro u_ram0 to turn")
            return False
        with open(bad, "w") as target:
            target.write(turned)
        print("self-test: checking a DEF with u_ram0 mirrored")
        if check(bad):
            print("self-test FAILED: the turned macro passed")
            return False
        print("self-test passed: the turned macro was caught")
        return True
    finally:
        shutil.rmtree(folder)


def main():
    args = sys.argv[1:]
    if args[:1] == ["--self-test"] and len(args) == 2:
        sys.exit(0 if self_test(args[1]) else 1)
    if len(args) != 1:
        sys.exit(__doc__)
    sys.exit(0 if check(args[0]) else 1)


if __name__ == "__main__":
    main()
