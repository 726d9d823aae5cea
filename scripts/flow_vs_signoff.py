#!/usr/bin/env python3
"""Table of the flow's last slack against sign-off's, by mode, corner and check.

usage: flow_vs_signoff.py FLOW_BUILD SIGNOFF_REPORT.json [STAGE]

The flow's figures are the files that flow/scripts/mode_timing.tcl writes for STAGE (7_last_eco by
default), one mode and one corner each; sign-off's are the slack figures of its report. The
table is reStructuredText, for the run record. A missing file or figure stops the script.
"""
import json
import re
import sys
from pathlib import Path

from rst_table import simple_table

MODES = ["func", "shift", "capture", "bist"]
CORNERS = ["slow", "typ", "fast"]
CHECKS = ["setup", "output_setup", "hold"]


def flow_figures(build, stage, mode, corner):
    path = Path(build) / f"{stage}_timing_{mode}_{corner}.txt"
    figures = {}
    for line in path.read_text().splitlines():
        check, slack, endpoint = line.split(maxsplit=2)
        figures[check] = (None if slack == "none" else float(slack), endpoint)
    missing = [check for check in CHECKS if check not in figures]
    if missing:
        sys.exit(f"{path}: no figure for {', '.join(missing)}")
    return figures


def signoff_figures(report):
    figures = {}
    items = [item for group in report["checks"].values() for item in group.get("items", [])]
    for check in items:
        match = re.fullmatch(r"(setup|output_setup|hold)/(\w+)/(slow|typ|fast)_\w+", check.get("name", ""))
        if not match:
            continue
        slack = re.match(r"(-?[\d.]+(?:e-?\d+)?) ns", check.get("text", ""))
        figures[match.groups()] = float(slack.group(1)) if slack else None
    return figures


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    build, report_path = sys.argv[1:3]
    stage = sys.argv[3] if len(sys.argv) == 4 else "7_last_eco"
    signoff = signoff_figures(json.loads(Path(report_path).read_text()))
    rows = []
    worst_gap = 0.0
    for mode in MODES:
        for corner in CORNERS:
            flow = flow_figures(build, stage, mode, corner)
            for check in CHECKS:
                key = (check, mode, corner)
                if key not in signoff:
                    sys.exit(f"{report_path}: no {check}/{mode}/{corner} figure")
                flow_slack = flow[check][0]
                signoff_slack = signoff[key]
                if flow_slack is None or signoff_slack is None:
                    gap = "n/a"
                else:
                    difference = flow_slack - signoff_slack
                    worst_gap = max(worst_gap, abs(difference))
                    gap = f"{difference * 1000:+.1f}"
                rows.append([mode, corner, check,
                             "none" if flow_slack is None else f"{flow_slack:+.4f}",
                             "none" if signoff_slack is None else f"{signoff_slack:+.4f}", gap])
    header = ["mode", "corner", "check", "flow (ns)", "sign-off (ns)", "flow - sign-off (ps)"]
    print("\n".join(simple_table(header, rows)))
    print()
    print(f"Largest difference: {worst_gap * 1000:.1f} ps.")


if __name__ == "__main__":
    main()
