#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  --  layout against floorplan, scan and spare targets
# ============================================================================
"""Usage: check_floorplan.py [--self-test] [--routed] [--dont-touch LIST] [--taken LIST] LAYOUT.def

LIST names the instances that carry dont_touch (flow/dont_touch.tcl), and
must be given when the layout has spare cells. --routed takes a layout
after the clock tree, whose spare flops are clocked from tree leaves.
--taken names the ECO stage's report of the spares that a metal-only change
took (function, spare and master on each line after a title line); those
are held to the rule of taken spares and every other spare to its free rule.
Cell views come from the LEF files named by CELL_LEF and SRAM_LEF, and the
targets from flow/settings.tcl. Exit status 1 on any failed check."""

import argparse
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

ORIENT         = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
LAYER_ORDER    = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PASS_THROUGH   = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_PATH     = re.compile(r"^sg13g2_(buf|inv)_\d+$")
SPARE_NAME     = re.compile(r"spare_(\d\d)_(.+)_(\d+)")
SPARE_SETTINGS = ["spare_mix", "spare_flop", "spare_diode", "spare_tie_low", "spare_tie_high",
                  "spare_tie_fanout", "spare_bound", "spare_tight_length", "spare_tight_bound",
                  "spare_zone_units", "spare_zone_radius", "spare_zone_flops", "spare_zone_gates",
                  "spare_clusters"]
FLOP_PINS      = {"D": "not a tie-low of cluster {number}",
                  "RESET_B": "not the tie-high of cluster {number}",
                  "CLK": "not {clocks}",
                  "SCE": "not led from scan_en through buffers",
                  "SCD": "not led from a scan flop or scan_in"}
# Inputs whose non-controlling value is high; every other input of a
# spare gate is held low when a change leaves it unused
TIE_HIGH_PINS  = {"sg13g2_nand2_1": {"A", "B"}, "sg13g2_nand3_1": {"A", "B", "C"},
                  "sg13g2_a21oi_1": {"A1", "A2"}, "sg13g2_o21ai_1": {"B1"}, "sg13g2_mux2_1": {"S"}}
CLOCK_SOURCE   = {False: "the net of clk_core or clk_reg", True: "led from clk_core or clk_reg through buffers"}
SITE_STRIDE    = 10
LISTED         = 10

SETTINGS_SCRIPT = """
    if {[catch {source flow/settings.tcl} message]} {
        puts stderr "settings.tcl: $message"
        exit 1
    }
    foreach name [lsort [info vars]] {
        if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive}} continue
        puts "$name\\t[join [set $name] { }]"
    }
"""


def settings():
    with open("flow/settings.tcl") as source:
        names = sorted(set(re.findall(r"::env\((\w+)\)", source.read())))
    script = "foreach name {" + " ".join(names) + "} { set ::env($name) - }\n" + SETTINGS_SCRIPT
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def read_lef(paths):
    """Size and pins of each macro; a pin is (direction, use)."""
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro, pin = words[1], None
                    cells[macro] = {"size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) >= 2 and words[1] in (macro, pin):
                    if words[1] == pin:
                        pin = None
                    else:
                        macro = None
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    cells[macro]["pins"][pin] = [None, "SIGNAL"]
                elif pin and words[0] == "DIRECTION" and len(words) >= 2:
                    cells[macro]["pins"][pin][0] = words[1]
                elif pin and words[0] == "USE" and len(words) >= 2:
                    cells[macro]["pins"][pin][1] = words[1]
                elif not pin and words[0] == "SIZE" and len(words) >= 4:
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
    return cells


def cell_sizes(paths):
    return {name: cell["size"] for name, cell in read_lef(paths).items() if cell["size"]}


def signal_pins(cell, direction):
    return [pin for pin, (way, use) in cell["pins"].items() if way == direction and use in ("SIGNAL", "CLOCK")]


def read_def(path):
    layout = {"components": {}, "pins": {}, "port_directions": {}, "nets": {}, "rows": [], "bad_rows": [],
              "special_layers": set(), "route_layers": set()}
    with open(path) as text:
        content = text.read()
    layout["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", content)
    layout["die"] = tuple(int(value) for value in die.groups())

    for line in re.findall(r"^ROW\s.*$", content, re.M):
        row = re.fullmatch(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)\s*;", line.strip())
        if row:
            layout["rows"].append(tuple(int(value) for value in row.groups()))
        else:
            layout["bad_rows"].append(line.strip())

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
        port = name.group(1).replace("\\", "")
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        layout["pins"][port] = (layer.group(1) if layer else None,
                                (int(place.group(1)), int(place.group(2))) if place else None)
        layout["port_directions"][port] = direction.group(1) if direction else None

    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", content, re.S)
    if section:
        layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)", section.group(1)))

    # Connections come before the first "+" of a net; the wiring after it
    # holds coordinate pairs that would read as pins
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", content, re.S)
    for statement in section.group(1).split(";\n") if section else []:
        head, *wiring = re.split(r"\s\+\s", statement, maxsplit=1)
        wiring = wiring[0] if wiring else ""
        name = re.search(r"-\s+(\S+)", head)
        if not name:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layout["nets"][name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                                                           for inst, pin in pins]
        if "ROUTED" in wiring:
            layout["route_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", wiring))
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


def read_taken(path):
    """Spare name to master from the ECO stage's report, or None."""
    if path is None:
        return None
    taken = {}
    with open(path) as source:
        lines = source.read().splitlines()
    for line in lines[1:]:
        words = line.split()
        if len(words) < 3 or not words[1].startswith("spare_"):
            sys.exit(f"FAIL: {path}: unreadable line {line!r}")
        taken[words[1]] = words[2]
    if not taken:
        sys.exit(f"FAIL: {path} names no spare")
    return taken


def read_dont_touch(path):
    """Names of the instances with dont_touch, or None where the list is unreadable."""
    if path is None or not os.path.isfile(path):
        return None, [f"dont_touch list {path} is missing" if path else "no dont_touch list given (--dont-touch)"]
    names = set()
    errors = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) > 1:
                errors.append(f"{path}:{number} is not one instance name")
            names.update(words)
    return names, errors


def check(layout, values, cells, dont_touch, routed=False, taken=None):
    """Failures, notes and the facts that the self-test needs."""
    sizes = {name: cell["size"] for name, cell in cells.items() if cell["size"]}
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
    macro_boxes = []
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
        macro_boxes.append(box)
        halos.append((max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                      min(box[2] + halo, core[2]), min(box[3] + halo, core[3])))
    if found != set(expected):
        fail(f"macros found {sorted(found)}, expected {sorted(expected)}")

    # Keep-outs and utilization. Fill cells carry no signal pin and are
    # left out of the cell area, because the routed layout is full of them.
    cell_area = 0.0
    fill_count = 0
    inside = 0
    for name, (master, x, y, orient) in layout["components"].items():
        if master == sram or master not in sizes:
            continue
        width, height = sizes[master]
        if x is None:
            fail(f"cell {name} is unplaced")
            continue
        if signal_pins(cells[master], "INPUT") or signal_pins(cells[master], "OUTPUT"):
            cell_area += width * height
        else:
            fill_count += 1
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
                 f"(core {core_area:.0f} less macros and halos {blocked:.0f})"
                 + (f", {fill_count} fill cells left out" if fill_count else ""))
    if routed:
        notes.append(f"utilization band {100 * low:.0f}% to {100 * high:.0f}% not checked on the routed layout, "
                     f"because the clock tree and repairs add cells after placement")
    elif not low <= utilization <= high:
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
    spare_stitched = sum(1 for name in stitched if name.startswith("spare_"))
    notes.append(f"{len(lengths)} chains of {min(lengths or [0])} to {max(lengths or [0])} flops, "
                 f"{len(stitched)} of {len(flops)} scan flops, {spare_stitched} of them spare")

    spares = SpareCheck(layout, values, cells, fail, notes, taken)
    spares.run(dont_touch, routed, core, macro_boxes, halos, flops)
    return failures, notes, spares.facts


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

class SpareCheck:
    def __init__(self, layout, values, cells, fail, notes, taken=None):
        self.taken = taken or {}
        self.layout = layout
        self.values = values
        self.cells = cells
        self.fail = fail
        self.notes = notes
        self.components = layout["components"]
        self.nets = layout["nets"]
        self.dbu = layout["dbu"]
        self.facts = {}

    def run(self, dont_touch, routed, core, macro_boxes, halos, flops):
        missing = [name for name in SPARE_SETTINGS if name not in self.values]
        if missing:
            self.fail(f"settings.tcl sets no {', '.join(missing)}")
            return
        mix = self.values["spare_mix"].split()
        self.mix = {master: int(count) for master, count in zip(mix[0::2], mix[1::2])}
        self.flop_master = self.values["spare_flop"]
        self.diode_master = self.values["spare_diode"]
        self.low_master = self.values["spare_tie_low"]
        self.high_master = self.values["spare_tie_high"]
        for master in list(self.mix) + [self.low_master, self.high_master]:
            if master not in self.cells:
                self.fail(f"spare master {master} has no LEF view")
                return
        self.find_clusters()
        self.count()
        self.place()
        self.distance(core, macro_boxes, halos)
        self.zones()
        self.wiring(routed, flops)
        self.flags(dont_touch)

    def inputs(self, master):
        return signal_pins(self.cells[master], "INPUT")

    def outputs(self, master):
        return signal_pins(self.cells[master], "OUTPUT")

    def is_gate(self, master):
        return master in self.mix and master not in (self.flop_master, self.diode_master)

    def centre(self, name):
        master, x, y, _ = self.components[name]
        width, height = self.cells[master]["size"]
        return x + width * self.dbu / 2, y + height * self.dbu / 2

    # Clusters by name
    def find_clusters(self):
        self.clusters = defaultdict(dict)
        self.cluster_of = {}
        for name, (master, *_) in self.components.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.fullmatch(name)
            if not match or match.group(2) != re.sub(r"^sg13g2_", "", master):
                self.fail(f"spare cell {name} ({master}) is not named spare_NN_<cell>_<k>")
                continue
            self.clusters[match.group(1)][name] = master
            self.cluster_of[name] = match.group(1)
        self.flops = sorted(name for name, master in self.spare_cells() if master == self.flop_master)
        self.facts["clusters"] = self.clusters

    def spare_cells(self):
        return ((name, members[name]) for members in self.clusters.values() for name in members)

    # Total and mix. Every signal input of the gates and each flop's D is
    # held low, and the reset pins high.
    def count(self):
        planned = int(self.values["spare_clusters"])
        if len(self.clusters) != planned:
            self.fail(f"{len(self.clusters)} spare clusters, {planned} planned")
        fanout = int(self.values["spare_tie_fanout"])
        low_pins = 0
        for master, count in self.mix.items():
            inputs = self.inputs(master)
            if master == self.diode_master:
                continue
            if master == self.flop_master:
                if "D" not in inputs:
                    self.fail(f"spare flop {master} has no input pin D")
                inputs = ["D"]
            low_pins += count * len(inputs)
        tie_lows = math.ceil(low_pins / fanout)
        cluster = Counter(self.mix)
        cluster[self.low_master] += tie_lows
        cluster[self.high_master] += 1
        for number, members in sorted(self.clusters.items()):
            have = Counter(members.values())
            for master in sorted(set(have) | set(cluster)):
                if have[master] != cluster[master]:
                    self.fail(f"spare cluster {number} holds {have[master]} {master}, {cluster[master]} planned")
        self.notes.append(f"spare clusters {len(self.clusters)} of {planned} planned, each of "
                          f"{sum(cluster.values())} cells: {sum(self.mix.values())} in the mix, {tie_lows} tie-low "
                          f"for {low_pins} low pins at {fanout} a tie, 1 tie-high")

    # Place of each cluster: the mean of its cells' centres
    def place(self):
        self.places = {}
        for number, members in sorted(self.clusters.items()):
            centres = []
            for name in members:
                if self.components[name][1] is None:
                    self.fail(f"spare cell {name} is unplaced")
                else:
                    centres.append(self.centre(name))
            if centres:
                self.places[number] = (sum(x for x, _ in centres) / len(centres),
                                       sum(y for _, y in centres) / len(centres))

    # Distance from the row sites, over the regions that the spare script
    # draws from the macro rows
    def distance(self, core, macro_boxes, halos):
        dbu = self.dbu
        halo = float(self.values["macro_halo"]) * dbu
        bound = float(self.values["spare_bound"]) * dbu
        tight_bound = float(self.values["spare_tight_bound"]) * dbu
        tight_length = float(self.values["spare_tight_length"])
        if self.layout["bad_rows"]:
            self.fail(f"{len(self.layout['bad_rows'])} ROW statements unread, first: {self.layout['bad_rows'][0]}")
        bottoms = sorted({box[1] for box in macro_boxes})
        if not self.layout["rows"]:
            self.fail("the DEF has no ROW statements, so the spare distance is unchecked")
            return
        if len(macro_boxes) != 12 or len(bottoms) != 4:
            self.fail(f"{len(macro_boxes)} macros in {len(bottoms)} rows, so the spare regions are unknown")
            return
        if not self.places:
            self.fail("no spare cluster is placed, so every site is out of reach")
            return

        strip_x0 = min(box[0] for box in macro_boxes)
        strip_x1 = max(box[2] for box in macro_boxes)
        tops = [next(box[3] for box in macro_boxes if box[1] == bottom) for bottom in bottoms]
        regions = {"west": (core[0], core[1], strip_x0 - halo, core[3]),
                   "east": (strip_x1 + halo, core[1], core[2], core[3]),
                   "south_channel": (strip_x0, tops[0] + halo, strip_x1, bottoms[1] - halo),
                   "north_channel": (strip_x0, tops[2] + halo, strip_x1, bottoms[3] - halo),
                   "centre": (strip_x0, tops[1] + halo, strip_x1, bottoms[2] - halo)}
        tight_x = strip_x1 - tight_length * dbu

        # A site between two regions counts with the nearer one
        def region_of(x, y):
            gaps = [(max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1), region)
                    for region, (x0, y0, x1, y1) in regions.items()]
            region = min(gaps)[1]
            return "tight end" if region == "south_channel" and x >= tight_x else region

        site_width = float(self.values["site_width"]) * dbu
        row_height = float(self.values["row_height"]) * dbu
        worst = {}
        sampled = 0
        in_halo = 0
        for x0, y0, columns, rows, step_x, step_y in self.layout["rows"]:
            for row in range(rows):
                y = y0 + row * step_y + row_height / 2
                near = [(cx, abs(y - cy)) for cx, cy in self.places.values()]
                for index in sorted(set(range(0, columns, SITE_STRIDE)) | {columns - 1}):
                    x = x0 + index * step_x + site_width / 2
                    sampled += 1
                    if any(hx0 < x < hx1 and hy0 < y < hy1 for hx0, hy0, hx1, hy1 in halos):
                        in_halo += 1
                    distance = min(abs(x - cx) + dy for cx, dy in near)
                    region = region_of(x, y)
                    if region not in worst or distance > worst[region][0]:
                        worst[region] = (distance, x, y)
        if in_halo:
            self.fail(f"{in_halo} sampled sites lie in macro halos")
        for region, (distance, x, y) in sorted(worst.items()):
            limit = tight_bound if region == "tight end" else bound
            if distance > limit:
                self.fail(f"site at ({x / dbu:.1f}, {y / dbu:.1f}) um in the {region} lies {distance / dbu:.1f} um "
                          f"from the nearest spare cluster, over {limit / dbu:.0f} um")
        order = ["west", "east", "south_channel", "tight end", "north_channel", "centre"]
        self.notes.append("spare distance, worst site per region: "
                          + ", ".join(f"{region} {worst[region][0] / dbu:.1f} um" for region in order if region in worst)
                          + f" (bounds {bound / dbu:.0f} um, {tight_bound / dbu:.0f} um in the south channel's last "
                          f"{tight_length:.0f} um; {sampled} site centres, every {SITE_STRIDE}th site and both ends "
                          f"of each row segment)")

    # Zones around the units' mean places
    def zones(self):
        dbu = self.dbu
        radius = float(self.values["spare_zone_radius"]) * dbu
        zone_flops = int(self.values["spare_zone_flops"])
        zone_gates = int(self.values["spare_zone_gates"])
        self.facts["zones"] = {}
        for unit in self.values["spare_zone_units"].split():
            members = [self.centre(name) for name, (master, x, *_) in self.components.items()
                       if name.startswith(unit + ".") and x is not None and self.cells.get(master, {}).get("size")]
            if not members:
                self.fail(f"no placed cell of {unit}, so its spare zone is unknown")
                continue
            mean_x = sum(x for x, _ in members) / len(members)
            mean_y = sum(y for _, y in members) / len(members)
            zone = [number for number, (x, y) in sorted(self.places.items())
                    if abs(x - mean_x) + abs(y - mean_y) <= radius]
            masters = [master for number in zone for master in self.clusters[number].values()]
            flop_count = masters.count(self.flop_master)
            gate_count = sum(1 for master in masters if self.is_gate(master))
            self.facts["zones"][unit] = (zone, flop_count, gate_count)
            self.notes.append(f"{unit} spare zone within {radius / dbu:.0f} um of ({mean_x / dbu:.1f}, "
                              f"{mean_y / dbu:.1f}) um: clusters {' '.join(zone) or 'none'}, {flop_count} flops "
                              f"and {gate_count} gates")
            if flop_count < zone_flops:
                self.fail(f"{unit} spare zone holds {flop_count} spare flops, under {zone_flops}")
            if gate_count < zone_gates:
                self.fail(f"{unit} spare zone holds {gate_count} spare gates, under {zone_gates}")

    # Net tracing
    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.layout["port_directions"].get(pin) == "INPUT":
                    return inst, pin
            elif self.components.get(inst, ("",))[0] in self.cells:
                if self.cells[self.components[inst][0]]["pins"].get(pin, [None])[0] == "OUTPUT":
                    return inst, pin
        return None

    # Back from a net through single-input cells of one kind to a source,
    # which is a port in ports or, with flops given, a flop's Q
    def traces_to(self, net, ports, through, flops=()):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source = self.driver(net)
            if source is None:
                return False
            inst, pin = source
            if inst == "PIN":
                return pin in ports
            if inst in flops and pin == "Q":
                return True
            master = self.components[inst][0]
            inputs = self.inputs(master)
            if not through.match(master) or len(inputs) != 1:
                return False
            net = self.net_of.get((inst, inputs[0]))
        return False

    # Whether a net loads only SCD pins, scan outputs and buffers that feed
    # nothing else
    def feeds_chain_only(self, net, own, flops, seen):
        if net is None or net in seen:
            return False
        seen.add(net)
        others = [entry for entry in self.nets.get(net, []) if entry != own]
        if not others:
            return False
        for inst, pin in others:
            if inst == "PIN":
                if not pin.startswith("scan_out"):
                    return False
            elif inst in flops:
                if pin != "SCD":
                    return False
            else:
                master = self.components.get(inst, ("",))[0]
                if not PASS_THROUGH.match(master):
                    return False
                for out_pin in self.outputs(master):
                    if not self.feeds_chain_only(self.net_of.get((inst, out_pin)), (inst, out_pin), flops, seen):
                        return False
        return True

    # Wiring by kind of cell. Before the tree the spare flops sit on the
    # clock ports' nets, after it on leaves of a tree without clock gates.
    def wiring(self, routed, flops):
        self.net_of = {entry: net for net, pins in self.nets.items() for entry in pins}
        port_net = {pin: net for net, pins in self.nets.items() for inst, pin in pins if inst == "PIN"}
        scan_ins = {port for port in port_net if port.startswith("scan_in")}
        fanout = int(self.values["spare_tie_fanout"])
        faults = []
        clock_of = {}
        for number, members in sorted(self.clusters.items()):
            tie_nets = {self.low_master: set(), self.high_master: set()}
            for name, master in sorted(members.items()):
                if master not in tie_nets:
                    continue
                for pin in self.outputs(master):
                    net = self.net_of.get((name, pin))
                    if net is None:
                        continue
                    tie_nets[master].add(net)
                    loads = [entry for entry in self.nets[net] if entry != (name, pin)]
                    if master == self.low_master and len(loads) > fanout:
                        faults.append(f"spare tie-low {name} drives {len(loads)} pins, over {fanout}")
                    for inst, load in loads:
                        if self.cluster_of.get(inst) != number:
                            faults.append(f"spare tie {name} drives {inst} {load}, outside cluster {number}")
                        elif (master == self.high_master and (members[inst] != self.flop_master or load != "RESET_B")
                              and not (inst in self.taken and load in TIE_HIGH_PINS.get(members[inst], ()))):
                            faults.append(f"spare tie-high {name} drives {inst} {load}, not a flop's RESET_B")
            low_nets = tie_nets[self.low_master]
            high_nets = tie_nets[self.high_master]

            for name, master in sorted(members.items()):
                if master in tie_nets:
                    continue
                if name in self.taken:
                    faults += self.taken_wiring(name, master, number, low_nets, high_nets, routed, flops, clock_of)
                    continue
                inputs = self.inputs(master)
                outputs = self.outputs(master)
                if master == self.diode_master:
                    faults += [f"spare diode {name} pin {pin} is on net {self.net_of[(name, pin)]}"
                               for pin in inputs + outputs if (name, pin) in self.net_of]
                    continue
                if master != self.flop_master:
                    for pin in inputs:
                        net = self.net_of.get((name, pin))
                        if net not in low_nets:
                            faults.append(f"spare gate {name} pin {pin} is " + (f"on net {net}" if net else "open")
                                          + f", not on a tie-low of cluster {number}")
                    for pin in outputs:
                        net = self.net_of.get((name, pin))
                        if net is not None and len(self.nets[net]) > 1:
                            faults.append(f"spare gate {name} output {pin} drives net {net}")
                    continue

                for pin in inputs:
                    net = self.net_of.get((name, pin))
                    if pin == "D":
                        good = net in low_nets
                    elif pin == "RESET_B":
                        good = net in high_nets
                    elif pin == "CLK":
                        for clock in ("clk_core", "clk_reg"):
                            if (self.traces_to(net, {clock}, CLOCK_PATH) if routed
                                    else net is not None and net == port_net.get(clock)):
                                clock_of[name] = clock
                        good = name in clock_of
                    elif pin == "SCE":
                        good = self.traces_to(net, {"scan_en"}, CLOCK_PATH)
                    elif pin == "SCD":
                        good = self.traces_to(net, scan_ins, PASS_THROUGH, flops)
                    else:
                        good = False
                    if not good:
                        faults.append(f"spare flop {name} pin {pin} is " + (f"on net {net}" if net else "open")
                                      + ", " + FLOP_PINS.get(pin, "which no rule allows").format(
                                          number=number, clocks=CLOCK_SOURCE[routed]))
                for pin in outputs:
                    if not self.feeds_chain_only(self.net_of.get((name, pin)), (name, pin), flops, set()):
                        faults.append(f"spare flop {name} output {pin} feeds more than the chain")

        reg_clusters = sorted({self.cluster_of[name] for name, clock in clock_of.items() if clock == "clk_reg"})
        for number in reg_clusters:
            mixed = [name for name, master in sorted(self.clusters[number].items())
                     if master == self.flop_master and clock_of.get(name) != "clk_reg"]
            if mixed:
                faults.append(f"spare cluster {number} has flops on clk_reg and {' '.join(mixed)} off it")
        if len(reg_clusters) != 1:
            faults.append(f"{len(reg_clusters)} spare clusters have their flops on clk_reg, 1 planned")
        for name in sorted(set(self.taken) - set(self.cluster_of)):
            faults.append(f"taken spare {name} on the ECO's list is not a spare cell of the layout")
        for text in faults[:LISTED]:
            self.fail(text)
        if len(faults) > LISTED:
            self.fail(f"{len(faults) - LISTED} more spare pins break the wiring rule")
        if self.taken:
            self.notes.append(f"taken spares: {len(self.taken)} on the ECO's list, held to the rule of taken spares")
        clocks = Counter(clock_of.values())
        self.notes.append(f"spare wiring of {len(self.flops)} flops, {clocks['clk_core']} on clk_core and "
                          f"{clocks['clk_reg']} on clk_reg (cluster {' '.join(reg_clusters) or 'none'}), clocks "
                          + ("traced through the tree" if routed else "on the ports' nets")
                          + f", faults found: {len(faults)}")

    # A taken gate has every input on a signal net or, where the change
    # leaves it unused, on a tie of its cluster at its non-controlling value,
    # and its output loaded. A taken flop keeps its clock, scan enable and
    # chain, and its D and RESET_B leave the ties.
    def taken_wiring(self, name, master, number, low_nets, high_nets, routed, flops, clock_of):
        faults = []
        expected = self.taken[name]
        if expected != master:
            faults.append(f"taken spare {name} is a {master}, the ECO's list says {expected}")
        ties = low_nets | high_nets
        if master == self.flop_master:
            for pin in self.inputs(master):
                net = self.net_of.get((name, pin))
                if pin in ("D", "RESET_B"):
                    good = net is not None and net not in ties
                elif pin == "CLK":
                    good = self.traces_to(net, {"clk_core"}, CLOCK_PATH) if routed else False
                    if good:
                        clock_of[name] = "clk_core"
                elif pin == "SCE":
                    good = self.traces_to(net, {"scan_en"}, CLOCK_PATH)
                elif pin == "SCD":
                    good = net is not None
                else:
                    good = False
                if not good:
                    faults.append(f"taken spare flop {name} pin {pin} is " + (f"on net {net}" if net else "open"))
            return faults
        used = 0
        for pin in self.inputs(master):
            net = self.net_of.get((name, pin))
            high = pin in TIE_HIGH_PINS.get(master, ())
            if net is None:
                faults.append(f"taken spare gate {name} pin {pin} is open")
            elif net in low_nets and high:
                faults.append(f"taken spare gate {name} pin {pin} is held low, its controlling value")
            elif net in high_nets and not high:
                faults.append(f"taken spare gate {name} pin {pin} is held high, its controlling value")
            elif net not in ties:
                used += 1
        loads = sum(len(self.nets[net]) - 1 for net in (self.net_of.get((name, pin)) for pin in self.outputs(master))
                    if net is not None)
        if used == 0 or loads == 0:
            faults.append(f"taken spare gate {name} is wired as a free spare ({used} inputs used, {loads} loads)")
        return faults

    # dont_touch on every spare cell but the flops, which the tree builder
    # must be free to take, and the spares that a change took
    def flags(self, dont_touch):
        if not self.clusters:
            return
        flagged, errors = dont_touch
        for text in errors:
            self.fail(text)
        if flagged is None:
            return
        wrong = []
        for name, master in sorted(self.spare_cells()):
            if (master == self.flop_master or name in self.taken) and name in flagged:
                wrong.append(f"spare {'flop' if master == self.flop_master else 'cell'} {name} has dont_touch")
            elif master != self.flop_master and name not in self.taken and name not in flagged:
                wrong.append(f"spare cell {name} ({master}) lacks dont_touch")
        for text in wrong[:LISTED]:
            self.fail(text)
        if len(wrong) > LISTED:
            self.fail(f"{len(wrong) - LISTED} more spare cells have the wrong dont_touch")
        flagged_flops = sum(1 for name in self.flops if name in flagged)
        flagged_others = sum(1 for name in self.cluster_of if name in flagged) - flagged_flops
        self.notes.append(f"dont_touch on {flagged_others} of {len(self.cluster_of) - len(self.flops)} spare gates, "
                          f"ties and diodes and on {flagged_flops} of {len(self.flops)} spare flops")


def report(failures, notes):
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("floorplan check " + ("FAILED" if failures else "passed"))
    return not failures


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def without_cluster(layout, number):
    prefix = f"spare_{number}_"
    layout = dict(layout)
    layout["components"] = {name: entry for name, entry in layout["components"].items()
                            if not name.startswith(prefix)}
    layout["nets"] = {net: [pin for pin in pins if not pin[0].startswith(prefix)]
                      for net, pins in layout["nets"].items() if not net.startswith(prefix)}
    return layout


def with_pin_moved(layout, inst, pin, net):
    layout = dict(layout)
    layout["nets"] = {name: [entry for entry in pins if entry != (inst, pin)]
                      for name, pins in layout["nets"].items()}
    if net is not None:
        layout["nets"][net].append((inst, pin))
    return layout


def self_test(layout, values, cells, dont_touch, routed, taken=None):
    """Each bad layout must fail on the items that it breaks."""
    cases = []
    blocked = []

    turned = dict(layout)
    turned["components"] = dict(layout["components"])
    macro = next((name for name in turned["components"] if name.endswith("u_ram0.u_macro")), None)
    master, x, y, orient = turned["components"].get(macro, (None, None, None, None))
    if orient == "N":
        turned["components"][macro] = (master, x, y, "FN")
        cases.append(("u_ram0 mirrored", turned, dont_touch, [r"macro \S*u_ram0\.u_macro has orientation FN"]))
    else:
        blocked.append(("u_ram0 mirrored", "no upright macro u_ram0 to turn"))

    _, _, facts = check(layout, values, cells, dont_touch, routed, taken)
    clusters = facts.get("clusters", {})
    zones = facts.get("zones", {})
    zone_flops = int(values.get("spare_zone_flops", 0))
    flop_master = values.get("spare_flop")
    gate_masters = set(values.get("spare_mix", "").split()[0::2]) - {flop_master, values.get("spare_diode")}

    # (a) One cluster of the zone with the fewest spare flops is removed,
    # which the total count must catch. Then clusters of that zone are
    # removed, the last first, until the zone is short of flops; a placed
    # zone can hold more than one cluster over its target.
    candidates = sorted((flops, unit, zone) for unit, (zone, flops, _) in zones.items() if zone)
    if candidates:
        flops, unit, zone = candidates[0]
        cases.append((f"(a) cluster {zone[-1]} of the {unit} zone removed", without_cluster(layout, zone[-1]),
                      dont_touch, [rf"^{len(clusters) - 1} spare clusters, "]))
        removed = []
        bad = layout
        for number in reversed(zone):
            if flops < zone_flops:
                break
            bad = without_cluster(bad, number)
            removed.append(number)
            flops -= list(clusters[number].values()).count(flop_master)
        cases.append((f"(a) cluster {' '.join(removed)} of the {unit} zone removed", bad, dont_touch,
                      [rf"^{len(clusters) - len(removed)} spare clusters, ",
                       rf"^{unit} spare zone holds \d+ spare flops, under {zone_flops}"]))
    else:
        blocked.append(("(a) zone cluster removed", "no spare zone holds a cluster"))

    # (b) One spare gate input on another cluster's tie-low, and open
    numbers = sorted(number for number in clusters if not taken or not set(clusters[number]) & set(taken))
    gates = sorted(name for name, master in clusters[numbers[0]].items() if master in gate_masters) if numbers else []
    other = next((net for net in sorted(layout["nets"]) if len(numbers) > 1
                  and net.startswith(f"spare_{numbers[1]}_low_")), None)
    if gates and other:
        gate = gates[0]
        pin = signal_pins(cells[clusters[numbers[0]][gate]], "INPUT")[0]
        cases.append((f"(b) {gate} {pin} on {other}", with_pin_moved(layout, gate, pin, other), dont_touch,
                      [rf"^spare gate {gate} pin {pin} is on net {other}, not on a tie-low"]))
        cases.append((f"(b) {gate} {pin} open", with_pin_moved(layout, gate, pin, None), dont_touch,
                      [rf"^spare gate {gate} pin {pin} is open"]))
    else:
        blocked.append(("(b) spare gate miswired", "no spare gate and tie-low net of another cluster"))

    # (c) One spare gate dropped from the dont_touch list
    flagged, errors = dont_touch
    if gates and flagged and gates[0] in flagged:
        cases.append((f"(c) {gates[0]} dropped from the dont_touch list", layout, (flagged - {gates[0]}, errors),
                      [rf"^spare cell {gates[0]} \(\S+\) lacks dont_touch"]))
    else:
        blocked.append(("(c) dont_touch dropped", "no flagged spare gate to drop"))

    # (d) A taken gate with an input held at its controlling value, and (e)
    # a taken spare left off the ECO's list
    if taken:
        bad_gate = next((name for name, master in sorted(taken.items()) if master in TIE_HIGH_PINS), None)
        if bad_gate:
            master = taken[bad_gate]
            pin = sorted(TIE_HIGH_PINS[master])[0]
            number = SPARE_NAME.fullmatch(bad_gate).group(1)
            low = next((net for net in sorted(layout["nets"]) if net.startswith(f"spare_{number}_low_")), None)
            if low:
                cases.append((f"(d) taken {bad_gate} {pin} held low", with_pin_moved(layout, bad_gate, pin, low),
                              dont_touch, [rf"^taken spare gate {bad_gate} pin {pin} is held low, its controlling value"],
                              taken))
            else:
                blocked.append(("(d) taken gate held low", f"no tie-low net in cluster {number}"))
        else:
            blocked.append(("(d) taken gate held low", "no taken gate with an input whose non-controlling value is high"))
        dropped = sorted(taken)[0]
        cases.append((f"(e) {dropped} left off the ECO's list", layout, dont_touch,
                      [rf"^spare (gate|flop) {dropped} pin \S+ is on net"],
                      {name: master for name, master in taken.items() if name != dropped}))

    for title, reason in blocked:
        print(f"FAIL: self-test {title} cannot run: {reason}")
    good = not blocked
    for title, bad, bad_dont_touch, patterns, *rest in cases:
        failures, _, _ = check(bad, values, cells, bad_dont_touch, routed, rest[0] if rest else taken)
        caught = [next((text for text in failures if re.search(pattern, text)), None) for pattern in patterns]
        for text in caught:
            if text:
                print(f"  {title}: FAIL: {text}")
        if all(caught):
            print(f"PASS: self-test {title} fails the check")
        else:
            print(f"FAIL: self-test {title} passes {caught.count(None)} of its {len(patterns)} items")
            good = False
    print("floorplan self-test " + ("passed" if good else "FAILED"))
    return good


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--dont-touch")
    parser.add_argument("--taken")
    args = parser.parse_args()
    if not os.path.isfile(args.def_path):
        print(f"FAIL: no layout {args.def_path}")
        sys.exit(1)
    values = settings()
    cells = read_lef([os.environ["CELL_LEF"], os.environ["SRAM_LEF"]])
    layout = read_def(args.def_path)
    dont_touch = read_dont_touch(args.dont_touch)
    taken = read_taken(args.taken)
    if args.self_test:
        sys.exit(0 if self_test(layout, values, cells, dont_touch, args.routed, taken) else 1)
    failures, notes, _ = check(layout, values, cells, dont_touch, args.routed, taken)
    sys.exit(0 if report(failures, notes) else 1)


if __name__ == "__main__":
    main()
