#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_check.py : the top's LEF against its DEF and pin list
# ----------------------------------------------------------------------------
"""The north-edge pins of the top's abstract must be exactly those of the
routed DEF and of the neighbor's pin list, in the neighbor's order, each on
the same layer and at the same centre. Every other pin of the LEF, supplies
included, must be the DEF's too.

    abstract_check.py --lef build/emux/views/emux.lef --def build/emux/final.def \\
        --list doc/north_pins.txt [--self-test --work DIR]
"""

import argparse
import re
import sys
from pathlib import Path

import lefdef
from check_pin_order import expected_order

# Half a database unit of the DEF (1000 per um)
SAME = 0.0005


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_abstract(path):
    """(width, height, {pin: (use, [(layer, x0, y0, x1, y1)])}) of the one macro of a LEF."""
    text = Path(path).read_text()
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no macro")
    body = macro.group(2)
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
        rects = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                rects.append((layer,) + tuple(float(value) for value in words[1:5]))
        pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", rects)
    obstructions = re.findall(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    layers = sorted(set(re.findall(r"\bLAYER\s+(\S+)", "".join(obstructions))))
    return float(size.group(1)), float(size.group(2)), pins, layers


def read_list(path):
    """[(order, pin, layer, x, y)] of a pin list."""
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5:
            raise ValueError(f"{path}:{number}: order, pin, layer, x and y expected, found '{line.strip()}'")
        rows.append((int(words[0]), words[1], words[2], float(words[3]), float(words[4])))
    return rows


def centre(rect):
    _, x0, y0, x1, y1 = rect
    return (x0 + x1) / 2, (y0 + y1) / 2


def shapes(rects):
    return sorted((rect[0],) + tuple(round(value, 3) for value in rect[1:]) for rect in rects)


def moved(a, b):
    return abs(a[0] - b[0]) > SAME or abs(a[1] - b[1]) > SAME


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(lef, def_file, lists):
    """Problems found, each a line."""
    problems = []
    width, height, pins, obstructed = read_abstract(lef)
    design = lefdef.read_def(def_file)
    x0, y0, x1, y1 = design.die
    if (x0, y0) != (0, 0) or abs(x1 - width) > SAME or abs(y1 - height) > SAME:
        problems.append(f"outline: LEF {width} x {height} um, DEF die {design.die}")

    # every pin, supplies included
    placed = {lefdef.unescape(name): pin for name, pin in design.pins.items()}
    for name in sorted(set(placed) - set(pins)):
        problems.append(f"pin {name}: in the DEF, not in the LEF")
    for name in sorted(set(pins) - set(placed)):
        problems.append(f"pin {name}: in the LEF, not in the DEF")
    for name in sorted(set(pins) & set(placed)):
        use, rects = pins[name]
        pin = placed[name]
        if use != pin.use:
            problems.append(f"pin {name}: USE {use} in the LEF, {pin.use} in the DEF")
        if shapes(rects) != shapes(pin.rects):
            have = ", ".join(sorted({rect[0] for rect in rects})) or "none"
            want = ", ".join(sorted({rect[0] for rect in pin.rects})) or "none"
            problems.append(f"pin {name}: {len(rects)} shapes on {have} in the LEF differ from "
                            f"{len(pin.rects)} on {want} in the DEF")
    supplies = [name for name, (use, _) in pins.items() if use in ("POWER", "GROUND")]
    if not supplies:
        problems.append("no supply pin in the LEF")
    if not obstructed:
        problems.append("no obstruction in the LEF")

    # north edge, west to east
    north = sorted(((centre(rects[0]), name, rects[0][0]) for name, (use, rects) in pins.items()
                    if use == "SIGNAL" and rects and any(abs(rect[4] - height) < SAME for rect in rects)),
                   key=lambda item: item[0][0])
    names = [name for _, name, _ in north]
    wanted = expected_order()
    if names != wanted:
        at = next((index for index, (have, want) in enumerate(zip(names, wanted)) if have != want),
                  min(len(names), len(wanted)))
        have = names[at] if at < len(names) else "nothing"
        want = wanted[at] if at < len(wanted) else "nothing"
        problems.append(f"north edge: {len(names)} pins in the LEF, {len(wanted)} in the neighbor's order; "
                        f"order {at + 1} is {have} where {want} belongs")
    xs = [point[0] for point, _, _ in north]
    if any(b - a < SAME for a, b in zip(xs, xs[1:])):
        problems.append("north edge: two LEF pins share an x")
    for point, name, layer in north:
        pin = placed.get(name)
        if pin and pin.rects and (pin.layer != layer or moved(point, pin.centre)):
            problems.append(f"north edge: {name} on {layer} at {point[0]:.3f} {point[1]:.3f} in the LEF, "
                            f"on {pin.layer} at {pin.centre[0]:.3f} {pin.centre[1]:.3f} in the DEF")

    # the neighbor's list
    for path in lists:
        try:
            rows = read_list(path)
        except (OSError, ValueError) as error:
            problems.append(f"pin list: {error}")
            continue
        if len(rows) != len(north):
            problems.append(f"pin list {path}: {len(rows)} pins, {len(north)} on the LEF's north edge")
        for index, ((order, name, layer, x, y), (point, lef_name, lef_layer)) in enumerate(zip(rows, north), 1):
            if order != index or name != lef_name or layer != lef_layer or moved((x, y), point):
                problems.append(f"pin list {path}: line of order {order} gives {name} {layer} {x:.3f} {y:.3f}, "
                                f"the LEF's pin {index} is {lef_name} {lef_layer} {point[0]:.3f} {point[1]:.3f}")
                break
    return problems, len(north), len(pins)


def report(lef, def_file, lists):
    problems, north, count = check(lef, def_file, lists)
    for problem in problems:
        print(f"abstract_check: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"abstract_check: {count} pins, {north} on the north edge, against {Path(def_file).name} "
          f"and {len(lists)} pin list(s)")
    print(f"ABSTRACT CHECK {verdict}")
    return problems


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def swap_rects(text, first, second):
    """The LEF with the shapes of two pins exchanged."""
    def shapes(name):
        match = re.search(rf"^\s*PIN\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, re.M | re.S)
        return match.group(1)
    a, b = shapes(first), shapes(second)
    marker = "\0"
    return text.replace(a, marker).replace(b, a).replace(marker, b)


def exchange_words(text, first, second):
    marker = "\0"
    text = re.sub(rf"(?<=\s){re.escape(first)}(?=\s)", marker, text)
    text = re.sub(rf"(?<=\s){re.escape(second)}(?=\s)", first, text)
    return text.replace(marker, second)


def relayer(text, name, layer):
    """The LEF with one pin's shapes moved to another layer."""
    match = re.search(rf"(^\s*PIN\s+{re.escape(name)}\s*$)(.*?)(^\s*END\s+{re.escape(name)}\s*$)", text, re.M | re.S)
    body = re.sub(r"LAYER\s+\S+\s*;", f"LAYER {layer} ;", match.group(2))
    return text[:match.start(2)] + body + text[match.end(2):]


def self_test(args):
    folder = args.work / "selftest"
    folder.mkdir(parents=True, exist_ok=True)
    lef_text = args.lef.read_text()
    list_text = args.list[0].read_text()
    cases = [
        ("odu0_data[0] and odu0_data[1] exchanged in the LEF", "emux.lef",
         swap_rects(lef_text, "odu0_data[0]", "odu0_data[1]"), None),
        ("fab_data[7] on M4 in the LEF", "emux.lef", relayer(lef_text, "fab_data[7]", "M4"), None),
        ("odu1_mfs and frame_pulse exchanged in the pin list", "north_pins.txt", None,
         exchange_words(list_text, "odu1_mfs", "frame_pulse")),
    ]
    print("Self-test: the unchanged inputs")
    clean = set(report(args.lef, args.def_file, args.list))
    seen = 0
    for words, name, lef, pins in cases:
        path = folder / name
        path.write_text(lef if lef is not None else pins)
        print(f"\nSelf-test: {words}")
        found = report(path if lef is not None else args.lef, args.def_file,
                       args.list if pins is None else [path])
        new = set(found) - clean
        seen += bool(new)
        print(f"self-test: {words}: {'failed' if new else 'NOT seen to fail'}")
        path.unlink()
    verdict = "every fault seen to fail" if seen == len(cases) else "a fault NOT seen to fail"
    print(f"\nself-test: {verdict}")
    return 0 if seen == len(cases) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--list", type=Path, action="append", required=True, help="a pin list, west to east")
    parser.add_argument("--work", type=Path, default=Path("build/abstract-check"))
    parser.add_argument("--self-test", action="store_true", help="run on planted faults, which must fail")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args)
    return 1 if report(args.lef, args.def_file, args.list) else 0


if __name__ == "__main__":
    sys.exit(main())
