#!/usr/bin/env python3
# ==============================================================================
# check_shift_exception.py  proof of the shift-mode cut on unselected D pins
# ==============================================================================
# Seen to fail on a netlist copy with one scan flop's SE moved to a TIELO net.

import argparse
import gzip
import itertools
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_level
from gate_level import CheckError


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
CELL_HEADER = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
GROUP_HEADER = re.compile(r'\b(pin|bus|ff|latch|statetable)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'\b(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;')


class Cell:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.directions = {}
        self.functions = {}
        self.states = []
        self.sequential = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def closing_brace(text, start):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    raise CheckError("unbalanced braces")


def level_one(body):
    """Groups directly inside a body, and the body with them blanked out."""
    groups = []
    flat = []
    position = 0
    while True:
        match = GROUP_HEADER.search(body, position)
        nested = body.find("{", position)
        if nested < 0:
            flat.append(body[position:])
            return groups, "".join(flat)
        if match and match.end() - 1 == nested:
            end = closing_brace(body, nested)
            groups.append((match.group(1), match.group(2).strip().strip('"'), body[nested + 1:end]))
        else:
            end = closing_brace(body, nested)
        flat.append(body[position:nested])
        position = end + 1


def attributes(text):
    return {name: value.strip().strip('"') for name, value in ATTRIBUTE.findall(text)}


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read Liberty {path}: {error}")
        found = 0
        for header in CELL_HEADER.finditer(text):
            found += 1
            name = header.group(1)
            if name not in wanted:
                continue
            start = header.end() - 1
            body = text[start + 1:closing_brace(text, start)]
            cell = Cell(name, path)
            groups, _ = level_one(body)
            for kind, argument, inner in groups:
                if kind in ("pin", "bus"):
                    _, own = level_one(inner)
                    values = attributes(own)
                    if "direction" not in values:
                        raise CheckError(f"{path}: {name} pin {argument} has no direction")
                    cell.directions[argument] = values["direction"]
                    if "function" in values:
                        cell.functions[argument] = values["function"]
                elif kind == "ff":
                    values = attributes(inner)
                    if "next_state" not in values:
                        raise CheckError(f"{path}: {name} ff group has no next_state")
                    cell.states.append((argument, values["next_state"]))
                    cell.sequential = True
                else:
                    cell.sequential = True
            cells.setdefault(name, []).append(cell)
        if not found:
            raise CheckError(f"{path}: no cell group found")
    return cells


class Directions:
    """Pin directions in the form that gate_level.Graph asks for."""

    def __init__(self, cells):
        self.cells = cells

    def direction(self, cell, pin):
        views = self.cells.get(cell)
        return views[0].directions.get(pin) if views else None


# ------------------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------------------
# Liberty precedence: ! and ' bind tightest, then ^, then * & and a space,
# then + and |.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot parse function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        word = take() if peek() is not None else None
        if word == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced function {text!r}")
        elif word in ("0", "1"):
            node = ("const", word == "1")
        elif word is not None and re.match(r"[A-Za-z_]", word):
            node = ("var", word)
        else:
            raise CheckError(f"cannot parse function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if index != len(tokens):
        raise CheckError(f"cannot parse function {text!r}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def depends_on(tree, pin, fixed):
    """Whether the function changes with pin for some values of the others."""
    free = sorted(variables(tree) - {pin} - set(fixed))
    if pin not in variables(tree):
        return False
    for combination in itertools.product((False, True), repeat=len(free)):
        values = dict(zip(free, combination), **fixed)
        if evaluate(tree, dict(values, **{pin: False})) != evaluate(tree, dict(values, **{pin: True})):
            return True
    return False


def single_input_kind(cell):
    """buffer, inverter, tie0, tie1 or None for a cell of one output."""
    outputs = cell.outputs()
    if len(outputs) != 1 or outputs[0] not in cell.functions or cell.sequential:
        return None
    tree = parse_function(cell.functions[outputs[0]])
    names = variables(tree)
    if not names:
        return "tie1" if evaluate(tree, {}) else "tie0"
    if len(names) != 1:
        return None
    name = next(iter(names))
    low, high = evaluate(tree, {name: False}), evaluate(tree, {name: True})
    if (low, high) == (False, True):
        return "buffer"
    if (low, high) == (True, False):
        return "inverter"
    return None


# ------------------------------------------------------------------------------
# Timer: case values and exceptions as the mode's SDC leaves them
# ------------------------------------------------------------------------------
TIMER_SCRIPT = r"""
suppress_msg 1212
foreach library $check_liberty { read_liberty $library }
read_verilog $check_netlist
link_design $check_top
set ::clock_tree_built 1

set check_output [open $check_dump w]
proc check_record {command arguments} {
    set option ""
    foreach word $arguments {
        if {[string match -* $word]} { set option $word; continue }
        if {$option ni {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} continue
        foreach item $word {
            if {[sta::is_object $item]} {
                set type [sta::object_type $item]
                set name [expr {$type eq "Clock" ? [get_name $item] : [get_full_name $item]}]
                puts $::check_output [join [list exception $command $option $type $name] \t]
                continue
            }
            set found 0
            foreach {type getter} {Pin get_pins Port get_ports Instance get_cells Net get_nets Clock get_clocks} {
                foreach object [$getter -quiet $item] {
                    set name [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
                    puts $::check_output [join [list exception $command $option $type $name] \t]
                    incr found
                }
            }
            if {!$found} { puts $::check_output [join [list exception $command $option unresolved $item] \t] }
        }
        set option ""
    }
}
# The timer reads the text of each calling frame as a list, so the call is
# built in a variable first.
proc check_wrapped {command args} {
    check_record $command $args
    set call [linsert $args 0 ::check_real_$command]
    uplevel 1 $call
}
foreach command {set_false_path set_multicycle_path} {
    rename ::$command ::check_real_$command
    interp alias {} ::$command {} ::check_wrapped $command
}

cd $check_root
source $check_sdc

foreach port [get_ports *] {
    puts $check_output [join [list case [get_full_name $port] [sta::pin_sim_logic_value [sta::get_port_pin $port]]] \t]
}
foreach pin [get_pins -quiet */$check_enable_pin] {
    puts $check_output [join [list enable [get_full_name $pin] [sta::pin_sim_logic_value $pin]] \t]
}
puts $check_output end
close $check_output
"""


def run_timer(sta, netlist, top, liberty, sdc, root, enable_pin, work):
    dump = Path(work) / "timer.tsv"
    script = Path(work) / "timer.tcl"
    settings = {
        "check_liberty": " ".join("{" + str(Path(path).resolve()) + "}" for path in liberty),
        "check_netlist": str(Path(netlist).resolve()),
        "check_top": top,
        "check_sdc": str(Path(sdc).resolve()),
        "check_root": str(Path(root).resolve()),
        "check_dump": str(dump),
        "check_enable_pin": enable_pin,
    }
    lines = [f"set {name} [list {value}]" if name == "check_liberty" else f"set {name} {{{value}}}"
             for name, value in settings.items()]
    script.write_text("\n".join(lines) + "\n" + TIMER_SCRIPT)
    log = Path(work) / "timer.log"
    with open(log, "w") as handle:
        result = subprocess.run([sta, "-no_init", "-exit", str(script)], stdout=handle,
                                stderr=subprocess.STDOUT, timeout=1800)
    text = log.read_text()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors or not dump.exists():
        detail = errors[0] if errors else text.strip().splitlines()[-1:]
        raise CheckError(f"timer session failed (exit {result.returncode}): {detail}")
    rows = [line.split("\t") for line in dump.read_text().splitlines()]
    if not rows or rows[-1] != ["end"]:
        raise CheckError("timer output is cut short")
    return rows[:-1]


# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------
def bare(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description="Proves that the shift-mode cuts name only unselected D pins.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--root", default=".", help="folder that the SDC is read from")
    parser.add_argument("--scan-enable", default="scan_en", help="the scan enable port")
    parser.add_argument("--enable-pin", default="SE")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--scan-pin", default="SI")
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    modules = gate_level.read_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise CheckError(f"{arguments.netlist} has no module {arguments.top}")
    module = modules[arguments.top]
    used = {instance.cell for instance in module.instances}
    cells = read_liberty(arguments.liberty, used)
    graph = module.graph(Directions(cells))
    instances = {bare(instance.name): instance for instance in module.instances}

    # Scan flop masters: next state with the scan enable high
    scan_masters = set()
    plain_masters = set()
    for name in sorted(used):
        views = cells.get(name, [])
        if not views or not any(view.states for view in views):
            continue
        if arguments.enable_pin not in views[0].directions:
            plain_masters.add(name)
            continue
        scan_masters.add(name)
        for view in views:
            if len(view.states) != 1:
                fail(f"{name} in {view.path}: {len(view.states)} ff groups, expected one")
                continue
            state, function = view.states[0]
            tree = parse_function(function)
            high = {arguments.enable_pin: True}
            if depends_on(tree, arguments.data_pin, high):
                fail(f"{name} in {view.path}: next_state {function!r} depends on "
                     f"{arguments.data_pin} with {arguments.enable_pin} high")
            if not depends_on(tree, arguments.scan_pin, high):
                fail(f"{name} in {view.path}: next_state {function!r} does not follow "
                     f"{arguments.scan_pin} with {arguments.enable_pin} high")
    for name in sorted(used - set(cells)):
        if not gate_level.PHYSICAL_ONLY.match(name):
            fail(f"{name}: no Liberty view among the files given")

    # Timer session
    with tempfile.TemporaryDirectory(prefix="shift_exception_") as work:
        rows = run_timer(arguments.sta, arguments.netlist, arguments.top, arguments.liberty,
                         arguments.sdc, arguments.root, arguments.enable_pin, work)
    case = {row[1]: row[2] for row in rows if row[0] == "case"}
    timer_enable = {row[1]: row[2] for row in rows if row[0] == "enable"}
    exceptions = [row[1:] for row in rows if row[0] == "exception"]
    if case.get(arguments.scan_enable) != "1":
        fail(f"port {arguments.scan_enable} is not held at 1 by the SDC (timer value {case.get(arguments.scan_enable)})")

    # Scan enables traced to the port through buffers and inverters
    kinds = {name: single_input_kind(views[0]) for name, views in cells.items()}
    port_root = graph.find(arguments.scan_enable)
    held = set()
    scan_flops = [instance for instance in module.instances if instance.cell in scan_masters]
    for flop in scan_flops:
        name = bare(flop.name)
        root = graph.pin_root(flop, arguments.enable_pin)
        inverted = False
        value = None
        for _ in range(200):
            if root is None:
                break
            if root in ("<0>", "<1>"):
                value = (root == "<1>") != inverted
                break
            if root == port_root:
                value = (case.get(arguments.scan_enable) == "1") != inverted
                break
            drivers = graph.drivers.get(root, [])
            if len(drivers) != 1:
                break
            number, pin, _ = drivers[0]
            driver = module.instances[number]
            kind = kinds.get(driver.cell)
            if kind in ("tie0", "tie1"):
                value = (kind == "tie1") != inverted
                break
            if kind not in ("buffer", "inverter"):
                break
            inverted ^= kind == "inverter"
            root = graph.pin_root(driver, cells[driver.cell][0].inputs()[0])
        if value is not True:
            fail(f"{name}/{arguments.enable_pin} is not held at 1 from {arguments.scan_enable}")
            continue
        held.add(name)
        timer_value = timer_enable.get(f"{name}/{arguments.enable_pin}")
        if timer_value != "1":
            fail(f"{name}/{arguments.enable_pin}: held at 1 by the trace, {timer_value} in the timer")

    unselected = {f"{name}/{arguments.data_pin}" for name in held}

    # Plain flops whose outputs reach only unselected D pins, through every cell
    combinational = {name for name, views in cells.items() if not views[0].sequential
                     and views[0].outputs() and all(pin in views[0].functions for pin in views[0].outputs())}

    def reach(flop):
        ends = set()
        seen = set()
        waiting = [graph.pin_root(flop, pin) for pin in cells[flop.cell][0].outputs()]
        while waiting:
            root = waiting.pop()
            if root is None or root in seen:
                continue
            seen.add(root)
            if root in graph.ports:
                ends.add(f"port {root}")
            for number, pin, _ in graph.loads.get(root, []):
                load = module.instances[number]
                if load.cell in combinational:
                    waiting += [graph.pin_root(load, output) for output in cells[load.cell][0].outputs()]
                else:
                    ends.add(f"{bare(load.name)}/{pin}")
        return ends

    # Every inner pin that a cut names
    named = 0
    for command, option, kind, name in exceptions:
        if kind == "Port":
            continue
        named += 1
        if kind != "Pin":
            fail(f"{command} {option} names {kind.lower()} {name}, which this proof cannot judge")
            continue
        if option not in ("-to", "-rise_to", "-fall_to"):
            fail(f"{command} {option} {name}: only endpoints are judged")
            continue
        if name in unselected:
            continue
        instance_name, _, pin = name.rpartition("/")
        instance = instances.get(instance_name)
        if instance is None or instance.cell not in plain_masters or pin != arguments.data_pin:
            fail(f"{command} {option} {name}: not the {arguments.data_pin} pin of a scan flop held in shift")
            continue
        others = sorted(reach(instance) - unselected)
        if others:
            fail(f"{command} {option} {name}: the first stage also reaches {others[0]}"
                 + (f" and {len(others) - 1} more" if len(others) > 1 else ""))
    if not named:
        fail(f"{arguments.sdc} cuts no inner pin")

    verdict = "FAIL" if failures else "PASS"
    print(f"check_shift_exception: {arguments.netlist}: {len(scan_masters)} scan flop masters, "
          f"{len(scan_flops)} scan flops, {len(held)} held, {named} cut pins, {len(failures)} failures: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, subprocess.TimeoutExpired, RecursionError) as error:
        print(f"FAIL {error}")
        sys.exit(2)
