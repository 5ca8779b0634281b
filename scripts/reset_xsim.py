#!/usr/bin/env python3
# ==============================================================================
# reset_xsim.py  four-state reset simulation of a gate-level netlist
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_level
from gate_level import CheckError

# ------------------------------------------------------------------------------
# Clocks, resets and outputs
# ------------------------------------------------------------------------------
# Period (ns) and start offset (ns) by port name. The offsets keep the edges
# of asynchronous clocks apart.
CLOCKS = [
    (r"core_clk",        0.888889, 0.11),
    (r"rx_clk(_\d)?",    8.138021, 0.37),
    (r"ref_clk",         8.138021, 1.93),
    (r"ring_clk",        10.0,     2.71),
    (r"scan_clk",        10.0,     4.19),
]

# Minimum lengths from the AGAVE-SIC Specification, section 10 (Resets). A
# reset port of the lane is driven from a flop of its clock, as the top's
# distribution pipeline does, and the others are asynchronous.
RESETS = [
    (r"core_rst_n",          None,       40.0,     None),
    (r"rx_rst_n(_\d)?",      "rx_clk",   None,     4),
    (r"ref_rst_n",           "ref_clk",  None,     4),
    (r"ring_rst_n",          None,       40.0,     None),
    (r"core_reset_n",        "core_clk", None,     45),
    (r"ring_core_reset_n",   "core_clk", None,     45),
    (r"ring_reset_n",        "ring_clk", None,     4),
]
SYNCHRONOUS = {"core_reset_n", "ring_core_reset_n", "ring_reset_n"}

CONTROLS = re.compile(r"^(out\d*_valid|ring_out_valid|ref_pop|ref_flush|dly_ce|dly_we|snap_ce|snap_we)$")
TAGS = re.compile(r"^out\d*_gain$")
MACRO = "fakeram7_256x32"
MACRO_CONTROLS = ("ce_in", "we_in")

# Every port accepts transfers within 8 cycles of the slowest clock that a
# reset clears (same section), so checking starts there.
SETTLE_CYCLES = 8
WINDOW_CYCLES = 64


def clock_of(port):
    for pattern, period, offset in CLOCKS:
        if re.fullmatch(pattern, port):
            lane = re.search(r"_(\d)$", port)
            return period, offset + (0.91 * int(lane.group(1)) if lane else 0.0)
    return None


def reset_of(port):
    for pattern, clock, length, cycles in RESETS:
        match = re.fullmatch(pattern, port)
        if match:
            suffix = (match.group(1) or "") if match.groups() else ""
            return (clock + suffix if clock else None), length, cycles
    return None


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------
def write_testbench(path, module, macros, plan):
    clocks, resets, release, start, stop = plan
    controls, tags, data = plan_outputs(module, macros)
    lines = ["`timescale 1ns/1ps", "", "module reset_x_tb;", ""]
    for port, (period, offset) in clocks.items():
        lines.append(f"    reg {port:<20} = 1'b0;")
    for port in resets:
        lines.append(f"    reg {port:<20} = 1'b0;")
    for port in module.port_order:
        if module.directions.get(port) == "output":
            width = len(module.bits(port))
            span = f"[{width - 1}:0] " if port in module.ranges else ""
            lines.append(f"    wire {span}{port};")
    lines += ["    integer trace;", ""]

    # Clocks
    for port, (period, offset) in clocks.items():
        lines.append(f"    initial begin #{offset:.3f}; forever #{period / 2:.4f} {port} = ~{port}; end")
    lines.append("")

    # Device
    connections = []
    for port in module.port_order:
        direction = module.directions.get(port)
        if direction == "output" or port in clocks or port in resets:
            connections.append(f"        .{port} ({port})")
        else:
            connections.append(f"        .{port} ('0)")
    lines += [f"    {module.name} dut ("] + [",\n".join(connections)] + ["    );", ""]

    # Resets
    for port, (clock, length, cycles) in resets.items():
        if port in SYNCHRONOUS:
            lines.append(f"    initial begin repeat ({cycles}) @(posedge {clock}); #0.02 {port} = 1'b1; end")
        else:
            lines.append(f"    initial begin #{length:.3f} {port} = 1'b1; end")
    lines.append("")

    # Observation
    if not data:
        raise CheckError(f"{module.name} has no data output")
    control_bits = " , ".join(expression for _, expression in controls + tags)
    data_bits = " , ".join(data)
    sample_clock = "core_clk"
    lines += [
        f"    wire [{len(controls) + len(tags) - 1}:0] observed = {{ {control_bits} }};",
        f"    wire [{len(data) - 1}:0] data_outputs = {{ {data_bits} }};",
        "",
        "    initial begin",
        '        $timeformat(-12, 0, "", 0);',
        '        trace = $fopen("observed.txt", "w");',
        f"        while ($realtime < {stop:.3f}) begin",
        f"            @(negedge {sample_clock});",
        '            $fdisplay(trace, "%t %b", $realtime, observed);',
        "        end",
        '        $fdisplay(trace, "data %b", data_outputs);',
        "        $fclose(trace);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")
    return controls, tags, data


def plan_outputs(module, macros):
    controls = []
    tags = []
    data = []
    for port in module.port_order:
        if module.directions.get(port) != "output":
            continue
        if CONTROLS.match(port):
            controls += [(bit, bit) for bit in module.bits(port)]
        elif TAGS.match(port):
            tags += [(bit, bit) for bit in module.bits(port)]
        else:
            data += module.bits(port)
    for macro in macros:
        path = "dut." + gate_level.escaped(macro.name)
        label = macro.name.lstrip("\\")
        for pin in MACRO_CONTROLS:
            if pin not in macro.pins:
                raise CheckError(f"macro {macro.name} has no {pin} connection")
            controls.append((f"{label}/{pin}", f"{path}.{pin}"))
    if not controls:
        raise CheckError(f"{module.name} has no control output to check")
    return controls, tags, data


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a gate-level netlist.")
    parser.add_argument("--name", required=True, help="report name, e.g. reset-lane")
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate-level netlist, the block under test first")
    parser.add_argument("--top", help="module under test (default: first module of the first netlist)")
    parser.add_argument("--out", default="build/checks", help="report directory")
    parser.add_argument("--timeout", type=int, default=3600, help="limit per tool run (s)")
    parser.add_argument("--tie", action="append", default=[], metavar="INSTANCE.PIN=0|1|open",
                        help="tie or open one pin in a copy of the netlist")
    options = parser.parse_args()
    return gate_level.run_check("Four-state reset simulation", "reset", options, run)


def run(options, work, report):
    paths, parsed, modules, top, library, stubs = gate_level.load_design(options, work, report)
    module = modules[top]

    # Clocks and resets
    clocks = {}
    resets = {}
    for port in module.port_order:
        if module.directions.get(port) != "input":
            continue
        clock = clock_of(port)
        reset = reset_of(port)
        if clock:
            clocks[port] = clock
        elif reset:
            resets[port] = reset
        elif re.search(r"clk|rst|reset", port):
            raise CheckError(f"input {port} is neither a known clock nor a known reset")
    if "core_clk" not in clocks or not resets:
        raise CheckError(f"{top} has no core_clk or no reset input")
    for port, (clock, length, cycles) in resets.items():
        if clock and clock not in clocks:
            raise CheckError(f"reset {port} is timed by {clock}, which is not an input of {top}")
        if length is None and port in SYNCHRONOUS:
            period, offset = clocks[clock]
            resets[port] = (clock, offset + (cycles - 1) * period + 0.02, cycles)
        elif length is None:
            resets[port] = (clock, cycles * clocks[clock][0], cycles)
    release = max(length for _, length, _ in resets.values())
    slowest = max(period for period, _ in clocks.values())
    start = release + SETTLE_CYCLES * slowest
    stop = start + WINDOW_CYCLES * slowest
    rates = {}
    for port, (period, _) in clocks.items():
        rates.setdefault(f"{1000 / period:.2f} MHz", []).append(port)
    report.append("clocks     " + "; ".join(f"{', '.join(ports)} at {rate}" for rate, ports in rates.items()))
    for port, (clock, length, cycles) in resets.items():
        if port in SYNCHRONOUS:
            timing = f"{cycles} rising edges of {clock}, released after the last"
        elif clock:
            timing = f"{cycles} {clock} cycles, asynchronous"
        else:
            timing = "asynchronous"
        report.append(f"reset      {port:<20} low from 0 to {length:.1f} ns ({timing})")
    report.append(f"inputs     scan_mode and scan_en low, every data and valid input low")

    # Simulation
    macros = [instance for instance in module.instances if instance.cell == MACRO]
    tb = work / "reset_x_tb.sv"
    controls, tags, data = write_testbench(tb, module, macros, (clocks, resets, release, start, stop))
    sources = [tb] + paths + library.files + [work / "stubs.v"]
    observed_path = work / "observed.txt"
    observed_path.unlink(missing_ok=True)
    compile_seconds, run_seconds, log = gate_level.icarus(work, sources, "reset_x_tb", "reset", options.timeout)
    report.append(f"simulator  Icarus, compile {compile_seconds:.0f} s, run {run_seconds:.0f} s")
    if not observed_path.exists():
        raise CheckError(f"the simulation wrote no {observed_path.name}, see {log}")

    # Samples
    samples = []
    data_row = None
    width = len(controls) + len(tags)
    for line in observed_path.read_text().splitlines():
        first, value = line.split()
        if first == "data":
            data_row = value
            continue
        if len(value) != width:
            raise CheckError(f"sample {line[:40]} has {len(value)} bits, expected {width}")
        samples.append((int(first) / 1000, value))
    if data_row is None or len(data_row) != len(data):
        raise CheckError("the simulation ended before its last sample")
    window = [(moment, value) for moment, value in samples if moment >= start]
    if len(window) < WINDOW_CYCLES:
        raise CheckError(f"only {len(window)} samples after {start:.1f} ns")
    report.append(f"window     last release at {release:.1f} ns, checked from {start:.1f} to {stop:.1f} ns"
                  f" at every core_clk falling edge ({len(window)} samples)")

    # Judgement
    report += ["", "Output                            Kind     Bits  Known from (ns)  Unknown samples  Result"]
    passed = True
    groups = {}
    for column, (name, _) in enumerate(controls + tags):
        kind = "control" if column < len(controls) else "tag"
        groups.setdefault((name.split("[")[0], kind), []).append(column)
    for (name, kind), columns in groups.items():
        unknown = sum(1 for _, value in window if any(value[column] in "xz" for column in columns))
        known_from = None
        for moment, value in samples:
            if any(value[column] in "xz" for column in columns):
                known_from = None
            elif known_from is None:
                known_from = moment
        known = f"{known_from:.1f}" if known_from is not None else "never"
        if kind == "control":
            result = "pass" if unknown == 0 else "FAIL"
            passed = passed and unknown == 0
        else:
            result = "unknown, qualified by valid" if unknown else "known"
        report.append(f"{name:<32}  {kind:<7}  {len(columns):>4}  {known:>15}  {unknown:>15}  {result}")
    unknown_data = sum(1 for bit in data_row if bit in "xz")
    report += ["", f"Data outputs are not judged. At the end of the window {unknown_data} of {len(data)}"
                   f" data output bits are unknown."]
    report.append("")
    return passed


if __name__ == "__main__":
    sys.exit(main())
