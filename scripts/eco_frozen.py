#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_frozen.py : frozen table of an ECO configuration
# ----------------------------------------------------------------------------
"""Write the [frozen] table of an ECO's sign-off configuration.

    eco_frozen.py --start build/emux_slice/final.def --changes changes.txt \
                  --keep ports pins ... --out signoff/emux_slice_eco.frozen.toml

The exceptions are the start cells that the ECO stage itself recorded as
swept, removed or moved (flow/scripts/eco_layout.tcl and eco_repair.tcl,
each writing its own record),
and the flip-flops that it added to the clock tree. Cells that the ECO both
added and took out again are not start cells and are left out.
"""

import argparse
import re
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+\S+", re.M)


def start_cells(path):
    text = Path(path).read_text()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return {name.replace("\\", "") for name in COMPONENT.findall(section)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--changes", nargs="+", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--keep", nargs="+", required=True)
    parser.add_argument("--generator", default="make eco-frozen")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", help="the table's file name in signoff/")
    args = parser.parse_args()

    cells = start_cells(args.start)
    kinds = {}
    lines = [line for path in args.changes for line in Path(path).read_text().splitlines()]
    for line in lines:
        kind, name = line.split(None, 1)
        if name in cells:
            kinds.setdefault(name, kind)
    added = [line.split(None, 1)[1] for line in Path(args.points).read_text().splitlines()
             if line.startswith("added ")]

    # A cell resized in place is no change of placement; one that also moved is
    kinds = {name: kind for name, kind in kinds.items() if kind != "resized"}
    for line in lines:
        kind, name = line.split(None, 1)
        if kind == "moved" and name in cells:
            kinds[name] = "moved"
    counts = {kind: sum(1 for k in kinds.values() if k == kind) for kind in ("swept", "removed", "moved")}
    names = sorted(kinds) + sorted(added)
    text = [
        "# " + "-" * 76,
        f"# {args.name or Path(args.out).name} : start and exceptions of the ECO's frozen check",
        "# " + "-" * 76,
        f"# Written by scripts/eco_frozen.py ({args.generator}) from the ECO stage's",
        "# record of the cells it changed. Do not edit by hand.",
        "",
        "[frozen]",
        f'start  = "{args.start}"',
        "keep   = [" + ", ".join(f'"{k}"' for k in args.keep) + "]",
        "except = [",
    ]
    text += [f'  "{name}",' for name in names]
    text += [
        "]",
        f'reason = "{counts["swept"]} start cells of the old cones of the changed registers were swept '
        f'when the patched cones replaced them, {counts["removed"]} were taken out and '
        f'{counts["moved"]} moved by the ECO\'s repairs, and the {len(added)} new flip-flops '
        'join the clock tree"',
        "",
    ]
    Path(args.out).write_text("\n".join(text))
    print(f"eco_frozen.py: {len(names)} exceptions ({counts}, added flip-flops {len(added)})")


if __name__ == "__main__":
    main()
