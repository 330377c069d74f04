#!/usr/bin/env python3
"""Fails when the spare cells of a DEF take less than their share of the standard-cell area."""
import collections
import sys

from check_floorplan import PHYSICAL, read_def, read_sizes

LEAST_SHARE = 0.02


def main(def_path):
    sizes = read_sizes()
    design = read_def(def_path)
    cell_area = 0.0
    spare_area = 0.0
    clusters = set()
    kinds = collections.Counter()
    for name, (master, _, _, _) in design["components"].items():
        if master.startswith(("fakeram", "fakeregfile")) or master.startswith(PHYSICAL):
            continue
        width, height = sizes[master]
        cell_area += width * height
        if name.startswith("spare_"):
            spare_area += width * height
            clusters.add(name.split("_")[1])
            kinds[master.split("_ASAP7")[0]] += 1
    share = spare_area / cell_area
    print(f"spares: {len(clusters)} clusters, {spare_area:.1f} um2 of {cell_area:.1f} um2 of standard cells, "
          f"{100 * share:.2f}% (least {100 * LEAST_SHARE:.0f}%)")
    print("cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    return 0 if share >= LEAST_SHARE else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
