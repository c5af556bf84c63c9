#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py : partition and die outlines from synthesis
# ----------------------------------------------------------------------------
"""Size the slice and the ingest at their utilization targets from the
synthesized netlists, arrange them in the die and derive the pin segments of
both partitions from that arrangement. Writes flow/floorplan.mk.

    floorplan.py --build build --out flow/floorplan.mk
"""

import argparse
import itertools
import math
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import lefdef  # noqa: E402

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LEF_FILES = [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")] + [
    PLATFORM / "lef/fakeram_256x128.lef",
    PLATFORM / "lef/fakeregfile_128x64.lef",
]

# ----------------------------------------------------------------------------
# Grids and targets
# ----------------------------------------------------------------------------
# X_GRID is the least multiple of the site (0.054) and of the M3, M5 and M7
# pitches. Partition origins sit on the M6 strap pitch (8.64 um, also 32 rows
# and 135 M6 tracks), so the partitions' M6 supply pins fall on the top's M6
# grid. Heights are whole multiples of 8 rows, which also land on M4 tracks.

X_GRID = 1.728
ORIGIN_Y_GRID = 8.64
HEIGHT_GRID = 2.16
CORE_INSET_X = 1.08
CORE_INSET_Y = 2.16

TARGET_UTIL = {"emux_slice": 0.53, "emux_ingest": 0.54}
UTIL_TOLERANCE = 0.005
CHANNEL_MAX = 12.0
# Slice 1 turns its 131 lane outputs west below the ingest. At 6.48 um that
# channel overflowed by up to 4 of 22 horizontal tracks a tile at its west end.
BELOW_MIN = 8.0
# Lane 1's outputs and the feed, timing and configuration of slice 0 (about
# 490 wires) turn west in the strip over slice 0, and those of lane 2 and
# slice 3 east. At 12.96 um its horizontal tracks overflowed there; 15.12 um
# routed with no overflow.
NORTH_STRIP = 14.0
M5_PITCH = 0.048
ASPECT = 2.0

# Scan flip-flops that the floorplan swaps in, by plain flip-flop.
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3",
             "DFFLQNx1": "SDFLx1", "DFFLQNx2": "SDFLx2", "DFFLQNx3": "SDFLx3"}


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


# ----------------------------------------------------------------------------
# Netlist figures
# ----------------------------------------------------------------------------

def level_figures(netlist, top, masters):
    """Cell count, standard-cell area after the scan swap, macro area."""
    cells = lefdef.netlist_cells(netlist, top)
    figures = {"cells": 0, "flops": 0, "std_area": 0.0, "scan_area": 0.0,
               "macro_area": 0.0, "macros": {}, "blocks": {}}
    for instance, master_name in cells.items():
        master = masters.get(master_name)
        if master is None:
            figures["blocks"][instance] = master_name
            continue
        if master.kind == "BLOCK":
            figures["macro_area"] += master.area
            figures["macros"][instance] = master_name
            continue
        figures["cells"] += 1
        figures["std_area"] += master.area
        base, _, flavour = master_name.partition("_ASAP7_75t_")
        if base in SCAN_TWIN:
            figures["flops"] += 1
            twin = masters[f"{SCAN_TWIN[base]}_ASAP7_75t_{flavour}"]
            figures["scan_area"] += twin.area - master.area
    return figures


def core_area(figures, level):
    return (figures["std_area"] + figures["scan_area"] + figures["macro_area"]) / TARGET_UTIL[level]


# ----------------------------------------------------------------------------
# Arrangement
# ----------------------------------------------------------------------------
# West to east: slice 0, then the ingest over slices 1 and 2, then slice 3.
# Slices 0 and 3 and the ingest stand under the north strip, slices 1 and 2
# below the ingest, on the south margin.

def partition_heights(width, area, level):
    """Heights on the grid that keep the utilization within tolerance."""
    core_width = width - 2 * CORE_INSET_X
    low = snap_down(area / core_width + 2 * CORE_INSET_Y, HEIGHT_GRID) - HEIGHT_GRID
    for step in range(4):
        height = low + step * HEIGHT_GRID
        util = area * TARGET_UTIL[level] / (core_width * (height - 2 * CORE_INSET_Y))
        if abs(util - TARGET_UTIL[level]) <= UTIL_TOLERANCE:
            yield height, util


def arrange(slice_area, ingest_area, bank_row_width, table_column_height):
    best = None
    margin_x = ORIGIN_Y_GRID
    slice_widths = [X_GRID * n for n in range(int(60 / X_GRID), int(200 / X_GRID))]
    # The channels beside the ingest carry the outputs of slices 1 and 2 north
    # and the ingest's side feeds across, so they keep release 1.0's 10.4 um;
    # the one between slices 1 and 2 carries little.
    side_channels = [X_GRID * n for n in range(6, int(CHANNEL_MAX / X_GRID) + 1)]
    mid_channels = [X_GRID * n for n in range(3, int(CHANNEL_MAX / X_GRID) + 1)]
    for slice_width in slice_widths:
        if slice_width < bank_row_width:
            continue
        for (slice_height, slice_util), channel_x, channel_mid in itertools.product(
                partition_heights(slice_width, slice_area, "emux_slice"), side_channels, mid_channels):
            ingest_width = 2 * slice_width + channel_mid
            for ingest_height, ingest_util in partition_heights(ingest_width, ingest_area, "emux_ingest"):
                if ingest_height < table_column_height:
                    continue
                slice1_y = ORIGIN_Y_GRID
                ingest_y = snap_up(slice1_y + slice_height + BELOW_MIN, ORIGIN_Y_GRID)
                gap = ingest_y - slice1_y - slice_height
                if gap > CHANNEL_MAX:
                    continue
                ingest_top = ingest_y + ingest_height
                slice0_y = snap_down(ingest_top - slice_height, ORIGIN_Y_GRID)
                drop = ingest_top - slice0_y - slice_height
                die_height = snap_up(ingest_top + NORTH_STRIP, HEIGHT_GRID)
                die_width = 2 * margin_x + 4 * slice_width + 2 * channel_x + channel_mid
                aspect = die_width / die_height
                cost = (abs(aspect - ASPECT) + drop / 20 + abs(slice_util - TARGET_UTIL["emux_slice"]) * 4
                        + abs(ingest_util - TARGET_UTIL["emux_ingest"]) * 4 + die_width * die_height / 1e7
                        + (CHANNEL_MAX - channel_x) / 200 + (CHANNEL_MAX - gap) / 200)
                if best is None or cost < best["cost"]:
                    best = dict(cost=cost, slice_w=slice_width, slice_h=slice_height, slice_util=slice_util,
                                ingest_w=ingest_width, ingest_h=ingest_height, ingest_util=ingest_util,
                                channel_x=channel_x, channel_mid=channel_mid, gap=gap, drop=drop,
                                slice0_y=slice0_y, slice1_y=slice1_y, ingest_y=ingest_y,
                                die_w=die_width, die_h=die_height, margin_x=margin_x)
    if best is None:
        sys.exit("floorplan.py: no arrangement meets the channel and utilization limits")
    plan = best
    x0 = plan["margin_x"]
    plan["origins"] = {
        "u_slice0": (x0, plan["slice0_y"], "R0"),
        "u_slice1": (x0 + plan["slice_w"] + plan["channel_x"], plan["slice1_y"], "R0"),
        "u_slice2": (x0 + 2 * plan["slice_w"] + plan["channel_x"] + plan["channel_mid"], plan["slice1_y"], "MY"),
        "u_slice3": (x0 + 3 * plan["slice_w"] + 2 * plan["channel_x"] + plan["channel_mid"], plan["slice0_y"], "MY"),
        "u_ingest": (x0 + plan["slice_w"] + plan["channel_x"], plan["ingest_y"], "R0"),
    }
    return plan


# ----------------------------------------------------------------------------
# Pin segments
# ----------------------------------------------------------------------------
# A segment is an edge and a span along it, in the partition's own frame.
# Lanes 0 and 1 stand over the west and east halves of slice 0, the fabric bus
# over the ingest, lanes 2 and 3 over slice 3. A slice in R0 therefore faces
# its lane with the west half of its north edge and the ingest with the east
# half; mirrored slices turn this round.

def segments(plan, slice_ports):
    ws, wi, hi = plan["slice_w"], plan["ingest_w"], plan["ingest_h"]
    gap = 1.08
    half = ws / 2
    # The inward half holds the feed first, then timing and configuration,
    # each in proportion to its pin count.
    feed = sum(width for name, (_, width) in slice_ports.items() if name.startswith("feed_"))
    rest = sum(width for name, (_, width) in slice_ports.items() if name.startswith(("tim_", "cfg_")))
    split = half + gap + (ws - CORE_INSET_X - half - gap) * feed / (feed + rest)
    slice_segments = {
        "OUT": ("north", CORE_INSET_X, half - gap),
        "FEED": ("north", half + gap, split),
        "IN": ("north", split, ws - CORE_INSET_X),
        "CTRL": ("south", CORE_INSET_X, ws - CORE_INSET_X),
    }
    # Feeds 1 and 2 leave the ingest's south edge right above the slices' own
    # feed pins; the pin script takes their places from the slices' segment.
    # Feeds 0 and 3 leave at the ends of the north edge, two M5 tracks a pin,
    # and run along the north strip to the north edges of slices 0 and 3.
    # From the side edges they climbed the channels beside the ingest, whose
    # tops overflowed in global routing.
    slice2_x = plan["origins"]["u_slice2"][0] - plan["origins"]["u_ingest"][0]
    feed_span = snap_up(feed * 2 * M5_PITCH, X_GRID)
    ingest_segments = {
        "FAB": ("north", CORE_INSET_X + feed_span + gap, wi - CORE_INSET_X - feed_span - gap),
        "FEED0": ("north", CORE_INSET_X, CORE_INSET_X + feed_span),
        "CFG": ("west", CORE_INSET_Y, hi - CORE_INSET_Y),
        "CTRL": ("south", ws, slice2_x),
        "FEED3": ("north", wi - CORE_INSET_X - feed_span, wi - CORE_INSET_X),
    }
    return slice_segments, ingest_segments


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def box(x0, y0, x1, y1):
    return " ".join(fmt(v) for v in (x0, y0, x1, y1))


def write(out, plan, figures, slice_ports):
    lines = [
        "# ----------------------------------------------------------------------------",
        "# floorplan.mk : outlines and pin segments, written by floorplan.py",
        "# ----------------------------------------------------------------------------",
        "# Rerun 'make plan' once a placed partition leaves -2 to +4 points of its target.",
        "#",
        "# level        cells    flops  std+scan um2  macro um2  utilization",
    ]
    for level in ("emux_slice", "emux_ingest", "emux"):
        f = figures[level]
        util = {"emux_slice": plan["slice_util"], "emux_ingest": plan["ingest_util"]}.get(level)
        lines.append(f"# {level:<12} {f['cells']:>6}  {f['flops']:>6}  {f['std_area'] + f['scan_area']:>12.1f}"
                     f"  {f['macro_area']:>9.1f}  {fmt(util * 100) + '%' if util else '-':>11}")
    lines.append("")

    ws, hs, wi, hi = plan["slice_w"], plan["slice_h"], plan["ingest_w"], plan["ingest_h"]
    for level, (w, h) in (("EMUX_SLICE", (ws, hs)), ("EMUX_INGEST", (wi, hi)),
                          ("EMUX", (plan["die_w"], plan["die_h"]))):
        lines.append(f"export {level}_DIE_AREA  = {box(0, 0, w, h)}")
        lines.append(f"export {level}_CORE_AREA = {box(CORE_INSET_X, CORE_INSET_Y, w - CORE_INSET_X, h - CORE_INSET_Y)}")
    lines.append("")

    lines.append("# Partition origins in the die, with orientation")
    for instance, (x, y, orient) in plan["origins"].items():
        lines.append(f"export EMUX_ORIGIN_{instance.upper()[2:]:<7} = {fmt(x)} {fmt(y)} {orient}")
    lines.append("")

    slice_segments, ingest_segments = segments(plan, slice_ports)
    lines.append("# Pin segments: edge, start and end in the partition's own frame")
    for prefix, table in (("EMUX_SLICE", slice_segments), ("EMUX_INGEST", ingest_segments)):
        for name, (edge, start, end) in table.items():
            lines.append(f"export {prefix}_PINS_{name:<6} = {edge} {fmt(start)} {fmt(end)}")
    lines.append("")

    lines.append(f"# Channels: {fmt(plan['channel_x'])} um beside the ingest, {fmt(plan['channel_mid'])} um between"
                 f" slices 1 and 2, {fmt(plan['gap'])} um below the ingest.")
    lines.append(f"# North strip: {fmt(plan['die_h'] - plan['ingest_y'] - hi)} um over the ingest,"
                 f" {fmt(plan['die_h'] - plan['slice0_y'] - hs)} um over slices 0 and 3.")
    lines.append(f"# Die aspect {plan['die_w'] / plan['die_h']:.2f}.")
    out.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--out", default=str(ROOT / "flow/floorplan.mk"))
    args = parser.parse_args()

    masters = lefdef.read_lef(LEF_FILES)
    figures = {}
    for level in ("emux_slice", "emux_ingest", "emux"):
        netlist = Path(args.build) / level / f"results/asap7/{level}/base/1_2_yosys.v"
        if not netlist.exists():
            sys.exit(f"floorplan.py: {netlist} is missing; synthesize every level first")
        figures[level] = level_figures(netlist, level, masters)

    bank = masters["fakeram_256x128"]
    # Two facing pairs with an access channel each, back to back.
    bank_row_width = 4 * bank.width + 2 * 10.0 + 2.16 + 2 * CORE_INSET_X
    # The tables stand in the ingest's middle with a few rows above and below.
    table_column_height = masters["fakeregfile_128x64"].height + 2 * CORE_INSET_Y + 2 * HEIGHT_GRID
    plan = arrange(core_area(figures["emux_slice"], "emux_slice"),
                   core_area(figures["emux_ingest"], "emux_ingest"), bank_row_width, table_column_height)
    slice_netlist = Path(args.build) / "emux_slice/results/asap7/emux_slice/base/1_2_yosys.v"
    write(Path(args.out), plan, figures, lefdef.netlist_ports(slice_netlist, "emux_slice"))
    print(Path(args.out).read_text())


if __name__ == "__main__":
    main()
