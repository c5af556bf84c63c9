#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_check.py : the top's Liberty model against its flat layout
# ----------------------------------------------------------------------------
"""Time the top's port groups from its Liberty model and flat from every
level's routed netlist and SPEF, and hold each group's figure to a tolerance."""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

import flat_timing
import lefdef

ROOT = Path(__file__).resolve().parent.parent

# pattern, direction, clock
GROUPS = [
    ("fab_*", "input", "clk"),
    ("frame_pulse", "input", "clk"),
    ("apb_p*", "input", "apb_clk"),
    ("odu*", "output", "clk"),
    ("apb_prdata", "output", "apb_clk"),
    ("apb_pready", "output", "apb_clk"),
    ("apb_pslverr", "output", "apb_clk"),
]

# The group's figure is its worst port: the latest setup, hold and
# clock-to-output, and the earliest minimum clock-to-output.
CHECKS = {"input": ("setup", "hold"), "output": ("output_max", "output_min")}
WORST = {"setup": max, "hold": max, "output_max": max, "output_min": min}
LABELS = {"setup": "setup", "hold": "hold", "output_max": "clock to out, max",
          "output_min": "clock to out, min"}


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def wrapper(netlist, top, path):
    """A module of the top's ports holding one instance of the model."""
    ports = lefdef.netlist_ports(netlist, top)
    lines = [f"module {top}_model ({', '.join(ports)});"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines.append(f"  {top} u_{top} ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def run_session(args, environment, folder):
    flat_timing.fresh_folder(folder)
    environment = dict(os.environ, CHECK_REPORTS=str(folder),
                       CHECK_GROUPS=" ".join(f"{{{pattern}}} {direction} {clock}"
                                             for pattern, direction, clock in GROUPS),
                       **environment)
    seconds, error = flat_timing.run_openroad(args, environment, folder)
    if not error and not (folder / "ports.tsv").exists():
        error = "ports.tsv was not written"
    if error:
        return {"error": error, "seconds": seconds}
    ports = {}
    for line in (folder / "ports.tsv").read_text().splitlines():
        pattern, port, check, value = line.split("\t")
        ports[(pattern, port, check)] = None if value == "none" else float(value)
    return {"seconds": seconds, "ports": ports}


def spef_of(args, level_folder, corner):
    """The sign-off's extraction of a level, or with --flow-spef the flow's, from which the views were written."""
    if not args.flow_spef:
        return str(level_folder / "parasitics" / f"{corner}.spef")
    level = flat_timing.signoff_report(level_folder)["top"]
    return str(args.flow_spef / level / "views" / f"{level}.spef")


def flat_session(args, design, corner, folder):
    spefs = []
    for instance, level_folder in design["partitions"]:
        spefs += [instance, spef_of(args, level_folder, corner)]
    top_spef = spef_of(args, design["top_folder"], corner)
    for path in [top_spef, *spefs[1::2], *design["netlists"]]:
        if not Path(path).exists():
            return {"error": f"{path} is missing"}
    return run_session(args, {"CHECK_SIDE": "flat", "FLAT_TOP": design["top"],
                              "FLAT_LIBS": " ".join(design["libs"][corner]),
                              "FLAT_NETLISTS": " ".join(design["netlists"]),
                              "FLAT_SPEF": top_spef, "FLAT_BLOCK_SPEFS": " ".join(spefs),
                              "FLAT_TYPICAL_CELLS": " ".join(design["typical_cells"])}, folder)


def model_session(args, design, liberty, folder):
    if not Path(liberty).exists():
        return {"error": f"{liberty} is missing"}
    netlist = folder.parent / "wrapper.v"
    wrapper(design["netlists"][-1], design["top"], netlist)
    return run_session(args, {"CHECK_SIDE": "model", "FLAT_TOP": f"{design['top']}_model",
                              "FLAT_LIBS": str(liberty), "FLAT_NETLISTS": str(netlist),
                              "FLAT_SPEF": "", "FLAT_BLOCK_SPEFS": "", "FLAT_TYPICAL_CELLS": ""}, folder)


def liberty_of(args, design, corner):
    return args.liberty / f"{design['top']}_{flat_timing.ROLES[corner].lower()}.lib"


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def number(value):
    return "none" if value is None else f"{value:.1f}"


def signed(value):
    return "none" if value is None else f"{value:+.1f}"


def compare(args, results, models):
    """Report lines, and the failures found, each (corner, group, figure, what)."""
    lines = ["Liberty model of the top against its flat layout, ps from the clock edge at the clock port,",
             f"parasitics of {'the flow (views)' if args.flow_spef else 'the sign-off runs'}, "
             f"tolerance {args.tolerance:g} ps", ""]
    lines.append(f"{'corner':6} {'group':12} {'figure':18} {'flat':>8} {'model':>8} {'delta':>7} "
                 f"{'ports':>6} {'worst port':>18} {'delta':>7}  verdict")
    failures = set()
    for corner, (flat, model) in results.items():
        for side, result in (("flat", flat), ("model", model)):
            if "error" in result:
                lines.append(f"{corner:6} {side} session: {result['error']}  FAIL")
                failures.add((corner, side, "session", result["error"]))
        if "error" in flat or "error" in model:
            continue
        for pattern, direction, _ in GROUPS:
            for check in CHECKS[direction]:
                keys = [key for key in flat["ports"] if key[0] == pattern and key[2] == check]
                pairs = [(key[1], flat["ports"][key], model["ports"].get(key)) for key in keys]
                problems = []
                if not keys:
                    problems.append("no port")
                one_side = [port for port, f, m in pairs if (f is None) != (m is None)]
                if one_side:
                    problems.append(f"{len(one_side)} ports timed on one side only, such as {one_side[0]}")
                known_flat = [f for _, f, _ in pairs if f is not None]
                known_model = [m for _, _, m in pairs if m is not None]
                group_flat = WORST[check](known_flat) if known_flat else None
                group_model = WORST[check](known_model) if known_model else None
                delta = None if group_flat is None or group_model is None else group_model - group_flat
                if delta is not None and abs(delta) > args.tolerance:
                    problems.append("group beyond the tolerance")
                deltas = sorted(((abs(m - f), port, m - f) for port, f, m in pairs
                                 if f is not None and m is not None), reverse=True)
                beyond = [port for size, port, _ in deltas if size > args.tolerance]
                if beyond:
                    problems.append(f"{len(beyond)} ports beyond the tolerance")
                failures |= {(corner, pattern, check, problem) for problem in problems if "ports" not in problem}
                failures |= {(corner, pattern, check, f"port {port}") for port in beyond + one_side}
                worst = deltas[0] if deltas else (0, "none", None)
                lines.append(f"{corner:6} {pattern:12} {LABELS[check]:18} {number(group_flat):>8} "
                             f"{number(group_model):>8} {signed(delta):>7} {len(keys):>6} {worst[1]:>18} "
                             f"{signed(worst[2]):>7}  " + ("FAIL  " + "; ".join(problems) if problems else "PASS"))
    lines.append("")
    for corner, liberty in models.items():
        lines.append(f"{corner} model: {liberty}")
    seconds = sum(result.get("seconds", 0) for pair in results.values() for result in pair)
    lines.append(f"{2 * len(results)} sessions, {seconds:.0f} s of tool time")
    lines.append("MODEL CHECK " + ("FAIL" if failures else "PASS"))
    return failures, "\n".join(lines) + "\n"


def check(args, design, corners, folder, models):
    results = {}
    for corner in corners:
        print(f"model check: {corner} flat ...", flush=True)
        flat = flat_session(args, design, corner, folder / f"flat_{corner}")
        print(f"model check: {corner} model ...", flush=True)
        model = model_session(args, design, models[corner], folder / f"model_{corner}")
        results[corner] = (flat, model)
    failures, text = compare(args, results, models)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.txt").write_text(text)
    return failures, text, results


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def shifted_copy(source, copy, pin, shift):
    """A copy of a Liberty model with every delay value of one output pin raised by shift ps."""
    inside = False
    table = False
    changed = 0
    lines = []
    for line in Path(source).read_text().splitlines(keepends=True):
        stripped = line.strip()
        if stripped.startswith("pin("):
            inside = stripped.startswith(f'pin("{pin}")')
        if inside and stripped.startswith(("cell_rise", "cell_fall")):
            table = True
        elif inside and stripped.startswith(("rise_transition", "fall_transition", "timing()")):
            table = False
        if inside and table and ("values(" in stripped or stripped.startswith('"')):
            line = re.sub(r"-?\d+(?:\.\d+)?", lambda match: f"{float(match.group(0)) + shift:.2f}", line)
            changed += 1
        lines.append(line)
    if not changed:
        raise SystemExit(f"error: {source} has no delay table of {pin}")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text("".join(lines))


def closest_lane_pin(results):
    """The lane pin whose latest clock-to-output agrees best between the sides at SS."""
    flat, model = (result.get("ports", {}) for result in results["SS"])
    deltas = [(abs(model[key] - value), key[1]) for key, value in flat.items()
              if key[0] == "odu*" and key[2] == "output_max" and value is not None and model.get(key) is not None]
    if not deltas:
        raise SystemExit("error: the unchanged inputs gave no lane pin timed on both sides")
    return min(deltas)[1]


def self_test(args, design):
    """The fast corner judged with the slow model, and one lane pin's clock-to-output
    raised by twice the tolerance, must each fail where the unchanged inputs did not."""
    folder = args.work / "selftest"
    models = {corner: liberty_of(args, design, corner) for corner in ("SS", "FF")}
    print("model check: self-test, the unchanged inputs", flush=True)
    clean, text, results = check(args, design, ["SS", "FF"], folder / "clean", models)
    record = [f"Self-test: the unchanged inputs\n\n{text}"]

    pin = closest_lane_pin(results)
    copy = folder / "shifted" / models["SS"].name
    shifted_copy(models["SS"], copy, pin, 2 * args.tolerance)
    cases = [("the FF corner judged with the SS model", "FF", models["SS"]),
             (f"{pin} clock to out raised by {2 * args.tolerance:g} ps in the SS model", "SS", copy)]
    seen = 0
    for index, (words, corner, liberty) in enumerate(cases, 1):
        failures, text, _ = check(args, design, [corner], folder / f"fault{index}", {corner: liberty})
        new = sorted(failures - clean)
        seen += bool(new)
        record.append(f"Self-test: {words}: {'failed' if new else 'NOT seen to fail'}, "
                      f"{len(new)} failures beyond those of the unchanged inputs\n\n{text}")
    copy.unlink()
    verdict = "both seen to fail" if seen == len(cases) else "NOT seen to fail"
    text = "\n".join(record) + f"\nself-test: {verdict}\n"
    (folder / "record.txt").write_text(text)
    print(text)
    return 0 if seen == len(cases) else 1


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat_timing.add_design_arguments(parser)
    parser.add_argument("--script", type=Path, default=ROOT / "flow/scripts/model_check.tcl")
    parser.add_argument("--liberty", type=Path, required=True, help="folder of the top's <top>_<corner>.lib")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], choices=["SS", "TT", "FF"])
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference that passes, ps")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--flow-spef", type=Path, metavar="BUILD",
                        help="read each level's SPEF from BUILD/<level>/views instead of its sign-off")
    parser.add_argument("--self-test", action="store_true", help="run on planted faults, which must fail")
    args = parser.parse_args()
    if not args.openroad or not shutil.which(args.openroad):
        raise SystemExit(f"error: no router executable '{args.openroad}'")
    args.work.mkdir(parents=True, exist_ok=True)
    args.work = args.work.absolute()
    args.liberty = args.liberty.absolute()
    args.top = args.top.absolute()
    args.flow_spef = args.flow_spef and args.flow_spef.absolute()
    args.partition = [f"{instance}={Path(folder).absolute()}"
                      for instance, _, folder in (entry.partition("=") for entry in args.partition)]

    design = flat_timing.load_design(args)
    if args.self_test:
        return self_test(args, design)
    models = {corner: liberty_of(args, design, corner) for corner in args.corners}
    failures, text, _ = check(args, design, args.corners, args.work, models)
    print(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
