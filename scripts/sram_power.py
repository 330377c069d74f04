#!/usr/bin/env python3
"""Writes the SRAM power estimates of the IR analysis as CSV, with each macro counted in a routed DEF."""
import argparse
import collections
import decimal
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("limits", help="the sign-off limits, whose [power] macro_mw table gives each macro's power")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.limits, "rb") as limits:
        power = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    if not power:
        print(f"{args.limits}: no [power] macro_mw table")
        return 1

    # standard cells end in the kit's suffix, so any other master is a macro
    counts = collections.Counter()
    in_components = False
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    for line in open(args.def_file):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.match(line)
            if match and not re.search(r"_ASAP7_75t_(L|SL|R)$", match.group(1)):
                counts[match.group(1)] += 1

    faults = 0
    for macro in sorted(set(counts) - set(power)):
        print(f"{macro}: {counts[macro]} placed, no power figure")
        faults += 1
    for macro in sorted(set(power) - set(counts)):
        print(f"{macro}: has a power figure, none placed")
        faults += 1

    # figures keep the places that the limits give them, one at least, and the sums are exact
    each = {macro: decimal.Decimal(repr(value)) for macro, value in power.items()}
    places = max(1, *(-figure.as_tuple().exponent for figure in each.values()))

    def mw(value):
        return f"{value:.{places}f}"

    total = sum(counts[macro] * each[macro] for macro in each)
    with open(args.output, "w") as out:
        out.write("macro,count,each_mw,total_mw\n")
        for macro in sorted(each):
            out.write(f"{macro},{counts[macro]},{mw(each[macro])},{mw(counts[macro] * each[macro])}\n")
        out.write(f"total,{sum(counts[macro] for macro in each)},,{mw(total)}\n")
    print(f"{args.output}: {sum(counts.values())} macros, {mw(total)} mW; {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
