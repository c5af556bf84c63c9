#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_figures.py : figure table of whole sign-off runs
# ----------------------------------------------------------------------------
"""Print the main figures of one whole sign-off run per level as an RST
table, from each run's report.json, with the SLVT share of the routed DEF and
the overflow of the first global-route pass from the flow's log where given.
A figure that a run lacks prints as 'not run'.

    run_figures.py build/signoff/emux_slice build/signoff/emux_ingest build/signoff/emux \
        [--def build/emux_slice/final.def ...] [--grt-log LOG ...]
"""

import argparse
import json
import re
import sys
from pathlib import Path

import check_vt

ROWS = [
    ("Verdict", "verdict", None),
    ("Setup WNS, func SS (ps)", "setup_slack_func_SS_ns", 1000),
    ("Setup WNS, func FF (ps)", "setup_slack_func_FF_ns", 1000),
    ("Setup WNS, shift SS (ps)", "setup_slack_shift_SS_ns", 1000),
    ("Setup WNS, shift FF (ps)", "setup_slack_shift_FF_ns", 1000),
    ("Hold WNS, func SS (ps)", "hold_slack_func_SS_ns", 1000),
    ("Hold WNS, func FF (ps)", "hold_slack_func_FF_ns", 1000),
    ("Hold WNS, shift SS (ps)", "hold_slack_shift_SS_ns", 1000),
    ("Hold WNS, shift FF (ps)", "hold_slack_shift_FF_ns", 1000),
    ("Timed endpoints", "timed_endpoints", None),
    ("Clock latency, skew (ps)", ("clock_latency_ns", "clock_skew_ns"), 1000),
    ("Router markers", "router_violations", None),
    ("DRC violations", "drc_violations", None),
    ("Static drop (%)", "ir_drop_pct", None),
    ("Power, workload (mW)", "power_mw", None),
    ("Cells, synthesis", "synth_cells", None),
    ("Cells, placed", "placed_cells", None),
    ("Utilization (%)", "utilisation_pct", None),
    ("Lines, branches (%)", ("lines_percent", "branches_percent"), None),
    ("Mutants, all and control (%)", ("mutants_percent", "control_mutants_percent"), None),
]


def number(value, scale, signed):
    if scale:
        value *= scale
    if isinstance(value, float):
        if scale:
            return f"{value:+.1f}" if signed else f"{value:.1f}"
        return f"{value:.2f}" if value < 100 else f"{value:,.0f}"
    return f"{value:,}" if isinstance(value, int) else str(value)


def cell(report, key, scale):
    figures = report.get("figures", {})
    if key == "verdict":
        return report.get("verdict", "not run")
    keys = key if isinstance(key, tuple) else (key,)
    values = [figures.get(name) for name in keys]
    if any(value is None for value in values):
        return "not run"
    signed = any("slack" in name for name in keys)
    return ", ".join(number(value, scale, signed) for value in values)


def overflow(log):
    text = Path(log).read_text(errors="replace")
    totals = re.findall(r"^\s*Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", text, re.MULTILINE)
    return totals[0] if totals else "not found"


def table(headers, rows):
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off output folders, one per level")
    parser.add_argument("--def", dest="defs", nargs="*", type=Path, default=[], help="routed DEF per level")
    parser.add_argument("--grt-log", nargs="*", default=[], help="global-route log per level")
    args = parser.parse_args()

    reports = []
    for run in args.runs:
        path = run / "report.json"
        if not path.exists():
            print(f"run_figures.py: {path} not found", file=sys.stderr)
            return 1
        reports.append(json.loads(path.read_text()))

    rows = [[label] + [cell(report, key, scale) for report in reports] for label, key, scale in ROWS]
    if args.defs:
        shares = []
        for path in args.defs:
            counts = check_vt.flavours(path)
            total = sum(counts.values())
            shares.append(f"{100 * counts.get('SLVT', 0) / total:.1f}" if total else "not run")
        rows.append(["SLVT share (%)"] + shares)
    if args.grt_log:
        rows.append(["Global-route overflow, first pass"] + [overflow(log) for log in args.grt_log])
    print(table(["Figure"] + [report.get("name", "?") for report in reports], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
