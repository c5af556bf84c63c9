#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_pin_order.py : north-edge pin order of the top
# ----------------------------------------------------------------------------
"""The neighbor's order, west to east: lane 0, lane 1, frame_pulse, the
fabric bus, lane 2, lane 3. A lane is odu<n>_data bit 0 to 127, then
odu<n>_valid, odu<n>_fs, odu<n>_mfs; the fabric bus is fab_data bit 0 to 511,
then fab_valid. Every one of these pins must be on the north edge, and no
other pin may be.

    check_pin_order.py build/emux/placed.def [--list north_pins.txt]
"""

import argparse
import sys
from pathlib import Path

import lefdef


def expected_order():
    def lane(n):
        return [f"odu{n}_data[{bit}]" for bit in range(128)] + [f"odu{n}_valid", f"odu{n}_fs", f"odu{n}_mfs"]
    fabric = [f"fab_data[{bit}]" for bit in range(512)] + ["fab_valid"]
    return lane(0) + lane(1) + ["frame_pulse"] + fabric + lane(2) + lane(3)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", type=Path)
    parser.add_argument("--list", type=Path, help="write the north pins, west to east, one a line")
    args = parser.parse_args()

    design = lefdef.read_def(args.design)
    top = design.die[3]
    north = sorted((p for p in design.pins.values() if abs(p.y - top) < 0.5 and p.use == "SIGNAL"),
                   key=lambda p: p.x)
    found = [lefdef.unescape(p.name) for p in north]
    wanted = expected_order()

    if args.list:
        args.list.write_text("".join(f"{name} {pin.x:.3f}\n" for name, pin in zip(found, north)))

    problems = []
    if found != wanted:
        for index, (have, want) in enumerate(zip(found, wanted)):
            if have != want:
                problems.append(f"position {index}: {have} where {want} belongs")
                break
        if len(found) != len(wanted):
            missing = sorted(set(wanted) - set(found))[:5]
            extra = sorted(set(found) - set(wanted))[:5]
            problems.append(f"{len(found)} pins on the north edge, {len(wanted)} wanted; missing {missing}, extra {extra}")
    xs = [p.x for p in north]
    if any(b - a < 0.048 for a, b in zip(xs, xs[1:])):
        problems.append("two north pins share a track")

    verdict = "fail" if problems else "pass"
    for problem in problems:
        print(f"check_pin_order: {problem}")
    print(f"check_pin_order: {verdict}: {len(found)} north pins, west to east as the neighbor's list")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
