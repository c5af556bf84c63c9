#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff.py : hand-off folder of the routed block
# ----------------------------------------------------------------------------
"""Copy the block's views from the build and its sign-off runs into the
hand-off folder, next to the model, constraints and pin list that make has
written there, and list it all in a manifest.

    handoff.py --build build --out build/handoff --top emux --partitions emux_slice emux_ingest \\
        --signoff build/signoff --model build/flat/model
"""

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
ECO_SUFFIX = "_eco"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def source_commit():
    def git(*words):
        result = subprocess.run(["git", *words], capture_output=True, text=True, cwd=ROOT)
        return result.stdout.strip() if result.returncode == 0 else ""
    commit = git("rev-parse", "--short=12", "HEAD") or "unknown"
    return commit + (" with local changes" if git("status", "--porcelain", "--untracked-files=no") else "")


# ----------------------------------------------------------------------------
# Contents
# ----------------------------------------------------------------------------

def module(level):
    """The design that a level builds: an ECO level NAME_eco builds NAME."""
    return level[:-len(ECO_SUFFIX)] if level.endswith(ECO_SUFFIX) else level


def plan(build, signoff, model, top, levels):
    """[(name in the folder, source, description)] of the files to copy."""
    views = build / top / "views"
    name = module(top)
    files = [(f"{name}.gds", build / top / "final.gds", "layout, the partitions' GDS merged in"),
             (f"{name}.lef", views / f"{name}.lef", "abstract: outline, pins, supply pins, obstructions")]
    files += [(f"{name}_{corner}.lib", model / f"{name}_{corner}.lib", f"timing model, {corner} corner")
              for corner in CORNERS]
    for level in levels:
        layout = signoff / level
        files.append((f"netlist/{module(level)}.v", layout / "layout" / "final.v", "routed netlist"))
        files += [(f"spef/{module(level)}_{corner}.spef", layout / "parasitics" / f"{spef}.spef",
                   f"parasitics, {corner} corner") for corner, spef in CORNERS.items()]
    return files


def written(levels):
    """[(name, description)] of the files that make writes into the folder."""
    files = [(f"sdc/{module(level)}_{mode}.sdc", f"constraints, mode {mode}") for level in levels for mode in MODES]
    return files + [("north_pins.txt", "north-edge pins for the neighbor: order, pin, layer, centre")]


def problems_of(out, top):
    """What the folder lacks that the integrator needs."""
    top = module(top)
    problems = []
    lef = (out / f"{top}.lef").read_text()
    if not re.search(rf"^\s*MACRO\s+{top}\b", lef, re.M):
        problems.append(f"{top}.lef has no macro {top}")
    if not re.search(r"\bUSE\s+POWER\b", lef) or not re.search(r"\bUSE\s+GROUND\b", lef):
        problems.append(f"{top}.lef has no supply pins")
    if not re.search(r"^\s*OBS\b", lef, re.M):
        problems.append(f"{top}.lef has no obstructions")
    for corner in CORNERS:
        head = (out / f"{top}_{corner}.lib").read_text(errors="replace")[:4096]
        if not re.search(rf"^\s*library\s*\(\s*\"?{top}\"?\s*\)", head, re.M):
            problems.append(f"{top}_{corner}.lib is not a library named {top}")
    return problems


def report_of(signoff, level):
    path = signoff / level / "report.json"
    return json.loads(path.read_text()) if path.exists() else None


def extracted_elsewhere(build, signoff, levels):
    """The levels whose sign-off run read another routed DEF than the build's."""
    others = []
    for level in levels:
        report = report_of(signoff, level) or {}
        read = [value for name, value in report.get("inputs", {}).items()
                if name.split("/")[-2:] == [level, "final.def"]]
        if digest(build / level / "final.def") not in read:
            others.append(level)
    return others


def judged(signoff, top, gds_digest):
    """Whether the top's sign-off run judged this GDS, from its report."""
    data = report_of(signoff, top)
    if data is None:
        return "no sign-off run of the top was found"
    digests = [value for name, value in data.get("inputs", {}).items() if name.endswith("final.gds")]
    if gds_digest in digests:
        return f"the top's sign-off run judged this GDS (verdict {data.get('verdict', 'unknown')})"
    return "NOT the GDS that the top's last sign-off run judged"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--top", default="emux")
    parser.add_argument("--partitions", nargs="+", default=["emux_slice", "emux_ingest"])
    parser.add_argument("--signoff", type=Path, required=True, help="folder of every level's sign-off run")
    parser.add_argument("--model", type=Path, required=True, help="folder of the top's <top>_<corner>.lib")
    args = parser.parse_args()
    levels = [args.top] + args.partitions

    files = plan(args.build, args.signoff, args.model, args.top, levels)
    missing = [str(source) for _, source, _ in files if not source.exists()]
    missing += [str(args.build / level / "final.def") for level in levels
                if not (args.build / level / "final.def").exists()]
    missing += [name for name, _ in written(levels) if not (args.out / name).exists()]
    if missing:
        for name in missing:
            print(f"handoff: {name} is missing", file=sys.stderr)
        return 1

    # The SPEF, the netlist and the model are the sign-off's, so they must be
    # of the layout whose GDS and LEF go out with them.
    others = extracted_elsewhere(args.build, args.signoff, levels)
    if others:
        for level in others:
            print(f"handoff: the sign-off run of {level} extracted another layout than "
                  f"{args.build / level / 'final.def'}", file=sys.stderr)
        return 1

    for name, source, _ in files:
        target = args.out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)

    problems = problems_of(args.out, args.top)
    if problems:
        for problem in problems:
            print(f"handoff: {problem}", file=sys.stderr)
        return 1

    rows = [(name, words) for name, _, words in files] + written(levels)
    rows.sort()
    sums = {name: digest(args.out / name) for name, _ in rows}
    width = max(len(name) for name, _ in rows)
    lines = ["# " + "-" * 76,
             f"# MANIFEST.txt : hand-off of {args.top}",
             "# " + "-" * 76,
             f"Block {args.top} with the partitions {', '.join(args.partitions)}, from the build",
             f"{args.build.absolute()} of source commit {source_commit()}.",
             f"The GDS: {judged(args.signoff, args.top, sums[f'{module(args.top)}.gds'])}.",
             "Each level's netlist and SPEF of each corner are those of its sign-off run, under",
             f"{args.signoff.absolute()}. The top's timing models were written from the netlists of all",
             "levels with these SPEF, linked flat.",
             "The constraints hold the port budgets against the register clock pin at the mean clock arrival.",
             "",
             f"{'File':{width}}  {'Bytes':>11}  {'SHA-256':64}  Contents"]
    for name, words in rows:
        size = (args.out / name).stat().st_size
        lines.append(f"{name:{width}}  {size:>11,}  {sums[name]}  {words}")
    (args.out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[3:10]))
    print(f"handoff: {len(rows)} files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
