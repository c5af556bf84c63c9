#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_vt.py : SLVT share of a level's cells
# ----------------------------------------------------------------------------
"""Count standard cells by threshold flavour in a placed DEF or a gate
netlist and fail when SLVT cells exceed 28% of them. Tap, filler and decap
cells are not counted, macros and partitions neither.

    check_vt.py build/emux_slice/placed.def [--limit 28]
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import lefdef

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def flavours(path):
    if path.suffix == ".def":
        masters = [c.master for c in lefdef.read_def(path).components.values()]
    else:
        masters = list(lefdef.netlist_cells(path).values())
    counts = Counter()
    for master in masters:
        match = FLAVOUR.search(master)
        if match and not master.startswith(PHYSICAL):
            counts[NAMES[match.group(1)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", type=Path)
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = flavours(args.design)
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"check_vt.py: no standard cells in {args.design}")
    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for name in ("LVT", "RVT", "SLVT"):
        print(f"{name:<8} {counts[name]:>8} {100.0 * counts[name] / total:>6.1f}%")
    share = 100.0 * counts["SLVT"] / total
    verdict = "pass" if share <= args.limit else "fail"
    print(f"check_vt: {verdict}: SLVT {share:.1f}% of {total} cells, limit {args.limit:.0f}%")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
