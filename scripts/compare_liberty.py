#!/usr/bin/env python3
"""Compares two timing models of the same block line by line and prints the largest change of a timing value."""

import re
import sys

NUMBER = re.compile(r"-?\d+\.\d+(?:[eE][-+]?\d+)?")


def tables(path):
    with open(path) as file:
        return [line.rstrip("\n") for line in file]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_liberty.py BEFORE.lib AFTER.lib")
    before, after = tables(sys.argv[1]), tables(sys.argv[2])
    if len(before) != len(after):
        sys.exit(f"the models differ in structure: {len(before)} and {len(after)} lines")
    largest = (0.0, "")
    changed = 0
    pin = ""
    for old, new in zip(before, after):
        found = re.match(r"^\s*pin\s*\(\s*\"?([^\")]+)", new)
        if found:
            pin = found.group(1)
        if old == new:
            continue
        if NUMBER.sub("#", old) != NUMBER.sub("#", new):
            sys.exit(f"the models differ in structure at '{new.strip()}'")
        if "values" not in new:
            continue
        for a, b in zip(NUMBER.findall(old), NUMBER.findall(new)):
            difference = abs(float(b) - float(a))
            if difference > 0:
                changed += 1
            if difference > largest[0]:
                largest = (difference, pin)
    print(f"{changed} timing values changed, largest change {largest[0] * 1000:.3f} ps at pin {largest[1] or '-'}")


if __name__ == "__main__":
    main()
