# ==============================================================================
# gate_level.py  netlist reader and Icarus runs for gate-level checks
# ==============================================================================

import os
import re
import shutil
import subprocess
import time
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
SRAM_MODEL = Path(__file__).resolve().parents[1] / "tb/models/fakeram7_256x32.v"
FLAVOURS = ("R", "L", "SL")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Every flop and latch output of the run-time models gets this delay (ns).
# The clock trees are zero-delay chains of buffers and gates, so without it
# a flop deeper in the tree can sample its neighbour's new value.
CLOCK_TO_Q = "0.01"


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Tokens
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<sized>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            kind = "name"
        tokens.append((kind, value, match.start()))
    return tokens


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "").lower()
    if "'" not in text:
        return [f"<{bit}>" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    value = value.lstrip("s")
    base, digits = value[0], value[1:]
    width = int(width) if width else 32
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["z" if digit in "z?" else "x"] * bits_per_digit
            else:
                bits += list(format(int(digit, 16), f"0{bits_per_digit}b"))
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [fill] * max(0, width - len(bits)) + bits
    return [f"<{bit}>" for bit in bits[-width:]]


def is_constant(bit):
    return bit.startswith("<")


# ------------------------------------------------------------------------------
# Modules
# ------------------------------------------------------------------------------
class Instance:
    __slots__ = ("cell", "name", "pins", "start", "end")

    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = start


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self._graph = None

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        result = []
        for port in self.port_order:
            if direction is None or self.directions.get(port) == direction:
                result += self.bits(port)
        return result

    # Connectivity with assigns merged, built on first use
    def graph(self, library):
        if self._graph is None:
            self._graph = Graph(self, library)
        return self._graph


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        if position < len(self.tokens):
            return self.tokens[position][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        kind, value, start = self.tokens[self.index]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}: offset {start}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def take_name(self):
        kind, value, start = self.tokens[self.index]
        if kind != "name":
            raise CheckError(f"{self.path}: offset {start}: expected a name, found {value!r}")
        self.index += 1
        return value

    def offset(self):
        return self.tokens[self.index][2]

    def modules(self):
        result = {}
        while self.index < len(self.tokens):
            word = self.take()
            if word == "module":
                module = self.module()
                result[module.name] = module
            else:
                raise CheckError(f"{self.path}: expected module, found {word!r}")
        return result

    def module(self):
        module = Module(self.take_name(), self.path)
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.port_order.append(self.take_name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek() == "wire":
            self.take()
        span = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take_name()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            right = ["<0>"] * (len(left) - len(right)) + right
            right = right[-len(left):]
        module.assigns.append((left, right))

    def instance(self, module):
        start = self.offset()
        cell = self.take_name()
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        instance = Instance(cell, self.take_name(), start)
        self.take("(")
        position = 0
        while self.peek() != ")":
            if self.peek() == ".":
                self.take(".")
                pin = self.take_name()
                self.take("(")
                bits = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
            else:
                pin = f"#{position}"
                bits = self.expression(module)
            instance.pins[pin] = bits
            position += 1
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        instance.end = self.tokens[self.index][2] + 1
        self.take(";")
        module.instances.append(instance)

    def skip_group(self):
        depth = 0
        while True:
            word = self.take()
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth == 0:
                    return

    def expression(self, module):
        kind, value, start = self.tokens[self.index]
        if value == "{":
            self.take("{")
            if self.tokens[self.index][0] == "number" and self.peek(1) == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind in ("sized", "number"):
            self.take()
            return constant_bits(value)
        name = self.take_name()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]


def read_netlist(path):
    text = Path(path).read_text()
    return Parser(tokenize(text, path), path).modules()


# ------------------------------------------------------------------------------
# Cell library
# ------------------------------------------------------------------------------
MODEL_HEADER = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
MODEL_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", re.M)


class Library:
    def __init__(self):
        self.directions = {}
        self.files = []

    def add_file(self, path):
        text = Path(path).read_text()
        headers = list(MODEL_HEADER.finditer(text))
        for number, header in enumerate(headers):
            end = headers[number + 1].start() if number + 1 < len(headers) else len(text)
            body = text[header.end():end]
            directions = {}
            for declaration in MODEL_PORT.finditer(body):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            self.directions[header.group(1)] = directions
        self.files.append(Path(path))

    def add_modules(self, modules):
        for module in modules.values():
            self.directions[module.name] = dict(module.directions)

    def has(self, cell):
        return cell in self.directions

    def direction(self, cell, pin):
        return self.directions.get(cell, {}).get(pin)


# Checks that run side by side share the model directory, so each file is
# replaced whole and never seen half written.
def replace_file(target, text):
    partial = target.with_name(f".{target.name}.{os.getpid()}")
    partial.write_text(text)
    os.replace(partial, target)


def prepare_models(directory):
    """Run-time copies of the kit models in all three flavours."""
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    sources = sorted(KIT_MODELS.glob("*RVT_TT*.v"))
    if not sources:
        raise CheckError(f"no cell models found in {KIT_MODELS}")
    written = []
    for source in sources:
        text = source.read_text()
        if "_SEQ_" in source.name:
            text, delayed = re.subn(r"\bbuf \((QN?), ", rf"buf #({CLOCK_TO_Q}) (\1, ", text)
            if delayed == 0:
                raise CheckError(f"no flop or latch output found in {source}")
        for flavour in FLAVOURS:
            target = directory / f"{source.stem.replace('RVT', flavour + 'VT')}.v"
            copy = text if flavour == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            replace_file(target, copy)
            written.append(target)
    if not SRAM_MODEL.exists():
        raise CheckError(f"SRAM model {SRAM_MODEL} is missing")
    replace_file(directory / SRAM_MODEL.name, SRAM_MODEL.read_text())
    written.append(directory / SRAM_MODEL.name)
    library = Library()
    for path in written:
        library.add_file(path)
    return library


def resolve_cells(modules, library, stub_path):
    """Every cell needs a model; physical-only cells get empty stubs."""
    missing = {}
    stubs = {}
    for module in modules.values():
        for instance in module.instances:
            if library.has(instance.cell) or instance.cell in modules:
                continue
            if PHYSICAL_ONLY.match(instance.cell):
                stubs.setdefault(instance.cell, set()).update(instance.pins)
            else:
                missing.setdefault(instance.cell, []).append(f"{module.name}/{instance.name}")
    if missing:
        lines = [f"{cell} ({len(users)} instances, first {users[0]})" for cell, users in sorted(missing.items())]
        raise CheckError("cells without a model: " + ", ".join(lines))
    with open(stub_path, "w") as stub:
        for cell, pins in sorted(stubs.items()):
            ports = sorted(pin for pin in pins if not pin.startswith("#"))
            stub.write(f"module {cell} ({', '.join(ports)});\n")
            for port in ports:
                stub.write(f"    inout {port};\n")
            stub.write("endmodule\n")
    return sorted(stubs)


def cell_counts(modules, top):
    counts = {}

    def visit(module, weight):
        for instance in module.instances:
            if instance.cell in modules:
                visit(modules[instance.cell], weight)
            else:
                counts[instance.cell] = counts.get(instance.cell, 0) + weight

    visit(modules[top], 1)
    return counts


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
class Graph:
    def __init__(self, module, library):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.union(target, source)
        self.loads = {}
        self.drivers = {}
        for number, instance in enumerate(module.instances):
            for pin, bits in instance.pins.items():
                direction = library.direction(instance.cell, pin)
                for position, bit in enumerate(bits):
                    if is_constant(bit):
                        continue
                    root = self.find(bit)
                    if direction == "output":
                        self.drivers.setdefault(root, []).append((number, pin, position))
                    else:
                        self.loads.setdefault(root, []).append((number, pin, position))
        self.ports = {}
        for port in module.port_order:
            for bit in module.bits(port):
                self.ports.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        parent = self.parent
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(bit, bit) != root:
            parent[bit], bit = root, parent[bit]
        return root

    def union(self, target, source):
        target_root = self.find(target)
        source_root = self.find(source)
        if target_root == source_root:
            return
        # Constants stay roots so that a tied net is seen as tied
        if is_constant(target_root):
            self.parent[source_root] = target_root
        else:
            self.parent[target_root] = source_root

    def pin_root(self, instance, pin, position=0):
        bits = instance.pins.get(pin)
        if not bits or position >= len(bits):
            return None
        return self.find(bits[position])


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
def icarus(work, sources, top, log_name, timeout):
    work = Path(work).resolve()
    binary = work / f"{log_name}.vvp"
    compile_log = work / f"{log_name}_compile.log"
    run_log = work / f"{log_name}_run.log"
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top] + [str(source) for source in sources]
    started = time.time()
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    compile_seconds = time.time() - started
    if result.returncode != 0:
        raise CheckError(f"iverilog failed (exit {result.returncode}), see {compile_log}")
    errors = [line for line in compile_log.read_text().splitlines()
              if "error" in line.lower() and "sorry" not in line.lower()]
    if errors:
        raise CheckError(f"iverilog reported errors, first: {errors[0]}")
    started = time.time()
    with open(run_log, "w") as log:
        result = subprocess.run(["vvp", "-n", str(binary)], stdout=log, stderr=subprocess.STDOUT,
                                timeout=timeout, cwd=work)
    run_seconds = time.time() - started
    if result.returncode != 0:
        raise CheckError(f"vvp failed (exit {result.returncode}), see {run_log}")
    return compile_seconds, run_seconds, run_log


def escaped(name):
    """A netlist instance name as a hierarchical path element."""
    return name + " " if name.startswith("\\") else name


def tie_pins(paths, parsed, requests, work):
    """Copies of the netlists with INSTANCE.PIN=0|1|open connections replaced."""
    edits = {path: [] for path in paths}
    for request in requests:
        match = re.fullmatch(r"(.+)\.(\w+)=(0|1|open)", request)
        if not match:
            raise CheckError(f"bad tie request {request!r}, expected INSTANCE.PIN=0|1|open")
        name, pin, value = match.groups()
        found = [(path, instance) for path in paths for module in parsed[path].values()
                 for instance in module.instances if instance.name in (name, "\\" + name)]
        if len(found) != 1:
            raise CheckError(f"tie request {request!r} matches {len(found)} instances")
        path, instance = found[0]
        edits[path].append((instance, pin, {"0": "1'b0", "1": "1'b1", "open": ""}[value]))

    result = []
    for path in paths:
        if not edits[path]:
            result.append(path)
            continue
        text = Path(path).read_text()
        for instance, pin, replacement in sorted(edits[path], key=lambda edit: -edit[0].start):
            body = text[instance.start:instance.end]
            pattern = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)")
            if not pattern.search(body):
                raise CheckError(f"instance {instance.name} has no pin {pin}")
            body = pattern.sub(f".{pin}({replacement})", body, count=1)
            text = text[:instance.start] + body + text[instance.end:]
        copy = Path(work) / f"tied_{Path(path).parent.name}_{Path(path).name}"
        copy.write_text(text)
        result.append(copy)
    return result


# ------------------------------------------------------------------------------
# Check driver
# ------------------------------------------------------------------------------
def run_check(title, kind, options, run):
    """Runs one check into OUT/NAME.txt, whose last line is PASS or FAIL."""
    out = Path(options.out)
    work = out / kind / options.name
    work.mkdir(parents=True, exist_ok=True)
    report_path = out / f"{options.name}.txt"
    report = [f"{title}  {options.name}", ""]
    passed = False
    started = time.time()
    try:
        passed = run(options, work, report)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        report.append(f"error      {error}")
    except Exception as error:
        report.append(f"error      {type(error).__name__}: {error}")
    report.append(f"elapsed    {time.time() - started:.0f} s")
    report.append("PASS" if passed else "FAIL")
    report_path.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if passed else 1


def load_design(options, work, report):
    """Reads the netlists, applies the ties, and resolves every cell to a model."""
    paths = [Path(path) for path in options.netlist]
    for path in paths:
        if not path.is_file():
            raise CheckError(f"netlist {path} not found")
    report.append("netlists   " + " ".join(str(path) for path in paths))

    parsed = {path: read_netlist(path) for path in paths}
    if options.tie:
        paths = tie_pins(paths, parsed, options.tie, work)
        parsed = {path: read_netlist(path) for path in paths}
        report.append("ties       " + " ".join(options.tie))
    modules = {}
    for path in paths:
        for name, module in parsed[path].items():
            if name in modules:
                raise CheckError(f"module {name} defined in {modules[name].path} and {path}")
            modules[name] = module
    top = options.top or next(iter(parsed[paths[0]]))
    if top not in modules:
        raise CheckError(f"module {top} not found")

    library = prepare_models(Path(options.out) / "models")
    library.add_modules(modules)
    stubs = resolve_cells(modules, library, work / "stubs.v")
    counts = cell_counts(modules, top)
    report.append(f"cells      {sum(counts.values()):,} in {len(counts)} types, every type modelled,"
                  f" stubs for {', '.join(stubs) if stubs else 'none'}")
    return paths, parsed, modules, top, library, stubs
