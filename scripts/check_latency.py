#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_latency.py : frame pulse to lane word latency
# ----------------------------------------------------------------------------
"""Run the testbench's workload on the RTL in the simulator and hold the
latency from an accepted frame pulse to word 0 of the frame at the lanes to
at most 9 cycles, equal on all four lanes. The testbench checks the latency
on every frame of every lane and prints it once; a run without that line,
without BENCH PASS or with a larger latency fails.

    check_latency.py --simulator "python3 tools/gate_sim.py" --work build/latency [--self-test]
"""

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT = 9
MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeregfile_128x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"]
NOTE = re.compile(r"^NOTE frame pulse to word 0 took (\d+) cycles on all four lanes in every frame$", re.MULTILINE)


def judge(text, limit):
    if not re.search(r"^BENCH PASS$", text, re.MULTILINE):
        return False, "the workload run did not end with BENCH PASS"
    found = NOTE.findall(text)
    if len(found) != 1:
        return False, f"expected one latency line, found {len(found)}"
    cycles = int(found[0])
    return cycles <= limit, f"{cycles} cycles on all four lanes in every frame, limit {limit}"


def simulate(simulator, work, design_file):
    design = json.loads((ROOT / design_file).read_text())
    sources = design["files"] + MODELS + design["bench"]["files"]
    period = design["clocks"][0]["period_ns"]
    log = work / "workload.log"
    command = shlex.split(simulator) + ["--top", design["bench"]["top"], "--work", str(work), "--log", str(log)]
    for source in sources:
        command += ["--source", str(ROOT / source)]
    command += ["--plusarg", "test=workload", "--plusarg", f"period_ns={period}", "--timeout", "600"]
    status = subprocess.run(command, cwd=ROOT).returncode
    text = log.read_text(errors="replace") if log.exists() else ""
    if status != 0:
        return None, f"simulation exit {status}, see {log}"
    return text, str(log)


def self_test(limit):
    cases = [
        ("latency above the limit", "NOTE frame pulse to word 0 took 10 cycles on all four lanes in every frame\nBENCH PASS\n"),
        ("no latency line", "BENCH PASS\n"),
        ("failed run", "NOTE frame pulse to word 0 took 8 cycles on all four lanes in every frame\nBENCH FAIL\n"),
    ]
    caught = 0
    for name, text in cases:
        passed, detail = judge(text, limit)
        print(f"self-test: {name}: {'not caught' if passed else 'caught'} ({detail})")
        caught += not passed
    print(f"check_latency: self-test {'pass' if caught == len(cases) else 'fail'}: {caught} of {len(cases)} caught")
    return 0 if caught == len(cases) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", required=True, help="command that runs a testbench")
    parser.add_argument("--design", default="design.json", help="design description of the top")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--self-test", action="store_true", help="judge planted bad logs, which must fail")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.limit)

    args.work.mkdir(parents=True, exist_ok=True)
    text, where = simulate(args.simulator, args.work, args.design)
    if text is None:
        print(f"check_latency: fail: {where}")
        return 1
    passed, detail = judge(text, args.limit)
    print(f"check_latency: {'pass' if passed else 'fail'}: {detail} ({where})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
