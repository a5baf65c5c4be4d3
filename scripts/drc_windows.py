#!/usr/bin/env python3
"""Lists the 10 um windows that sign-off's DRC drew in each run folder, and
the windows of the die that no given run drew."""

import argparse
import glob
import math
import os
import sys

import klayout.db as db

DIE_LAYER = 235
WINDOW_UM = 10.0


def windows(folder):
    """Window (column, row) of each window GDS, from the centre of its
    clipped shapes; straps that run past the window are left out."""
    found = set()
    grid = None
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {folder}/drc")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = None
        box = None
        for index in layout.layer_indexes():
            extent = top.bbox_per_layer(index)
            if extent.empty():
                continue
            extent = extent.to_dtype(layout.dbu)
            if layout.get_info(index).layer == DIE_LAYER:
                die = extent
                continue
            if extent.width() > WINDOW_UM * 1.15 or extent.height() > WINDOW_UM * 1.15:
                continue
            box = extent if box is None else box + extent
        if die is None or box is None:
            sys.exit(f"drc_windows: no die outline or no clipped shape in {path}")
        columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
        rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
        grid = (columns, rows)
        centre = box.center()
        found.add((int(centre.x // (die.width() / columns)), int(centre.y // (die.height() / rows))))
    if len(found) != len(files):
        sys.exit(f"drc_windows: {len(files)} windows in {folder} fall on {len(found)} places")
    return found, grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="sign-off output folders of DRC runs")
    args = parser.parse_args()
    covered = set()
    grid = None
    for folder in args.folders:
        drawn, grid = windows(folder)
        covered |= drawn
        print(f"{folder}: {len(drawn)} windows")
    columns, rows = grid
    everything = {(x, y) for x in range(columns) for y in range(rows)}
    missing = sorted(everything - covered)
    print(f"covered together: {len(covered)} of {columns * rows} windows ({columns} columns, {rows} rows)")
    print("not drawn: " + (" ".join(f"({x},{y})" for x, y in missing) or "none"))


if __name__ == "__main__":
    main()
