#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_ir.py : static drop of the top grid and its partitions
# ----------------------------------------------------------------------------
"""Static drop of each rail from the top's grid into its partitions."""

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# The solver's vector work stays on the four threads that the check is given.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def signoff_report(folder):
    path = folder / "report.json"
    if not path.exists():
        raise SystemExit(f"error: {path} is missing; the sign-off run has not finished")
    return json.loads(path.read_text())


def flow_values(flow_home, config, names, work):
    command = ["make", "--no-print-directory", "-s", "-f", str(flow_home / "Makefile"),
               f"DESIGN_CONFIG={config}", f"WORK_HOME={work}"] + [f"print-{name}" for name in names]
    environment = dict(os.environ, MAKEFLAGS="", MAKELEVEL="")
    result = subprocess.run(command, capture_output=True, text=True, env=environment, cwd=ROOT)
    if result.returncode:
        raise SystemExit(f"error: the flow gave no {' '.join(names)}:\n{result.stderr}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        values[name.strip()] = value.strip()
    return values


def kit_resistance(tech_lef, set_rc):
    """Ohms a square and a cut: the kit's per-micron values at each layer's least width.

    Layers that the kit leaves out take the value of the nearest one below of their kind."""
    layers = []
    name = kind = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            name, kind = words[1], None
        elif len(words) >= 2 and words[0] == "TYPE" and name and kind is None:
            kind = words[1].rstrip(";")
            if kind in ("ROUTING", "CUT"):
                layers.append([name, kind, None])
        elif len(words) >= 2 and words[0] == "WIDTH" and layers and layers[-1][0] == name and layers[-1][2] is None:
            layers[-1][2] = float(words[1])
    per_micron = {}
    for match in re.finditer(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", Path(set_rc).read_text()):
        per_micron[match.group(2)] = float(match.group(3))
    ohms = {}
    last = {}
    for name, kind, width in layers:
        if name in per_micron:
            value = per_micron[name] * 1000 * (width if kind == "ROUTING" else 1)
        else:
            value = last.get(kind)
        if value is not None:
            ohms[name] = round(value, 3)
            last[kind] = ohms[name]
    return ohms


def voltages(path):
    with open(path) as handle:
        return [(row["Instance"], float(row["Voltage"])) for row in csv.DictReader(handle)]


# ----------------------------------------------------------------------------
# Network
# ----------------------------------------------------------------------------

def solve_deck(path, volts):
    """Node voltages of the router's deck: {node: volts}, and the sink nodes of each instance."""
    names = {}

    def index(name):
        found = names.get(name)
        if found is None:
            found = names[name] = len(names)
        return found

    ends_a, ends_b, ohms, sinks, sources = [], [], [], [], {}
    owner = None
    with open(path) as deck:
        for line in deck:
            first = line[:1]
            if first == "R":
                words = line.split()
                ends_a.append(index(words[1]))
                ends_b.append(index(words[2]))
                ohms.append(float(words[3].split("=")[1]))
            elif first == "I":
                # The current runs from the first node to the second, through the source.
                words = line.split()
                amps = float(words[4])
                node = words[1] if words[2] == "0" else words[2]
                sinks.append((index(node), amps if words[2] == "0" else -amps, owner))
            elif first == "V":
                words = line.split()
                sources[index(words[1])] = float(words[4])
            elif line.startswith("* Sink for "):
                owner = line[11:].strip().split("/")[0]
    count = len(names)
    ends_a, ends_b, ohms = np.array(ends_a), np.array(ends_b), np.array(ohms)

    # The pin links of a milliohm join a node pair so tightly that the solver
    # stalls, so each such pair is taken as one node.
    root = np.arange(count)

    def find(node):
        while root[node] != node:
            root[node] = root[root[node]]
            node = root[node]
        return node

    short = ohms < 1e-2
    for a, b in zip(ends_a[short], ends_b[short]):
        first, second = find(a), find(b)
        if first != second:
            root[second] = first
    merged = np.array([find(node) for node in range(count)])
    a, b, conductance = merged[ends_a[~short]], merged[ends_b[~short]], 1 / ohms[~short]

    current = np.zeros(count)
    for node, amps, _ in sinks:
        current[merged[node]] += amps
    fixed = np.zeros(count, bool)
    value = np.zeros(count)
    for node, level in sources.items():
        fixed[merged[node]] = True
        value[merged[node]] = level
    if not fixed.any():
        raise SystemExit(f"error: {path} has no source")

    def product(vector):
        difference = conductance * (vector[a] - vector[b])
        return np.bincount(a, difference, count) - np.bincount(b, difference, count)

    # Conjugate gradients on the free nodes, with the diagonal as preconditioner.
    diagonal = np.bincount(a, conductance, count) + np.bincount(b, conductance, count)
    inverse = np.where(fixed, 0.0, 1 / np.maximum(diagonal, 1e-30))
    right = np.where(fixed, 0.0, -current - product(np.where(fixed, value, 0.0)))
    solution = np.zeros(count)
    residual = right.copy()
    step = inverse * residual
    direction = step.copy()
    dot = residual @ step
    scale = np.linalg.norm(right) or 1.0
    for iteration in range(5000):
        applied = np.where(fixed, 0.0, product(np.where(fixed, 0.0, direction)))
        alpha = dot / (direction @ applied)
        solution += alpha * direction
        residual -= alpha * applied
        if np.linalg.norm(residual) / scale < 1e-10:
            break
        step = inverse * residual
        next_dot = residual @ step
        direction = step + next_dot / dot * direction
        dot = next_dot
    else:
        raise SystemExit(f"error: the network of {path} did not converge")
    node_volts = np.where(fixed, value, solution)[merged]

    by_owner = {}
    for node, _, name in sinks:
        by_owner.setdefault(name, []).append(node_volts[node])
    return {name: node_volts[index] for name, index in names.items()}, by_owner, iteration


def check_against_router(node_volts, router_file, tolerance):
    """Largest difference between the deck's solution and the router's own pin voltages."""
    worst = 0.0
    compared = 0
    with open(router_file) as handle:
        for row in csv.DictReader(handle):
            x = round(float(row["X location"]) * 1000)
            y = round(float(row["Y location"]) * 1000)
            key = f"Node_{row['Layer']}_{x}_{y}"
            found = node_volts.get("ITerm" + key, node_volts.get(key))
            if found is None:
                continue
            compared += 1
            worst = max(worst, abs(found - float(row["Voltage"])))
    return compared, worst, worst <= tolerance


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(args, folder, power_scale=1.0):
    top_report = signoff_report(args.top)
    if args.def_file:
        digest = hashlib.sha256(args.def_file.read_bytes()).hexdigest()
        known = [name for name, value in top_report["inputs"].items() if name.endswith("final.def")]
        if not any(top_report["inputs"][name] == digest for name in known):
            raise SystemExit(f"error: {args.def_file} is not the layout that {args.top} signed off")

    partitions = []
    for entry in args.partition:
        instance, _, level_folder = entry.partition("=")
        level_folder = Path(level_folder)
        figures = signoff_report(level_folder)["figures"]
        if "power_mw" not in figures:
            raise SystemExit(f"error: {level_folder} has no power figure")
        partitions.append((instance, level_folder, figures["power_mw"] * 1e-3 * power_scale))

    folder.mkdir(parents=True, exist_ok=True)
    powers = folder / "powers.tsv"
    top_watts = 0.0
    with open(args.top / "power" / "instances.tsv") as table, open(powers, "w") as written:
        for row in csv.DictReader(table, delimiter="\t"):
            watts = float(row["total_w"])
            if watts > 0 and row["instance"] not in {instance for instance, _, _ in partitions}:
                written.write(f"{row['instance']}\t{watts!r}\n")
                top_watts += watts
        for instance, _, watts in partitions:
            written.write(f"{instance}\t{watts!r}\n")

    config = args.flow / top_report["top"] / "config.mk"
    values = flow_values(args.flow_home, config, ["TECH_LEF", "SET_RC_TCL"], folder / "flow")
    ohms = kit_resistance(values["TECH_LEF"], values["SET_RC_TCL"])

    environment = dict(os.environ,
                       FLAT_DB=str(args.db.resolve()), FLAT_VOLTS=str(args.volts),
                       FLAT_RAILS=" ".join(args.rails), FLAT_POWERS=str(powers.resolve()),
                       FLAT_RESISTANCE=" ".join(f"{name} {value}" for name, value in ohms.items()),
                       FLAT_REPORTS=str(folder.resolve()))
    command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               str(args.script.resolve())]
    start = time.time()
    with open(folder / "session.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=folder)
    text = (folder / "session.log").read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith(("[ERROR", "Error"))]
    if result.returncode or errors:
        return True, f"FLAT IR FAIL: the router's session ended with exit {result.returncode}: " \
                     + (errors[0] if errors else "see session.log") + "\n"
    matched, listed = (int(word) for word in (folder / "powers.txt").read_text().split())
    if matched != listed:
        return True, f"FLAT IR FAIL: {listed - matched} of {listed} powered instances are not in the database\n"
    rails = dict(line.split("\t") for line in (folder / "rails.tsv").read_text().splitlines())

    limit = args.limit_pct / 100 * args.volts * 1000
    lines = [f"Flat static drop, supply {args.volts} V, limit {args.limit_pct}% = {limit:.1f} mV",
             f"Power: top cells {top_watts * 1e3:.2f} mW, "
             + ", ".join(f"{instance} {watts * 1e3:.2f} mW" for instance, _, watts in partitions), ""]
    failed = False
    table = [f"{'rail':5} {'where':10} {'top grid':>9} {'own':>8} {'flat':>8} {'flat %':>7}  verdict"]
    for rail in args.rails:
        nominal = float(rails[rail])
        sign = 1 if nominal > 0 else -1
        node_volts, by_owner, iterations = solve_deck(folder / f"{rail}.sp", nominal)
        # The router's own solution is taken to agree within 1% of the drop, or 10 uV.
        worst_drop = max(abs(nominal - volts) for volts in node_volts.values())
        compared, difference, agreed = check_against_router(node_volts, folder / f"{rail}.voltage.csv",
                                                            max(1e-5, 0.01 * worst_drop))
        lines.append(f"{rail}: deck solved in {iterations} iterations, {compared} pin voltages within "
                     f"{difference * 1e6:.2f} uV of the router's")
        if not agreed:
            failed = True
            lines.append(f"{rail}: the deck's solution and the router's differ by {difference * 1e3:.3f} mV: FAIL")
        top_pins = [volts for name, volts in voltages(folder / f"{rail}.voltage.csv")
                    if name not in {instance for instance, _, _ in partitions}]
        top_drop = max(sign * (nominal - volts) for volts in top_pins) * 1000 if top_pins else 0.0
        bad = top_drop > limit
        failed |= bad
        table.append(f"{rail:5} {'top cells':10} {top_drop:9.2f} {'':>8} {top_drop:8.2f} "
                     f"{top_drop / 10 / args.volts:7.2f}  {'FAIL' if bad else 'PASS'}")
        for instance, level_folder, _ in partitions:
            pins = by_owner.get(instance)
            own_file = level_folder / "ir" / f"{rail}.voltage.csv"
            if not pins or not own_file.exists():
                failed = True
                missing = "no sink nodes in the deck" if not pins else f"{own_file} is missing"
                table.append(f"{rail:5} {instance:10} {'':>9} {'':>8} {'':>8} {'':>7}  FAIL  {missing}")
                continue
            at_pins = max(sign * (nominal - volts) for volts in pins) * 1000
            own = max(sign * (nominal - volts) for _, volts in voltages(own_file)) * 1000
            flat = at_pins + own
            bad = flat > limit
            failed |= bad
            table.append(f"{rail:5} {instance:10} {at_pins:9.2f} {own:8.2f} {flat:8.2f} "
                         f"{flat / 10 / args.volts:7.2f}  {'FAIL' if bad else 'PASS'}")
    lines += ["", "Worst drop in mV: the top grid at the cells or at the partition's pins, the partition's own,",
              "and their sum", ""] + table
    lines += ["", f"router session {time.time() - start:.0f} s with the solve", "FLAT IR " + ("FAIL" if failed else "PASS")]
    text = "\n".join(lines) + "\n"
    (folder / "report.txt").write_text(text)
    return failed, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--openroad", required=True, help="the router's executable")
    parser.add_argument("--script", type=Path, default=ROOT / "flow/scripts/flat_ir.tcl")
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off folder")
    parser.add_argument("--db", type=Path, required=True, help="the top's routed database")
    parser.add_argument("--def", dest="def_file", type=Path, help="the DEF that the top's sign-off read")
    parser.add_argument("--partition", action="append", required=True, metavar="INSTANCE=FOLDER",
                        help="a partition instance and its level's sign-off folder")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.5)
    parser.add_argument("--flow", type=Path, default=ROOT / "flow", help="folder of the levels' config.mk")
    parser.add_argument("--flow-home", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true",
                        help="run with the partitions' power 200 times over, which must fail")
    args = parser.parse_args()
    if not args.openroad or not shutil.which(args.openroad):
        raise SystemExit(f"error: no router executable '{args.openroad}'")
    args.work.mkdir(parents=True, exist_ok=True)
    args.work = args.work.resolve()

    # Release 1.1's grid kept fifty times the power within the limit (2.11%),
    # so the planted fault is four times that.
    if args.self_test:
        failed, text = run(args, args.work / "selftest", power_scale=200.0)
        verdict = "seen to fail" if failed else "NOT seen to fail"
        record = f"Self-test: the partitions' power 200 times over\n\n{text}\nself-test {verdict}\n"
        (args.work / "selftest" / "record.txt").write_text(record)
        print(record)
        return 0 if failed else 1
    failed, text = run(args, args.work)
    print(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
