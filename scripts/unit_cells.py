#!/usr/bin/env python3
"""Counts the cells of a flat netlist by RTL unit, for the size table of the specification."""

import argparse
import re
import sys
from collections import Counter, deque
from pathlib import Path

from cell_growth import PHYSICAL, Graph, Library, Netlist, NetlistError


def unit_of(instance, level):
    """The unit that a register or memory belongs to, by its name; the level itself for its own registers."""
    name = re.sub(r"\$.*$", "", instance)
    if "." in name and name.startswith("u_"):
        return name.split(".", 1)[0]
    return level


def is_register(graph, instance):
    master = graph.master(instance)
    return re.match(r"^(DFF|SDF|ICG|DHL|DLL)", master) is not None or graph.library.is_block(master) and \
        not instance.startswith("u_part")


def attribute(graph, level):
    """Unit of every cell: registers and memories by name, clock gates by the registers that they clock, other
    cells by the nearest register or memory that they feed, else by the nearest that feeds them, else by their own
    name. Cells that join only ports and blocks stand apart."""
    units = {}
    for instance in graph.netlist.instances:
        if is_register(graph, instance) and not graph.master(instance).startswith("ICG"):
            units[instance] = unit_of(instance, level)
    for instance, master in graph.netlist.instances.items():
        if master.startswith("ICG"):
            clocked = Counter(units.get(end[0]) for end in graph.loads.get(graph.output.get(instance), []))
            clocked.pop(None, None)
            if clocked:
                units[instance] = clocked.most_common(1)[0][0]

    def spread(step):
        queue = deque(instance for instance in units)
        while queue:
            instance = queue.popleft()
            for other in step(instance):
                if other in units or other == "port" or graph.library.is_block(graph.master(other)):
                    continue
                units[other] = units[instance]
                queue.append(other)

    def drivers(instance):
        for net in graph.inputs.get(instance, []):
            driver = graph.driver.get(net)
            if driver:
                yield driver[0]

    def loads(instance):
        for end in graph.loads.get(graph.output.get(instance), []):
            yield end[0]

    spread(drivers)
    spread(loads)
    for instance in graph.netlist.instances:
        if instance not in units and "." in instance and instance.startswith("u_"):
            units[instance] = unit_of(instance, level)
    return units


def count(netlist_path, library, level, fixed):
    """Cells and flops of each unit. A cell that the first netlist holds keeps its unit there, so that a later
    netlist moves no logic between units; the cells that it added go by their own netlist."""
    netlist = Netlist(netlist_path, library)
    graph = Graph(netlist, library)
    units = attribute(graph, level)
    units.update({instance: unit for instance, unit in fixed.items() if instance in netlist.instances})
    cells = Counter()
    flops = Counter()
    for instance, master in netlist.instances.items():
        if PHYSICAL.match(master) or library.is_block(master):
            continue
        unit = units.get(instance, "ports and blocks")
        cells[unit] += 1
        if re.match(r"^(DFF|SDF)", master):
            flops[unit] += 1
    return cells, flops, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="NAME=NETLIST, a column each, synthesis first")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = []
    fixed = {}
    try:
        library = Library(args.lef)
        for entry in args.netlist:
            name, _, path = entry.partition("=")
            if not path:
                raise NetlistError(f"--netlist {entry}: expected NAME=NETLIST")
            cells, flops, units = count(path, library, args.level, fixed)
            if not columns:
                fixed = units
            columns.append((name, cells, flops))
    except NetlistError as error:
        print(f"unit cells: {error}")
        return 1

    units = sorted({unit for _, cells, _ in columns for unit in cells}, key=lambda unit: (-columns[0][1][unit], unit))
    out = [f"{'unit':18}" + "".join(f"{name + ' cells':>22}{'flops':>8}" for name, *_ in columns)]
    for unit in units:
        out.append(f"{unit:18}" + "".join(f"{cells[unit]:>22,}{flops[unit]:>8,}" for _, cells, flops in columns))
    out.append(f"{'total':18}" + "".join(f"{sum(cells.values()):>22,}{sum(flops.values()):>8,}"
                                         for _, cells, flops in columns))
    text = "\n".join(out) + "\n"
    Path(args.out).write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
