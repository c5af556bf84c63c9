#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py : trace and flush the scan chains of a netlist
# ----------------------------------------------------------------------------

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import gate_netlist
from gate_graph import SYNC_FIRST_STAGE, Graph
from gate_netlist import NetlistError

REPO = Path(__file__).resolve().parent.parent
HARNESS = REPO / "tb/gate/scan_flush_tb.sv"
DEFAULT_SIMULATOR = f"{sys.executable} {REPO / 'tools/gate_sim.py'}"

# Cycles of pattern seen at every scan_out beyond the longest chain.
EXTRA_CYCLES = 256

# Owner and clock of each chain of the top
TOP_PLAN = {index: ("u_ingest", "clk") for index in range(4)}
TOP_PLAN.update({4 + 4 * slice_index + chain: (f"u_slice{slice_index}", "clk")
                 for slice_index in range(4) for chain in range(4)})
TOP_PLAN.update({20: ("top", "clk"), 21: ("top", "clk"), 22: ("top", "apb_clk")})
PARTITION_PLAN = {index: ("", "clk") for index in range(4)}

LEVELS = ("emux_slice", "emux_ingest", "emux")

# Spare flip-flops (specification, section 9.4) stand off the chains, with
# their scan inputs tied, until a change joins one to a chain.
SPARE = re.compile(r"(^|[./])spare_c\d+_r\d+(_[wens])?_sdfh")
DEFINES = {"emux": "GATE_EMUX", "emux_ingest": "GATE_EMUX_INGEST", "emux_slice": "GATE_EMUX_SLICE"}


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.parity = 0
        self.lockups = 0
        self.domains = set()
        self.owners = set()
        self.end = None
        self.last = None
        self.errors = []
        self.flops = set()
        self.flush = None

    @property
    def domain(self):
        return next(iter(self.domains)) if len(self.domains) == 1 else "/".join(sorted(self.domains))


def domain_name(root, inversion):
    return root if inversion == 0 else f"{root} (falling)"


# ----------------------------------------------------------------------------
# Structural trace
# ----------------------------------------------------------------------------

def trace(graph, start, summaries):
    """Follow one chain from a scan_in port bit to a scan_out port bit."""
    chain = Chain(int(start[start.index("[") + 1:-1]))
    net = graph.net(start)
    visited = set()
    while True:
        loads = graph.scan_loads(net)
        if len(loads) != 1:
            where = ", ".join(describe(graph, load) for load in loads) or "nothing"
            chain.errors.append(f"net {net} after {chain.length} stages reaches {where}")
            return chain
        kind, reference, inversion = loads[0]
        chain.parity ^= inversion

        if kind == "port":
            chain.end = reference
            return chain

        if kind == "latch":
            chain.lockups += 1
            net = graph.pin_net(reference, "Q")
        elif kind == "flop":
            if reference in visited:
                chain.errors.append(f"loop at {graph.name(reference)}")
                return chain
            visited.add(reference)
            chain.flops.add(reference)
            chain.length += 1
            chain.parity ^= 1
            root, clock_inversion = graph.clock_root(graph.pin_net(reference, "CLK"))
            if graph.master(reference).startswith("SDFL"):
                clock_inversion ^= 1
            chain.domains.add(domain_name(root, clock_inversion))
            chain.owners.add("top")
            chain.last = graph.name(reference)
            net = graph.pin_net(reference, "QN")
        else:
            index, pin = reference
            lower = summaries[graph.master(index)].get(pin)
            instance = graph.name(index)
            if lower is None or lower.errors or lower.end is None:
                chain.errors.append(f"{instance}.{pin} leads into a broken chain")
                return chain
            chain.length += lower.length
            chain.parity ^= lower.parity
            chain.lockups += lower.lockups
            for lower_domain in lower.domains:
                root, clock_inversion = graph.clock_root(graph.pin_net(index, lower_domain.split()[0]))
                clock_inversion ^= lower_domain.endswith("(falling)")
                chain.domains.add(domain_name(root, clock_inversion))
            chain.owners.add(instance)
            chain.last = f"{instance}.{lower.last}"
            net = graph.pin_net(index, lower.end)
        if net is None:
            chain.errors.append(f"output of stage {chain.length} is unconnected")
            return chain


def describe(graph, load):
    kind, reference, _ = load
    if kind == "port":
        return reference
    if kind == "partition":
        return f"{graph.name(reference[0])}.{reference[1]}"
    return f"{graph.name(reference)}.{'SI' if kind == 'flop' else 'D'}"


def trace_level(graph, summaries, plan):
    """Trace every chain of a level and check its own structure."""
    problems = []
    chains = {}
    for index in sorted(plan):
        chains[index] = trace(graph, f"scan_in[{index}]", summaries)

    # every scan flop on a chain, scan enable from the scan_en pin
    scan_flops = graph.instances_of("scan_flop")
    on_chains = set().union(*(chain.flops for chain in chains.values()))
    spares = {index for index in scan_flops if index not in on_chains and SPARE.search(graph.name(index))}
    off_chain = [graph.name(index) for index in scan_flops if index not in on_chains and index not in spares]
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    plain = graph.instances_of("flop")
    if plain:
        problems.append(f"{len(plain)} flops without scan, first {graph.name(plain[0])}")
    enables = [index for index in scan_flops
               if index not in spares and graph.root(graph.pin_net(index, "SE")) != ("scan_en", 0)]
    if enables:
        first = enables[0]
        problems.append(f"{len(enables)} scan flops whose SE is not scan_en, first {graph.name(first)} "
                        f"({graph.root(graph.pin_net(first, 'SE'))[0]})")
    for index in graph.instances_of("partition"):
        for pin, port in (("clk", "clk"), ("scan_en", "scan_en"), ("test_mode", "test_mode")):
            found = graph.root(graph.pin_net(index, pin))
            if found != (port, 0):
                problems.append(f"{graph.name(index)}.{pin} comes from {found[0]}, not {port}")

    # each chain against the plan
    for index, chain in chains.items():
        owner, clock = plan[index]
        if chain.errors:
            continue
        if chain.end != f"scan_out[{index}]":
            chain.errors.append(f"ends at {chain.end}, not scan_out[{index}]")
        if chain.domains != {clock}:
            chain.errors.append(f"clock {chain.domain}, planned {clock}")
        if owner and chain.owners != {owner}:
            chain.errors.append(f"runs in {', '.join(sorted(chain.owners))}, planned {owner}")
        if chain.last and SYNC_FIRST_STAGE.search(chain.last):
            chain.errors.append(f"ends on synchronizer first stage {chain.last}")
        if chain.length == 0:
            chain.errors.append("has no stage")
    return chains, problems, len(scan_flops)


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

def simulate(level, chains, netlists, work, simulator, seed, timeout):
    """Flush a random pattern through every chain; return (cycles, errors)."""
    count = len(chains)
    cycles = max(chain.length for chain in chains.values()) + EXTRA_CYCLES
    generator = random.Random(seed)
    stimulus = [[generator.randint(0, 1) for _ in range(count)] for _ in range(cycles)]

    work.mkdir(parents=True, exist_ok=True)
    stimulus_file = work / "stimulus.txt"
    response_file = work / "response.txt"
    stimulus_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in stimulus))
    if response_file.exists():
        response_file.unlink()
    apb_mask = sum(1 << index for index, chain in chains.items() if chain.domain == "apb_clk")

    sources = [HARNESS] + gate_netlist.OWN_MODELS
    for name, path in netlists.items():
        copy = work / f"{name}.v"
        gate_netlist.write_sim_copy(path, copy)
        sources.append(copy)
    command = shlex.split(simulator) + [
        "--top", "scan_flush_tb", "--work", str(work), "--log", str(work / "sim.log"),
        "--define", DEFINES[level], "--timeout", str(timeout),
        "--plusarg", f"stimulus={stimulus_file}", "--plusarg", f"response={response_file}",
        "--plusarg", f"cycles={cycles}", "--plusarg", f"apb_chains={apb_mask:x}"]
    command += [item for source in sources for item in ("--source", str(source))]
    command += [item for model in gate_netlist.kit_models() for item in ("--library", str(model))]
    status = subprocess.run(command).returncode
    if status != 0:
        return cycles, [f"simulation exit {status}, see {work / 'sim.log'}"]
    return cycles, compare(chains, stimulus, cycles, response_file)


def compare(chains, stimulus, cycles, response_file):
    count = len(chains)
    samples = {"clk": {}, "apb_clk": {}}
    done = False
    for number, line in enumerate(response_file.read_text().splitlines(), 1):
        fields = line.split()
        if fields == ["done"]:
            done = True
        elif len(fields) == 3 and fields[0] in samples and fields[1].isdigit() and len(fields[2]) == count:
            samples[fields[0]][int(fields[1])] = fields[2]
        else:
            return [f"{response_file}:{number}: unparsed line {line[:60]!r}"]
    if not done:
        return [f"{response_file}: incomplete"]

    for index, chain in chains.items():
        domain = samples.get(chain.domain)
        if domain is None or len(domain) != cycles:
            chain.flush = (0, 0, f"no samples on {chain.domain}")
            continue
        column = count - 1 - index
        early = next((n for n in range(min(chain.length, cycles)) if domain[n][column] in "01"), None)
        matched = 0
        first_bad = None
        for n in range(chain.length, cycles):
            expected = str(stimulus[n - chain.length][index] ^ chain.parity)
            if domain[n][column] == expected:
                matched += 1
            elif first_bad is None:
                first_bad = f"cycle {n} gave {domain[n][column]}, expected {expected}"
        problem = first_bad
        if early is not None and problem is None:
            problem = f"known at cycle {early}, before the chain was filled"
        chain.flush = (matched, cycles - chain.length, problem)
    return []


# ----------------------------------------------------------------------------
# Faults for the self-test
# ----------------------------------------------------------------------------

def fault_edits(fault, graph, chains):
    """Pick a cell of a chain and the pin change that breaks the chain."""
    for chain in sorted(chains.values(), key=lambda chain: chain.index != 1):
        members = sorted(chain.flops, key=graph.name)
        if fault == "scan-enable" and members:
            victim = graph.name(members[len(members) // 2])
            return chain.index, victim, {"SE": "1'b0"}, f"SE of {victim} (chain {chain.index}) tied low"
        for index in members:
            source = graph.driver.get(graph.pin_net(index, "CLK"))
            while source and source[0] != "port" and graph.kinds[source[0]] in ("buffer", "inverter"):
                source = graph.driver.get(graph.pin_net(source[0], "A"))
            if source and source[0] != "port" and graph.kinds[source[0]] == "clock_gate":
                gate = graph.name(source[0])
                return (chain.index, gate, {"SE": "1'b0"},
                        f"test enable of clock gate {gate} (chain {chain.index}) tied low")
    raise NetlistError(f"no cell for fault {fault}")


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

def check(args, paths, work, findings, fault=None):
    directions = gate_netlist.model_directions(gate_netlist.kit_models() + gate_netlist.OWN_MODELS)
    modules = {}
    for level, path in paths.items():
        found = gate_netlist.read_netlist(path)
        if level not in found:
            raise NetlistError(f"{path}: no module {level}")
        modules[level] = found[level]
        directions[level] = gate_netlist.module_directions(found[level])

    failures = 0
    summaries = {}
    for level in [level for level in LEVELS if level in paths]:
        start = time.monotonic()
        lower = {name: modules[name] for name in ("emux_slice", "emux_ingest")} if level == "emux" else {}
        graph = Graph(modules[level], directions, lower)
        plan = TOP_PLAN if level == "emux" else PARTITION_PLAN
        chains, problems, flop_count = trace_level(graph, summaries, plan)

        if fault and level == fault_level(paths):
            target, instance, pins, text = fault_edits(fault, graph, chains)
            findings.add((level, target, "target"))
            bad = work / f"fault-{fault}" / f"{level}.v"
            gate_netlist.write_sim_copy(paths[level], bad, {instance: pins})
            print(f"fault: {text}, netlist copy {bad}")
            return check(args, {**paths, level: bad}, bad.parent, findings)

        summaries[level] = {f"scan_in[{index}]": chain for index, chain in chains.items()}
        status = "FAIL" if problems else "PASS"
        failures += bool(problems)
        for problem in problems:
            print(f"{level:<12} {problem}")
        sync_ends = sum(bool(chain.last and SYNC_FIRST_STAGE.search(chain.last)) for chain in chains.values())
        print(f"{level:<12} structure  {flop_count} scan flops, {len(chains)} chains, {sync_ends} ending on a "
              f"synchronizer first stage, traced in {time.monotonic() - start:.0f} s  {status}")

        netlists = {name: paths[name] for name in paths if name == level or level == "emux"}
        if args.trace_only:
            cycles, sim_errors = 0, ["shift simulation not run (--trace-only)"]
        elif any(chain.errors for chain in chains.values()):
            cycles, sim_errors = 0, ["shift simulation not run, a chain is broken"]
        else:
            start = time.monotonic()
            cycles, sim_errors = simulate(level, chains, netlists, work / level, args.simulator,
                                          args.seed, args.timeout)
            print(f"{level:<12} shift simulation of {cycles} cycles in {time.monotonic() - start:.0f} s")
        for error in sim_errors:
            print(f"{level:<12} {error}")

        for index, chain in chains.items():
            owner = plan[index][0] or level
            if chain.flush is None:
                flush = "not flushed"
            else:
                flush = f"flush {chain.flush[0]}/{chain.flush[1]}"
            errors = chain.errors + ([chain.flush[2]] if chain.flush and chain.flush[2] else [])
            if chain.flush and chain.flush[0] < chain.flush[1]:
                findings.add((level, index, "flush"))
            good = not errors and chain.flush is not None and chain.flush[0] == chain.flush[1] > 0
            failures += not good
            print(f"{level:<12} chain {index:>2}  {owner:<11} {chain.domain:<8} length {chain.length:>5}  "
                  f"{'inverting' if chain.parity else 'in phase '}  lockups {chain.lockups}  "
                  f"last {chain.last}  {flush}  {'PASS' if good else 'FAIL'}")
            for error in errors:
                print(f"{'':<12}   {error}")
        failures += bool(sim_errors)
    return failures


def fault_level(paths):
    return next(level for level in LEVELS if level in paths)


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain and flush it in shift mode.")
    parser.add_argument("--top", type=Path, help="routed netlist of emux (needs --slice and --ingest)")
    parser.add_argument("--slice", type=Path, help="routed netlist of emux_slice")
    parser.add_argument("--ingest", type=Path, help="routed netlist of emux_ingest")
    parser.add_argument("--work", type=Path, default=REPO / "build/gate/scan")
    parser.add_argument("--simulator", default=DEFAULT_SIMULATOR, help="command that runs a testbench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=600, help="seconds for one simulation")
    parser.add_argument("--trace-only", action="store_true", help="structure only, which fails the check")
    parser.add_argument("--fault", choices=("scan-enable", "clock-gate"),
                        help="break chain 1 of the lowest level given, on a copy")
    parser.add_argument("--self-test", action="store_true",
                        help="pass only if each fault makes the check fail")
    args = parser.parse_args()

    paths = {level: path for level, path in (("emux_slice", args.slice), ("emux_ingest", args.ingest),
                                              ("emux", args.top)) if path is not None}
    if not paths:
        parser.error("give at least one netlist")
    if "emux" in paths and len(paths) != 3:
        parser.error("--top needs --slice and --ingest")

    start = time.monotonic()
    try:
        if args.self_test:
            failures = 0
            for fault in ("scan-enable", "clock-gate"):
                seen = set()
                check(args, paths, args.work, seen, fault)
                targets = [(level, index) for level, index, kind in seen if kind == "target"]
                detected = all((level, index, "flush") in seen for level, index in targets) and bool(targets)
                print(f"self-test {fault}: {'flush of the broken chain failed' if detected else 'fault not seen'}  "
                      f"{'PASS' if detected else 'FAIL'}")
                failures += not detected
        else:
            failures = check(args, paths, args.work, set(), args.fault)
    except (NetlistError, OSError) as error:
        print(f"scan_chains.py: {error}  FAIL")
        return 1
    print(f"scan_chains.py: {failures} failures in {time.monotonic() - start:.0f} s  "
          f"{'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
