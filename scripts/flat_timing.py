#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing.py : flat timing of the top and its partitions
# ----------------------------------------------------------------------------
"""Time the top and its partitions flat, from their sign-off outputs."""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ROLES = {"SS": "SLOW", "TT": "TYPICAL", "FF": "FAST"}
SUMMARY = re.compile(r"^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?\d+\.\d+)\s*$")
POINT = re.compile(r"\s[\^v] (\S+) \(")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def signoff_report(folder):
    path = folder / "report.json"
    if not path.exists():
        raise SystemExit(f"error: {path} is missing; the sign-off run has not finished")
    return json.loads(path.read_text())


def flow_libraries(flow_home, flow_dir, level, work):
    """The libraries that the flow used for a level, each corner's, less the partitions' views."""
    names = [f"{role}_{kind}" for role in ROLES.values() for kind in ("LIB_FILES", "BLOCK_LIBS")]
    command = ["make", "--no-print-directory", "-s", "-f", str(flow_home / "Makefile"),
               f"DESIGN_CONFIG={flow_dir / level / 'config.mk'}", f"WORK_HOME={work}"]
    command += [f"print-{name}" for name in names]
    environment = dict(os.environ, MAKEFLAGS="", MAKELEVEL="")
    result = subprocess.run(command, capture_output=True, text=True, env=environment, cwd=ROOT)
    if result.returncode:
        raise SystemExit(f"error: the flow gave no libraries for {level}:\n{result.stderr}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, files = line.partition(":")
        values[name.strip()] = files.split()
    return {role: [lib for lib in values.get(f"{role}_LIB_FILES", [])
                   if lib not in values.get(f"{role}_BLOCK_LIBS", [])]
            for role in ROLES.values()}


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def ungated_copy(lib, folder):
    """A copy of a library whose clock gate output arcs have no 'when' condition."""
    text = read_text(Path(lib))
    if "clock_gate_out_pin" not in text:
        return lib
    copy = folder / Path(lib).name.removesuffix(".gz")
    if copy.exists() and copy.stat().st_mtime >= Path(lib).stat().st_mtime:
        return str(copy)
    lines = []
    gated = False
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        if stripped.startswith(("pin (", "pin(", "cell (", "cell(")):
            gated = False
        elif stripped.startswith("clock_gate_out_pin") and "true" in stripped:
            gated = True
        elif gated and stripped.startswith("when "):
            continue
        lines.append(line)
    folder.mkdir(parents=True, exist_ok=True)
    copy.write_text("".join(lines))
    return str(copy)


def lib_cells(lib):
    return re.findall(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', read_text(Path(lib)), re.M)


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_openroad(args, environment, folder):
    """Run args.script in folder, logged to session.log; returns (seconds, error or None)."""
    command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               str(args.script.resolve())]
    start = time.time()
    with open(folder / "session.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=folder)
    seconds = time.time() - start
    text = (folder / "session.log").read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith(("[ERROR", "Error"))]
    if result.returncode or errors:
        return seconds, f"exit {result.returncode}: " + (errors[0] if errors else "see session.log")
    return seconds, None


def fresh_folder(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*"):
        if stale.is_file():
            stale.unlink()


def instance_spefs(design, corner, spef_override=None):
    """Instance and SPEF pairs of the partitions, flat as read_spef -path takes them."""
    spefs = []
    for instance, level_folder in design["partitions"]:
        spef = (spef_override or {}).get(instance, level_folder / "parasitics" / f"{corner}.spef")
        spefs += [instance, str(spef)]
    return spefs


def run_session(args, design, mode, corner, folder, spef_override=None):
    fresh_folder(folder)
    spefs = instance_spefs(design, corner, spef_override)
    environment = dict(os.environ,
                       SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner, SIGNOFF_ROLE=ROLES[corner].lower(),
                       FLAT_LIBS=" ".join(design["libs"][corner]),
                       FLAT_TYPICAL_CELLS=" ".join(design["typical_cells"]),
                       FLAT_NETLISTS=" ".join(design["netlists"]),
                       FLAT_TOP=design["top"],
                       FLAT_SPEF=str(design["top_folder"] / "parasitics" / f"{corner}.spef"),
                       FLAT_BLOCK_SPEFS=" ".join(spefs),
                       FLAT_SDC=str(args.sdc.resolve()),
                       FLAT_PATHS=str(args.paths),
                       FLAT_REPORTS=str(folder))
    for path in [environment["FLAT_SPEF"], *spefs[1::2], *design["netlists"]]:
        if not Path(path).exists():
            return {"error": f"{path} is missing"}
    seconds, error = run_openroad(args, environment, folder)
    if error:
        return {"error": error, "seconds": seconds}
    for name in ("setup.summary", "hold.summary", "setup.paths", "hold.paths", "unannotated.txt", "references.tsv"):
        if not (folder / name).exists():
            return {"error": f"{name} was not written", "seconds": seconds}
    return {"seconds": seconds,
            "setup": read_summary(folder / "setup.summary"), "hold": read_summary(folder / "hold.summary"),
            "setup_paths": read_paths(folder / "setup.paths"), "hold_paths": read_paths(folder / "hold.paths"),
            "unannotated": (folder / "unannotated.txt").read_text().split(),
            "references": [line.split("\t") for line in (folder / "references.tsv").read_text().splitlines()]}


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def read_summary(path):
    """{endpoint: (slack ps, startpoint)}, the worst path of each endpoint over all path groups."""
    ends = {}
    for line in path.read_text().splitlines():
        match = SUMMARY.match(line)
        if not match:
            continue
        start, end, slack = match.group(1), match.group(2), float(match.group(3))
        if end not in ends or slack < ends[end][0]:
            ends[end] = (slack, start)
    return ends


def read_paths(path):
    paths = []
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "points": [], "data": True}
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif "data arrival time" in line:
            current["data"] = False
        elif current["data"]:
            match = POINT.search(line)
            if match:
                current["points"].append(match.group(1))
        if current and re.search(r"slack \((MET|VIOLATED)\)", line):
            current["slack"] = float(line.split()[0])
            paths.append(current)
            current = None
    return paths


def level_of(pin, instances):
    head = pin.split("/", 1)[0]
    return head if "/" in pin and head in instances else "top"


def crossing(points, instances):
    levels = []
    for point in points:
        level = level_of(point, instances)
        if not levels or levels[-1] != level:
            levels.append(level)
    return " > ".join(levels)


def figures(ends, limit):
    slacks = [slack for slack, _ in ends.values()]
    failing = [slack for slack in slacks if slack < limit]
    return {"wns": min(slacks) if slacks else None,
            "tns": sum(min(slack, 0.0) for slack in slacks),
            "failing": len(failing), "endpoints": len(slacks)}


def own_inside(folder, mode, corner):
    """The level's own worst slack of paths between its registers, from its sign-off's endpoint table."""
    table = folder / "timing" / mode / corner / "sta.tsv"
    if not table.exists():
        return {}
    worst = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 7 or fields[3] != "0" or "/" not in fields[6]:
            continue
        check = "setup" if fields[1] == "max" else "hold"
        slack = float(fields[4]) * 1000
        worst[check] = min(worst.get(check, slack), slack)
    return worst


def inside(ends, instance):
    prefix = instance + "/"
    slacks = [slack for end, (slack, start) in ends.items() if end.startswith(prefix) and start.startswith(prefix)]
    return min(slacks) if slacks else None


def top_references(folder, mode, corner):
    table = folder / "timing" / mode / corner / "sta.tsv"
    found = {}
    if table.exists():
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "reference" and len(fields) >= 4:
                found[fields[1]] = (fields[2], float(fields[3]) * 1000)
    return found


def number(value, digits=1):
    return "n/a" if value is None else f"{value:.{digits}f}"


def report(args, design, results, limit):
    instances = [instance for instance, _ in design["partitions"]]
    lines = [f"Flat timing of {design['top']} ({', '.join(instances)}), slack in ps, limit {limit:g} ps", ""]
    lines.append(f"{'mode':6} {'corner':6} {'check':6} {'WNS':>9} {'TNS':>10} {'failing':>8} {'endpoints':>10}  verdict")
    failed = False
    for (mode, corner), result in results.items():
        if "error" in result:
            lines.append(f"{mode:6} {corner:6} {'-':6} {'':>9} {'':>10} {'':>8} {'':>10}  FAIL  {result['error']}")
            failed = True
            continue
        for check in ("setup", "hold"):
            row = figures(result[check], limit)
            bad = row["wns"] is None or row["failing"] > 0
            failed |= bad
            lines.append(f"{mode:6} {corner:6} {check:6} {number(row['wns']):>9} {number(row['tns']):>10} "
                         f"{row['failing']:>8} {row['endpoints']:>10}  {'FAIL' if bad else 'PASS'}")
        if result["unannotated"]:
            failed = True
            lines.append(f"{mode:6} {corner:6} {len(result['unannotated'])} loaded nets without parasitics, "
                         f"such as {result['unannotated'][0]}: FAIL")
    lines.append("")

    lines.append("Paths inside each partition against its own sign-off (ps). The level's figure counts its")
    lines.append("port paths too; 'inside' counts register to register only, and delta is flat less inside.")
    lines.append(f"{'mode':6} {'corner':6} {'instance':10} {'check':6} {'flat':>8} {'inside':>8} {'figure':>8} {'delta':>7}")
    for (mode, corner), result in results.items():
        if "error" in result:
            continue
        for instance, folder in design["partitions"]:
            figures_of_level = design["figures"][instance]
            own = own_inside(folder, mode, corner)
            for check in ("setup", "hold"):
                flat = inside(result[check], instance)
                figure = figures_of_level.get(f"{check}_slack_{mode}_{corner}_ns")
                figure = None if figure is None else figure * 1000
                reference = own.get(check)
                delta = None if flat is None or reference is None else flat - reference
                lines.append(f"{mode:6} {corner:6} {instance:10} {check:6} {number(flat):>8} "
                             f"{number(reference):>8} {number(figure):>8} {number(delta):>7}")
    lines.append("")

    lines.append("Port budget references, flat and in the top's own timing (mean clock arrival in ps)")
    for (mode, corner), result in results.items():
        own = top_references(design["top_folder"], mode, corner)
        for name, pin, mean in result.get("references", []):
            own_pin, own_mean = own.get(name, ("none", None))
            lines.append(f"{mode:6} {corner:6} {name:8} flat {float(mean):6.1f} {pin or 'none'}")
            lines.append(f"{'':6} {'':6} {'':8} top  {number(own_mean):>6} {own_pin}")
    lines.append("")

    for (mode, corner), result in results.items():
        if "error" in result:
            continue
        for check in ("setup", "hold"):
            paths = sorted(result[f"{check}_paths"], key=lambda path: path["slack"])[:args.paths]
            lines.append(f"Worst {check} paths, {mode} {corner}")
            lines.append(f"{'slack':>8}  {'levels':28} startpoint -> endpoint")
            for path in paths:
                lines.append(f"{path['slack']:8.1f}  {crossing(path['points'], instances) or '-':28} "
                             f"{path['start']} -> {path['end']}")
            across = [(slack, start, end) for end, (slack, start) in result[check].items()
                      if level_of(start, instances) != level_of(end, instances)]
            if across:
                slack, start, end = min(across)
                levels = f"{level_of(start, instances)} > {level_of(end, instances)}"
                lines.append(f"{slack:8.1f}  {levels:28} {start} -> {end}  (worst between levels)")
            lines.append("")

    seconds = sum(result.get("seconds", 0) for result in results.values())
    lines.append(f"{len(results)} sessions, {seconds:.0f} s of tool time")
    lines.append("FLAT TIMING " + ("FAIL" if failed else "PASS"))
    return failed, "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def load_design(args):
    top_report = signoff_report(args.top)
    partitions = []
    levels = {}
    for entry in args.partition:
        instance, _, folder = entry.partition("=")
        folder = Path(folder)
        levels[instance] = signoff_report(folder)
        partitions.append((instance, folder))
    netlists = []
    for instance, folder in partitions:
        netlist = str(folder / "layout" / "final.v")
        if netlist not in netlists:
            netlists.append(netlist)
    netlists.append(str(args.top / "layout" / "final.v"))

    level_names = [top_report["top"]] + sorted({report["top"] for report in levels.values()})
    work_home = args.work / "flow"
    by_role = {role: [] for role in ROLES.values()}
    for level in level_names:
        for role, libs in flow_libraries(args.flow_home, args.flow, level, work_home).items():
            by_role[role] += [lib for lib in libs if lib not in by_role[role]]
    liberty = args.work / "liberty"
    libs = {corner: [ungated_copy(lib, liberty) for lib in by_role[ROLES[corner]]] for corner in args.corners}
    for corner, files in libs.items():
        if not files:
            raise SystemExit(f"error: no libraries for corner {corner}")
    typical_only = [lib for lib in by_role["SLOW"] if lib in by_role["FAST"]]
    typical_cells = sorted({cell for lib in typical_only for cell in lib_cells(lib)})

    return {"top": top_report["top"], "top_folder": args.top, "partitions": partitions,
            "figures": {instance: report["figures"] for instance, report in levels.items()},
            "netlists": netlists, "libs": libs, "typical_cells": typical_cells}


def check(args, design, modes, corners, folder, limit, spef_override=None):
    results = {}
    for mode in modes:
        for corner in corners:
            session = folder / f"{mode}_{corner}"
            print(f"flat timing: {mode} {corner} ...", flush=True)
            results[(mode, corner)] = run_session(args, design, mode, corner, session, spef_override)
    failed, text = report(args, design, results, limit)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.txt").write_text(text)
    return failed, text


def spef_copy(source, copy, case):
    """Copy a SPEF, with its capacitance unit ten times over, or with its first net alone."""
    nets = 0
    with open(source) as original, open(copy, "w") as written:
        for line in original:
            if case == "scaled" and line.startswith("*C_UNIT"):
                line = "*C_UNIT 10 PF\n"
            if line.startswith("*D_NET"):
                nets += 1
            if case == "empty" and nets > 1:
                break
            written.write(line)


def self_test(args, design):
    """Both corrupted copies of the first partition's SPEF must fail the check."""
    instance, level_folder = design["partitions"][0]
    corner = args.corners[0]
    source = level_folder / "parasitics" / f"{corner}.spef"
    record = []
    seen = 0
    for case, words in (("scaled", "with *C_UNIT 10 PF"), ("empty", "with its first net alone")):
        folder = args.work / "selftest" / case
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / f"{instance}_{corner}.spef"
        spef_copy(source, copy, case)
        failed, text = check(args, design, args.modes[:1], [corner], folder, args.min_slack, {instance: copy})
        copy.unlink()
        seen += failed
        record.append(f"Self-test: {instance}'s {corner} SPEF {words}: {'failed' if failed else 'PASSED'}\n\n{text}")
    verdict = "both seen to fail" if seen == 2 else "NOT seen to fail"
    text = "\n".join(record) + f"\nself-test: {verdict}\n"
    (args.work / "selftest" / "record.txt").write_text(text)
    print(text)
    return 0 if seen == 2 else 1


def add_design_arguments(parser):
    """Arguments that name the levels' sign-off runs and flow settings."""
    parser.add_argument("--openroad", required=True, help="the router's executable")
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off folder")
    parser.add_argument("--partition", action="append", required=True, metavar="INSTANCE=FOLDER",
                        help="a partition instance and its level's sign-off folder")
    parser.add_argument("--flow", type=Path, default=ROOT / "flow", help="folder of the levels' config.mk")
    parser.add_argument("--flow-home", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_design_arguments(parser)
    parser.add_argument("--script", type=Path, default=ROOT / "flow/scripts/flat_timing.tcl")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/emux.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(ROLES))
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--min-slack", type=float, default=0.0, help="least slack that passes, ps")
    parser.add_argument("--self-test", action="store_true", help="run on a corrupted SPEF copy, which must fail")
    args = parser.parse_args()
    if not args.openroad or not shutil.which(args.openroad):
        raise SystemExit(f"error: no router executable '{args.openroad}'")
    args.work.mkdir(parents=True, exist_ok=True)
    args.work = args.work.resolve()

    design = load_design(args)
    if args.self_test:
        return self_test(args, design)
    failed, text = check(args, design, args.modes, args.corners, args.work, args.min_slack)
    print(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
