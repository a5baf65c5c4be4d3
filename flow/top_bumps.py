#!/usr/bin/env python3
"""Write the top's bump feed points for sign-off's power.sources.

Usage: top_bumps.py LAYOUT.def OUT.toml

Each rail has bumps on a 50 um grid, VDD and VSS interleaved 25 um apart
along x. A bump is a 16 um pad over the M9 mesh, so it feeds every M9 strap
of its net under the pad, at three points along each.
"""
import re
import sys

PITCH = 50.0
PAD = 16.0
ALONG = (-6.0, 0.0, 6.0)
FIRST = {"VDD": (25.0, 25.0), "VSS": (50.0, 25.0)}


def read_layout(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for x0, y0, x1, y1 in re.findall(
                r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 == x1:
                straps.setdefault(net, []).append(
                    (float(x0) / dbu, min(float(y0), float(y1)) / dbu, max(float(y0), float(y1)) / dbu))
    return die, straps


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    die, straps = read_layout(argv[1])
    width, height = die[2], die[3]
    lines = ["[power]"]
    for net, (x_first, y_first) in FIRST.items():
        points = []
        y = y_first
        while y + PAD / 2 <= height:
            x = x_first
            while x + PAD / 2 <= width:
                for strap_x, low, high in sorted(straps.get(net, [])):
                    if abs(strap_x - x) <= PAD / 2:
                        points += [(strap_x, y + d) for d in ALONG if low <= y + d <= high]
                x += PITCH
            y += PITCH
        if not points:
            sys.exit(f"top_bumps.py: no M9 strap of {net} under any bump")
        body = ",\n    ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [\n    {body},\n]")
    with open(argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv)
