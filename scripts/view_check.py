#!/usr/bin/env python3
"""Holds a level's Liberty views against its final netlist timed with its parasitics."""

import argparse
import re
import sys
from collections import defaultdict

from liberty_tables import LibertyError, read_view
from timing_reports import ReportError, figure, number, read_report

# kinds of arc: the view's timing type, early arcs carrying an sdf_cond
KINDS = {"setup": ("setup_rising", False), "hold": ("hold_rising", False),
         "late": ("rising_edge", False), "early": ("rising_edge", True)}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
TABLES = {"setup": "{edge}_constraint", "hold": "{edge}_constraint", "late": "cell_{edge}", "early": "cell_{edge}"}


def optimism(kind, view, netlist):
    """How far the view promises more than the netlist gives, in ps."""
    return view - netlist if kind == "early" else netlist - view


def worse(kind, first, second):
    return min(first, second) if kind == "early" else max(first, second)


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_netlist(path, corner):
    _, lines = read_report(path, corner)
    level = None
    ports = {}
    conditions = {}
    values = {}
    timed = set()
    for tokens in lines:
        head = tokens[0]
        if head == "level" and len(tokens) == 2:
            level = tokens[1]
        elif head == "port" and len(tokens) == 3:
            ports[tokens[1]] = tokens[2]
        elif head == "condition" and len(tokens) == 4:
            conditions[tokens[1]] = (number(tokens[2], path), number(tokens[3], path))
        elif head == "value" and len(tokens) == 7:
            condition, kind, port, edge, clock = tokens[1:6]
            values[(condition, kind, port, clock, edge)] = number(tokens[6], path)
        elif head == "timed" and len(tokens) == 4:
            timed.add((tokens[1], tokens[2], tokens[3]))
        elif head != "figure":
            raise ReportError(f"{path}: unread line: {' '.join(tokens)}")
    if not ports:
        raise ReportError(f"{path}: no ports")
    if not conditions:
        raise ReportError(f"{path}: no conditions")
    return level, ports, conditions, values, timed, lines


def view_arcs(pins, path):
    """{(kind, port, clock): arc} of the data ports, and the misses found on the way."""
    arcs = {}
    misses = []
    for port, pin in pins.items():
        for arc in pin["arcs"]:
            if arc["type"] in CLOCK_TYPES:
                continue
            kind = next((name for name, (type_, early) in KINDS.items()
                         if type_ == arc["type"] and early == arc["early"]), None)
            if kind is None:
                misses.append(f"{path}: {port} has an arc of type {arc['type']} from {arc['related']}, which the check does not read")
                continue
            key = (kind, port, arc["related"])
            if key in arcs:
                misses.append(f"{path}: {port} has two {kind} arcs from {arc['related']}")
            arcs[key] = arc
    return arcs, misses


def judge(corner, view_path, netlist_path, tolerance, unannotated_max, level):
    misses = []
    name, pins = read_view(view_path)
    found_level, ports, conditions, values, timed, lines = read_netlist(netlist_path, corner)
    if name != level or found_level != level:
        misses.append(f"{corner}: the view is of {name} and the netlist of {found_level}, not {level}")
    unannotated = figure(lines, "unannotated_drivers", netlist_path) + figure(lines, "partially_annotated_drivers", netlist_path)
    if unannotated > unannotated_max:
        misses.append(f"{corner}: {unannotated:.0f} loaded nets without full parasitics (at most {unannotated_max})")

    for port in sorted(set(pins) | set(ports)):
        if port not in pins:
            misses.append(f"{corner}: port {port} of the netlist is missing from the view")
        elif port not in ports:
            misses.append(f"{corner}: pin {port} of the view is missing from the netlist")
        elif pins[port]["direction"] != ports[port]:
            misses.append(f"{corner}: {port} is an {ports[port]} of the netlist and an {pins[port]['direction']} of the view")

    arcs, arc_misses = view_arcs(pins, view_path)
    misses += [f"{corner}: {miss}" for miss in arc_misses]
    for kind, port, clock in sorted(set(arcs) | timed):
        if (kind, port, clock) not in arcs:
            misses.append(f"{corner}: {port} is timed for {kind} against {clock} in the netlist, and the view has no such arc")
        elif (kind, port, clock) not in timed:
            misses.append(f"{corner}: the view has a {kind} arc from {clock} at {port}, and the netlist times no such path")

    # compared at every condition and edge that both sides give
    rows = defaultdict(lambda: {"ports": set(), "view": None, "netlist": None, "optimism": None, "at": ""})
    for condition, (slew, load) in sorted(conditions.items()):
        for (kind, port, clock), arc in sorted(arcs.items()):
            if (kind, port, clock) not in timed:
                continue
            # A timer counts an output's own capacitance into the load on it,
            # and the view's load axis counts it too.
            point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                     "input_net_transition": slew, "total_output_net_capacitance": load + pins[port]["capacitance"]}
            for edge in ("rise", "fall"):
                table = arc["tables"].get(TABLES[kind].format(edge=edge))
                netlist = values.get((condition, kind, port, clock, edge))
                if table is None and netlist is None:
                    continue
                if table is None:
                    misses.append(f"{corner} {condition}: {port} {kind} {edge} from {clock} is timed in the netlist, and the view has no table")
                    continue
                if netlist is None:
                    misses.append(f"{corner} {condition}: {port} {kind} {edge} from {clock} has a table in the view, and the netlist no path")
                    continue
                view = table.lookup(point)
                ahead = optimism(kind, view, netlist)
                row = rows[(condition, group_of(port), kind, clock)]
                row["ports"].add(port)
                row["view"] = view if row["view"] is None else worse(kind, row["view"], view)
                row["netlist"] = netlist if row["netlist"] is None else worse(kind, row["netlist"], netlist)
                if row["optimism"] is None or ahead > row["optimism"]:
                    row["optimism"] = ahead
                    row["at"] = f"{port} {edge}"
                if ahead > tolerance:
                    misses.append(f"{corner} {condition}: {port} {kind} {edge} from {clock}: view {view:.1f} ps, "
                                  f"netlist {netlist:.1f} ps, optimistic by {ahead:.1f} ps")
    if not rows:
        misses.append(f"{corner}: no arc compared")
    return rows, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", action="append", required=True, metavar="CORNER=VIEW,REPORT",
                        help="a corner's Liberty view and the netlist's timing report")
    parser.add_argument("--tolerance", type=float, required=True, help="ps a view may be optimistic by")
    parser.add_argument("--unannotated-max", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    table = []
    misses = []
    for entry in args.corner:
        corner, _, files = entry.partition("=")
        view_path, _, netlist_path = files.partition(",")
        try:
            rows, corner_misses = judge(corner, view_path, netlist_path, args.tolerance, args.unannotated_max, args.level)
        except (LibertyError, ReportError) as error:
            misses.append(f"unreadable: {error}")
            continue
        misses += corner_misses
        for (condition, group, kind, clock), row in sorted(rows.items()):
            table.append((corner, condition, group, kind, clock, len(row["ports"]), row["view"], row["netlist"],
                          row["optimism"], row["at"]))

    out = [f"views of {args.level} against the final netlist with its parasitics (ps); "
           f"optimism is what the view promises beyond the netlist, at most {args.tolerance:g} ps",
           f"{'corner':6} {'condition':9} {'ports':16} {'arc':5} {'clock':7} {'count':>5} {'view':>8} {'netlist':>8} "
           f"{'optimism':>8}  worst at"]
    for corner, condition, group, kind, clock, count, view, netlist, ahead, at in table:
        out.append(f"{corner:6} {condition:9} {group:16} {kind:5} {clock:7} {count:5d} {view:8.1f} {netlist:8.1f} "
                   f"{ahead:8.1f}  {at}")
    out.append("")
    out += [f"miss: {miss}" for miss in misses]
    out.append(f"view check of {args.level}: {'FAIL' if misses else 'PASS'}")
    text = "\n".join(out) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    sys.stdout.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
