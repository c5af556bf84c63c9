# ----------------------------------------------------------------------------
# lefdef.py : LEF, DEF and netlist readers for the checks
# ----------------------------------------------------------------------------
"""Small readers for the parts of LEF, DEF and gate netlists that the
floorplan generator and the layout checks need."""

import gzip
import re
from dataclasses import dataclass, field
from pathlib import Path


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

@dataclass
class Master:
    name: str
    width: float = 0.0
    height: float = 0.0
    kind: str = "CORE"
    pins: dict = field(default_factory=dict)      # name -> (direction, use, layers)

    @property
    def area(self):
        return self.width * self.height


def read_lef(paths):
    """Masters of the given LEF files, by name. The first definition wins."""
    masters = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for block in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = block.group(1), block.group(2)
            if name in masters:
                continue
            master = Master(name)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                master.width, master.height = float(size.group(1)), float(size.group(2))
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            if kind:
                master.kind = kind.group(1)
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                pin_body = pin.group(2)
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                layers = sorted(set(re.findall(r"\bLAYER\s+(\S+)", pin_body)))
                master.pins[pin.group(1)] = (
                    direction.group(1) if direction else "INPUT",
                    use.group(1) if use else "SIGNAL",
                    layers,
                )
            masters[name] = master
    return masters


# ----------------------------------------------------------------------------
# Gate netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def netlist_cells(path, top=None):
    """Instance names and masters of a flat gate netlist (the top module)."""
    with open_text(path) as handle:
        text = handle.read()
    modules = re.split(r"^\s*module\s+", text, flags=re.M)[1:]
    cells = {}
    for module in modules:
        name = re.match(r"[\w$]+", module).group(0)
        if top and name != top:
            continue
        for match in INSTANCE.finditer(module):
            master, instance = match.group(1), match.group(2)
            if master not in KEYWORDS:
                cells[instance] = master
    return cells


def netlist_ports(path, top):
    """Port widths of a module of a gate netlist, in declaration order."""
    with open_text(path) as handle:
        text = handle.read()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S).group(1)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", module, re.M):
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports[name] = (direction, width)
    return ports


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

@dataclass
class Component:
    name: str
    master: str
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    status: str = "UNPLACED"


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    x: float = 0.0
    y: float = 0.0
    layer: str = ""
    status: str = "UNPLACED"
    use: str = "SIGNAL"
    layers: tuple = ()
    rects: tuple = ()        # (layer, x0, y0, x1, y1) in the die, um

    @property
    def centre(self):
        """Centre of the pin's first shape, or its placement point without shapes."""
        if not self.rects:
            return self.x, self.y
        _, x0, y0, x1, y1 = self.rects[0]
        return (x0 + x1) / 2, (y0 + y1) / 2


@dataclass
class Design:
    name: str = ""
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)        # name -> [(component, pin)]
    blockages: list = field(default_factory=list)   # (kind, x0, y0, x1, y1)
    rows: list = field(default_factory=list)        # (x, y, count, step)


PIN_RECT = r"\+\s*LAYER\s+(\S+)[^(+]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"

# DEF orientations as the images of the x and y unit vectors. A pin in FW or
# FE gets no shapes, and its placement point stands for it.
ORIENTATIONS = {"N": ((1, 0), (0, 1)), "W": ((0, 1), (-1, 0)), "S": ((-1, 0), (0, -1)),
                "E": ((0, -1), (1, 0)), "FN": ((-1, 0), (0, 1)), "FS": ((1, 0), (0, -1))}


def _placed_rect(turn, corners, x, y):
    (xx, xy), (yx, yy) = turn
    x0, y0, x1, y1 = corners
    points = [(x + a * xx + b * yx, y + a * xy + b * yy) for a, b in ((x0, y0), (x1, y1))]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


def _statements(section):
    """Statements of a DEF section, each starting with '-'."""
    for statement in re.split(r"(?:^|\s);\s*(?=-|$)", section):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


def _section(text, keyword):
    match = re.search(rf"^\s*{keyword}\s+\d+\s*;(.*?)^\s*END\s+{keyword}\b", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    with open_text(path) as handle:
        text = handle.read()
    design = Design()
    design.name = re.search(r"^\s*DESIGN\s+(\S+)", text, re.M).group(1)
    design.units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    scale = 1.0 / design.units
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design.die = tuple(int(v) * scale for v in die.groups())

    for row in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        x, y, count, step = (int(v) for v in row.groups())
        design.rows.append((x * scale, y * scale, count, step * scale))

    placement = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for statement in _statements(_section(text, "COMPONENTS")):
        words = statement.split()
        component = Component(words[0], words[1])
        where = placement.search(statement)
        if where:
            component.status = where.group(1)
            component.x, component.y = int(where.group(2)) * scale, int(where.group(3)) * scale
            component.orient = where.group(4)
        design.components[component.name] = component

    for statement in _statements(_section(text, "PINS")):
        name = statement.split()[0]
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        pin = Pin(name, net.group(1) if net else name, direction.group(1) if direction else "INPUT")
        if use:
            pin.use = use.group(1)
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", statement)
        if layers:
            pin.layer = layers[0]
            pin.layers = tuple(sorted(set(layers)))
        where = placement.search(statement)
        if where:
            pin.status = where.group(1)
            pin.x, pin.y = int(where.group(2)) * scale, int(where.group(3)) * scale
            turn = ORIENTATIONS.get(where.group(4))
            if turn:
                origin = int(where.group(2)), int(where.group(3))
                pin.rects = tuple(
                    (layer,) + tuple(v * scale for v in _placed_rect(turn, [int(v) for v in corners], *origin))
                    for layer, *corners in re.findall(PIN_RECT, statement))
        design.pins[name] = pin

    for statement in _statements(_section(text, "NETS")):
        name = statement.split()[0]
        body = statement.split("+")[0]
        design.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)

    for statement in _statements(_section(text, "BLOCKAGES")):
        kind = "placement" if statement.startswith("PLACEMENT") else "routing"
        for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            design.blockages.append((kind,) + tuple(int(v) * scale for v in rect.groups()))
    return design


def unescape(name):
    """DEF escapes brackets and dots of flattened names with a backslash."""
    return name.replace("\\", "")
