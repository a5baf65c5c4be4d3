#!/usr/bin/env python3
"""Judges flat timing of the assembled hierarchy from the sessions' reports."""

import argparse
import re
import sys

from timing_reports import ReportError, figure, number, read_report

GROUPS = ("all", "internal", "top_to_partition", "partition_to_top", "from_ports", "to_ports")
CROSSING = ("top_to_partition", "partition_to_top", "from_ports", "to_ports")
CHECKS = {"SS": ("setup", "hold"), "FF": ("hold",)}
CLOCKS = ("clk", "reg_clk")
COPY = re.compile(r"^u_part\d+/")


def judge(path, corner, min_slack, unannotated_max):
    _, lines = read_report(path, corner)
    misses = []
    unannotated = figure(lines, "unannotated_drivers", path) + figure(lines, "partially_annotated_drivers", path)
    if unannotated > unannotated_max:
        misses.append(f"{corner}: {unannotated:.0f} loaded nets without full parasitics (at most {unannotated_max})")
    if figure(lines, "reference_register_queries", path) < 1:
        misses.append(f"{corner}: the port budgets' reference was not counted over the top's own registers")
    worst = {}
    paths = []
    references = {}
    for tokens in lines:
        if tokens[0] == "reference" and len(tokens) in (3, 4):
            references[tokens[1]] = tokens[2:]
        elif tokens[0] == "worst" and len(tokens) == 4:
            worst[(tokens[1], tokens[2])] = tokens[3]
        elif tokens[0] == "path" and len(tokens) == 6:
            paths.append((tokens[1], tokens[2], number(tokens[3], path), tokens[4], tokens[5]))
    for clock in CLOCKS:
        reference = references.get(clock)
        if reference is None:
            raise ReportError(f"{path}: no reference line for {clock}")
        if reference == ["none"]:
            misses.append(f"{corner}: the port budgets of {clock} have no reference register")
        elif len(reference) != 2:
            raise ReportError(f"{path}: unreadable reference of {clock}")
        elif COPY.match(reference[0]):
            misses.append(f"{corner}: the port budgets of {clock} count from {reference[0]}, inside a partition")
        else:
            number(reference[1], path)
    rows = []
    for check in CHECKS[corner]:
        for group in GROUPS:
            if (check, group) not in worst:
                raise ReportError(f"{path}: no worst {check} slack for {group}")
            text = worst[(check, group)]
            if text == "none":
                misses.append(f"{corner} {check} {group}: no path found")
                rows.append((corner, check, group, None))
                continue
            slack = number(text, path)
            rows.append((corner, check, group, slack))
            if slack < min_slack:
                misses.append(f"{corner} {check} {group}: slack {slack:.1f} ps under {min_slack:.1f}")
    return rows, paths, misses, references


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="report of the slow corner (setup and hold)")
    parser.add_argument("--fast", required=True, help="report of the fast corner (hold)")
    parser.add_argument("--min-slack", type=float, default=0.0, help="ps")
    parser.add_argument("--unannotated-max", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows, paths, misses, references = [], [], [], []
    try:
        for path, corner in ((args.slow, "SS"), (args.fast, "FF")):
            corner_rows, corner_paths, corner_misses, corner_references = \
                judge(path, corner, args.min_slack, args.unannotated_max)
            rows += corner_rows
            paths += [(corner,) + entry for entry in corner_paths]
            misses += corner_misses
            references += [(corner, clock, " ".join(words)) for clock, words in sorted(corner_references.items())]
    except ReportError as error:
        misses.append(f"unreadable: {error}")

    out = [f"{'corner':6} {'check':5} {'paths':16} {'worst slack (ps)':>16}"]
    for corner, check, group, slack in rows:
        text = "none" if slack is None else f"{slack:.1f}"
        out.append(f"{corner:6} {check:5} {group:16} {text:>16}")
    out.append("")
    out.append("reference register of the top's port budgets, with its latency (ps)")
    out += [f"{corner} {clock} {words}" for corner, clock, words in references]
    for title, groups in (("across the partition pins", CROSSING[:2]), ("at the top's ports", CROSSING[2:])):
        out.append("")
        out.append(f"worst paths {title}")
        for corner, check, group, slack, start, end in sorted(paths, key=lambda path: (path[0] == "FF", path[1], path[2], path[3])):
            if group in groups:
                out.append(f"{corner} {check} {group} {slack:.1f} {start} -> {end}")
    out.append("")
    out += [f"miss: {miss}" for miss in misses]
    out.append(f"flat timing: {'FAIL' if misses else 'PASS'}")
    text = "\n".join(out) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    sys.stdout.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
