#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_prereqs.py : packages and commands that sign-off needs
# ----------------------------------------------------------------------------
"""Fail with a list of the Python packages and commands that 'make signoff'
needs and does not find."""

import argparse
import importlib
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Packages as imported and as installed
PACKAGES      = [("numpy", "numpy")]
FLOW_PACKAGES = [("yaml", "PyYAML")]

# The flow's make runs its own scripts on the system interpreter, not on the
# python3 of PATH, so its packages are checked there.
FLOW_PYTHON = os.environ.get("PYTHON_EXE", "/usr/bin/python3")

# Sign-off command, GDS merge and the sign-off command's own simulator and
# netlist reader
COMMANDS = ["signoff", "klayout", "verilator", "yosys"]
TOOL_COMMANDS = ROOT / "tools" / "commands.txt"


def tool_commands():
    lines = TOOL_COMMANDS.read_text().splitlines()
    return [line.split()[0] for line in lines if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow-home", type=Path, default=os.environ.get("FLOW_HOME"))
    args = parser.parse_args()
    missing = []

    # Python packages
    for module, package in PACKAGES:
        try:
            importlib.import_module(module)
        except ImportError:
            missing.append(f"Python package {package} for {sys.executable}")
    for module, package in FLOW_PACKAGES:
        try:
            found = subprocess.run([FLOW_PYTHON, "-c", f"import {module}"], capture_output=True).returncode == 0
        except OSError:
            found = False
        if not found:
            missing.append(f"Python package {package} for {FLOW_PYTHON}")

    # Commands
    try:
        commands = COMMANDS + tool_commands()
    except OSError:
        commands = COMMANDS
        missing.append(f"the list of tool commands {TOOL_COMMANDS.relative_to(ROOT)}")
    missing += [f"command {name} on PATH" for name in commands if not shutil.which(name)]

    # Flow and platform
    if not args.flow_home or not (args.flow_home / "platforms" / "asap7" / "config.mk").is_file():
        missing.append(f"OpenROAD-flow-scripts with the ASAP7 platform in FLOW_HOME ({args.flow_home or 'not set'})")

    if missing:
        print("check_prereqs.py: make signoff needs what is missing here:")
        for item in missing:
            print(f"  {item}")
        if any(item.endswith(f"for {sys.executable}") for item in missing):
            print(f"  ({sys.executable} should have the packages of requirements.txt;"
                  " make signoff installs them into build/python-env unless SIGNOFF_PYTHON is set)")
        return 1
    print(f"check_prereqs.py: packages and commands found ({', '.join(commands)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
