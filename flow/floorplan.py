#!/usr/bin/env python3
"""Partition outline from the synthesized area: floorplan.py SETTINGS SUMMARY OUT MACRO.lef .."""
import math
import sys

from partition import read_macro_sizes, read_settings, read_summary

ROW = 0.27
# least common step of the placement site (0.054) and the vertical tracks
# of M3 (0.036) and M5 (0.048), so that columns line up at the top level
WIDTH_STEP = 0.432


def outline(settings, used):
    area = used / settings["target_utilization"]
    aspect = settings["die_aspect"]
    strip = settings["pin_strip"]
    # the die is aspect times as tall as wide, with the pin strip below the core
    width = (strip + math.sqrt(strip * strip + 4 * aspect * area)) / (2 * aspect)
    width = math.ceil(width / WIDTH_STEP - 1e-9) * WIDTH_STEP
    core_height = math.ceil(area / width / ROW - 1e-9) * ROW
    return width, core_height + strip, area


def main(argv):
    if len(argv) < 5:
        sys.exit(__doc__)
    settings = read_settings(argv[1])
    summary = read_summary(argv[2])
    # the memories count at their LEF size, which is a little over their Liberty area
    macro_area = sum(width * height for width, height in read_macro_sizes(argv[4:]).values())
    used = summary["cell_area_um2"] + macro_area
    width, height, area = outline(settings, used)
    strip = settings["pin_strip"]
    utilization = used / (width * (height - strip))
    with open(argv[3], "w") as handle:
        handle.write(f"set die_width {width:.3f}\n")
        handle.write(f"set die_height {height:.3f}\n")
        handle.write(f"set core_bottom {strip:.3f}\n")
        handle.write(f"# synthesized area {summary['cell_area_um2']:.1f} um2 of cells, "
                     f"{macro_area:.1f} um2 of macros, "
                     f"{100 * utilization:.1f}% of the core\n")


if __name__ == "__main__":
    main(sys.argv)
