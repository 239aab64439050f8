#!/usr/bin/env python3
"""Writes the setup and hold table of an ECO against its start, from two sign-off output folders."""

import json
import os
import re
import sys

CORNERS = [("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C")]


def worst_path(report):
    if not os.path.exists(report):
        sys.exit(f"{report} is missing")
    worst = None
    start = end = None
    with open(report) as file:
        for line in file:
            found = re.match(r"^Startpoint: (\S+)", line)
            if found:
                start = found.group(1)
                continue
            found = re.match(r"^Endpoint: (\S+)", line)
            if found:
                end = found.group(1)
                continue
            found = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if found:
                if start is None or end is None:
                    sys.exit(f"{report}: a slack line without its start and end point")
                slack = float(found.group(1))
                if worst is None or slack < worst[0]:
                    worst = (slack, start, end)
                start = end = None
    if worst is None:
        sys.exit(f"{report} holds no path")
    return worst


def figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        sys.exit(f"{path} is missing")
    with open(path) as file:
        report = json.load(file)
    rows = {}
    for corner, name in CORNERS:
        for check in ("setup", "hold"):
            key = f"{check}_slack_func_{name}_ns"
            if key not in report["figures"]:
                sys.exit(f"{path} has no figure {key}")
            path_slack, start, end = worst_path(os.path.join(folder, "timing", "func", name, f"{check}.rpt"))
            rows[(corner, check)] = (report["figures"][key], start, end)
    return report["name"], report["verdict"], rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_timing_table.py START_SIGNOFF_FOLDER ECO_SIGNOFF_FOLDER")
    start_name, start_verdict, before = figures(sys.argv[1])
    eco_name, eco_verdict, after = figures(sys.argv[2])
    print(f"Functional mode, {start_name} ({start_verdict}) against {eco_name} ({eco_verdict}).")
    print("Written by scripts/eco_timing_table.py from the two sign-off reports.")
    print()
    print("| corner | check | 1.0 slack (ns) | 1.1 slack (ns) | 1.0 worst path | 1.1 worst path |")
    print("|---|---|---|---|---|---|")
    for corner, check in sorted(before):
        old, old_start, old_end = before[(corner, check)]
        new, new_start, new_end = after[(corner, check)]
        print(f"| {corner} | {check} | {old:+.3f} | {new:+.3f} | {old_start} to {old_end} | {new_start} to {new_end} |")


if __name__ == "__main__":
    main()
