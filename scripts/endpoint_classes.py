#!/usr/bin/env python3
"""Class the setup endpoints that flow/endpoint_classes.tcl wrote, by unit and register, with their logic levels,
SLVT share, wire share and most used cells."""
import argparse
import collections
import csv
import re
import sys


def endpoint_class(end):
    # the unit is the first level of the path, the register its name without bit and pin
    unit = end.split(".")[0] if "." in end else "ports"
    register = re.sub(r"\$.*", "", end.split("/")[0])
    register = re.sub(r"\[\d+\]", "[*]", register)
    return unit, register


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--fail", type=float, default=0.0, help="slack under which an endpoint fails (ps)")
    args = parser.parse_args()

    with open(args.table) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows and open(args.table).readline().split("\t")[0] != "end":
        sys.exit(f"endpoint classes: {args.table} has no header")

    classes = collections.OrderedDict()
    for row in rows:
        key = endpoint_class(row["end"])
        classes.setdefault(key, []).append(row)

    failing = sum(float(row["slack"]) < args.fail for row in rows)
    print(f"{len(rows)} endpoints in {args.table}, {failing} under {args.fail:.1f} ps, {len(classes)} classes")
    print(f"{'unit':16} {'register':44} {'ends':>4} {'worst':>7} {'levels':>6} {'slvt':>5} {'wire':>5}  cells")
    for (unit, register), members in sorted(classes.items(), key=lambda item: min(float(r["slack"]) for r in item[1])):
        worst = min(members, key=lambda r: float(r["slack"]))
        cells = collections.Counter(cell for r in members for cell in r["types"].split(",") if cell)
        slvt = sum(int(r["slvt"]) for r in members) / max(1, sum(int(r["cells"]) for r in members))
        wire = float(worst["wire_ps"]) / max(1.0, float(worst["cell_ps"]) + float(worst["wire_ps"]))
        common = ", ".join(f"{name} {count}" for name, count in cells.most_common(3))
        print(f"{unit:16} {register[:44]:44} {len(members):4d} {float(worst['slack']):7.1f} {worst['levels']:>6} "
              f"{100 * slvt:4.0f}% {100 * wire:4.0f}%  {common}")


if __name__ == "__main__":
    main()
