#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_outputs.py : control outputs known after reset from X
# ----------------------------------------------------------------------------

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import gate_netlist
from gate_graph import Graph
from gate_netlist import NetlistError

REPO = Path(__file__).resolve().parent.parent
HARNESS = REPO / "tb/gate/reset_x_tb.sv"
DEFAULT_SIMULATOR = f"{sys.executable} {REPO / 'tools/gate_sim.py'}"

LEVELS = ("emux_slice", "emux_ingest", "emux")
DEFINES = {"emux": "GATE_EMUX", "emux_ingest": "GATE_EMUX_INGEST", "emux_slice": "GATE_EMUX_SLICE"}
CYCLES = {"emux": 1600, "emux_ingest": 300, "emux_slice": 400}

# The top runs three orders: both pins low together for their minimum of three
# cycles, as from one power-on source, the APB reset first, and both together
# with rst_n released after apb_rst_n.
ORDERS = {"emux": ("together", "apb_first", "power_up"), "emux_slice": ("core",), "emux_ingest": ("core",)}

# ----------------------------------------------------------------------------
# Output groups
# ----------------------------------------------------------------------------
# A group is (name, ports, qualifier, domain, exercised). Ports without a
# qualifier must be 0 or 1 in every sample of the window. A qualified port is
# checked only while its qualifier is 1, and an exercised group needs at least
# one such sample. Lane data may be X while valid is 0, slice read data counts
# only with cfg_ack and APB read data only with apb_pready. The ingest drives
# cfg_rdata to 0 outside cfg_ack, so it is held known throughout. Feed data
# between beats is undefined like lane data, so it is held to feed_valid.

LANES = range(4)
GROUPS = {
    "emux": [
        ("lane valid", [f"odu{n}_valid" for n in LANES], None, "clk", False),
        ("lane frame starts", [f"odu{n}_fs" for n in LANES] + [f"odu{n}_mfs" for n in LANES], None, "clk", False),
        *[(f"lane {n} data", [f"odu{n}_data"], f"odu{n}_valid", "clk", True) for n in LANES],
        ("APB ready, error", ["apb_pready", "apb_pslverr"], None, "apb_clk", False),
        ("APB read data", ["apb_prdata"], "apb_pready", "apb_clk", True),
    ],
    "emux_slice": [
        ("feed ready", ["feed_ready"], None, "clk", False),
        ("lane valid, frame starts", ["out_valid", "out_fs", "out_mfs"], None, "clk", False),
        ("configuration ack", ["cfg_ack"], None, "clk", False),
        ("configuration read data", ["cfg_rdata"], "cfg_ack", "clk", True),
        ("lane data", ["out_data"], "out_valid", "clk", True),
    ],
    "emux_ingest": [
        ("feed valid, last", [f"feed{n}_valid" for n in LANES] + [f"feed{n}_last" for n in LANES],
         None, "clk", False),
        ("configuration ack, read data", ["cfg_ack", "cfg_rdata"], None, "clk", False),
        *[(f"feed {n} data", [f"feed{n}_data"], f"feed{n}_valid", "clk", False) for n in LANES],
    ],
}
NOT_CHECKED = {"scan_out"}

# The window opens after this rising edge, counted from the first edge that
# samples the reset pin low. At the top the partition reset follows edge 3 and
# the lane signals then pass the slice output, station and retime registers,
# which settles them after edge 6. The APB outputs are reset registers behind
# the synchronizer and settle after edge 3. Each window keeps two edges spare.
WINDOW_EDGE = {"emux": {"clk": 8, "apb_clk": 5}, "emux_slice": {"clk": 4}, "emux_ingest": {"clk": 4}}
RESET_PIN = {"clk": "rst_n", "apb_clk": "apb_rst_n"}

# Output held at X by the self-test fault
FAULT_OUTPUT = {"emux": "odu0_valid", "emux_slice": "out_valid", "emux_ingest": "feed0_valid"}


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def read_levels(paths):
    directions = gate_netlist.model_directions(gate_netlist.kit_models() + gate_netlist.OWN_MODELS)
    modules = {}
    for level, path in paths.items():
        found = gate_netlist.read_netlist(path)
        if level not in found:
            raise NetlistError(f"{path}: no module {level}")
        modules[level] = found[level]
        directions[level] = gate_netlist.module_directions(found[level])
    return modules, directions


def flop_paths(level, modules, directions):
    """Hierarchical path of the state pin of every flip-flop below dut."""
    lower = {name: modules[name] for name in ("emux_slice", "emux_ingest")} if level == "emux" else {}
    graph = Graph(modules[level], directions, lower)
    paths = []
    for index, kind in enumerate(graph.kinds):
        if kind in ("scan_flop", "flop"):
            pin = "QN" if "QN" in directions[gate_netlist.rvt(graph.master(index))] else "Q"
            paths.append(f"dut.{gate_netlist.sim_path(graph.name(index))}.{pin}")
        elif kind == "partition":
            prefix = f"dut.{gate_netlist.sim_path(graph.name(index))}"
            for inner in flop_paths(graph.master(index), modules, directions):
                paths.append(prefix + inner[3:])
    return paths


def write_flop_list(path, flops):
    lines = [f"  localparam int FLOP_COUNT = {len(flops)};", "",
             "  function automatic int unknown_flops();", "    int count = 0;"]
    for start in range(0, len(flops), 500):
        lines.append("    count += $countbits({" + ", ".join(flops[start:start + 500]) + "}, 1'bx, 1'bz);")
    lines += ["    return count;", "  endfunction", ""]
    path.write_text("\n".join(lines))


def net_text(name):
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def hold_fault(level, modules, directions):
    """Make the flop behind an output reload its own QN, so it never leaves X."""
    lower = {name: modules[name] for name in ("emux_slice", "emux_ingest")} if level == "emux" else {}
    graph = Graph(modules[level], directions, lower)
    output = FAULT_OUTPUT[level]
    source = graph.driver.get(graph.net(output))
    while source and source[0] != "port" and graph.kinds[source[0]] in ("buffer", "inverter"):
        source = graph.driver.get(graph.pin_net(source[0], "A"))
    if not source or source[0] == "port" or graph.kinds[source[0]] != "scan_flop":
        raise NetlistError(f"no flop drives {output}")
    flop = graph.name(source[0])
    return output, flop, {"D": net_text(graph.pin_net(source[0], "QN"))}


# ----------------------------------------------------------------------------
# Simulation and checks
# ----------------------------------------------------------------------------

def simulate(level, order, netlists, flops, work, simulator, timeout):
    work.mkdir(parents=True, exist_ok=True)
    write_flop_list(work / "flop_list.svh", flops)
    response_file = work / f"response_{order}.txt"
    if response_file.exists():
        response_file.unlink()
    sources = [HARNESS] + gate_netlist.OWN_MODELS
    for name, path in netlists.items():
        copy = work / f"{name}.v"
        gate_netlist.write_sim_copy(path, copy)
        sources.append(copy)
    command = shlex.split(simulator) + [
        "--top", "reset_x_tb", "--work", str(work), "--log", str(work / f"sim_{order}.log"),
        "--define", DEFINES[level], "--include", str(work), "--timeout", str(timeout),
        "--plusarg", f"response={response_file}", "--plusarg", f"cycles={CYCLES[level]}",
        "--plusarg", f"order={order}"]
    command += [item for source in sources for item in ("--source", str(source))]
    command += [item for model in gate_netlist.kit_models() for item in ("--library", str(model))]
    status = subprocess.run(command).returncode
    if status != 0:
        raise NetlistError(f"simulation exit {status}, see {work / f'sim_{order}.log'}")
    return response_file


def read_response(path):
    samples = {"clk": {}, "apb_clk": {}}
    events = []
    flops = {}
    done = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields and fields[0] in samples and len(fields) >= 3 and fields[1].isdigit():
            values = dict(field.split("=", 1) for field in fields[2:] if "=" in field)
            if len(values) == len(fields) - 2:
                samples[fields[0]][int(fields[1])] = values
                continue
        elif fields[:1] == ["event"] and len(fields) >= 4 and fields[2].isdigit():
            events.append((fields[1], int(fields[2]), fields[3:]))
            continue
        elif fields[:1] == ["flops"] and len(fields) == 4:
            flops[fields[1]] = (int(fields[2]), int(fields[3]))
            continue
        elif fields == ["done"]:
            done = True
            continue
        raise NetlistError(f"{path}:{number}: unparsed line {line[:60]!r}")
    if not done:
        raise NetlistError(f"{path}: incomplete")
    return samples, events, flops


def check_groups(label, level, module, samples, events, failed_ports):
    failures = 0
    outputs = {name for name, spec in module.ports.items() if spec[0] == "output"}
    listed = {port for group in GROUPS[level] for port in group[1]} | NOT_CHECKED
    for port in sorted(outputs - listed):
        print(f"{label}: output {port} is in no group  FAIL")
        failures += 1
    for port in sorted(listed - outputs):
        print(f"{label}: listed output {port} is not a port  FAIL")
        failures += 1

    opens = {}
    for domain, edge in WINDOW_EDGE[level].items():
        asserted = [sample for name, sample, words in events
                    if name == domain and words == [RESET_PIN[domain], "0"]]
        if len(asserted) != 1:
            print(f"{label}: no reset of {domain} in the response  FAIL")
            failures += 1
            continue
        opens[domain] = asserted[0] + 1 + edge

    for name, ports, qualifier, domain, exercised in GROUPS[level]:
        if domain not in opens:
            continue
        series = samples[domain]
        window = [n for n in sorted(series) if n >= opens[domain]]
        edge_of = WINDOW_EDGE[level][domain] - opens[domain]
        settle = ""
        if not qualifier:
            unsettled = [n for n in series if any(not re.fullmatch("[01]+", series[n][port]) for port in ports)]
            if not unsettled:
                settle = "known from start"
            elif max(unsettled) == max(series):
                settle = "never known"
            else:
                settle = f"known from edge {max(unsettled) + 1 + edge_of}"
        checked = 0
        unknown = []
        for n in window:
            values = series[n]
            if qualifier and values[qualifier] != "1":
                continue
            checked += 1
            bad = [port for port in ports if not re.fullmatch("[01]+", values[port])]
            if bad:
                unknown.append((n, bad))
                failed_ports.update(bad)
        text = " ".join(ports) if len(ports) <= 2 else f"{ports[0]} .. {ports[-1]}"
        if qualifier:
            text += f" while {qualifier} = 1"
        good = not unknown and len(window) > 0 and (checked > 0 or not exercised)
        print(f"{label}: {name:<30} {text:<40} {checked:>5} samples  {settle:<20} "
              f"{'PASS' if good else 'FAIL'}")
        if unknown:
            sample, bad = unknown[0]
            print(f"{'':<12}   {len(unknown)} samples with X or Z, first after edge {sample + edge_of} "
                  f"on {', '.join(bad)}")
        elif checked == 0 and qualifier:
            kept = "so the group fails" if exercised else "so the rule held without a sample"
            print(f"{'':<12}   {qualifier} was never 1 in the window, {kept}")
        failures += not good
    return failures


def check(args, paths, work, failed_ports, fault=None):
    modules, directions = read_levels(paths)
    failures = 0
    for level in [level for level in LEVELS if level in paths]:
        if fault and level == next(level for level in LEVELS if level in paths):
            output, flop, pins = hold_fault(level, modules, directions)
            bad = work / "fault-hold" / f"{level}.v"
            gate_netlist.write_sim_copy(paths[level], bad, {flop: pins})
            print(f"fault: {flop} (drives {output}) reloads its own QN, netlist copy {bad}")
            return check(args, {**paths, level: bad}, bad.parent, failed_ports)

        netlists = {name: paths[name] for name in paths if name == level or level == "emux"}
        flops = flop_paths(level, modules, directions)
        for order in [order for order in ORDERS[level] if level != "emux" or args.order in (None, order)]:
            label = level if len(ORDERS[level]) == 1 else f"{level} {order}"
            start = time.monotonic()
            response = simulate(level, order, netlists, flops, work / level, args.simulator, args.timeout)
            samples, events, counts = read_response(response)
            print(f"{label}: reset simulation of {CYCLES[level]} clk cycles in {time.monotonic() - start:.0f} s")
            for domain, sample, words in events:
                if words[0] == "read":
                    print(f"{label}: read {' '.join(words[1:])}")
            failures += check_groups(label, level, modules[level], samples, events, failed_ports)
            for moment, (unknown, total) in sorted(counts.items(), reverse=True):
                print(f"{label}: flops still X {moment.replace('_', ' ')}: {unknown} of {total}")
            if set(counts) != {"after_reset", "end"}:
                print(f"{label}: flop counts missing  FAIL")
                failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Reset a netlist from X and check its control outputs.")
    parser.add_argument("--top", type=Path, help="routed netlist of emux (needs --slice and --ingest)")
    parser.add_argument("--slice", type=Path, help="routed netlist of emux_slice")
    parser.add_argument("--ingest", type=Path, help="routed netlist of emux_ingest")
    parser.add_argument("--work", type=Path, default=REPO / "build/gate/reset")
    parser.add_argument("--simulator", default=DEFAULT_SIMULATOR, help="command that runs a testbench")
    parser.add_argument("--timeout", type=float, default=600, help="seconds for one simulation")
    parser.add_argument("--order", choices=ORDERS["emux"], help="run only this order of the top's resets")
    parser.add_argument("--fault", choices=("hold",), help="hold one control output at X, on a copy")
    parser.add_argument("--self-test", action="store_true", help="pass only if the fault makes the check fail")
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
            failed_ports = set()
            check(args, paths, args.work, failed_ports, "hold")
            target = FAULT_OUTPUT[next(level for level in LEVELS if level in paths)]
            detected = target in failed_ports
            print(f"self-test hold: {target + ' found X' if detected else 'fault not seen'}  "
                  f"{'PASS' if detected else 'FAIL'}")
            failures = 0 if detected else 1
        else:
            failures = check(args, paths, args.work, set(), args.fault)
    except (NetlistError, OSError, KeyError) as error:
        print(f"reset_outputs.py: {error}  FAIL")
        return 1
    print(f"reset_outputs.py: {failures} failures in {time.monotonic() - start:.0f} s  "
          f"{'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
