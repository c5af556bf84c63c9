#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_files.py : sources and constraints of one level
# ----------------------------------------------------------------------------
"""Print what the flow needs from a level's design description.

    design_files.py files emux_slice     RTL files for synthesis
    design_files.py sdc emux_slice       the first (functional) SDC
"""

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def description(level):
    path = ROOT / ("design.json" if level == "emux" else f"designs/{level}.json")
    with open(path) as handle:
        return json.load(handle)


def main():
    what, level = sys.argv[1], sys.argv[2]
    design = description(level)
    if what == "files":
        # Behavioural models of the macros stay out of synthesis.
        files = [f for f in design["files"] if not f.startswith("tb/")]
        print(" ".join(str(ROOT / f) for f in files))
    elif what == "sdc":
        print(ROOT / design["flow"]["sdc"][0])
    else:
        sys.exit(f"unknown request {what}")


if __name__ == "__main__":
    main()
