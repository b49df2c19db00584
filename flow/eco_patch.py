#!/usr/bin/env python3
# =============================================================================
# eco_patch.py  --  logic cones of a functional ECO
# =============================================================================
"""List the cells and connections that a new netlist adds to a routed layout.

The new netlist is the synthesis of the patched RTL. A register of the new
netlist whose name the start layout lacks is new. A register of the start
layout is changed when its next-state cone in the new netlist reaches a new
register or a kept net that stands for a start net. Each such cone is traced
back to registers, macros, ports and kept nets, and written out as Tcl data
for the layout stage, which maps those boundaries onto nets of the layout.
Registers pair by name without the cell-kind suffix that synthesis appends.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from scan_chains import output_pins  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BOUNDARY = re.compile(r"^(sg13g2_s?df|sg13g2_dl|sg13g2_s?lgcp|RM_IHPSG13)")
TIE = re.compile(r"^sg13g2_tie")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        head, _, rest = text.partition(" ")
        return head[1:] + rest.strip()
    return text


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";") + 1:]
        self.inputs = set()
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if high == "" else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            if direction == "input":
                self.inputs.update(bits)
        self.cells = {}
        self.driver = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            name = net_name(name)
            connections = {pin: net_name(net) for pin, net in PIN.findall(pins) if net.strip()}
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if BOUNDARY.match(master)}


def base(name):
    return SUFFIX.sub("", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("new_netlist")
    parser.add_argument("start_netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--kept", action="append", default=[],
                        help="NET=REGISTER: bit i of the kept net equals the start net on REGISTER[i]'s D pin")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    outputs = output_pins(args.lef)
    new = Netlist(args.new_netlist, outputs)
    start = Netlist(args.start_netlist, outputs)

    start_registers = {base(name): name for name in start.registers()}
    kept = {}
    for entry in args.kept:
        net, register = entry.split("=")
        kept[net] = register

    def kept_register(net):
        match = re.match(r"^(.*)\[(\d+)\]$", net)
        if match and match.group(1) in kept:
            return f"{kept[match.group(1)]}[{match.group(2)}]"
        return None

    added_registers = sorted(name for name in new.registers() if base(name) not in start_registers)
    added_set = set(added_registers)

    # Nets that a change reaches: outputs of new registers and kept nets,
    # carried forward through logic
    loads = defaultdict(list)
    for cell, (master, connections) in new.cells.items():
        for pin, net in connections.items():
            if pin not in outputs.get(master, ()):
                loads[net].append((cell, pin))
    reached = set()
    front = [net for net in set(new.driver) | set(loads)
             if kept_register(net) is not None
             or (net in new.driver and new.driver[net][0] in added_set)]
    while front:
        net = front.pop()
        if net in reached:
            continue
        reached.add(net)
        for cell, _ in loads[net]:
            master, connections = new.cells[cell]
            if BOUNDARY.match(master):
                continue
            front.extend(other for pin, other in connections.items() if pin in outputs.get(master, ()))

    # A net that no change reaches and that an unchanged register reads is
    # taken from that register's pin in the start layout
    reused = {}
    for name in sorted(new.registers() - added_set):
        master, connections = new.cells[name]
        start_name = start_registers.get(base(name))
        if start_name is None or connections.get("D") in reached:
            continue
        for pin, net in sorted(connections.items()):
            if pin not in outputs.get(master, ()) and pin != "CLK" and net not in reached:
                reused.setdefault(net, ("pin", start_name, pin))

    # Cone tracing back to registers, macros, ports, kept nets and reused nets
    copied = {}
    token_of = {}

    def trace(net):
        if net in token_of:
            return token_of[net]
        register = kept_register(net)
        if register is not None:
            start_name = start_registers.get(base(register))
            if start_name is None:
                sys.exit(f"eco_patch: kept net {net} stands for {register}, which the start lacks")
            token = ("d", start_name)
        elif net in new.inputs:
            token = ("port", net)
        elif net in reused:
            token = reused[net]
        elif net not in new.driver:
            sys.exit(f"eco_patch: net {net} has no driver in the new netlist")
        else:
            cell, pin = new.driver[net]
            master, connections = new.cells[cell]
            if cell in added_set:
                token = ("new", net)
            elif BOUNDARY.match(master):
                start_name = start_registers.get(base(cell))
                if start_name is None:
                    sys.exit(f"eco_patch: {cell} is neither new nor in the start")
                token = ("q", start_name, pin)
            else:
                token = ("new", net)
                copied[cell] = len(copied)
                token_of[net] = token
                for other, other_net in connections.items():
                    if other not in outputs.get(master, ()):
                        trace(other_net)
        token_of[net] = token
        return token

    for register in added_registers:
        master, connections = new.cells[register]
        for pin, net in connections.items():
            if pin not in outputs.get(master, ()) and pin != "CLK":
                trace(net)

    changed = []
    for name in sorted(new.registers() - added_set):
        master, connections = new.cells[name]
        if connections.get("D") not in reached:
            continue
        start_name = start_registers.get(base(name))
        if start_name is None:
            sys.exit(f"eco_patch: {name} is neither new nor in the start")
        token = trace(connections["D"])
        if token == ("d", start_name):
            continue
        changed.append((start_name, token))

    # Tcl data
    def tcl_token(token):
        return "{" + " ".join(str(word) for word in token) + "}"

    with open(args.tcl, "w") as tcl:
        tcl.write(f"# Written by flow/eco_patch.py from {args.new_netlist} against {args.start_netlist}\n")
        tcl.write("set eco_registers {\n")
        for register in added_registers:
            master, connections = new.cells[register]
            pins = []
            for pin, net in sorted(connections.items()):
                if pin in outputs.get(master, ()):
                    token = ("new", net)
                elif pin == "CLK":
                    token = ("clock", net)
                else:
                    token = token_of[net]
                pins.append(f"{pin} {tcl_token(token)}")
            pins = " ".join(pins)
            tcl.write(f"    {{{{{register}}} {master} {{{pins}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_gates {\n")
        for cell, index in copied.items():
            master, connections = new.cells[cell]
            pins = " ".join(f"{pin} {tcl_token(('new', net) if pin in outputs.get(master, ()) else token_of[net])}"
                            for pin, net in sorted(connections.items()))
            tcl.write(f"    {{{args.prefix}_{index} {master} {{{pins}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_changed {\n")
        for start_name, token in changed:
            tcl.write(f"    {{{{{start_name}}} {tcl_token(token)}}}\n")
        tcl.write("}\n")

    print(f"eco_patch: {len(added_registers)} new registers, {len(copied)} gates, "
          f"{len(changed)} changed start registers")
    for start_name, token in changed:
        print(f"eco_patch: changed {start_name}")


if __name__ == "__main__":
    main()
