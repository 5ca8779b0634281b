#!/usr/bin/env python3
# ==============================================================================
# scan_shift_sim.py  scan chain trace and shift simulation
# ==============================================================================

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_level
from gate_level import CheckError

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFF\w+_ASAP7_75t_")
LATCH = re.compile(r"^D[HL]Lx\w+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB\d|CKBUF)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx|CKINV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_")

SCAN_PERIOD = 10
SEARCH_LIMIT = 5000


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------
class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.flops = []
        self.cells = []
        self.elements = []
        self.latches = 0
        self.inversions = 0
        self.segments = []
        self.error = None


class Tracer:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.cache = {}
        self.chained = {name: set() for name in modules}

    def step(self, module, graph, root):
        """Chain elements reached from one net through buffers, inverters and latches."""
        targets = []
        frontier = [(root, 0, ())]
        seen = {root}
        while frontier:
            net, inversions, latches = frontier.pop()
            for bit in graph.ports.get(net, []):
                port = bit.split("[")[0]
                if module.directions.get(port) == "output" and port.startswith("scan_out"):
                    targets.append(("port", bit, inversions, latches))
            for number, pin, position in graph.loads.get(net, []):
                instance = module.instances[number]
                cell = instance.cell
                follow = None
                if SCAN_FLOP.match(cell):
                    if pin == "SI":
                        targets.append(("flop", number, inversions, latches))
                elif cell in self.modules:
                    if pin.startswith("scan_in"):
                        targets.append(("block", (number, pin, position), inversions, latches))
                elif LATCH.match(cell) and pin == "D":
                    follow = (graph.pin_root(instance, "Q"), inversions, latches + (number,))
                elif BUFFER.match(cell) and pin == "A":
                    follow = (graph.pin_root(instance, "Y"), inversions, latches)
                elif INVERTER.match(cell) and pin == "A":
                    follow = (graph.pin_root(instance, "Y"), inversions + 1, latches)
                if follow and follow[0] is not None and follow[0] not in seen:
                    seen.add(follow[0])
                    frontier.append(follow)
            if len(seen) > SEARCH_LIMIT:
                raise CheckError(f"{module.name}: chain search from {root} passes {SEARCH_LIMIT} nets")
        return targets

    def trace(self, module_name, start):
        key = (module_name, start)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        graph = module.graph(self.library)
        chain = Chain(start)
        root = graph.find(start)
        where = f"port {start}"
        own = 0
        while chain.error is None:
            targets = self.step(module, graph, root)
            if not targets:
                chain.error = f"open after {where} in {module_name}"
                break
            if len(targets) > 1:
                names = ", ".join(self.describe(module, target) for target in targets[:4])
                chain.error = f"forks after {where} in {module_name} to {names}"
                break
            kind, item, inversions, latches = targets[0]
            chain.inversions += inversions
            chain.latches += len(latches)
            chain.elements += [("latch", number) for number in latches]
            if kind == "port":
                chain.end = item
                break
            if kind == "flop":
                flop = module.instances[item]
                if flop.name in self.chained[module_name]:
                    chain.error = f"reaches {flop.name} in {module_name} a second time"
                    break
                self.chained[module_name].add(flop.name)
                chain.flops.append(flop.name)
                chain.cells.append((module_name, flop.name))
                chain.elements.append(("flop", item))
                chain.inversions += 1
                own += 1
                root = graph.pin_root(flop, "QN")
                where = f"flop {flop.name}"
                if root is None:
                    chain.error = f"open at the output of {flop.name} in {module_name}"
                continue
            number, pin, position = item
            block = module.instances[number]
            submodule = self.modules[block.cell]
            inner = self.trace(block.cell, submodule.bits(pin)[position])
            if own:
                chain.segments.append((module_name, own))
                own = 0
            path = gate_level.escaped(block.name)
            chain.flops += [f"{path}.{name}" for name in inner.flops]
            chain.cells += inner.cells
            chain.latches += inner.latches
            chain.inversions += inner.inversions
            chain.segments.append((block.name, len(inner.flops)))
            if inner.error:
                chain.error = f"in {block.name}: {inner.error}"
                break
            end_port = inner.end.split("[")[0]
            end_bits = submodule.bits(end_port)
            root = graph.pin_root(block, end_port, end_bits.index(inner.end))
            where = f"{block.name} {inner.end}"
            if root is None:
                chain.error = f"open at {block.name} {inner.end}"
        if own:
            chain.segments.append((module_name, own))
        self.cache[key] = chain
        return chain

    def describe(self, module, target):
        kind, item, inversions, latches = target
        if kind == "port":
            return f"port {item}"
        if kind == "flop":
            return module.instances[item].name
        return f"{module.instances[item[0]].name} {item[1]}"


# ------------------------------------------------------------------------------
# Chain model
# ------------------------------------------------------------------------------
# A block that is placed many times can be simulated as a model of its own
# chains, built from the trace of its netlist. Every flop and lockup latch
# keeps its clock port and polarity, and a flop whose scan enable is low
# loads an unknown value.
def clock_source(module, graph, instance):
    root = graph.pin_root(instance, "CLK")
    inverted = False
    for _ in range(256):
        for bit in graph.ports.get(root, []):
            if module.directions.get(bit.split("[")[0]) == "input":
                return bit, inverted
        drivers = graph.drivers.get(root, [])
        if len(drivers) != 1:
            break
        driver = module.instances[drivers[0][0]]
        if BUFFER.match(driver.cell):
            root = graph.pin_root(driver, "A")
        elif INVERTER.match(driver.cell):
            root = graph.pin_root(driver, "A")
            inverted = not inverted
        elif CLOCK_GATE.match(driver.cell):
            root = graph.pin_root(driver, "CLK")
        else:
            break
    raise CheckError(f"the clock of {instance.name} in {module.name} does not trace to a port")


def write_chain_model(path, module, library, chains):
    graph = module.graph(library)
    lines = [f"module {module.name} ({', '.join(module.port_order)});"]
    for port in module.port_order:
        span = "[{}:{}] ".format(*module.ranges[port]) if port in module.ranges else ""
        lines.append(f"    {module.directions[port]} {span}{port};")
    for index, chain in enumerate(chains):
        if chain.error or chain.end is None:
            raise CheckError(f"{module.name} chain from {chain.start} cannot be modelled: {chain.error}")
        # Runs of flops on one clock become one shift register
        groups = []
        for kind, number in chain.elements:
            clock = clock_source(module, graph, module.instances[number])
            if kind == "flop" and groups and groups[-1][0] == "flop" and groups[-1][1] == clock:
                groups[-1][2] += 1
            else:
                groups.append([kind, clock, 1])
        previous = chain.start
        flops = 0
        for position, (kind, (clock, inverted), count) in enumerate(groups):
            node = f"chain_{index}_{position}"
            if kind == "flop":
                edge = "negedge" if inverted else "posedge"
                if count == 1:
                    shifted = f"~{previous}"
                else:
                    shifted = f"~{{{node}[{count - 2}:0], {previous}}}"
                lines.append(f"    reg [{count - 1}:0] {node};")
                lines.append(f"    always @({edge} {clock}) {node} <= #{gate_level.CLOCK_TO_Q}"
                             f" scan_en === 1'b1 ? {shifted} : {{{count}{{1'bx}}}};")
                previous = f"{node}[{count - 1}]"
                flops += count
            else:
                level = "1'b1" if inverted else "1'b0"
                lines.append(f"    reg {node};")
                lines.append(f"    always @* if ({clock} === {level}) {node} <= #{gate_level.CLOCK_TO_Q} {previous};")
                previous = node
        invert = "~" if (chain.inversions - flops) & 1 else ""
        lines.append(f"    assign {chain.end} = {invert}{previous};")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def flop_census(modules, top):
    census = {"scan": 0, "plain": 0}
    per_module = {}

    def visit(name, weight):
        for instance in modules[name].instances:
            if instance.cell in modules:
                visit(instance.cell, weight)
            elif SCAN_FLOP.match(instance.cell):
                census["scan"] += weight
                per_module.setdefault(name, []).append(instance.name)
            elif PLAIN_FLOP.match(instance.cell):
                census["plain"] += weight

    visit(top, 1)
    return census, per_module


def block_counts(modules, top):
    counts = {top: 1}

    def visit(name, weight):
        for instance in modules[name].instances:
            if instance.cell in modules:
                counts[instance.cell] = counts.get(instance.cell, 0) + weight
                visit(instance.cell, weight)

    visit(top, 1)
    return counts


# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------
# Each chain input holds its value for a random run of cycles. Short runs
# make every flop toggle on most edges, and the zero-delay glitches of the
# multipliers behind the flops then dominate the run time.
def pattern(width, cycles, seed, longest_run):
    generator = random.Random(seed)
    columns = []
    for _ in range(width):
        column = []
        value = generator.getrandbits(1)
        while len(column) < cycles:
            column += [value] * generator.randint(1, longest_run)
            value ^= 1
        columns.append(column[:cycles])
    return [[columns[chain][cycle] for chain in range(width)] for cycle in range(cycles)]


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------
def write_testbench(path, module, width, cycles):
    inputs = [port for port in module.port_order if module.directions.get(port) == "input"]
    has_scan_clock = "scan_clk" in inputs
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"    localparam integer CYCLES = {cycles};",
        "",
        "    reg              scan_clk = 1'b0;",
        f"    reg  [{width - 1}:0]       scan_in;",
        f"    wire [{width - 1}:0]       scan_out;",
        f"    reg  [{width - 1}:0]       stimulus [0:CYCLES-1];",
        "    integer          cycle;",
        "    integer          trace;",
        "",
        f"    {module.name} dut (",
    ]
    connections = []
    for port in module.port_order:
        direction = module.directions.get(port)
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in ("scan_mode", "scan_en"):
            value = "1'b1"
        elif port == "scan_clk" or (not has_scan_clock and re.search(r"clk", port)):
            value = "scan_clk"
        else:
            value = "'0"
        connections.append(f"        .{port} ({value})")
    lines.append(",\n".join(connections))
    lines += [
        "    );",
        "",
        "    // Drive with the clock low, observe just before the rising edge",
        "    initial begin",
        '        $readmemb("stimulus.mem", stimulus);',
        '        trace = $fopen("observed.txt", "w");',
        "        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "            scan_in = stimulus[cycle];",
        f"            #{SCAN_PERIOD // 2 - 1};",
        '            $fdisplay(trace, "%b", scan_out);',
        "            #1 scan_clk = 1'b1;",
        f"            #{SCAN_PERIOD // 2} scan_clk = 1'b0;",
        "        end",
        "        $fclose(trace);",
        '        $display("shift done after %0d cycles", CYCLES);',
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation.")
    parser.add_argument("--name", required=True, help="report name, e.g. scan-lane")
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate-level netlist, the block under test first")
    parser.add_argument("--top", help="module under test (default: first module of the first netlist)")
    parser.add_argument("--out", default="build/checks", help="report directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--longest-run", type=int, default=32, metavar="CYCLES",
                        help="longest run of equal bits at a chain input")
    parser.add_argument("--timeout", type=int, default=3600, help="limit per tool run (s)")
    parser.add_argument("--model", action="append", default=[], metavar="MODULE",
                        help="simulate every instance of MODULE as a model of its traced chains")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="cut the scan input of the middle flop of one chain in a copy")
    parser.add_argument("--tie", action="append", default=[], metavar="INSTANCE.PIN=0|1|open",
                        help="tie or open one pin in a copy of the netlist")
    options = parser.parse_args()
    return gate_level.run_check("Scan shift simulation", "scan", options, run)


def run(options, work, report):
    paths, parsed, modules, top, library, stubs = gate_level.load_design(options, work, report)

    # Trace
    tracer = Tracer(modules, library)
    if "scan_in" not in modules[top].ranges or "scan_out" not in modules[top].ranges:
        raise CheckError(f"{top} has no scan_in or scan_out bus")
    starts = modules[top].bits("scan_in")[::-1]
    chains = [tracer.trace(top, start) for start in starts]
    intact = None

    if options.break_chain is not None:
        if not 0 <= options.break_chain < len(chains):
            raise CheckError(f"no chain {options.break_chain}")
        cells = chains[options.break_chain].cells
        own = [cell for cell in cells if cell[0] == top] or cells
        module_name, victim = own[len(own) // 2]
        request = f"{victim}.SI=open"
        report.append(f"break      chain {options.break_chain} cut at {victim} in {module_name} (SI left open)")
        intact = chains
        paths = gate_level.tie_pins(paths, parsed, [request], work)
        parsed = {path: gate_level.read_netlist(path) for path in paths}
        modules = {name: module for path in paths for name, module in parsed[path].items()}
        library.add_modules(modules)
        tracer = Tracer(modules, library)
        chains = [tracer.trace(top, start) for start in starts]

    census, per_module = flop_census(modules, top)
    blocks = block_counts(modules, top)
    off_chain = []
    for name, flops in per_module.items():
        missing = [flop for flop in flops if flop not in tracer.chained[name]]
        off_chain += [(name, flop) for flop in missing] * blocks.get(name, 1)
    report.append(f"flops      {census['scan']:,} scan flops, {census['plain']:,} without scan,"
                  f" {len(off_chain):,} scan flops on no chain")
    if off_chain:
        report.append(f"           first off-chain flop {off_chain[0][1]} in {off_chain[0][0]}")

    # Stimulus
    width = len(starts)
    longest = max((len(chain.flops) for chain in intact or chains if not chain.error), default=0)
    if longest == 0:
        raise CheckError("no chain could be traced")
    cycles = 2 * longest
    stimulus = pattern(width, cycles, options.seed, options.longest_run)
    with open(work / "stimulus.mem", "w") as memory:
        for row in stimulus:
            memory.write("".join(str(row[chain]) for chain in reversed(range(width))) + "\n")
    report.append(f"shift      {cycles:,} cycles of {SCAN_PERIOD} ns: load {longest:,}, then unload while"
                  f" loading a second pattern (seed {options.seed}, runs of 1 to {options.longest_run} equal bits)")

    # Simulation
    tb = work / "scan_shift_tb.sv"
    write_testbench(tb, modules[top], width, cycles)
    sources = [tb] + library.files + [work / "stubs.v"]
    for path in paths:
        modelled = [name for name in parsed[path] if name in options.model]
        if not modelled:
            sources.append(path)
            continue
        if len(parsed[path]) != 1:
            raise CheckError(f"{path} holds more modules than {modelled[0]}")
        name = modelled[0]
        submodule = modules[name]
        inner = [tracer.trace(name, start) for start in submodule.bits("scan_in")[::-1]]
        model = work / f"{name}_chains.v"
        write_chain_model(model, submodule, library, inner)
        sources.append(model)
        report.append(f"model      {name} instances simulated as models of their traced chains ({model})")
    unused = set(options.model) - {name for path in paths for name in parsed[path]}
    if unused:
        raise CheckError(f"no netlist defines {', '.join(sorted(unused))}")
    observed_path = work / "observed.txt"
    observed_path.unlink(missing_ok=True)
    compile_seconds, run_seconds, log = gate_level.icarus(work, sources, "scan_shift_tb", "scan", options.timeout)
    report.append(f"simulator  Icarus, compile {compile_seconds:.0f} s, run {run_seconds:.0f} s")
    if not observed_path.exists():
        raise CheckError(f"the simulation wrote no {observed_path.name}, see {log}")
    observed = observed_path.read_text().split()
    if len(observed) != cycles or any(len(row) != width for row in observed):
        raise CheckError(f"observed.txt holds {len(observed)} rows, expected {cycles} of {width} bits")

    # Compare
    report += ["", "Chain  Start        End          Flops  Latches  Inversions  Result  Detail"]
    passed = not off_chain
    for index, chain in enumerate(chains):
        end = chain.end or "-"
        notes = []
        if chain.error:
            notes.append(chain.error)
        elif chain.end != f"scan_out[{index}]":
            notes.append(f"ends at {chain.end}")

        # A cut chain is compared with the length it had before the cut
        reference = chain
        if chain.error and intact and not intact[index].error:
            reference = intact[index]
        if not reference.error:
            length = len(reference.flops)
            column = width - 1 - index
            mismatches = []
            for cycle in range(length, cycles):
                expected = str(stimulus[cycle - length][index] ^ (reference.inversions & 1))
                seen = observed[cycle][column]
                if seen != expected:
                    mismatches.append((cycle, expected, seen))
            if mismatches:
                cycle, expected, seen = mismatches[0]
                notes.append(f"cycle {cycle}: expected {expected}, observed {seen}"
                             f" ({len(mismatches)} of {cycles - length} bits wrong)")
            elif not notes:
                detail = f"{cycles - length:,} bits compared"
        result = "FAIL" if notes else "pass"
        passed = passed and not notes
        report.append(f"{index:<5}  {chain.start:<11}  {end:<11}  {len(chain.flops):>5}  {chain.latches:>7}"
                      f"  {chain.inversions:>10}  {result:<6}  {'; '.join(notes) if notes else detail}")
    if any(len(chain.segments) > 1 for chain in chains):
        report += ["", "Flops per segment, chain 0: " +
                   ", ".join(f"{name} {count}" for name, count in chains[0].segments)]
    report.append("")
    return passed


if __name__ == "__main__":
    sys.exit(main())
