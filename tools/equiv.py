#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv.py : eqcheck of a layout netlist against the RTL
# ----------------------------------------------------------------------------
"""Prove a netlist of the flow equal to the level's RTL with eqcheck.

    equiv.py --level emux_slice --netlist N.v --stages DIR --work DIR \
             --lib L.. --sources F..

gatesyn writes the reference from the RTL. The scan chains exist only in the
netlist, so scan_en is held at 0 and the scan outputs are taken off both
designs. eqcheck refuses inputs in its own folder and paths through links, so
it runs in the real work folder with the inputs one folder below. Only exit 0
passes: 2 is no answer, not a pass.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

CLOCKS = {"emux": ["clk", "apb_clk"], "emux_slice": ["clk"], "emux_ingest": ["clk"]}


def drop_port(text, port):
    """The netlist keeps the port's nets as wires, without the port."""
    text = re.sub(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [n.strip() for n in header.group(1).split(",") if n.strip() != port]
    return text[:header.start(1)] + ", ".join(names) + text[header.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--mode", default="replace")
    parser.add_argument("--reset", nargs="*", default=[], help="NAME=LEVEL held during reset")
    parser.add_argument("--reset-cycles", default="4")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1200")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)

    reference = inputs / "ref.v"
    command = ["gatesyn", "ref", "--top", args.level, "-o", str(reference),
               "--findings", str(inputs / "ref.findings"), "--remove-port", "scan_out",
               "--threads", args.threads]
    for lib in args.lib:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    subprocess.run(command + args.sources, check=True)

    netlist = inputs / "net.v"
    netlist.write_text(drop_port(Path(args.netlist).read_text(), "scan_out"))
    stages = inputs / "stages"
    shutil.copytree(Path(args.stages).resolve(), stages)

    # Where the RTL leaves values open (x, undriven, full or parallel case),
    # the netlist may take any value there.
    open_kinds = {"x", "undriven", "full_case", "parallel_case"}
    findings = (inputs / "ref.findings").read_text().split("\n")
    golden_x = "dont_care" if any(line.split(" ")[0] in open_kinds for line in findings) else "free"

    boxes = f"{reference}.boxes"
    job = work / "job.yaml"
    job.write_text("\n".join([
        "input_paths:",
        f"  - ['{reference}', '{boxes}']",
        f"  - ['{netlist}', '{boxes}']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        f"mode: {args.mode}",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(CLOCKS[args.level]) + "]",
        "constants: {scan_en: 0}",
        *([ "reset: {" + ", ".join(r.replace("=", ": ") for r in args.reset) + "}",
            f"reset_cycles: {args.reset_cycles}"] if args.reset else []),
        f"threads: {args.threads}",
        "control_rule: off" if len(CLOCKS[args.level]) > 1 else "control_rule: on",
        f"hints: ['{stages}']",
        "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']",
        f"report_json: '{work / 'report.json'}'",
        f"log_file: '{work / 'eqcheck.log'}'",
        f"budget_wall_s: {args.wall}",
        "",
    ]))
    result = subprocess.run(["eqcheck", "--config", str(job)], cwd=work)
    print(f"equiv.py: eqcheck exit {result.returncode} ({'equal' if result.returncode == 0 else 'not proved'})")
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
