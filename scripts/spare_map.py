#!/usr/bin/env python3
"""Prints the spare-cell clusters of an ECO, from the cell list that flow/eco_patch.tcl writes."""

import collections
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spare_map.py eco_patch_cells.txt")
    clusters = collections.OrderedDict()
    with open(sys.argv[1]) as file:
        header = file.readline().split()
        if header != ["cell", "master", "x_um", "y_um"]:
            sys.exit(f"{sys.argv[1]}: unexpected header {header}")
        for number, line in enumerate(file, start=2):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{sys.argv[1]}:{number}: cannot read '{line.rstrip()}'")
            name, master, x, y = fields[0], fields[1], float(fields[2]), float(fields[3])
            found = re.match(r"^spare_([a-z]+)_(\d+)_", name)
            if not found:
                continue
            clusters.setdefault((found.group(1), int(found.group(2))), []).append((master, x, y))
    if not clusters:
        sys.exit(f"{sys.argv[1]} lists no spare cell")
    print("| group | cluster | cells | x (um) | y (um) | spread (um) |")
    print("|---|---|---|---|---|---|")
    for (group, index), cells in sorted(clusters.items()):
        xs = [x for _, x, _ in cells]
        ys = [y for _, _, y in cells]
        spread = max(max(xs) - min(xs), max(ys) - min(ys))
        print(f"| {group} | {index} | {len(cells)} | {sum(xs) / len(xs):.0f} | {sum(ys) / len(ys):.0f} | {spread:.0f} |")
    print(f"\n{sum(len(cells) for cells in clusters.values())} cells in {len(clusters)} clusters"
          " (tie cells included). Written by scripts/spare_map.py.")


if __name__ == "__main__":
    main()
