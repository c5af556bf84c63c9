#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ci_step.py : run one CI step and record its verdict
# ----------------------------------------------------------------------------
"""Run a command with its output in a log and append 'pass' or 'fail', the
step's name and the log to a table of steps (tab separated). The step fails on
a non-zero exit, and also when --last is given and the last line of the output
does not begin with it.

    ci_step.py --table build/ci/steps.tsv --name flow [--last 'SIGNOFF PARTIAL'] -- make gplace
    ci_step.py --table build/ci/steps.tsv --summary

With --summary it prints the table's failed steps and counts, and exits 1 if a
step failed or none was recorded.
"""

import argparse
import subprocess
import sys
from pathlib import Path


def summary(table):
    rows = [line.split("\t") for line in table.read_text().splitlines() if line.strip()] if table.exists() else []
    failed = [row for row in rows if row[0] != "pass"]
    for row in failed:
        print(f"failed: {row[1]} ({row[2] if len(row) > 2 else 'no log'})")
    print(f"{len(rows) - len(failed)} passed, {len(failed)} failed")
    return 0 if rows and not failed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--name")
    parser.add_argument("--summary", action="store_true", help="report the table instead of running")
    parser.add_argument("--last", help="the start of the line that the output must end with")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.summary:
        return summary(args.table)
    if not args.name:
        parser.error("--name is needed to run a step")
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    log = args.table.parent / f"{args.name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    passed = result.returncode == 0
    if passed and args.last:
        lines = [line.strip() for line in log.read_text().splitlines() if line.strip()]
        passed = bool(lines) and lines[-1].startswith(args.last)
    with open(args.table, "a") as table:
        table.write(f"{'pass' if passed else 'fail'}\t{args.name}\t{log}\n")
    print(f"ci: {'pass' if passed else 'fail'}: {args.name} ({log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
