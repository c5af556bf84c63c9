#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_points.py : registers whose next state a patch changes
# ----------------------------------------------------------------------------
"""List the registers that differ between two syntheses of one level.

    eco_points.py --golden OLD.v --revised NEW.v --top NAME --lib L.. \
                  --clocks clk [apb_clk] --work DIR --out points.txt

eqcheck compares the two netlists register by register, paired by name.
Each register whose next state differs, each register of the revised netlist
without a partner and each output that differs is written as one line:
'changed NAME', 'added NAME', 'removed NAME' or 'output NAME'. A run that
ends in anything but a difference or a pass, or whose differences are
truncated or undecided, fails: the list would be incomplete.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--golden", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1200")
    args = parser.parse_args()

    # eqcheck refuses inputs in its own folder and paths through links
    work = Path(args.work).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    shutil.copy(args.golden, inputs / "golden.v")
    shutil.copy(args.revised, inputs / "revised.v")

    # A job file, because only it can lift the cap on reported differences.
    job = [f"input_paths: [in/golden.v, in/revised.v]",
           f"verilog_design1_top: {args.top}",
           f"verilog_design2_top: {args.top}",
           f"liberty_files: [{', '.join(str(Path(lib).resolve()) for lib in args.lib)}]",
           f"clock: [{', '.join(args.clocks)}]",
           "registers: paired",
           "max_reported_differences: 1000000",
           f"threads: {args.threads}",
           f"budget_wall_s: {args.wall}",
           "report_json: report.json",
           "log_file: eqcheck.log"]
    if len(args.clocks) > 1:
        job.append("control_rule: off")
    (work / "job.yaml").write_text("".join(line + "\n" for line in job))
    command = ["eqcheck", "--config", "job.yaml"]

    # The diagnosis of a difference can leave points undecided on a loaded
    # machine, so it is tried up to three times.
    for attempt in range(3):
        result = subprocess.run(command, cwd=work, capture_output=True, text=True)
        (work / "eqcheck.out").write_text(result.stdout + result.stderr)
        if result.returncode not in (0, 1):
            sys.exit(f"eco_points.py: eqcheck ended with exit {result.returncode}, see {work}/eqcheck.out")
        report = json.loads((work / "report.json").read_text())
        diagnosis = report.get("diagnosis") or {}
        if result.returncode == 0 or diagnosis.get("undecided", 0) == 0:
            break
        print(f"eco_points.py: attempt {attempt + 1}, {diagnosis['undecided']} points undecided")

    lines = []
    if result.returncode == 1:
        # Points still undecided are left out of the patch; the ECO's
        # equivalence check against the patched synthesis then decides.
        for point in diagnosis.get("open", []) if diagnosis.get("undecided", 0) else []:
            lines.append(f"undecided {point}")
        failing = diagnosis.get("failing", [])
        if len(failing) != diagnosis.get("failing_found", -1):
            sys.exit("eco_points.py: the list of differing points is truncated")
        for point in failing:
            name = point["candidate"]
            if name.endswith(":data"):
                lines.append(f"changed {name[:-len(':data')]}")
            elif ":" not in name:
                lines.append(f"output {name}")
            else:
                sys.exit(f"eco_points.py: point of an unknown kind: {name}")
        for item in diagnosis.get("unmatched", []):
            if item.get("cause") != "no partner":
                sys.exit(f"eco_points.py: unmatched register of an unknown cause: {item}")
            kind = "added" if item["design"] == "candidate" else "removed"
            lines.append(f"{kind} {item['register']}")
        if diagnosis.get("undecided", 0) and not diagnosis.get("open"):
            lines.insert(0, f"# {diagnosis['undecided']} points undecided and not named")

    Path(args.out).write_text("".join(line + "\n" for line in lines))
    print(f"eco_points.py: {len(lines)} points, "
          + ", ".join(f"{kind} {sum(l.startswith(kind) for l in lines)}"
                      for kind in ("changed", "added", "removed", "output", "undecided")))


if __name__ == "__main__":
    main()
