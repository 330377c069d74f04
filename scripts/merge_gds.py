#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the cells' own layouts put in place of their LEF views."""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    args = parser.parse_args()

    # the technology's LEF paths are relative to where it was made, so every LEF is named here in full
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"no cell {args.top} in {args.def_file}")
        return 1

    # LEF views go, vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"{cell.name}: no layout, left as a black box")
            else:
                print(f"{cell.name}: no layout")
                faults += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"{cell.name}: not placed in {args.top}")
            faults += 1
    merged.write(args.output)
    print(f"{args.output}: {sum(1 for _ in merged.each_cell())} cells, {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
