#!/usr/bin/env python3
# ==============================================================================
# split_port_registers.py  one register for each output port bit
# ==============================================================================
"""Gives every output port bit a register of its own in a mapped netlist.

Synthesis merges registers of equal next state, so output bits that always
carry the same value (the bits below the saturation point of a clipped
sample) leave the block through one register and one net. The layout then
joins several pins on one wire. For each output bit that shares its net with
an earlier output bit, the driving register and any single-input buffer or
inverter between it and the port are copied, and the copy drives that bit
alone. The register copy is named after the port bit it drives.

usage: split_port_registers.py IN.json OUT.json MODULE REPORT
"""

import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CONSTANT = re.compile(r"^TIE(HI|LO)")
STAGE = re.compile(r"^(INV|BUF)")


def fail(message):
    print(f"split_port_registers.py: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: split_port_registers.py IN.json OUT.json MODULE REPORT")
    source, target, name, report_path = sys.argv[1:]
    netlist = json.load(open(source))
    module = netlist["modules"].get(name)
    if module is None:
        fail(f"module {name} not in {source}")
    cells = module["cells"]
    ports = module["ports"]

    # Drivers of every net bit
    driver = {}
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {cell_name} ({cell['type']}) has no port directions")
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    driver[bit] = (cell_name, pin)

    next_bit = 1 + max(bit for cell in cells.values()
                       for bits in cell["connections"].values()
                       for bit in bits if isinstance(bit, int))

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def copy_cell(cell_name, copy_name, output_pin, output_bit, input_bit=None):
        if copy_name in cells:
            fail(f"cell {copy_name} exists already")
        cell = json.loads(json.dumps(cells[cell_name]))
        cell["connections"][output_pin] = [output_bit]
        if input_bit is not None:
            inputs = [pin for pin, direction in cell["port_directions"].items()
                      if direction == "input"]
            cell["connections"][inputs[0]] = [input_bit]
        cells[copy_name] = cell

    # Output bits that share a net with an earlier output bit
    seen = {}
    lines = []
    for port_name in sorted(ports):
        port = ports[port_name]
        if port["direction"] != "output":
            continue
        for index, bit in enumerate(port["bits"]):
            label = f"{port_name}[{index}]" if len(port["bits"]) > 1 else port_name
            if not isinstance(bit, int):
                continue
            if bit not in seen:
                seen[bit] = label
                continue
            if bit in driver and CONSTANT.match(cells[driver[bit][0]]["type"]):
                continue

            # The chain back to the register
            chain = []
            current = bit
            while True:
                if current not in driver:
                    fail(f"{label}: net bit {current} has no driver")
                cell_name, pin = driver[current]
                cell_type = cells[cell_name]["type"]
                chain.append((cell_name, pin))
                if SEQUENTIAL.match(cell_type):
                    break
                if not STAGE.match(cell_type):
                    fail(f"{label}: driver {cell_name} ({cell_type}) is neither a register nor a buffer")
                inputs = [p for p, d in cells[cell_name]["port_directions"].items() if d == "input"]
                current = cells[cell_name]["connections"][inputs[0]][0]

            # Copies from the register forward
            register_name, register_pin = chain[-1]
            suffix = register_name.split("$", 1)[1] if "$" in register_name else "split"
            register_copy = f"{label}${suffix}"
            bit_out = new_bit()
            copy_cell(register_name, register_copy, register_pin, bit_out)
            copies = [register_copy]
            for depth, (cell_name, pin) in enumerate(reversed(chain[:-1])):
                output = new_bit()
                copy_name = f"{label}$stage{depth}"
                copy_cell(cell_name, copy_name, pin, output, bit_out)
                copies.append(copy_name)
                bit_out = output
            port["bits"][index] = bit_out
            lines.append(f"{label:24s} shared with {seen[bit]:24s} copies {' '.join(copies)}")

    # Port net names follow the port bits
    for port_name, port in ports.items():
        if port_name in module["netnames"]:
            module["netnames"][port_name]["bits"] = list(port["bits"])

    netlist["modules"] = {name: module}
    json.dump(netlist, open(target, "w"))
    with open(report_path, "w") as stream:
        stream.write(f"{len(lines)} output bits given a register of their own\n")
        for line in lines:
            stream.write(line + "\n")


if __name__ == "__main__":
    main()
