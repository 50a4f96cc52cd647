#!/usr/bin/env python3
"""Before-and-after table of two builds of a block, as reStructuredText.

Each build is given as LABEL=ROOT, where ROOT is a build folder (the project's build/ or a clean
clone's) holding the sign-off run's report.json and the layout's own check logs. The sign-off run
folder and the block's folders under ROOT are named by --signoff, --flow and --checks; without
--flow and --checks only the sign-off figures are shown. A figure that a run lacks, or a log line
that can't be read, stops the script.

    scripts/compare_runs.py --signoff signoff/full8 --flow flow8 --checks checks8 \
        before=/path/to/old/build after=build
"""

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"compare_runs: {message}")


def read_report(root, run):
    path = Path(root) / run / "report.json"
    if not path.is_file():
        fail(f"no sign-off report {path}")
    return json.loads(path.read_text())["figures"]


def grep(path, pattern, what):
    if not Path(path).is_file():
        fail(f"no {what} log {path}")
    for line in Path(path).read_text().splitlines():
        match = re.search(pattern, line)
        if match:
            return match
    fail(f"{path}: no line for {what}")


def own_figures(root, flow, checks):
    figures = {}
    for corner in ("SS", "TT", "FF"):
        match = grep(Path(root) / flow / "reports" / f"clock_skew_{corner}.log",
                     r"^clock_skew: %s, .* skew ([0-9.]+) ps" % corner, f"skew at {corner}")
        figures[f"skew_{corner}"] = float(match.group(1))
    match = grep(Path(root) / flow / "reports" / "slvt_share.log", r"SLVT share ([0-9.]+)%", "SLVT share")
    figures["slvt_pct"] = float(match.group(1))
    match = grep(Path(root) / checks / "idle_power" / "power.log", r"^idle_power_pct ([0-9.]+)", "idle power")
    figures["idle_pct"] = float(match.group(1))
    return figures


ROWS = [
    ("Placed cells", "placed_cells", "{:,.0f}", 1),
    ("Cell area (um2)", "cell_area_um2", "{:,.1f}", 1),
    ("Routed wire length (um)", "wire_length_um", "{:,.0f}", 1),
    ("Router violations", "router_violations", "{:.0f}", 1),
]
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        ROWS.append((f"Setup, {mode}, {corner} (ps)", f"setup_slack_{mode}_{corner}_ns", "{:+,.1f}", 1000))
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        ROWS.append((f"Hold, {mode}, {corner} (ps)", f"hold_slack_{mode}_{corner}_ns", "{:+.1f}", 1000))
for corner in ("SS", "TT", "FF"):
    ROWS.append((f"Insertion delay clk_core, {corner} (ps)", f"clock_arrival_clk_core_func_{corner}_ns", "{:.1f}", 1000))
ROWS += [
    ("Workload power at TT (mW)", "power_mw", "{:.2f}", 1),
    ("Leakage at TT (mW)", "leakage_power_mw", "{:.3f}", 1),
    ("Static IR drop (%)", "ir_drop_pct", "{:.3f}", 1),
]
OWN_ROWS = [
    ("Core skew, SS (ps)", "skew_SS", "{:.1f}"),
    ("Core skew, TT (ps)", "skew_TT", "{:.1f}"),
    ("Core skew, FF (ps)", "skew_FF", "{:.1f}"),
    ("SLVT share (%)", "slvt_pct", "{:.1f}"),
    ("Idle power share (%)", "idle_pct", "{:.2f}"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off run folder under each build root")
    parser.add_argument("--flow", help="the block's layout folder under each build root")
    parser.add_argument("--checks", help="the block's check folder under each build root; without it and --flow, "
                        "only the sign-off figures are shown")
    parser.add_argument("builds", nargs="+", help="LABEL=ROOT")
    args = parser.parse_args()
    if bool(args.flow) != bool(args.checks):
        fail("--flow and --checks go together")

    columns = []
    for build in args.builds:
        if "=" not in build:
            fail(f"'{build}' is not LABEL=ROOT")
        label, root = build.split("=", 1)
        figures = dict(read_report(root, args.signoff))
        if args.flow:
            figures.update(own_figures(root, args.flow, args.checks))
        columns.append((label, figures))

    table = [["Figure"] + [label for label, _ in columns]]
    for name, key, form, scale in ROWS:
        row = [name]
        for label, figures in columns:
            if key not in figures:
                fail(f"{label}: the sign-off report has no {key}")
            row.append(form.format(figures[key] * scale))
        table.append(row)
    if args.flow:
        for name, key, form in OWN_ROWS:
            table.append([name] + [form.format(figures[key]) for _, figures in columns])

    widths = [max(len(row[index]) for row in table) for index in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    for row in table[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
