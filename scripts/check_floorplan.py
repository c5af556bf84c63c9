#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed design and flow settings against targets
# ----------------------------------------------------------------------------
"""Hold a level's placed DEF and the flow's settings to the floorplan and scan
targets: outline and utilization, keep-outs around macros, pin sides and
layers, macro orientation and tracks, partition arrangement, scan chains and
routing layers. Prints one line per check and exits 1 if any fails.

    check_floorplan.py --level emux_slice --def build/emux_slice/placed.def
    check_floorplan.py --settings            (flow settings of every level only)
"""

import argparse
import copy
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import lefdef

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import floorplan  # noqa: E402
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LEFS = [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")] + [
    PLATFORM / "lef/fakeram_256x128.lef", PLATFORM / "lef/fakeregfile_128x64.lef"]

LEVELS = ("emux_slice", "emux_ingest", "emux")
TARGET_UTIL = {"emux_slice": 0.53, "emux_ingest": 0.54}   # specification, section 9.1
UTIL_BAND = 0.01              # synthesized cells after the scan swap, with macros
HALO = 1.08
CHANNEL_MAX = 12.0
ORIGIN_GRID = 8.64
TOLERANCE = 0.6               # pins move to the nearest free track
SCAN_CHAINS = {"emux_slice": {"clk": [0, 1, 2, 3]}, "emux_ingest": {"clk": [0, 1, 2, 3]},
               "emux": {"clk": [20, 21], "apb_clk": [22]}}
TOP_LAYER = {"emux_slice": "M6", "emux_ingest": "M6", "emux": "M7"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# Spare islands (specification, section 9.4). The top keeps only the grid
# places that reach its own logic, so its count comes from its first layout.
SPARE_PREFIX = "spare_"
SPARE_ISLAND = re.compile(r"(spare_c(\d+)_r(\d+)(?:_[wens])?)_")
SPARE_MIX = {"NAND2x1": 3, "NOR2x1": 3, "INVx2": 2, "BUFx2": 2, "AOI22x1": 1, "OAI22x1": 1,
             "AO22x1": 1, "XOR2x1": 2, "XNOR2x1": 2, "SDFHx1": 2, "TIELOx1": 3}
SPARE_ISLANDS = {"emux_slice": 17, "emux_ingest": 8, "emux": None}
SPARE_PITCH = 50.0
SPARE_REACH = 36.0            # half a field's diagonal, 35.4 um, plus legalization
ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'pass' if passed else 'FAIL'}  {name:<28} {detail}")


def settings(path):
    """The exported variables of a make include, unexpanded."""
    values = {}
    for line in Path(path).read_text().replace("\\\n", " ").splitlines():
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def numbers(text):
    return [float(v) for v in text.split() if re.match(r"^-?[\d.]+$", v)]


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-3


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def check_settings(plan):
    common = settings(ROOT / "flow/common.mk")
    check("settings:min_layer", common.get("MIN_ROUTING_LAYER") == "M2",
          f"MIN_ROUTING_LAYER {common.get('MIN_ROUTING_LAYER')}")
    dont_use = common.get("DONT_USE_CELLS", "")
    check("settings:no_dffhqx4", "DFFHQx4*" in dont_use, "DFFHQx4 barred, it has no scan twin")
    for level in LEVELS:
        config = settings(ROOT / f"flow/{level}/config.mk")
        layer = config.get("MAX_ROUTING_LAYER")
        check(f"settings:{level}:top_layer", layer == TOP_LAYER[level], f"MAX_ROUTING_LAYER {layer}")
        pdn = config.get("PDN_TCL", "").replace("$(FLOW_DIR)", str(ROOT / "flow"))
        text = Path(pdn).read_text() if Path(pdn).exists() else ""
        if level == "emux":
            stripes = set(re.findall(r"add_pdn_stripe .*-layer (M\d)", text))
            check("settings:emux:mesh", {"M7", "M8", "M9"} <= stripes, f"top grid layers {sorted(stripes)}")
        else:
            pins = re.findall(r"-pins\s+(M\d)", text)
            check(f"settings:{level}:supply_pins", pins == ["M6"], f"grid pins on {pins}")
    for name in ("EMUX_SLICE_DIE_AREA", "EMUX_INGEST_DIE_AREA", "EMUX_DIE_AREA"):
        check(f"settings:{name.lower()}", name in plan, plan.get(name, "missing from floorplan.mk"))
    for key in ("SLICE0", "SLICE1", "SLICE2", "SLICE3", "INGEST"):
        origin = plan.get(f"EMUX_ORIGIN_{key}", "").split()
        ok = len(origin) == 3 and on_grid(float(origin[1]), ORIGIN_GRID)
        check(f"settings:origin_{key.lower()}", ok, f"{' '.join(origin)} (y on the {ORIGIN_GRID} um M6 pitch)")


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

def check_outline(level, design, masters, plan, netlist):
    die = design.die
    expected = numbers(plan[f"{level.upper()}_DIE_AREA"])
    check("outline", all(abs(a - b) < 0.01 for a, b in zip(die, expected)),
          f"die {die[2]:.3f} x {die[3]:.3f} um, planned {expected[2]:.3f} x {expected[3]:.3f}")
    core = numbers(plan[f"{level.upper()}_CORE_AREA"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = sum(masters[c.master].area for c in design.components.values() if c.master in masters) / core_area
    if level not in TARGET_UTIL:
        check("utilization", True, f"{100 * placed:.1f}% of the core, partitions included")
        return

    # The plan's measure: synthesized cells with their scan twins, and the
    # macros. Taps, buffers and repair come on top and are only reported.
    if not netlist.exists():
        check("utilization", False, f"{netlist} is missing")
        return
    figures = floorplan.level_figures(netlist, level, masters)
    spare_area = sum(masters[c.master].area for name, c in design.components.items()
                     if name.startswith(SPARE_PREFIX) and c.master in masters)
    util = (figures["std_area"] + figures["scan_area"] + figures["macro_area"] + spare_area) / core_area
    target = TARGET_UTIL[level]
    check("utilization", abs(util - target) <= UTIL_BAND,
          f"{100 * util:.1f}% planned measure, target {100 * target:.0f}% "
          f"(+-{100 * UTIL_BAND:.0f} point) with {spare_area:.1f} um2 of spares; "
          f"{100 * placed:.1f}% of all placed cells")


# ----------------------------------------------------------------------------
# Macros: orientation, facing pairs, tracks, keep-outs
# ----------------------------------------------------------------------------

def macro_box(component, masters):
    master = masters[component.master]
    if component.orient in ("E", "W", "FE", "FW"):
        return component.x, component.y, component.x + master.height, component.y + master.width
    return component.x, component.y, component.x + master.width, component.y + master.height


def pin_center_y(master_path, master_name, pin):
    text = Path(master_path).read_text()
    block = re.search(rf"PIN {re.escape(pin)}\b.*?RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, re.S)
    return (float(block.group(2)) + float(block.group(4))) / 2


def check_macros(level, design, masters):
    if level == "emux":
        return
    kind = "fakeram_256x128" if level == "emux_slice" else "fakeregfile_128x64"
    macros = sorted((c for c in design.components.values() if c.master == kind), key=lambda c: c.x)
    check("macros:count", len(macros) == 4, f"{len(macros)} x {kind}")
    orients = [c.orient for c in macros]
    check("macros:orientation", orients == ["FN", "N", "FN", "N"],
          f"west to east {' '.join(orients)}: two pairs, the first of each mirrored (MY)")
    boxes = [macro_box(c, masters) for c in macros]
    facing = []
    for west, east in ((0, 1), (2, 3)):
        if len(boxes) > east:
            facing.append(boxes[east][0] - boxes[west][2])
    check("macros:access_channels", all(6.0 <= gap <= CHANNEL_MAX for gap in facing),
          f"pin edges face each other across {', '.join(f'{g:.2f}' for g in facing)} um")
    if level == "emux_slice":
        core_y = min(r[1] for r in design.rows) if design.rows else 0
        check("macros:south_edge", all(abs(b[1] - core_y) < 0.3 for b in boxes),
              f"banks at y {', '.join(f'{b[1]:.2f}' for b in boxes)}, core bottom {core_y:.2f}")
    else:
        middle = (design.die[1] + design.die[3]) / 2
        centres = [(b[1] + b[3]) / 2 for b in boxes]
        check("macros:middle", all(abs(c - middle) < 2.2 for c in centres),
              f"tables centred at y {centres[0]:.2f}, ingest middle {middle:.2f}")
    # M4 pins on M4 tracks (offset 0.012, pitch 0.048)
    lef = PLATFORM / f"lef/{kind}.lef"
    pin_y = pin_center_y(lef, kind, "clk" if kind.startswith("fakeram") else "rclk")
    off_track = [c.name for c in macros if not on_grid(c.y + pin_y - 0.012, 0.048)]
    check("macros:on_track", not off_track, "macro pins on M4 tracks" if not off_track else f"off: {off_track}")
    # keep-outs: no row within the halo of a macro, and once the cells are
    # legal, no cell either (a global placement is not legal yet)
    row_height = 0.27
    rows_in = 0
    for x, y, count, step in design.rows:
        x1, y1 = x + count * step, y + row_height
        if any(x < bx1 + HALO - 1e-3 and bx0 - HALO + 1e-3 < x1 and y < by1 + HALO - 1e-3 and by0 - HALO + 1e-3 < y1
               for bx0, by0, bx1, by1 in boxes):
            rows_in += 1
    check("macros:keep_out_rows", rows_in == 0, f"{rows_in} rows within {HALO} um of a macro")
    row_ys = {round(y, 3) for _, y, _, _ in design.rows}
    cells = [c for c in design.components.values()
             if c.master in masters and masters[c.master].kind != "BLOCK" and c.status != "UNPLACED"]
    legal = all(round(c.y, 3) in row_ys for c in cells)
    intruders = 0
    for component in cells:
        master = masters[component.master]
        x0, y0, x1, y1 = component.x, component.y, component.x + master.width, component.y + master.height
        if any(x0 < bx1 + HALO - 1e-3 and bx0 - HALO + 1e-3 < x1 and y0 < by1 + HALO - 1e-3 and by0 - HALO + 1e-3 < y1
               for bx0, by0, bx1, by1 in boxes):
            intruders += 1
    if legal:
        check("macros:keep_out_cells", intruders == 0, f"{intruders} cells within {HALO} um of a macro")
    else:
        print(f"note  macros:keep_out_cells      not judged: global placement, {intruders} cells not yet legal near macros")


# ----------------------------------------------------------------------------
# Partitions at the top
# ----------------------------------------------------------------------------

def check_partitions(design, masters, plan):
    boxes = {}
    for key in ("SLICE0", "SLICE1", "SLICE2", "SLICE3", "INGEST"):
        name = f"u_{key.lower()}"
        component = design.components.get(name)
        if component is None:
            check(f"partition:{name}", False, "missing")
            continue
        x, y, orient = plan[f"EMUX_ORIGIN_{key}"].split()
        ok = abs(component.x - float(x)) < 0.1 and abs(component.y - float(y)) < 0.01 \
            and component.orient == ORIENT[orient]
        check(f"partition:{name}", ok and on_grid(component.y, ORIGIN_GRID),
              f"at ({component.x:.3f}, {component.y:.3f}) {component.orient}, planned ({x}, {y}) {orient}")
        boxes[name] = macro_box(component, masters)
    if len(boxes) < 5:
        return
    gaps = {
        "slice0 | ingest": boxes["u_ingest"][0] - boxes["u_slice0"][2],
        "ingest | slice3": boxes["u_slice3"][0] - boxes["u_ingest"][2],
        "slice1 | slice2": boxes["u_slice2"][0] - boxes["u_slice1"][2],
        "slice1 / ingest": boxes["u_ingest"][1] - boxes["u_slice1"][3],
        "slice2 / ingest": boxes["u_ingest"][1] - boxes["u_slice2"][3],
    }
    check("partition:channels", all(0 < g <= CHANNEL_MAX for g in gaps.values()),
          ", ".join(f"{k} {v:.2f}" for k, v in gaps.items()) + f" um (at most {CHANNEL_MAX})")
    strip = design.die[3] - max(boxes[n][3] for n in ("u_slice0", "u_ingest", "u_slice3"))
    check("partition:north_strip", 10.0 <= strip <= 16.0, f"{strip:.2f} um above the northern partitions")
    inside = 0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None or master.kind == "BLOCK":
            continue
        x0, y0 = component.x, component.y
        x1, y1 = x0 + master.width, y0 + master.height
        if any(x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1 for bx0, by0, bx1, by1 in boxes.values()):
            inside += 1
    check("partition:keep_out", inside == 0, f"{inside} top cells over a partition")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def pin_edge(pin, die):
    distances = {"west": pin.x - die[0], "east": die[2] - pin.x, "south": pin.y - die[1], "north": die[3] - pin.y}
    return min(distances, key=distances.get)


def expected_segment(level, name, plan):
    """Edge and span of a port, or the edge alone (span None)."""
    base = re.sub(r"\[\d+\]$", "", name)
    if level == "emux_slice":
        group = ("OUT" if base.startswith("out_") else "FEED" if base.startswith("feed_")
                 else "IN" if base.startswith(("tim_", "cfg_")) else "CTRL")
        edge, start, end = plan[f"EMUX_SLICE_PINS_{group}"].split()
        return edge, (float(start), float(end))
    if level == "emux_ingest":
        for prefix, group in (("fab_", "FAB"), ("feed0_", "FEED0"), ("feed3_", "FEED3"), ("cfg_", "CFG")):
            if base.startswith(prefix):
                edge, start, end = plan[f"EMUX_INGEST_PINS_{group}"].split()
                return edge, (float(start), float(end))
        if base.startswith(("feed1_", "feed2_")):
            return "south", None
        edge, start, end = plan["EMUX_INGEST_PINS_CTRL"].split()
        return edge, (float(start), float(end))
    if base.startswith(("odu", "fab_", "frame_pulse")):
        return "north", None
    if base.startswith("apb_p"):
        return "west", None
    return "south", None


def check_pins(level, design, plan):
    wrong_side, wrong_span, wrong_layer = [], [], []
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        name = lefdef.unescape(pin.name)
        edge, span = expected_segment(level, name, plan)
        actual = pin_edge(pin, design.die)
        if actual != edge:
            wrong_side.append(f"{name} on {actual}")
            continue
        along = pin.x if edge in ("north", "south") else pin.y
        if span and not (span[0] - TOLERANCE <= along <= span[1] + TOLERANCE):
            wrong_span.append(f"{name} at {along:.2f}")
        layer = "M5" if edge in ("north", "south") else "M4"
        if pin.layer != layer:
            wrong_layer.append(f"{name} on {pin.layer}")
    signal = sum(1 for p in design.pins.values() if p.use not in ("POWER", "GROUND"))
    check("pins:sides", not wrong_side, f"{signal} pins" if not wrong_side else "; ".join(wrong_side[:4]))
    check("pins:spans", not wrong_span, "each group within its segment" if not wrong_span else "; ".join(wrong_span[:4]))
    check("pins:layers", not wrong_layer, "M5 north and south, M4 east and west"
          if not wrong_layer else "; ".join(wrong_layer[:4]))
    unplaced = [p.name for p in design.pins.values() if p.status == "UNPLACED"]
    check("pins:placed", not unplaced, f"{len(unplaced)} unplaced")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}                    # (component, pin) -> net
        self.loads = defaultdict(list)      # net -> [(component, pin)]
        self.driver = {}                    # net -> (component, pin)
        for net, connections in design.nets.items():
            for component, pin in connections:
                self.net_of[(component, pin)] = net
                if component == "PIN":
                    if design.pins.get(pin) and design.pins[pin].direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = masters.get(design.components[component].master) if component in design.components else None
                direction = master.pins.get(pin, ("INPUT",))[0] if master else "INPUT"
                if direction == "OUTPUT":
                    self.driver[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))

    def master(self, component):
        return self.design.components[component].master

    def through_buffers_forward(self, net):
        """Every load of a net, also behind the buffers and inverters that
        repair put in."""
        found, queue, visited = [], [net], set()
        while queue:
            current = queue.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for component, pin in self.loads.get(current, []):
                if component != "PIN" and self.master(component).startswith(("BUF", "HB", "INV")):
                    queue.append(self.net_of.get((component, "Y")))
                else:
                    found.append((component, pin))
        return found

    def clock_root(self, component):
        net = self.net_of.get((component, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return "?"
            source, pin = self.driver[net]
            if source == "PIN":
                return lefdef.unescape(pin)
            master = self.master(source)
            if master.startswith("ICG"):
                net = self.net_of.get((source, "CLK"))
            elif master.startswith(("BUF", "HB", "INV", "CKINV")):
                net = self.net_of.get((source, "A"))
            else:
                return "?"
        return "?"


def check_scan(level, design, masters):
    netlist = Netlist(design, masters)
    flops = {name for name, c in design.components.items() if c.master.startswith("SDF")}
    spares = {name for name in flops if SPARE_ISLAND.match(name)}
    plain = [n for n, c in design.components.items() if re.match(r"DFF[HL]Q", c.master)]
    check("scan:swapped", not plain, f"{len(flops)} scan flip-flops, {len(plain)} plain ones left")
    seen = set()
    lengths = {}
    problems = []
    for domain, indexes in SCAN_CHAINS[level].items():
        for index in indexes:
            start = next((n for n, p in design.pins.items() if lefdef.unescape(n) == f"scan_in[{index}]"), None)
            net = design.pins[start].net if start else None
            chain = []
            ended = False
            for _ in range(len(flops) + 2):
                loads = netlist.through_buffers_forward(net) if net else []
                step = [(c, p) for c, p in loads if c in flops and p == "SI"]
                if any(c == "PIN" and lefdef.unescape(p) == f"scan_out[{index}]" for c, p in loads):
                    ended = True
                if not step:
                    break
                flop = step[0][0]
                if flop in seen:
                    problems.append(f"chain {index} meets {flop} twice")
                    break
                seen.add(flop)
                chain.append(flop)
                net = netlist.net_of.get((flop, "QN"))
            lengths[index] = len(chain)
            if not ended:
                problems.append(f"chain {index} does not reach scan_out[{index}]")
            domains = {netlist.clock_root(f) for f in chain}
            if domains != {domain}:
                problems.append(f"chain {index} on clocks {sorted(domains)}, wanted {domain}")
            if chain and re.search(r"(^|\.)stage1(\$|$)", lefdef.unescape(chain[-1])):
                problems.append(f"chain {index} ends on a synchronizer's first stage {chain[-1]}")
    # Spare flip-flops stand off the chains until a change uses one
    missing = len(flops - seen - spares)
    check("scan:chains", not problems, "; ".join(problems[:3]) if problems else
          "chains " + ", ".join(f"{k}: {v}" for k, v in lengths.items()))
    check("scan:coverage", missing == 0, f"{missing} scan flip-flops on no chain, "
          f"{len(spares - seen)} spare flip-flops off the chains")
    for domain, indexes in SCAN_CHAINS[level].items():
        sizes = [lengths.get(i, 0) for i in indexes]
        balanced = max(sizes) - min(sizes) <= max(1, math.ceil(0.02 * max(sizes)))
        check(f"scan:balance:{domain}", balanced, f"lengths {sizes}")


# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------

def spare_islands(design):
    islands = defaultdict(list)
    for name, component in design.components.items():
        match = SPARE_ISLAND.match(name)
        if match:
            islands[match.group(1)].append(component)
    return islands


def gated(netlist, net):
    """Whether a clock gate stands between a net and its clock port."""
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return False
        master = netlist.master(driver[0])
        if master.startswith("ICG"):
            return True
        net = netlist.net_of.get((driver[0], "A"))
    return True


def check_spares(level, design, masters, plan):
    islands = spare_islands(design)
    expected = SPARE_ISLANDS[level]
    check("spares:islands", bool(islands) and (expected is None or len(islands) == expected),
          f"{len(islands)} islands" + (f", planned {expected}" if expected else ", kept by reach"))

    mixes = []
    for island, cells in sorted(islands.items()):
        kinds = defaultdict(int)
        for component in cells:
            kinds[component.master.split("_ASAP7")[0]] += 1
        if dict(kinds) != SPARE_MIX:
            mixes.append(island)
    check("spares:mix", not mixes, "every island holds the planned cells" if not mixes
          else f"{len(mixes)} islands differ: {' '.join(mixes[:4])}")

    # ties, clocks and unloaded outputs
    netlist = Netlist(design, masters)
    faults = []
    for island, cells in sorted(islands.items()):
        names = {c.name for c in cells}
        for component in cells:
            master = masters[component.master]
            for pin, (direction, use, _) in master.pins.items():
                if use in ("POWER", "GROUND"):
                    continue
                net = netlist.net_of.get((component.name, pin))
                if direction == "OUTPUT":
                    loads = netlist.loads.get(net, []) if net else []
                    if component.master.startswith("TIELO"):
                        if not loads or any(c not in names for c, _ in loads):
                            faults.append(f"{component.name}/{pin} ties outside its island")
                    elif loads:
                        faults.append(f"{component.name}/{pin} drives {loads[0][0]}")
                    continue
                if component.master.startswith("SDF") and pin == "CLK":
                    if netlist.clock_root(component.name) not in ("clk", "apb_clk") or gated(netlist, net):
                        faults.append(f"{component.name}/CLK not on a root clock")
                    continue
                driver = netlist.driver.get(net) if net else None
                if driver is None or driver[0] not in names or not design.components[driver[0]].master.startswith("TIELO"):
                    faults.append(f"{component.name}/{pin} not tied in its island")
    check("spares:ties", not faults, "inputs tied low in each island, clocks joined, outputs unloaded"
          if not faults else f"{len(faults)} faults: {'; '.join(faults[:3])}")

    # grid pitch and reach
    core = numbers(plan[f"{level.upper()}_CORE_AREA"])
    columns = math.ceil((core[2] - core[0]) / SPARE_PITCH)
    rows = math.ceil((core[3] - core[1]) / SPARE_PITCH)
    pitch_x = (core[2] - core[0]) / columns
    pitch_y = (core[3] - core[1]) / rows
    centres = {}
    for island, cells in islands.items():
        xs = [c.x + masters[c.master].width / 2 for c in cells]
        ys = [c.y + masters[c.master].height / 2 for c in cells]
        centres[island] = (sum(xs) / len(xs), sum(ys) / len(ys))
    neighbours = []
    for island, (x, y) in centres.items():
        others = [math.hypot(x - ox, y - oy) for other, (ox, oy) in centres.items() if other != island]
        neighbours.append(min(others, default=0.0))
    worst_neighbour = max(neighbours, default=0.0)
    check("spares:pitch", pitch_x <= SPARE_PITCH and pitch_y <= SPARE_PITCH and centres
          and worst_neighbour <= SPARE_PITCH,
          f"grid {columns} x {rows} at {pitch_x:.2f} x {pitch_y:.2f} um; nearest neighbour of "
          f"every island within {worst_neighbour:.2f} um")

    logic = [c for name, c in design.components.items()
             if not name.startswith(SPARE_PREFIX) and c.master in masters
             and masters[c.master].kind not in ("BLOCK",) and not c.master.startswith(PHYSICAL)]
    far = 0
    worst = 0.0
    for component in logic:
        master = masters[component.master]
        x, y = component.x + master.width / 2, component.y + master.height / 2
        nearest = min((math.hypot(x - cx, y - cy) for cx, cy in centres.values()), default=1e9)
        worst = max(worst, nearest)
        far += nearest > SPARE_REACH
    check("spares:reach", far == 0, f"every standard cell within {worst:.1f} um of an island"
          if far == 0 else f"{far} cells beyond {SPARE_REACH} um of an island (worst {worst:.1f})")


def spare_faults(design):
    """A copy of the design with one island gone and a spare input cut loose."""
    faulty = copy.deepcopy(design)
    islands = sorted(spare_islands(faulty).items())
    for component in islands[0][1]:
        del faulty.components[component.name]
    victim = next(c for c in islands[-1][1] if c.master.startswith("NAND2"))
    for net, connections in faulty.nets.items():
        if (victim.name, "A") in connections:
            connections.remove((victim.name, "A"))
    return faulty


# ----------------------------------------------------------------------------
# Routing layers of the layout
# ----------------------------------------------------------------------------

def check_layers(level, design):
    top = int(TOP_LAYER[level][1:])
    high = [p.name for p in design.pins.values() if p.layer and p.use not in ("POWER", "GROUND")
            and int(p.layer[1:]) > top]
    check("layers:signal_pins", not high, f"signal pins at or below {TOP_LAYER[level]}")
    if level != "emux":
        layers = sorted({layer for name in ("VDD", "VSS") if name in design.pins
                         for layer in design.pins[name].layers})
        check("layers:supply_pins", layers == ["M6"], f"supply pins on {layers}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=LEVELS)
    parser.add_argument("--def", dest="def_file", type=Path)
    parser.add_argument("--floorplan", type=Path, default=ROOT / "flow/floorplan.mk")
    parser.add_argument("--netlist", type=Path, help="synthesized netlist (default: synth.v beside the DEF)")
    parser.add_argument("--settings", action="store_true", help="check the flow settings only")
    parser.add_argument("--self-test", action="store_true",
                        help="the spare checks must also fail on a copy with one island removed and an input cut")
    args = parser.parse_args()

    plan = settings(args.floorplan)
    print(f"# flow settings ({args.floorplan.relative_to(ROOT) if args.floorplan.is_relative_to(ROOT) else args.floorplan})")
    check_settings(plan)
    if not args.settings:
        if not (args.level and args.def_file):
            sys.exit("check_floorplan.py: --level and --def are needed unless --settings is given")
        print(f"# {args.level} ({args.def_file})")
        masters = lefdef.read_lef(LEFS + sorted((ROOT / "build").glob("*/views/*.lef")))
        design = lefdef.read_def(args.def_file)
        check_outline(args.level, design, masters, plan, args.netlist or args.def_file.parent / "synth.v")
        check_macros(args.level, design, masters)
        if args.level == "emux":
            check_partitions(design, masters, plan)
        check_pins(args.level, design, plan)
        check_scan(args.level, design, masters)
        check_spares(args.level, design, masters, plan)
        check_layers(args.level, design)
        if args.self_test:
            before = len(results)
            print("# self-test: one island removed, one spare input cut")
            check_spares(args.level, spare_faults(design), masters, plan)
            caught = results[before:].count(False)
            del results[before:]
            check("spares:self_test", caught >= 2, f"{caught} spare checks failed on the faulty copy")
    failed = results.count(False)
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
