#!/usr/bin/env python3
"""Counts the threshold flavours of the standard cells of each level's DEF and holds the SLVT share to a limit.

Counted are the logic, register, buffer and clock cells. Taps, fill and
decap cells are left out because they have no transistor that switches,
and so are the memories and the hardened partitions, which are no
standard cells (a partition is counted at its own level).
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


class DefError(Exception):
    pass


def count_cells(path):
    path = Path(path)
    if not path.is_file():
        raise DefError(f"{path}: missing")
    flavours, skipped, listed = Counter(), Counter(), None
    inside = False
    for line in path.read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            listed = int(line.split()[1])
            continue
        if line.startswith("END COMPONENTS"):
            inside = False
            break
        if not inside:
            continue
        match = COMPONENT.match(line)
        if not match:
            continue
        master = match.group(2)
        standard = STANDARD.search(master)
        if PHYSICAL.match(master):
            skipped["tap, fill and decap"] += 1
        elif standard:
            flavours[FLAVOURS[standard.group(1)]] += 1
        else:
            skipped[master] += 1
    if listed is None or inside:
        raise DefError(f"{path}: no complete COMPONENTS section")
    found = sum(flavours.values()) + sum(skipped.values())
    if found != listed:
        raise DefError(f"{path}: {found} components read, {listed} listed")
    if not flavours:
        raise DefError(f"{path}: no standard cell")
    return flavours, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share, per cent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = [f"{'level':10} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7}  left out"]
    misses = []
    for entry in args.levels:
        level, _, path = entry.partition("=")
        try:
            flavours, skipped = count_cells(path)
        except DefError as error:
            misses.append(f"unreadable: {error}")
            continue
        total = sum(flavours.values())
        share = 100.0 * flavours["SLVT"] / total
        left_out = ", ".join(f"{count} {name}" for name, count in sorted(skipped.items()))
        out.append(f"{level:10} {total:7d} {flavours['RVT']:7d} {flavours['LVT']:7d} {flavours['SLVT']:7d} "
                   f"{share:7.1f}  {left_out}")
        if share > args.limit:
            misses.append(f"{level}: SLVT {share:.1f}% of cells, over {args.limit:.0f}%")
    out.append("")
    out += [f"miss: {miss}" for miss in misses]
    out.append(f"threshold mix: {'FAIL' if misses else 'PASS'} (SLVT at most {args.limit:.0f}%)")
    text = "\n".join(out) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    sys.stdout.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
