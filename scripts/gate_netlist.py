# ----------------------------------------------------------------------------
# gate_netlist.py : read routed netlists and cell models
# ----------------------------------------------------------------------------

import os
import re
from pathlib import Path

# Behavioural models of the kit exist for the RVT cells only. The other Vt
# flavours have the same function, so the simulation copy of a netlist names
# the RVT model.
FLAVOUR = re.compile(r"_ASAP7_75t_(?:L|SL|R)$")
KIT_MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                   "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                   "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")

REPO = Path(__file__).resolve().parent.parent
OWN_MODELS = [REPO / "tb/models/ICGx1_ASAP7_75t_R.sv",
              REPO / "tb/models/fakeram_256x128.sv",
              REPO / "tb/models/fakeregfile_128x64.sv"]

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}:;,.=])
""", re.X | re.S)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class NetlistError(Exception):
    pass


def rvt(master):
    return FLAVOUR.sub("_ASAP7_75t_R", master)


def kit_models():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    paths = [folder / name for name in KIT_MODEL_FILES]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise NetlistError("cell models not found: " + ", ".join(missing))
    return paths


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------

def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append((kind, match.group(), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
    return tokens


def const_bits(literal):
    width, _, rest = literal.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else 32
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return ["1'b" + bit for bit in bits]


# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb) or (direction, None, None)
        self.port_order = []
        self.ranges = {}       # vector name -> (msb, lsb)
        self.instances = []    # (master, name, token, {pin: [net bits, MSB first]})
        self.assigns = []      # (left bit, right bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        result = []
        for name in self.port_order:
            if direction is None or self.ports[name][0] == direction:
                result.extend(self.bits(name))
        return result


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        raise NetlistError(f"{self.path}: {message} near token {self.index} (offset {position})")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, text, _ = self.tokens[self.index]
        if expected is not None and text != expected:
            self.fail(f"expected {expected!r}, found {text!r}")
        self.index += 1
        return kind, text

    def identifier(self):
        kind, text = self.take()
        if kind == "escaped":
            return text[1:], text
        if kind == "name":
            return text, text
        self.fail(f"expected a name, found {text!r}")

    def number(self):
        kind, text = self.take()
        if kind != "number":
            self.fail(f"expected a number, found {text!r}")
        return int(text)

    def range_(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        text = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if self.tokens[self.index][0] == "const":
            return const_bits(self.take()[1])
        name, _ = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        name, _ = self.identifier()
        module = Module(name)
        self.take("(")
        while self.peek() != ")":
            port, _ = self.identifier()
            module.port_order.append(port)
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            text = self.peek()
            if text is None:
                self.fail("module without endmodule")
            if text == "endmodule":
                self.take()
                return module
            if text in DECLARATIONS:
                self.declaration(module)
            elif text == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        _, kind = self.take()
        span = self.range_() if self.peek() == "[" else None
        while True:
            name, _ = self.identifier()
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.ports[name] = (kind, *(span or (None, None)))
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
            self.fail("assign of unequal widths")
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        master, _ = self.identifier()
        if self.peek() == "#":
            self.fail("parameterized instance")
        name, token = self.identifier()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin, _ = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, token, pins))


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"netlist not found: {path}")
    tokens = tokenize(path.read_text(), path)
    parser = Parser(tokens, path)
    modules = {}
    while parser.peek() is not None:
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# ----------------------------------------------------------------------------
# Pin directions of the cells and macros
# ----------------------------------------------------------------------------

MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
MODEL_WORD = re.compile(r"[A-Za-z_]\w*|;")


def model_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for match in MODEL_MODULE.finditer(text):
            pins = {}
            direction = None
            for word in MODEL_WORD.findall(re.sub(r"\[[^\]]*\]", " ", match.group(2))):
                if word in ("input", "output", "inout"):
                    direction = word
                elif word == ";":
                    direction = None
                elif direction and word not in ("wire", "reg", "logic", "signed"):
                    pins[word] = direction
            directions[match.group(1)] = pins
    return directions


def module_directions(module):
    return {name: spec[0] for name, spec in module.ports.items()}


# ----------------------------------------------------------------------------
# Simulation copy
# ----------------------------------------------------------------------------

INSTANCE_HEAD = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+|[A-Za-z_]\w*)(\s*\()", re.M)


def write_sim_copy(source, target, edits=None):
    """Copy a netlist with the RVT models named and pins reconnected.

    edits maps an instance name to {pin: new connection text}.
    """
    text = Path(source).read_text()
    text = INSTANCE_HEAD.sub(lambda m: m.group(1) + rvt(m.group(2)) + m.group(3) + m.group(4) + m.group(5),
                             text)
    for instance, pins in (edits or {}).items():
        token = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_]\w*", instance) else instance
        start = text.find(" " + token)
        if start < 0:
            raise NetlistError(f"instance {instance} not found in {source}")
        end = text.index(";", start)
        statement = text[start:end]
        for pin, connection in pins.items():
            updated, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({connection})", statement)
            if count != 1:
                raise NetlistError(f"pin {pin} of {instance} not found in {source}")
            statement = updated
        text = text[:start] + statement + text[end:]
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)


def sim_path(name):
    """Hierarchical path text for a possibly escaped name."""
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "
