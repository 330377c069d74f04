#!/usr/bin/env python3
"""Counts the cells of a flat netlist by the first level of their instance path."""
import collections
import re
import sys

from check_floorplan import read_sizes


def main(netlist):
    areas = {master: width * height for master, (width, height) in read_sizes().items()}
    count = collections.Counter()
    area = collections.Counter()
    flops = collections.Counter()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    for line in open(netlist):
        match = instance.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master not in areas:
            continue
        unit = name.split(".")[0] if "." in name else "(top)"
        if master.startswith(("fakeram", "fakeregfile")):
            unit += " (macro)"
        count[unit] += 1
        area[unit] += areas[master]
        if master.startswith(("DFF", "SDF", "ASYNC")):
            flops[unit] += 1
    print(f"{'unit':<28}{'cells':>8}{'flops':>8}{'area um2':>12}")
    for unit in sorted(count):
        print(f"{unit:<28}{count[unit]:>8}{flops[unit]:>8}{area[unit]:>12.1f}")
    logic = [unit for unit in count if not unit.endswith("(macro)")]
    print(f"{'standard cells':<28}{sum(count[u] for u in logic):>8}{sum(flops[u] for u in logic):>8}"
          f"{sum(area[u] for u in logic):>12.1f}")


if __name__ == "__main__":
    main(sys.argv[1])
