#!/usr/bin/env python3

import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_design.py SOURCE_FOLDER")
    folder = sys.argv[1].rstrip("/")
    path = os.path.join(folder, "design.json")
    with open(path) as file:
        design = json.load(file)

    def moved(name):
        target = os.path.join(folder, name)
        if not os.path.exists(target):
            sys.exit(f"{target} is missing from the patched copy")
        return target

    design["files"] = [moved(name) for name in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["data"] = [moved(name) for name in bench["data"]]

    # The testbench reads its cases below this folder.
    cases = os.path.join(folder, "tests", "cases") + "/"
    if not all("+case=" in run for run in bench["plusargs"]):
        sys.exit("a bench run names no case")
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]

    with open(path, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"{path}: {len(design['files'])} RTL files, {len(bench['plusargs'])} bench runs, cases in {cases}")


if __name__ == "__main__":
    main()
