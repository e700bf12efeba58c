import glob
import gzip
import os
import re
import shutil
import subprocess
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
MODELS = REPO / "tests" / "models"
CELL_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


class GateLevelError(Exception):
    pass


def library_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise GateLevelError("FLOW_HOME is not set")
    path = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    if not path.is_dir():
        raise GateLevelError(f"no ASAP7 Liberty folder at {path}")
    return path


def need_tool(name):
    if shutil.which(name) is None:
        raise GateLevelError(f"{name} is not on PATH")


def run(command, log, cwd=None, timeout=1200):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise GateLevelError(f"{command[0]} timed out after {timeout} s")
    Path(log).write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise GateLevelError(f"{command[0]} exited with {result.returncode} (log {log}):\n{tail}")
    return result.stdout


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def buffer_parity(self):
        """0 for a buffer, 1 for an inverter, None for anything else."""
        if self.sequential or self.clock_gate or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        source = self.inputs()[0]
        function = self.functions.get(self.outputs()[0], "").replace(" ", "").strip("()")
        if function == source:
            return 0
        if function in (f"!{source}", f"{source}'", f"!({source})"):
            return 1
        return None

    def evaluate(self, output, values):
        """Value of an output's Liberty function for 0 or 1 on each input in values."""
        if output not in self.functions:
            raise GateLevelError(f"{self.name} has no function on {output}")
        return FunctionParser(self.functions[output], values).parse()


class FunctionParser:
    """Liberty Boolean functions, highest precedence first: ! and ', ^, * & and juxtaposition, + and |."""

    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^])")

    def __init__(self, expression, values):
        self.values = values
        self.tokens = []
        position = 0
        expression = expression.strip()
        while position < len(expression):
            match = self.TOKEN.match(expression, position)
            if match is None:
                raise GateLevelError(f"cannot read the Liberty function '{expression}'")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(expression) and expression[position].isspace():
                position += 1
        self.position = 0
        self.expression = expression

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise GateLevelError(f"the Liberty function '{self.expression}' ends early")
        self.position += 1
        return token

    def parse(self):
        value = self.disjunction()
        if self.peek() is not None:
            raise GateLevelError(f"unexpected '{self.peek()}' in the Liberty function '{self.expression}'")
        return value

    def disjunction(self):
        value = self.conjunction()
        while self.peek() in ("+", "|"):
            self.take()
            value |= self.conjunction()
        return value

    def conjunction(self):
        value = self.exclusive()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            value &= self.exclusive()
        return value

    def exclusive(self):
        value = self.unary()
        while self.peek() == "^":
            self.take()
            value ^= self.unary()
        return value

    def unary(self):
        token = self.take()
        if token == "!":
            return 1 - self.unary()
        if token == "(":
            value = self.disjunction()
            if self.take() != ")":
                raise GateLevelError(f"unbalanced parentheses in the Liberty function '{self.expression}'")
        elif token in ("0", "1"):
            value = int(token)
        elif token in self.values:
            value = self.values[token]
        else:
            raise GateLevelError(f"no value for '{token}' in the Liberty function '{self.expression}'")
        while self.peek() == "'":
            self.take()
            value = 1 - value
        return value


LIBERTY_LINE = re.compile(
    rb"^[ \t]*(cell|pin|bus|direction|function|clock_gating_integrated_cell|ff|latch)\b[ \t]*[(:]?[ \t]*([^;{\n]*)", re.M)


def read_liberty(path, cells):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rb") as handle:
        data = handle.read()
    cell = None
    pin = None
    for keyword, value in LIBERTY_LINE.findall(data):
        keyword = keyword.decode()
        value = value.decode().strip().rstrip(")").strip().strip('"')
        if keyword == "cell":
            cell = cells.setdefault(value, Cell(value))
            pin = None
        elif cell is None:
            continue
        elif keyword in ("pin", "bus"):
            pin = value
            cell.pins.setdefault(pin, None)
        elif keyword == "direction" and pin is not None:
            if cell.pins.get(pin) is None:
                cell.pins[pin] = value.strip('"')
        elif keyword == "function" and pin is not None:
            cell.functions[pin] = value
        elif keyword in ("ff", "latch"):
            cell.sequential = True
        elif keyword == "clock_gating_integrated_cell":
            cell.clock_gate = True


def standard_cell_libraries(vt_suffixes):
    folder = library_dir()
    files = []
    for suffix in sorted(vt_suffixes):
        vt = VT_NAMES.get(suffix)
        if vt is None:
            raise GateLevelError(f"unknown threshold flavour _{suffix} in the netlist")
        for group in CELL_GROUPS:
            found = sorted(glob.glob(str(folder / f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if not found:
                raise GateLevelError(f"no Liberty file for {group} {vt} in {folder}")
            files.append(found[0])
    return files


def load_cells(cell_types):
    vt_suffixes = set()
    macros = set()
    for name in cell_types:
        match = re.match(r".*_ASAP7_75t_(\w+)$", name)
        if match:
            vt_suffixes.add(match.group(1))
        else:
            macros.add(name)
    files = standard_cell_libraries(vt_suffixes)
    for macro in sorted(macros):
        path = library_dir() / f"{macro}.lib"
        if path.exists():
            files.append(str(path))
    cells = {}
    for path in files:
        read_liberty(path, cells)
    return cells, files


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = {}
        self.parent = {}
        self.top = None
        self.parse()
        self.index()

    # parsing

    def parse(self):
        try:
            text = self.path.read_text()
        except OSError as error:
            raise GateLevelError(f"cannot read {self.path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        modules = [index for index, token in enumerate(tokens) if token == "module"]
        if len(modules) != 1:
            raise GateLevelError(f"{self.path} holds {len(modules)} modules, a flat netlist has one")
        self.tokens = tokens
        self.position = modules[0] + 1
        self.top = self.take()
        self.port_order = []
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    self.port_order.append(token)
            self.take()
        self.expect(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise GateLevelError(f"assign of {len(right)} bits to {len(left)} bits")
                for target, source in zip(left, right):
                    self.union(target, source)
            else:
                self.instance(token)
        del self.tokens

    def peek(self):
        return self.tokens[self.position]

    def take(self):
        try:
            token = self.tokens[self.position]
        except IndexError:
            raise GateLevelError(f"{self.path} ends inside module {self.top}")
        self.position += 1
        return token

    def expect(self, token):
        found = self.take()
        if found != token:
            raise GateLevelError(f"{self.path}: expected '{token}' and found '{found}' in module {self.top}")

    def range(self):
        if self.peek() != "[":
            return None
        self.take()
        msb = int(self.take())
        self.expect(":")
        lsb = int(self.take())
        self.expect("]")
        return msb, lsb

    def declaration(self, kind):
        if self.peek() in ("wire", "reg"):
            self.take()
        bits = self.range()
        while True:
            name = self.take()
            if bits is not None:
                self.vectors[name] = bits
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.take() == ";":
                break

    def bits_of(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if "'" in token:
            width, _, value = token.partition("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
            if per_digit is None:
                bits = bin(int(digits))[2:]
            else:
                bits = "".join(c * per_digit if c in "xXzZ?" else bin(int(c, 16))[2:].zfill(per_digit) for c in digits)
            width = int(width) if width else len(bits)
            bits = bits.rjust(width, "0")[-width:]
            return [f"'{bit.lower()}" for bit in bits]
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.expect("]")
                step = -1 if first >= last else 1
                return [f"{token}[{index}]" for index in range(first, last + step, step)]
            self.expect("]")
            return [f"{token}[{first}]"]
        return self.bits_of(token)

    def instance(self, cell):
        if self.peek() == "#":
            raise GateLevelError(f"parameterised instance of {cell}: not a gate-level netlist")
        name = self.take()
        instance = Instance(name, cell)
        self.expect("(")
        while self.peek() != ")":
            token = self.take()
            if token == ",":
                continue
            if token != ".":
                raise GateLevelError(f"{self.path}: instance {name} of {cell} connects pins by order")
            pin = self.take()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            instance.pins[pin] = bits
        self.take()
        self.expect(";")
        if name in self.instances:
            raise GateLevelError(f"instance {name} is declared twice")
        self.instances[name] = instance

    # connectivity

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("'"):
                first, second = second, first
            self.parent[second] = first

    def index(self):
        self.loads = {}
        self.drivers = {}
        self.port_bits = {}
        for port, direction in self.ports.items():
            for bit in self.bits_of(port):
                net = self.find(bit)
                self.port_bits[bit] = net
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                elif direction == "output":
                    self.loads.setdefault(net, []).append(("port", bit))

    def connect_cells(self, cells):
        self.cells = cells
        missing = sorted({i.cell for i in self.instances.values() if i.cell not in cells and i.pins})
        for instance in self.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                continue
            for pin, bits in instance.pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise GateLevelError(f"{instance.name}: {instance.cell} has no pin {pin}")
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    entry = (instance.name, pin, position)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append(entry)
                    else:
                        self.loads.setdefault(net, []).append(entry)
        return missing

    def net_of(self, instance, pin):
        bits = self.instances[instance].pins.get(pin, [])
        if len(bits) != 1:
            return None
        return self.find(bits[0])

    def cell_types(self):
        return {instance.cell for instance in self.instances.values()}


# simulation models

def write_models(netlist, cells, folder, log_folder):
    """Write one Verilog file with a model of every cell type in the netlist."""
    need_tool("yosys")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    used = netlist.cell_types()

    library_cells = [name for name in used if name in cells and not cells[name].clock_gate]
    flavours = {re.sub(r".*_ASAP7_75t_", "", name) for name in library_cells if "_ASAP7_75t_" in name}
    script = folder / "cell_models.ys"
    generated = folder / "liberty_cells.v"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in standard_cell_libraries(flavours)]
    lines.append(f"write_verilog -noattr {generated}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], Path(log_folder) / "yosys_models.log")
    generated_models = {match.group(1): match.group(0) for match in
                        re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\n", generated.read_text(), re.M | re.S)}

    parts = []
    icg_template = (MODELS / "ICGx2_ASAP7_75t_L.v").read_text()
    for name in sorted(used):
        cell = cells.get(name)
        model = MODELS / f"{name}.v"
        if model.exists():
            parts.append(model.read_text())
        elif name in generated_models:
            parts.append(generated_models[name])
        elif cell is not None and cell.clock_gate and sorted(cell.inputs() + cell.outputs()) == ["CLK", "ENA", "GCLK", "SE"]:
            # other ICG sizes and flavours have the function of the checked-in model
            parts.append(icg_template.replace("ICGx2_ASAP7_75t_L", name))
        elif all(not instance.pins for instance in netlist.instances.values() if instance.cell == name):
            parts.append(f"module {name};\nendmodule\n")
        else:
            raise GateLevelError(f"no simulation model for {name}")
    models = folder / "cells.v"
    models.write_text("\n".join(parts))
    return models
