#!/usr/bin/env python3
# ==============================================================================
# cone.py  functional patch between two synthesized netlists
# ==============================================================================
"""Writes the cones of the changed registers of the resynthesized netlist
as a plan for the layout ECO.

The changed registers are those that the RTL equivalence run could not
match: the RTL signals that it leaves unproven are followed forward, through
logic, to the registers and output ports that they reach. A cone net whose
structure the release netlist already has, under the same name and driver in
the routed netlist, is taken from the layout instead of being built again.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

# Cells that end a cone: flops, latches, clock gates and macros
BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|agave_)")
TIE = {"TIEHIx1_ASAP7_75t_L": "1", "TIELOx1_ASAP7_75t_L": "0"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};.,:=]")


# ------------------------------------------------------------------------------
# Liberty-free pin directions from the cell LEFs
# ------------------------------------------------------------------------------
def read_directions(lef_files):
    outputs = defaultdict(set)
    for path in lef_files:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}                 # name -> (master, {pin: net})
        self.inputs = set()             # input port bits
        self.port_outputs = set()       # output port bits
        self.alias = {}
        self.outputs = outputs
        self._read(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def _net(self, tokens, position):
        token = tokens[position]
        if token.startswith("\\"):
            name = token[1:]
        else:
            name = token
        position += 1
        if position < len(tokens) and tokens[position] == "[" and not re.match(r"\d+'", token):
            name += "[" + tokens[position + 1] + "]"
            position += 3
        return name, position

    def _read(self, path):
        with open(path) as stream:
            text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
        widths = {}
        assigns = []
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("input", "output", "wire"):
                low, high, position = 0, 0, 1
                if tokens[1] == "[":
                    high, low = int(tokens[2]), int(tokens[4])
                    position = 6
                name = tokens[position].lstrip("\\")
                if keyword == "wire":
                    continue
                bits = [name] if tokens[1] != "[" else \
                    [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
                widths[name] = bits
                (self.inputs if keyword == "input" else self.port_outputs).update(bits)
            elif keyword == "assign":
                left, position = self._net(tokens, 1)
                right, _ = self._net(tokens, position + 1)
                assigns.append((left, right))
            elif keyword in ("module", "endmodule"):
                continue
            elif len(tokens) > 2 and tokens[2] == "(":
                master = keyword
                name = tokens[1].lstrip("\\")
                pins = {}
                position = 3
                while position < len(tokens):
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        if tokens[position + 3] == ")":
                            position += 4
                            continue
                        net, position = self._net(tokens, position + 3)
                        pins[pin] = net
                    position += 1
                self.cells[name] = (master, pins)
        for left, right in assigns:
            if left != right:
                self.alias[left] = right
        for name, (master, pins) in self.cells.items():
            for pin in pins:
                pins[pin] = self.find(pins[pin])

    def combinational(self, name):
        master = self.cells[name][0]
        return not BOUNDARY.match(master) and master not in TIE

    def leaf(self, net):
        """The name of a cone input, or None inside a cone."""
        if re.match(r"\d+'", net):
            return "const:" + net
        if net not in self.driver:
            return "port:" + net
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if master in TIE:
            return "const:" + TIE[master]
        if not self.combinational(name):
            return f"cell:{name}/{pin}"
        return None


def signatures(netlist):
    cache = {}

    def signature(net):
        if net in cache:
            return cache[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                cache[current] = leaf
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.cells[name]
            inputs = [(p, n) for p, n in sorted(pins.items()) if p not in netlist.outputs[master]]
            pending = [n for _, n in inputs if n not in cache]
            if pending:
                stack.extend(pending)
                continue
            text = master + "/" + pin + "(" + ",".join(f"{p}={cache[n]}" for p, n in inputs) + ")"
            cache[current] = "h:" + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return cache[net]

    return signature


# ------------------------------------------------------------------------------
# Endpoints: every input of a boundary cell, and every output port bit
# ------------------------------------------------------------------------------
def endpoints(netlist):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if netlist.combinational(name) or master in TIE:
            continue
        for pin, net in pins.items():
            if pin not in netlist.outputs[master]:
                found[f"{name}/{pin}"] = net
    for port in netlist.port_outputs:
        found["port:" + port] = netlist.find(port)
    return found


# ------------------------------------------------------------------------------
# Changed registers from the RTL equivalence run
# ------------------------------------------------------------------------------
FLOPS = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$ff")


def changed_registers(status_file, design_file):
    import json
    unproven = []
    with open(status_file) as stream:
        for line in stream:
            match = re.search(r"Unproven \$equiv \S+ \\(\S+)_gold \\\S+_gate", line)
            if match:
                unproven.append(match.group(1))
        stream.seek(0)
        if not re.search(r"Found \d+ \$equiv cells", stream.read()):
            sys.exit(f"cone.py: {status_file} has no equivalence status")
    if not unproven:
        sys.exit("cone.py: the RTL equivalence run found no changed signal")

    modules = json.load(open(design_file))["modules"]
    module = modules.get("gate") or sys.exit(f"cone.py: {design_file} has no module gate")
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or names[bit][0].startswith("$")):
                label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                names[bit] = (name, label)
    readers = defaultdict(list)
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for bit in bits:
                    readers[bit].append(cell)
    outputs = {}
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                outputs[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

    registers, ports = set(), set()
    start = [bit for name in unproven for bit in module["netnames"][name]["bits"]]
    seen = set(start)
    while start:
        bit = start.pop()
        if bit in outputs:
            ports.add(outputs[bit])
        for cell in readers[bit]:
            if cell["type"] in FLOPS:
                for q in cell["connections"]["Q"]:
                    registers.add(names[q][1])
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for out in bits:
                        if isinstance(out, int) and out not in seen:
                            seen.add(out)
                            start.append(out)
    return unproven, sorted(registers), sorted(ports)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--status", required=True, help="equiv_status of the RTL equivalence run")
    parser.add_argument("--design", required=True, help="JSON of the patched RTL")
    parser.add_argument("--old", required=True, help="release synthesized netlist")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the routed release database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    outputs = read_directions(options.lef)
    old = Netlist(options.old, outputs)
    new = Netlist(options.new, outputs)
    layout = Netlist(options.layout, outputs)
    old_signature = signatures(old)
    new_signature = signatures(new)

    unproven, registers, ports = changed_registers(options.status, options.design)
    report = open(options.report, "w")
    print(f"RTL signals unproven {len(unproven)}", file=report)
    for name in unproven:
        print(f"  {name}", file=report)

    # Endpoints of the resynthesized netlist: each changed register's data
    # input, by the name that synthesis gives the flop
    new_endpoints = endpoints(new)
    flops = defaultdict(list)
    for endpoint in new_endpoints:
        if endpoint.endswith("/D"):
            flops[endpoint.split("$")[0]].append(endpoint)
    changed = []
    for register in registers:
        if register not in flops:
            sys.exit(f"cone.py: register {register} has no flop in {options.new}")
        changed.extend(flops[register])
    changed.extend("port:" + port for port in ports)
    changed = sorted(changed)
    print(f"endpoints changed {len(changed)}", file=report)
    old_endpoints = endpoints(old)
    for name in changed:
        old_net = old_endpoints.get(name)
        same = old_net is not None and old_signature(old_net) == new_signature(new_endpoints[name])
        print(f"  {name}{'  (same structure as in the release netlist)' if same else ''}", file=report)

    # Old nets by structure, kept only where the routed netlist still has the
    # net under its name with the same driver.
    reusable = {}
    for net, (name, pin) in old.driver.items():
        if layout.driver.get(net) == (name, pin) and net in layout.loads:
            reusable.setdefault(old_signature(net), net)
    for net in old.inputs:
        reusable.setdefault("port:" + net, net)

    # Cone of each changed endpoint, cut at reusable nets
    cells = []
    built = {}
    reused = set()
    constants = {}

    def layout_net(net):
        signature = new_signature(net)
        if signature.startswith("cell:"):
            name, pin = signature[5:].rsplit("/", 1)
            if name not in layout.cells:
                sys.exit(f"cone.py: register {name} is not in the routed netlist")
            return "old:" + layout.cells[name][1][pin]
        if signature.startswith("const:"):
            value = signature[-1]
            constants.setdefault(value, f"{options.prefix}tie_{value}")
            return "const:" + value
        if signature in reusable:
            reused.add(reusable[signature])
            return "old:" + reusable[signature]
        if signature.startswith("port:"):
            sys.exit(f"cone.py: port {net} is not in the release netlist")
        if net not in built:
            name, pin = new.driver[net]
            built[net] = f"{options.prefix}n{len(built)}"
            master, pins = new.cells[name]
            connections = {}
            for input_pin, input_net in sorted(pins.items()):
                if input_pin in outputs[master]:
                    continue
                connections[input_pin] = layout_net(input_net)
            cells.append((f"{options.prefix}c{len(cells)}", master, pin, built[net], connections))
        return "new:" + built[net]

    sys.setrecursionlimit(100000)
    targets = []
    for endpoint in changed:
        net = new_endpoints[endpoint]
        targets.append((endpoint, layout_net(net)))

    with open(options.plan, "w") as plan:
        for name, master, output, net, connections in cells:
            pins = " ".join(f"{pin} {ref}" for pin, ref in connections.items())
            plan.write(f"cell {name} {master} {output} {net} {pins}\n")
        for endpoint, ref in targets:
            plan.write(f"endpoint {endpoint} {ref}\n")

    count = defaultdict(int)
    for _, master, _, _, _ in cells:
        count[master] += 1
    print(f"cells to add {len(cells)}", file=report)
    for master in sorted(count):
        print(f"  {count[master]:4d} {master}", file=report)
    print(f"release nets reused {len(reused)}", file=report)
    for net in sorted(reused):
        print(f"  {net}", file=report)
    report.close()
    print(open(options.report).read(), end="")


if __name__ == "__main__":
    main()
