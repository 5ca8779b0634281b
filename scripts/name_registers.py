#!/usr/bin/env python3
# ==============================================================================
# name_registers.py  keep the RTL name of every synthesized register
# ==============================================================================
"""Drops the port aliases of register outputs after generic synthesis.

The elaborated design names each register's driver after the register
($driver$u_engine.write_delta_i). Synthesis joins a register's output with
the ports that it feeds, and the clean-up that follows keeps one name per
net, often the input port of the module that reads the register
(u_engine.u_coefficient_bank.delta_i). A flop that is then named after its
output wire carries a name that the RTL does not have. For every flop bit
that also carries a register name of the RTL, the other public names of that
bit are dropped, so that the clean-up keeps the register name.

usage: name_registers.py ELABORATED.json SYNTHESIZED.json OUT.json MODULE REPORT
"""

import json
import re
import sys

FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE)_")
DRIVER = "$driver$"


def fail(message):
    print(f"name_registers.py: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 6:
        fail("usage: name_registers.py ELABORATED.json SYNTHESIZED.json OUT.json MODULE REPORT")
    elaborated_path, synthesized_path, target, top, report_path = sys.argv[1:]
    elaborated = json.load(open(elaborated_path))["modules"].get(top)
    netlist = json.load(open(synthesized_path))
    module = netlist["modules"].get(top)
    if elaborated is None or module is None:
        fail(f"module {top} missing from {elaborated_path} or {synthesized_path}")

    # Register names of the RTL
    registers = set()
    for cell_name, cell in elaborated["cells"].items():
        if "dff" in cell["type"] and cell_name.startswith(DRIVER):
            registers.add(cell_name[len(DRIVER):])
    if not registers:
        fail(f"no register drivers named {DRIVER}* in {elaborated_path}")

    # Public names of every bit
    names = {}
    for net_name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, set()).add(net_name)
    port_nets = set(module["ports"])

    drop = set()
    flop_bits = []
    renamed = 0
    for cell in module["cells"].values():
        if not FLOP.match(cell["type"]):
            continue
        outputs = cell["connections"].get("Q", [])
        if len(outputs) != 1 or not isinstance(outputs[0], int):
            continue
        aliases = names.get(outputs[0], set())
        flop_bits.append(aliases)
        own = aliases & registers
        others = aliases - registers - port_nets
        if own and others:
            drop |= others
            renamed += 1

    # A dropped name must not leave another flop's bit without a name.
    for aliases in flop_bits:
        if aliases and aliases <= drop:
            drop -= aliases

    for net_name in drop:
        del module["netnames"][net_name]

    with open(target, "w") as stream:
        json.dump({"creator": netlist.get("creator", ""), "modules": {top: module}}, stream)
    with open(report_path, "w") as stream:
        stream.write(f"rtl_registers        {len(registers)}\n")
        stream.write(f"flop_bits            {len(flop_bits)}\n")
        stream.write(f"flop_bits_renamed    {renamed}\n")
        stream.write(f"names_dropped        {len(drop)}\n")
        for net_name in sorted(drop):
            stream.write(f"dropped {net_name}\n")


if __name__ == "__main__":
    main()
