#!/usr/bin/env python3
# ==========================================================================
# merge_gds.py : final DEF and cell layouts merged into one GDS
# ==========================================================================

import argparse
import re
import sys

import klayout.db as kdb


def parse_args():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the kit's cell layouts into GDS.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the kit")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay empty")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def main():
    args = parse_args()

    # Layer map and reader options from the kit, with the LEFs named here.
    # The technology file's own LEF paths count from the DEF's folder, and a
    # LEF that is not found only costs the vias, with a warning.
    tech = kdb.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    # Cells stay empty until their layouts are read
    lefdef.macro_resolution_mode = 2

    layout = kdb.Layout()
    layout.dbu = tech.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {args.top}")

    used = set()
    for index in top.called_cells():
        used.add(layout.cell(index).name)

    # Cell layouts join the empty cells of the same name
    for path in args.gds:
        layout.read(path)

    # Cells of the libraries that the design does not use are dropped
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.prune_cell(index, -1)

    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell is None or cell.is_empty():
            if allow_empty is None or not allow_empty.fullmatch(name):
                empty.append(name)
            else:
                print(f"merge_gds: {name} has no layout and stays empty")
    if empty:
        sys.exit("merge_gds: no layout for cells " + " ".join(empty))

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out} with {len(used)} cells under {args.top}")


if __name__ == "__main__":
    main()
