#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# datasheet_figures.py : figure tables of the integration datasheet
# ----------------------------------------------------------------------------
"""Print the measured figures of the integration datasheet as RST tables,
from the build's sign-off runs, flat checks, scan flush and view checks.
A figure whose source is missing prints as 'not run'.

    datasheet_figures.py --build build [--run signoff-2]
"""

import argparse
import json
import re
import sys
from pathlib import Path

import lefdef

NOT_RUN = "not run"


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def figures(build, level):
    path = build / "signoff" / level / "report.json"
    return json.loads(path.read_text()) if path.exists() else {}


def text(path):
    return path.read_text(errors="replace") if path.exists() else ""


def flat_timing(build):
    """{(mode, corner, check): wns ps}, {(mode, corner, clock): mean arrival ps}."""
    report = text(build / "flat" / "timing" / "report.txt")
    worst = {(mode, corner, check): float(value) for mode, corner, check, value in
             re.findall(r"^(func|shift)\s+(SS|FF)\s+(setup|hold)\s+(-?[\d.]+)\s", report, re.M)}
    means = {(mode, corner, clock): float(value) for mode, corner, clock, value in
             re.findall(r"^(func|shift)\s+(SS|FF)\s+(\S+)\s+flat\s+(-?[\d.]+)\s", report, re.M)}
    return worst, means


def flat_drop(build):
    """{(rail, where): (top grid, own, flat, percent)}, supply volts and {instance: mW}."""
    report = text(build / "flat" / "ir" / "report.txt")
    rows = {}
    for rail, where, numbers in re.findall(r"^(VDD|VSS)\s+(top cells|u_\w+)\s+([-\d. ]+?)\s+(?:PASS|FAIL)", report, re.M):
        values = [float(value) for value in numbers.split()]
        own = values[1] if len(values) == 4 else None
        rows[(rail, where)] = (values[0], own, values[-2], values[-1])
    volts = re.search(r"supply ([\d.]+) V", report)
    powers = {name: float(value) for name, value in re.findall(r"(top cells|u_\w+) ([\d.]+) mW", report)}
    return rows, float(volts.group(1)) if volts else None, powers


def scan_chains(build):
    """[(chain, owner, clock, length, polarity)] of the top from the scan flush log."""
    log = text(build / "signoff" / "scan-flush.log")
    return [(int(chain), owner, clock, int(length), polarity) for chain, owner, clock, length, polarity in
            re.findall(r"^emux\s+chain\s+(\d+)\s+(\S+)\s+(\S+)\s+length\s+(\d+)\s+(inverting|in phase)",
                       log, re.M)]


def model_check(build):
    """[(corner, group, figure, flat, model, worst port, delta)] and the verdict line."""
    report = text(build / "view-checks" / "model" / "report.txt")
    rows = re.findall(r"^(SS|TT|FF)\s+(\S+)\s+(setup|hold|clock to out, max|clock to out, min)\s+(-?[\d.]+|none)\s+"
                      r"(-?[\d.]+|none)\s+\S+\s+\d+\s+(\S+)\s+(\S+)", report, re.M)
    verdict = re.search(r"^MODEL CHECK (\w+)", report, re.M)
    tolerance = re.search(r"tolerance ([\d.]+) ps", report)
    return rows, verdict.group(1) if verdict else NOT_RUN, tolerance.group(1) if tolerance else None


def supply_pins(lef):
    """{net: (layer, count, width, pitch)} of the LEF's supply pins."""
    found = {}
    body = text(lef)
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        if not re.search(r"\bUSE\s+(POWER|GROUND)\b", pin.group(2)):
            continue
        layers = re.findall(r"\bLAYER\s+(\S+)", pin.group(2))
        rects = [[float(value) for value in rect] for rect in
                 re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(2))]
        xs = sorted(rect[0] for rect in rects)
        pitch = min((b - a for a, b in zip(xs, xs[1:])), default=0.0)
        width = rects[0][2] - rects[0][0] if rects else 0.0
        found[pin.group(1)] = ("/".join(sorted(set(layers))), len(rects), width, pitch)
    return found


def edges(def_file):
    """{edge: signal pin count} of the routed DEF."""
    if not def_file.exists():
        return {}
    design = lefdef.read_def(def_file)
    x0, y0, x1, y1 = design.die
    counts = {"north": 0, "south": 0, "west": 0, "east": 0}
    for pin in design.pins.values():
        if pin.use != "SIGNAL":
            continue
        x, y = pin.centre
        distance = {"north": y1 - y, "south": y - y0, "west": x - x0, "east": x1 - x}
        counts[min(distance, key=distance.get)] += 1
    return counts


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(headers, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in [headers] + rows) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def ps(value, signed=False):
    if value is None:
        return NOT_RUN
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def figure(report, name, scale=1.0, digits=1, signed=False):
    value = report.get("figures", {}).get(name)
    if value is None:
        return NOT_RUN
    value *= scale
    return f"{value:+.{digits}f}" if signed else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--run", default="this build", help="name of the run, as in the run table")
    parser.add_argument("--levels", nargs=3, default=["emux", "emux_slice", "emux_ingest"],
                        metavar=("TOP", "SLICE", "INGEST"), help="the levels of the released design")
    args = parser.parse_args()
    build = args.build
    run = args.run
    top_level = args.levels[0]
    top, slice_, ingest = (figures(build, level) for level in args.levels)
    worst, means = flat_timing(build)
    drops, volts, powers = flat_drop(build)

    # outline, pins and supplies
    rows = [["Outline (um)", f"{figure(top, 'die_width_um', digits=2)} x {figure(top, 'die_height_um', digits=2)}",
             f"{run}, top"]]
    counts = edges(build / top_level / "final.def")
    if counts:
        rows.append(["Signal pins, north, south, west, east",
                     ", ".join(str(counts[edge]) for edge in ("north", "south", "west", "east")), f"{run}, top DEF"])
    for net, (layer, count, width, pitch) in supply_pins(build / top_level / "views" / "emux.lef").items():
        rows.append([f"Supply pin {net}", f"{count} stripes on {layer}, {width:.2f} um wide, pitch {pitch:.3f} um",
                     f"{run}, top LEF"])

    # drop
    for rail in ("VDD", "VSS"):
        grid = [(values[0], where) for (name, where), values in drops.items() if name == rail]
        flat = [(values[3], values[2], where) for (name, where), values in drops.items() if name == rail]
        if grid and volts:
            value, where = max(grid)
            rows.append([f"Static drop, top grid, {rail} (limit 1.7%)",
                         f"{value:.2f} mV, {100 * value / 1000 / volts:.2f}% ({where})", f"{run}, flat-ir"])
        if flat:
            percent, value, where = max(flat)
            rows.append([f"Static drop, flat, {rail} (limit 2.5%)", f"{value:.2f} mV, {percent:.2f}% ({where})",
                         f"{run}, flat-ir"])
    for name, report in (("slice", slice_), ("ingest", ingest)):
        rows.append([f"Static drop, {name} own (limit 0.8%)", f"{figure(report, 'ir_drop_pct', digits=2)}%",
                     f"{run}, {name}"])

    # clocks
    for clock in ("clk", "apb_clk"):
        at = [figure(top, f"clock_arrival_{clock}_func_{corner}_ns", 1000) for corner in ("SS", "TT", "FF")]
        rows.append([f"Insertion delay, {clock}, top registers, SS, TT, FF (ps)", ", ".join(at), f"{run}, top"])
        flat = [ps(means.get(("func", corner, clock))) for corner in ("SS", "FF")]
        rows.append([f"Insertion delay, {clock}, all registers flat, SS, FF (ps)", ", ".join(flat),
                     f"{run}, flat-timing"])
    rows.append(["Clock skew, top, slice, ingest (ps)",
                 ", ".join(figure(report, "clock_skew_ns", 1000) for report in (top, slice_, ingest)), run])

    # timing and checks
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            rows.append([f"Flat WNS, {mode} {corner}, setup and hold (ps)",
                         f"{ps(worst.get((mode, corner, 'setup')), True)}, {ps(worst.get((mode, corner, 'hold')), True)}",
                         f"{run}, flat-timing"])
    checks = top.get("checks", {})
    rows.append(["DRC and LVS of the assembled GDS",
                 f"{checks.get('drc', {}).get('status', NOT_RUN)}, {checks.get('lvs', {}).get('status', NOT_RUN)}, "
                 f"{figure(top, 'drc_violations', digits=0)} violations", f"{run}, top"])

    # power
    slice_mw = [value for name, value in powers.items() if name.startswith("u_slice")]
    if powers:
        total = sum(powers.values())
        rows.append(["Power at the workload, top cells, each slice, ingest (mW)",
                     f"{powers.get('top cells', 0):.2f}, {slice_mw[0] if slice_mw else 0:.2f}, "
                     f"{powers.get('u_ingest', 0):.2f}", f"{run}, flat-ir"])
        rows.append(["Power at the workload, whole block (mW)", f"{total:.1f}", f"{run}, flat-ir"])
    rows.append(["Memory power of a slice, of the ingest (mW)",
                 f"{figure(slice_, 'macro_power_mw', digits=2)}, {figure(ingest, 'macro_power_mw', digits=2)}",
                 f"{run}, estimate"])
    print(table(["Figure", "Value", "Run"], rows))

    # port timing
    ports, verdict, tolerance = model_check(build)
    print()
    if ports:
        print(table(["Corner", "Ports", "Figure", "Flat (ps)", "Model (ps)", "Worst port", "Delta (ps)"],
                    [list(row) for row in ports]))
        print(f"\nModel check: {verdict}, tolerance {tolerance} ps, {run}")
    else:
        print(f"Port timing: {NOT_RUN} (make model-check)")

    # scan
    chains = scan_chains(build)
    print()
    if chains:
        rows = []
        for chain, owner, clock, length, polarity in chains:
            if rows and rows[-1][1:] == [owner, clock, str(length), polarity] and rows[-1][0][-1] == chain - 1:
                rows[-1][0].append(chain)
            else:
                rows.append([[chain], owner, clock, str(length), polarity])
        for row in rows:
            numbers = row[0]
            row[0] = (str(numbers[0]) if len(numbers) == 1 else f"{numbers[0]} and {numbers[1]}"
                      if len(numbers) == 2 else f"{numbers[0]} to {numbers[-1]}")
        print(table(["Chains", "Level", "Clock", "Length (flops)", "Out against in"], rows))
        print(f"\nScan flush: {len(chains)} chains at the top pins, {run}")
    else:
        print(f"Scan chains: {NOT_RUN} (make scan-flush)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
