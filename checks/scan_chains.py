# ============================================================================
# scan_chains.py  --  scan chains and clock roots traced in a DEF
# ============================================================================

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_floorplan import read_def  # noqa: E402

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")


def output_pins(lef_paths):
    """Output pin names of every cell in the LEF files."""
    outputs = defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


class Layout:
    def __init__(self, def_path, lef_paths):
        data = read_def(def_path)
        self.die = data["die"]
        self.dbu = data["dbu"]
        self.master = {name: entry[0] for name, entry in data["components"].items()}
        self.outputs = output_pins(lef_paths)
        self.loads = defaultdict(list)
        self.net_of = {}
        self.ports = {}
        for net, pins in data["nets"].items():
            for inst, pin in pins:
                if inst == "PIN":
                    self.ports[pin] = net
                    self.net_of[("PIN", pin)] = net
                    continue
                self.net_of[(inst, pin)] = net
                self.loads[net].append((inst, pin))
        self.port_on = defaultdict(list)
        for port, net in self.ports.items():
            self.port_on[net].append(port)

    def is_output(self, inst, pin):
        return pin in self.outputs.get(self.master.get(inst, ""), ())

    def driver(self, net):
        for inst, pin in self.loads.get(net, []):
            if self.is_output(inst, pin):
                return inst, pin
        for port in self.port_on.get(net, []):
            return "PIN", port
        return None

    # Chain stages

    def _next_stages(self, net, inverted, seen):
        """Scan inputs and scan outputs reached from a net through buffers."""
        if net in seen:
            return []
        seen.add(net)
        found = [("port", port, inverted) for port in self.port_on.get(net, []) if port.startswith("scan_out")]
        for inst, pin in self.loads.get(net, []):
            master = self.master.get(inst, "")
            if pin == "SCD" and SCAN_FLOP.match(master):
                found.append(("flop", inst, inverted))
            elif BUFFER.match(master) or INVERTER.match(master):
                flip = inverted ^ bool(INVERTER.match(master))
                for out_pin in self.outputs.get(master, ()):
                    out_net = self.net_of.get((inst, out_pin))
                    if out_net:
                        found += self._next_stages(out_net, flip, seen)
        return found

    def chain(self, index):
        """Flops of chain INDEX in shift order, its polarity and end port."""
        net = self.ports.get(f"scan_in[{index}]")
        if net is None:
            return None, f"scan_in[{index}] is not connected"
        flops = []
        inverted = False
        visited = set()
        while True:
            stages = self._next_stages(net, inverted, set())
            if len(stages) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                names = ", ".join(name for _, name, _ in stages) or "nothing"
                return None, f"chain {index} forks or stops after {where} (reaches {names})"
            kind, name, inverted = stages[0]
            if kind == "port":
                return {"index": index, "flops": flops, "inverted": inverted, "end": name}, None
            if name in visited:
                return None, f"chain {index} loops at {name}"
            visited.add(name)
            flops.append(name)
            net = self.net_of.get((name, "Q"))
            if net is None:
                return None, f"chain {index} stops at {name}, whose Q is unconnected"

    def chains(self):
        count = len([port for port in self.ports if port.startswith("scan_in[")])
        found, errors = [], []
        for index in range(count):
            chain, error = self.chain(index)
            if error:
                errors.append(error)
            else:
                found.append(chain)
        return found, errors

    # Clock roots

    def clock_root(self, net, memo):
        """Clock port behind a net, through buffers, inverters and clock gates."""
        if net in memo:
            return memo[net]
        memo[net] = None
        root = None
        driver = self.driver(net)
        if driver and driver[0] == "PIN":
            root = driver[1]
        elif driver:
            inst, _ = driver
            master = self.master[inst]
            source = None
            if BUFFER.match(master) or INVERTER.match(master):
                source = self.net_of.get((inst, "A"))
            elif CLOCK_GATE.match(master):
                source = self.net_of.get((inst, "CLK"))
            root = self.clock_root(source, memo) if source else None
            if root is None:
                root = f"?{master}"
        memo[net] = root
        return root
