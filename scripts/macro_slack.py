#!/usr/bin/env python3
"""Holds every memory's worst setup path, into each input bus and out of each output bus, to a slack limit."""

import argparse
import sys

from timing_reports import ReportError, figure, number, read_report


def judge(path, limit, memories, unannotated_max):
    _, lines = read_report(path, "SS")
    rows, misses = [], []
    unannotated = figure(lines, "unannotated_drivers", path) + figure(lines, "partially_annotated_drivers", path)
    if unannotated > unannotated_max:
        misses.append(f"{unannotated:.0f} loaded nets without full parasitics (at most {unannotated_max})")
    for tokens in lines:
        if tokens[0] != "group":
            continue
        if len(tokens) == 8 and tokens[5] == "none" and tokens[6] == "tied":
            memory, bus, direction, pins, tied = tokens[1], tokens[2], tokens[3], int(tokens[4]), int(tokens[7])
            rows.append((memory, bus, direction, None, f"{tied} of {pins} pins tied"))
            if tied != pins:
                misses.append(f"{memory} {bus}: no timed path, and only {tied} of {pins} pins tied")
        elif len(tokens) == 8:
            memory, bus, direction = tokens[1], tokens[2], tokens[3]
            slack = number(tokens[5], path)
            rows.append((memory, bus, direction, slack, f"{tokens[6]} -> {tokens[7]}"))
            if slack < limit:
                misses.append(f"{memory} {bus}: setup slack {slack:.1f} ps under {limit:.0f}")
        else:
            raise ReportError(f"{path}: unreadable line {' '.join(tokens)}")
    found = sorted({row[0] for row in rows})
    if len(found) != memories:
        misses.append(f"{len(found)} memories found, {memories} expected")
    for memory in found:
        directions = {row[2] for row in rows if row[0] == memory and row[3] is not None}
        if directions != {"input", "output"}:
            misses.append(f"{memory}: no timed path {'into' if 'input' not in directions else 'out of'} it")
    return rows, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="macro path report of the slow corner")
    parser.add_argument("--limit", type=float, default=60.0, help="least setup slack, ps")
    parser.add_argument("--memories", type=int, default=3, help="memories of the level")
    parser.add_argument("--unannotated-max", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        rows, misses = judge(args.report, args.limit, args.memories, args.unannotated_max)
    except ReportError as error:
        rows, misses = [], [f"unreadable: {error}"]

    out = [f"{'memory':22} {'pins':10} {'side':6} {'slack (ps)':>10}  worst path or reason"]
    for memory, bus, direction, slack, note in sorted(rows, key=lambda row: (row[0], row[2], row[1])):
        text = "none" if slack is None else f"{slack:.1f}"
        out.append(f"{memory:22} {bus:10} {'into' if direction == 'input' else 'out':6} {text:>10}  {note}")
    out.append("")
    out += [f"miss: {miss}" for miss in misses]
    out.append(f"macro paths: {'FAIL' if misses else 'PASS'} (limit {args.limit:.0f} ps)")
    text = "\n".join(out) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    sys.stdout.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
