#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_model.py : the top's Liberty model from its flat layout
# ----------------------------------------------------------------------------
"""Write the top's Liberty model at each corner from every level's routed
netlist and sign-off SPEF, linked as flat timing links them.

    handoff_model.py --openroad "$OPENROAD_EXE" --top build/signoff/emux \\
        --partition u_ingest=build/signoff/emux_ingest ... --out build/flat/model
"""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

import flat_timing
import lefdef

ROOT = Path(__file__).resolve().parent.parent


def add_supplies(path, supplies):
    """Give a model its voltage map and supply pins, from the abstract's supply pins."""
    text = path.read_text()
    voltage = float(re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M).group(1))
    mapped = "".join(f'  voltage_map("{name}", {voltage if use == "POWER" else 0.0:.2f});\n'
                     for name, use in supplies)
    pins = "".join(f'    pg_pin("{name}") {{\n'
                   f'      pg_type : primary_{"power" if use == "POWER" else "ground"};\n'
                   f'      voltage_name : "{name}";\n'
                   f'    }}\n' for name, use in supplies)
    text, maps = re.subn(r"(^\s*nom_voltage\s*:.*\n\n?)", lambda match: match.group(1) + mapped, text,
                         count=1, flags=re.M)
    text, cells = re.subn(r"(^\s*timing_model_type\s*:.*\n)", lambda match: match.group(1) + pins, text,
                          count=1, flags=re.M)
    if not maps or not cells:
        raise SystemExit(f"error: {path} has no place for its supply pins")
    path.write_text(text)


def write_model(args, design, corner):
    """Write <top>_<role>.lib for one corner, in a session with that corner's libraries only."""
    name = f"{design['top']}_{flat_timing.ROLES[corner].lower()}.lib"
    folder = args.work / corner
    flat_timing.fresh_folder(folder)
    spefs = flat_timing.instance_spefs(design, corner)
    top_spef = str(design["top_folder"] / "parasitics" / f"{corner}.spef")
    for path in [top_spef, *spefs[1::2], *design["netlists"]]:
        if not Path(path).exists():
            return {"error": f"{path} is missing"}

    # The flow's mode of the constraints, with scan_en and test_mode free, so
    # that the model keeps the scan arcs that shift needs.
    environment = {key: value for key, value in os.environ.items() if key != "SIGNOFF_MODE"}
    environment.update(FLAT_TOP=design["top"],
                       FLAT_LIBS=" ".join(design["libs"][corner]),
                       FLAT_NETLISTS=" ".join(design["netlists"]),
                       FLAT_SPEF=top_spef, FLAT_BLOCK_SPEFS=" ".join(spefs),
                       FLAT_TYPICAL_CELLS=" ".join(design["typical_cells"]),
                       MODEL_SDC=str(args.sdc.resolve()),
                       MODEL_WORK=str(folder), MODEL_LIBERTY=str(folder / name))
    seconds, error = flat_timing.run_openroad(args, environment, folder)
    if error:
        return {"error": error, "seconds": seconds}
    model = folder / name
    head = model.read_text(errors="replace")[:4096] if model.exists() else ""
    if not re.search(rf"^\s*library\s*\(\s*\"?{design['top']}\"?\s*\)", head, re.M):
        return {"error": f"{model} is not a library named {design['top']}", "seconds": seconds}

    # Linked from Liberty alone, the flat design has no supply nets, so the
    # model gets the abstract's supply pins, as the views of the flow have them.
    add_supplies(model, args.supplies)
    args.out.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(model, args.out / name)
    return {"seconds": seconds, "model": args.out / name}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    flat_timing.add_design_arguments(parser)
    parser.add_argument("--script", type=Path, default=ROOT / "flow/scripts/handoff_model.tcl")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/emux.sdc")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], choices=sorted(flat_timing.ROLES))
    parser.add_argument("--lef", type=Path, required=True, help="the top's abstract, for its supply pins")
    parser.add_argument("--out", type=Path, required=True, help="folder of the written models")
    parser.add_argument("--work", type=Path, help="folder of the sessions; default OUT/work")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if not args.openroad or not shutil.which(args.openroad):
        raise SystemExit(f"error: no router executable '{args.openroad}'")
    args.out = args.out.absolute()
    args.work = (args.work or args.out / "work").absolute()
    args.work.mkdir(parents=True, exist_ok=True)
    args.top = args.top.absolute()
    args.partition = [f"{instance}={Path(folder).absolute()}"
                      for instance, _, folder in (entry.partition("=") for entry in args.partition)]
    for stale in args.out.glob("*.lib"):
        stale.unlink()

    design = flat_timing.load_design(args)
    master = lefdef.read_lef([args.lef]).get(design["top"])
    if master is None:
        raise SystemExit(f"error: {args.lef} has no macro {design['top']}")
    args.supplies = sorted((name, use) for name, (_, use, _) in master.pins.items() if use in ("POWER", "GROUND"))
    if {use for _, use in args.supplies} != {"POWER", "GROUND"}:
        raise SystemExit(f"error: {args.lef} lacks a power or a ground pin")

    # One corner after another, to keep a single flat design in memory.
    failed = False
    for corner in args.corners:
        print(f"handoff model: {corner} ...", flush=True)
        result = write_model(args, design, corner)
        if "error" in result:
            failed = True
            print(f"handoff model: {corner} FAIL: {result['error']}", file=sys.stderr)
        else:
            print(f"handoff model: {corner} {result['model']} in {result['seconds']:.0f} s", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
