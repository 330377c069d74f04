#!/usr/bin/env python3
"""Print the frozen check's except list of a Rev B from its ECO report.

The list is the ECO's new nets (by their revb_ prefix), every other net that it rerouted, and the nets whose wires
the router moved to make way, as far as their length or segment count changed. The frozen check then names the rest:
nets whose landing on M1 moved with wires of the same length (its layer/M1 item), given with --changed and added,
and listed nets whose wires moved above M1 only (its 'listed' item), given with --unchanged and left out.
"""
import argparse
import re
import sys


def report_nets(path):
    rerouted = None
    moved = None
    with open(path) as report:
        for line in report:
            if line.startswith("nets rerouted: "):
                rerouted = line.split(":", 1)[1].split()
            match = re.match(r"other nets whose wires the router moved: (\d+)(.*)", line)
            if match:
                moved = match.group(2).split()
                if len(moved) != int(match.group(1)):
                    sys.exit(f"frozen except: {path} counts {match.group(1)} moved nets and names {len(moved)}")
    if rerouted is None or moved is None:
        sys.exit(f"frozen except: {path} has no list of rerouted or moved nets")
    return [name.replace("\\", "") for name in rerouted], [name.replace("\\", "") for name in moved]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--changed", nargs="*", default=[], help="names that the check's layer/M1 item finds changed")
    parser.add_argument("--unchanged", nargs="*", default=[], help="names that the check's 'listed' item finds unused")
    args = parser.parse_args()

    rerouted, moved = report_nets(args.report)
    names = sorted({name for name in rerouted + moved if not name.startswith("revb_")})
    unknown = sorted(set(args.unchanged) - set(names))
    if unknown:
        sys.exit(f"frozen except: --unchanged names nets that the report does not: {', '.join(unknown)}")
    names = sorted(set(name for name in names if name not in args.unchanged) | set(args.changed))

    print("except = [")
    print('  "revb_*",')
    line = " "
    for name in names:
        item = f' "{name}",'
        if len(line) + len(item) > 118:
            print(line)
            line = " "
        line += item
    if line.strip():
        print(line)
    print("]")
    print(f"frozen except: {len(names)} names and revb_* from {len(rerouted)} rerouted and {len(moved)} moved nets, "
          f"{len(args.changed)} added as changed, {len(args.unchanged)} left out as unchanged", file=sys.stderr)


if __name__ == "__main__":
    main()
