#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the layouts of its cells and blocks."""
import argparse
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--cells", action="append", default=[], help="GDS of the kit's standard cells")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=GDS of a hardened block whose cells follow the kit's")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="cell with no layout, a kit memory whose GDS is not shipped")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()

    # the kit's layer map and reader settings, with this design's LEFs
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    # The reader takes relative LEF paths from the DEF's folder.
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1:
        sys.exit(f"gds: the DEF gave {len(tops)} top cells")
    top = tops[0]

    # A block's placeholder is renamed so that its own GDS comes in whole,
    # while the standard cells inside it join the kit's copies by name.
    placeholders = {}
    counts = {}
    for entry in args.block:
        name, _ = entry.split("=", 1)
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"gds: block {name} is not placed in {args.def_file}")
        cell.name = name + "_placeholder"
        placeholders[name] = cell

    # kit cells fill the empty cells that the DEF left
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
    for gds in args.cells:
        layout.read(gds, merge)
    keep = db.LoadLayoutOptions()
    keep.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for entry in args.block:
        name, gds = entry.split("=", 1)
        layout.read(gds, keep)
        block = layout.cell(name)
        if block is None or block.is_empty():
            sys.exit(f"gds: {gds} holds no cell {name}")
        placeholder = placeholders[name]
        placed = 0
        for parent in list(placeholder.each_parent_inst()):
            parent.child_inst().cell_index = block.cell_index()
            placed += 1
        if not placed or any(True for _ in placeholder.each_parent_inst()):
            sys.exit(f"gds: the instances of {name} could not be given its layout")
        layout.delete_cell(placeholder.cell_index())
        counts[name] = placed

    # library cells that nothing places are dropped
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # every placed cell must now have a layout
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            if not any(cell.name == allowed or cell.name.startswith(allowed) for allowed in args.allow_empty):
                empty.append(cell.name)
    if empty:
        sys.exit("gds: cells without a layout: " + " ".join(sorted(empty)[:20]))

    # each block stands in the GDS as often as the DEF places it
    for name, placed in counts.items():
        index = layout.cell(name).cell_index()
        found = sum(1 for instance in top.each_inst() if instance.cell_index == index)
        if found != placed:
            sys.exit(f"gds: {found} instances of {name} in the GDS, {placed} in the DEF")

    # no write time in the header, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: {args.out} top {top.name}, {len(list(top.called_cells()))} cells")


if __name__ == "__main__":
    main()
