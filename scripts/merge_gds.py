#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : routed DEF and kit cell layouts into one GDS
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file names its layer map and LEF files relative to the
    # DEF's folder once loaded from a script, so each is given by its full path
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    if config.map_file and not os.path.isabs(config.map_file):
        config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell abstracts from LEF give way to the kit's layouts
    kit_cells = set()
    for path in args.gds:
        kit_cells |= cell_names(path)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in kit_cells:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Kit cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Every cell of the design that LEF describes needs a layout of the kit
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted((used & macros) - kit_cells)
    if missing:
        print(f"merge_gds: no layout for {len(missing)} cells, the first: {missing[0]}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"merge_gds: {args.out} with top cell {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
