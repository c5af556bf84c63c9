#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_sim.py : run a netlist testbench in Poppy
# ----------------------------------------------------------------------------

import argparse
import os
import signal
import subprocess
import sys
import time
from pathlib import Path

SIMULATOR = "poppy"


def main():
    parser = argparse.ArgumentParser(description="Compile and run a gate-level testbench.")
    parser.add_argument("--top", required=True, help="testbench module")
    parser.add_argument("--work", required=True, type=Path, help="run folder")
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--source", action="append", default=[], help="design or testbench file")
    parser.add_argument("--library", action="append", default=[], help="cell model file")
    parser.add_argument("--include", action="append", default=[], help="include folder")
    parser.add_argument("--define", action="append", default=[], help="NAME or NAME=VALUE")
    parser.add_argument("--plusarg", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800, help="wall-clock limit in seconds")
    args = parser.parse_args()

    # Four states from X and no timing checks, as the netlists come without SDF
    command = [SIMULATOR, "sim", "-nospecify", "--threads", str(args.threads),
               "--build-threads", str(args.threads), "--top", args.top]
    command += [f"+incdir+{folder}" for folder in args.include]
    command += [f"-D{define}" for define in args.define]
    command += [str(Path(source).resolve()) for source in args.source]
    for library in args.library:
        command += ["-v", str(Path(library).resolve())]
    command += [f"+{plusarg}" for plusarg in args.plusarg]

    args.work.mkdir(parents=True, exist_ok=True)
    args.log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with open(args.log, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        process = subprocess.Popen(command, cwd=args.work, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            log.write(f"\ngate_sim.py: stopped after {args.timeout:.0f} s\n")
            status = 124
    elapsed = time.monotonic() - start
    print(f"gate_sim.py: {args.top} exit {status} after {elapsed:.0f} s, log {args.log}")
    return status


if __name__ == "__main__":
    sys.exit(main())
