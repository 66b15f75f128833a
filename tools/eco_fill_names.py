#!/usr/bin/env python3
"""Print the fill cells that the ECO stage left out under its new cells, as a TOML array for [frozen] except.

The stage logs them in one line ("eco1: N fill cells put back, M under new cells left out: NAME ...").
The script stops with an error if the line is missing, appears more than once, or its count differs
from the names that follow it.
"""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_fill_names.py build/eco1/logs/6_eco.log")
    pattern = re.compile(r"^eco1: \d+ fill cells put back, (\d+) under new cells left out:(.*)$")
    found = []
    with open(sys.argv[1]) as log:
        for line in log:
            match = pattern.match(line.rstrip("\n"))
            if match:
                found.append(match)
    if len(found) != 1:
        sys.exit(f"eco_fill_names: {len(found)} lines of left-out fill cells in {sys.argv[1]}, expected 1")
    count = int(found[0].group(1))
    names = found[0].group(2).split()
    if len(names) != count or any(not re.fullmatch(r"FILLER_\d+_\d+", name) for name in names):
        sys.exit(f"eco_fill_names: the line counts {count} cells and lists {len(names)} names")
    names.sort(key=lambda name: tuple(int(part) for part in name.split("_")[1:]))
    print(f"# {count} fill cells left out under new cells")
    print("[")
    for start in range(0, len(names), 6):
        print("  " + ", ".join(f'"{name}"' for name in names[start:start + 6]) + ",")
    print("]")


if __name__ == "__main__":
    main()
