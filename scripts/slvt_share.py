#!/usr/bin/env python3
"""Fails when SLVT cells exceed their share of the logic cells of a DEF (taps and fillers aside)."""
import re
import sys

LIMIT = 0.28


def main(def_path):
    counts = {"L": 0, "SL": 0, "R": 0}
    in_components = False
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.match(line)
            if match and not match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
                flavor = re.search(r"_ASAP7_75t_(L|SL|R)$", match.group(1))
                if flavor:
                    counts[flavor.group(1)] += 1
    total = sum(counts.values())
    share = counts["SL"] / total if total else 0.0
    print(f"standard cells {total}: LVT {counts['L']}, SLVT {counts['SL']}, RVT {counts['R']}; "
          f"SLVT share {100 * share:.1f}% (limit {100 * LIMIT:.0f}%)")
    return 0 if share <= LIMIT else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
