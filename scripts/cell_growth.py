#!/usr/bin/env python3
"""Sorts the cells that a level's layout added to its synthesized netlist by cause and by stage."""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path


class NetlistError(Exception):
    pass


PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
TIE = re.compile(r"^TIE")

# the steps that name new cells, by instance name
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clk_root$|reg_clk_root$|reg_clk_delay|memory_clkbuf|u_part\d+_clkbuf\d*$)")
HOLD_NAMES = re.compile(r"^hold\d+$")
PORT_NAMES = re.compile(r"^(input|output)\d+$")
REPAIR_NAMES = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|fanout|split|wire|buffer)\d+$")

CLASSES = (
    "repeaters on long buses",
    "repair of fanout or slew",
    "buffers on short nets",
    "hold cells",
    "clock buffers",
    "port buffers",
    "tie cells",
    "scan",
    "synthesized cells removed",
    "other",
)
PHYSICAL_CLASS = "filler and tap (physical only)"


# netlists

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)", re.S)
NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$.]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def plain(name):
    """An instance or net name without Verilog or DEF escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


class Netlist:
    """One flat module: instances with their masters and bit-level connections, and the ports."""

    def __init__(self, path, library):
        self.path = Path(path)
        if not self.path.is_file():
            raise NetlistError(f"{path}: missing")
        text = self.path.read_text()
        self.instances = {}
        self.connections = {}
        self.ports = {}
        starts = [match for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS]
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if len(modules) != 1:
            raise NetlistError(f"{path}: {len(modules)} modules, expected one flat module")
        if not re.search(r"^\s*endmodule\b", text, re.M):
            raise NetlistError(f"{path}: cut off before endmodule")
        for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.replace(",", " ").split():
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        statements = len(re.findall(r";", text))
        for match in starts:
            master = match.group(1)
            name = plain(match.group(2))
            end = text.find(");", match.end())
            if end < 0:
                raise NetlistError(f"{path}: instance {name} is not closed")
            if master not in library.masters:
                raise NetlistError(f"{path}: instance {name} of unknown master {master}")
            if name in self.instances:
                raise NetlistError(f"{path}: instance {name} twice")
            self.instances[name] = master
            self.connections[name] = self._connect(name, master, text[match.end():end], library)
        declared = len(re.findall(r"^\s*(?:input|output|inout|wire)\b[^;]*;", text, re.M))
        self.aliases = {}
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            self.aliases[plain(left)] = plain(right)
        declared += len(self.aliases)
        if len(self.instances) + declared + 1 != statements:
            raise NetlistError(f"{path}: read {len(self.instances)} instances and {declared} declarations "
                               f"of {statements} statements")

    def _connect(self, name, master, body, library):
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            tokens = NET_TOKEN.findall(expression)
            if expression.startswith("{"):
                width = len(tokens)
                bits = library.bus_bits(master, pin)
                if len(bits) != width:
                    raise NetlistError(f"{self.path}: {name}.{pin} has {width} nets for {len(bits)} bits")
                for bit, token in zip(bits, tokens):
                    pins[f"{pin}[{bit}]"] = plain(token)
            elif tokens:
                bits = library.bus_bits(master, pin)
                if len(bits) > 1:
                    raise NetlistError(f"{self.path}: {name}.{pin} takes a whole bus")
                pins[pin if not bits or bits == [None] else f"{pin}[{bits[0]}]"] = plain(tokens[0])
        return pins


class Library:
    """Masters from LEF: size, class and pin directions."""

    def __init__(self, paths):
        self.masters = {}
        for path in paths:
            self._read(Path(path))
        if not self.masters:
            raise NetlistError("no LEF masters read")

    def _read(self, path):
        if not path.is_file():
            raise NetlistError(f"{path}: missing")
        master = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"area": 0.0, "pins": {}, "block": False}
                self.masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                master["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None

    def direction(self, master, pin):
        return self.masters[master]["pins"].get(pin)

    def bus_bits(self, master, pin):
        """Bit indices of a bus pin, highest first, or [None] for a scalar pin."""
        pins = self.masters[master]["pins"]
        if pin in pins:
            return [None]
        bits = sorted((int(match.group(1)) for name in pins
                       for match in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)] if match), reverse=True)
        return bits

    def area(self, master):
        return self.masters[master]["area"]

    def is_block(self, master):
        return self.masters[master]["block"]


# placement

class Placement:
    """Instance origins and port places from a DEF, in micrometres, with pin offsets from LEF."""

    def __init__(self, path, lef_paths):
        self.path = Path(path)
        if not self.path.is_file():
            raise NetlistError(f"{path}: missing")
        self.places = {}
        self.ports = {}
        units = 1000.0
        section = None
        port = None
        with open(self.path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section == "COMPONENTS" and words[0] == "-":
                    name = plain(words[1])
                    if "(" in words:
                        at = words.index("(")
                        self.places[name] = (float(words[at + 1]) / units, float(words[at + 2]) / units)
                elif section == "PINS":
                    if words[0] == "-":
                        port = plain(words[1])
                    if port and ("PLACED" in words or "FIXED" in words) and "(" in words:
                        at = words.index("(")
                        self.ports[port] = (float(words[at + 1]) / units, float(words[at + 2]) / units)
        if not self.places:
            raise NetlistError(f"{path}: no placed components")
        self.pin_offsets = {}
        for lef in lef_paths:
            self._read_offsets(Path(lef))

    def _read_offsets(self, path):
        master = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "RECT" and master and pin and (master, pin) not in self.pin_offsets:
                left, bottom, right, top = map(float, words[1:5])
                self.pin_offsets[(master, pin)] = ((left + right) / 2, (bottom + top) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None

    def pin(self, instance, master, pin):
        """Place of an instance pin; the origin where LEF gives no shape for it."""
        origin = self.places.get(instance)
        if origin is None:
            return None
        offset = self.pin_offsets.get((master, pin), (0.0, 0.0))
        return (origin[0] + offset[0], origin[1] + offset[1])


# signals

def bus_name(name):
    """The bus that a bit belongs to, with partition copies folded together."""
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"^u_part\d+/", "u_part*/", name)


def register_name(instance):
    return re.sub(r"\$.*$", "", instance)


class Graph:
    """Drivers and loads of each net of one netlist."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = {}
        self.output = {}
        for name, kind in netlist.ports.items():
            if kind == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[netlist.aliases.get(name, name)].append(("port", name))
        for instance, pins in netlist.connections.items():
            master = netlist.instances[instance]
            for pin, net in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                direction = library.direction(master, pin) or library.direction(master, base)
                if direction == "output":
                    self.driver[net] = (instance, pin)
                    self.output[instance] = net
                elif direction in ("input", "inout"):
                    self.loads[net].append((instance, pin))
                    self.inputs.setdefault(instance, []).append(net)

    def master(self, instance):
        return self.netlist.instances.get(instance)


def endpoint_name(graph, end):
    """A readable name of a driver or load: a port, a partition or memory pin, or a register."""
    instance, pin = end
    if instance == "port":
        return pin
    master = graph.master(instance)
    if graph.library.is_block(master):
        return f"{instance}/{pin}"
    if not re.fullmatch(r"_\d+_", instance) and not REPEATER.match(master):
        return register_name(instance)
    return None


class Trees:
    """Repeater trees: each signal from its first driver that is no buffer or inverter to its loads that are none,
    with the cells that the layout added on the way."""

    def __init__(self, graph, added, placement):
        self.graph = graph
        self.added = added
        self.placement = placement
        self.root_of = {instance: self._root(instance) for instance in added}

    def _is_repeater(self, instance):
        master = self.graph.master(instance)
        return master is not None and REPEATER.match(master) is not None \
            and len(self.graph.inputs.get(instance, [])) == 1

    def _root(self, instance):
        """The net whose driver starts the tree of this cell, or the cell's own output if it is no repeater."""
        if not self._is_repeater(instance):
            return self.graph.output.get(instance, instance)
        seen = set()
        current = instance
        net = self.graph.inputs[current][0]
        while current not in seen:
            seen.add(current)
            net = self.graph.inputs[current][0]
            driver = self.graph.driver.get(net)
            if driver is None or driver[0] == "port" or not self._is_repeater(driver[0]):
                return net
            current = driver[0]
        return net

    def sinks(self, net):
        """Loads of a net that are no repeaters, each with the count of added repeaters before it."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, depth = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for end in self.graph.loads.get(current, []):
                if end[0] != "port" and self._is_repeater(end[0]):
                    output = self.graph.output.get(end[0])
                    if output:
                        stack.append((output, depth + (end[0] in self.added)))
                else:
                    found.append((end, depth))
        return found

    def place(self, end):
        instance, pin = end
        if instance == "port":
            return self.placement.ports.get(pin)
        return self.placement.pin(instance, self.graph.master(instance), pin)

    def describe(self, net):
        """Signal name, original driver name, loads, span in um and deepest chain of one tree."""
        driver = self.graph.driver.get(net)
        sinks = self.sinks(net)
        name = endpoint_name(self.graph, driver) if driver else None
        if name is None:
            names = sorted(filter(None, (endpoint_name(self.graph, end) for end, _ in sinks)))
            name = f"{names[0]}" if names else f"logic {net}"
        origin = self.place(driver) if driver else None
        span = 0.0
        if origin:
            for end, _ in sinks:
                at = self.place(end)
                if at:
                    span = max(span, abs(at[0] - origin[0]) + abs(at[1] - origin[1]))
        depth = max((depth for _, depth in sinks), default=0)
        return {"name": name, "loads": len(sinks), "span": span, "depth": depth}


# classes

def classify(name, master, tree, fanout_limit, span_limit):
    if PHYSICAL.match(master):
        return PHYSICAL_CLASS
    if CLOCK_NAMES.match(name):
        return "clock buffers"
    if HOLD_NAMES.match(name):
        return "hold cells"
    if TIE.match(master):
        return "tie cells"
    if PORT_NAMES.match(name):
        return "port buffers"
    if REPAIR_NAMES.match(name) and REPEATER.match(master):
        if tree["loads"] > fanout_limit:
            return "repair of fanout or slew"
        if tree["span"] >= span_limit:
            return "repeaters on long buses"
        return "buffers on short nets"
    return "other"


def census(netlists, layouts, synthesized, library, lefs, fanout_limit, span_limit):
    """Class of every cell that some stage holds and synthesis did not. A cell is judged by its tree in the last
    stage that holds it, with that stage's placement."""
    first = {}
    for stage, netlist in netlists:
        for name in netlist.instances:
            if name not in synthesized.instances:
                first.setdefault(name, stage)
    cells = {}
    final_trees = None
    described = {}
    for index in range(len(netlists) - 1, -1, -1):
        stage, netlist = netlists[index]
        added = {name for name, master in netlist.instances.items()
                 if name not in synthesized.instances and not PHYSICAL.match(master)}
        pending = {name for name in added if name not in cells}
        for name, master in netlist.instances.items():
            if PHYSICAL.match(master) and name not in cells:
                cells[name] = {"master": master, "stage": first[name], "class": PHYSICAL_CLASS, "root": None}
        if not pending and final_trees is not None:
            continue
        trees = Trees(Graph(netlist, library), added, Placement(layouts[index], lefs))
        known = {}
        for name in pending:
            master = netlist.instances[name]
            tree = {"name": None, "loads": 0, "span": 0.0, "depth": 0}
            root = trees.root_of.get(name)
            if root is not None:
                if root not in known:
                    known[root] = trees.describe(root)
                tree = known[root]
            kind = classify(name, master, tree, fanout_limit, span_limit)
            if "scan" in first[name]:
                kind = "scan"
            cells[name] = {"master": master, "stage": first[name], "class": kind, "root": root}
        if final_trees is None:
            final_trees = trees
            described = known
    return cells, described, final_trees


def stage_table(netlists, synthesized, cells, library):
    """Per class and stage: cells gained at that stage, and the class's count and area at the end."""
    rows = defaultdict(Counter)
    previous = set(synthesized.instances)
    totals = []
    for stage, netlist in netlists:
        present = set(netlist.instances)
        for name in present - previous:
            kind = cells[name]["class"] if name in cells else "synthesized cells removed"
            rows[kind][stage] += 1
        for name in previous - present:
            kind = cells[name]["class"] if name in cells else "scan" if "scan" in stage else "synthesized cells removed"
            rows[kind][stage] -= 1
        masters = [netlist.instances[name] for name in present]
        totals.append((stage, sum(1 for master in masters if not PHYSICAL.match(master) and not library.is_block(master)),
                       sum(1 for master in masters if PHYSICAL.match(master))))
        previous = present
    final = netlists[-1][1]
    areas = Counter()
    counts = Counter()
    for name, master in final.instances.items():
        if name in synthesized.instances:
            continue
        kind = cells[name]["class"]
        counts[kind] += 1
        areas[kind] += library.area(master)
    for name, master in synthesized.instances.items():
        if name in final.instances:
            continue
        stage = next(stage for stage, netlist in netlists if name not in netlist.instances)
        kind = "scan" if "scan" in stage else "synthesized cells removed"
        counts[kind] -= 1
        areas[kind] -= library.area(master)
    return rows, totals, counts, areas


# report

def list_table(title, header, rows):
    if not rows:
        return [f"{title}: none.", ""]
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def count(value):
    return f"{value:,}"


def signed(value):
    return f"{value:+,}" if value else "0"


def median(values):
    return statistics.median(values) if values else 0.0


def report(args, netlists, synthesized, synth_cells, cells, described, trees, library):
    rows, totals, counts, areas = stage_table(netlists, synthesized, cells, library)
    final_name, final = netlists[-1]
    final_cells = totals[-1][1]
    stages = [stage for stage, _ in netlists]
    out = [f"Generated by ``scripts/cell_growth.py`` for ``{args.level}``, run ``{args.run}``.", ""]
    out.append(f"Synthesis gave {count(synth_cells)} cells; the ``{final_name}`` netlist holds {count(final_cells)} "
               f"standard cells, {count(final_cells - synth_cells)} more, and {count(totals[-1][2])} filler and tap "
               f"cells, which are counted apart. A stage's column gives the cells that it added less those that it "
               f"took out. A repeater tree is a signal from its first driver that is no buffer or inverter to its "
               f"loads; trees with more than {args.fanout_limit} loads are fanout repair, and trees that span "
               f"{args.span_limit:.0f} um or more from driver to farthest load are long buses.")
    out.append("")

    header = ["class"] + [f"``{stage}``" for stage in stages] + ["cells", "area (um2)"]
    table = []
    for kind in CLASSES + (PHYSICAL_CLASS,):
        if not rows[kind] and not counts[kind]:
            continue
        table.append([kind] + [signed(rows[kind][stage]) for stage in stages]
                     + [count(counts[kind]), f"{areas[kind]:,.1f}"])
    logic = [kind for kind in CLASSES]
    table.append(["all but filler and tap"] + [signed(sum(rows[kind][stage] for kind in logic)) for stage in stages]
                 + [count(sum(counts[kind] for kind in logic)), f"{sum(areas[kind] for kind in logic):,.1f}"])
    out += list_table("Cells added after synthesis, by class and stage", header, table)

    present = {name: cell for name, cell in cells.items() if name in final.instances}

    def trees_of(kind):
        groups = defaultdict(lambda: {"roots": set(), "cells": 0, "spans": [], "stages": [], "loads": []})
        for name, cell in present.items():
            if cell["class"] != kind or cell["root"] is None:
                continue
            tree = described[cell["root"]]
            group = groups[bus_name(tree["name"])]
            group["cells"] += 1
            if cell["root"] not in group["roots"]:
                group["roots"].add(cell["root"])
                group["spans"].append(tree["span"])
                group["stages"].append(tree["span"] / (tree["depth"] + 1))
                group["loads"].append(tree["loads"])
        return sorted(groups.items(), key=lambda item: (-item[1]["cells"], item[0]))

    def bus_rows(kind):
        found = trees_of(kind)
        shown = []
        for name, group in found[:args.detail]:
            shown.append([f"``{name}``", count(len(group["roots"])), count(group["cells"]),
                          f"{group['cells'] / len(group['roots']):.1f}", f"{median(group['spans']):.0f}",
                          f"{median(group['stages']):.0f}"])
        rest = found[args.detail:]
        if rest:
            shown.append([f"{len(rest)} more buses", count(sum(len(group["roots"]) for _, group in rest)),
                          count(sum(group["cells"] for _, group in rest)), "", "", ""])
        return shown

    header = ["bus", "nets", "repeaters", "per net", "span (um)", "um per stage"]
    out.append("Spans and stage lengths are medians over the bus's nets. A stage is the wire between two repeaters "
               "in series, the span divided by one more than the deepest chain of added repeaters.")
    out.append("")
    out += list_table("Repeaters on long buses", header, bus_rows("repeaters on long buses"))
    out += list_table("Repair of fanout or slew", ["signal", "nets", "repeaters", "per net", "span (um)", "um per stage"],
                      bus_rows("repair of fanout or slew"))
    out += list_table("Buffers on short nets", header, bus_rows("buffers on short nets"))

    hold = defaultdict(lambda: {"cells": 0, "roots": set()})
    for name, cell in present.items():
        if cell["class"] != "hold cells" or cell["root"] is None:
            continue
        loads = sorted((bus_name(name) + (" (scan input)" if end[1] == "SI" else ""))
                       for end, _ in trees.sinks(cell["root"])
                       for name in [endpoint_name(trees.graph, end)] if name)
        key = loads[0] if loads else "logic"
        hold[key]["cells"] += 1
        hold[key]["roots"].add(cell["root"])
    hold_rows = [[f"``{key}``", count(len(entry["roots"])), count(entry["cells"])]
                 for key, entry in sorted(hold.items(), key=lambda item: (-item[1]["cells"], item[0]))]
    if len(hold_rows) > args.detail:
        rest = hold_rows[args.detail:]
        hold_rows = hold_rows[:args.detail] + [[f"{len(rest)} more buses", "", count(sum(int(row[2].replace(",", ""))
                                                                                          for row in rest))]]
    out += list_table("Hold cells by the loads that they delay", ["loads", "nets", "hold cells"], hold_rows)

    kinds = Counter()
    for name, cell in present.items():
        if cell["class"] in ("clock buffers", "port buffers", "tie cells", "other", "scan"):
            kinds[(cell["class"], re.sub(r"\d+", "N", name))] += 1
    out += list_table("Other added cells by name", ["class", "name", "cells"],
                      [[kind, f"``{name}``", count(number)] for (kind, name), number in sorted(kinds.items())])
    return out
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="name of the layout run")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", required=True, help="NAME=NETLIST, in flow order")
    parser.add_argument("--def", dest="layout", required=True,
                        help="DEF of the last stage, before fillers; each other stage's DEF stands beside its netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--synth-cells", type=int, help="cell count that synthesis reported")
    parser.add_argument("--fanout-limit", type=int, default=16, help="loads over which a tree is a fanout repair")
    parser.add_argument("--span-limit", type=float, default=60.0, help="um from driver to farthest load of a long bus")
    parser.add_argument("--detail", type=int, default=25, help="rows of each detail table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        library = Library(args.lef)
        synthesized = Netlist(args.synth, library)
        synth_cells = sum(1 for master in synthesized.instances.values() if not library.is_block(master))
        if args.synth_cells is not None and synth_cells != args.synth_cells:
            raise NetlistError(f"{args.synth}: {synth_cells} cells, synthesis reported {args.synth_cells}")
        netlists = []
        layouts = []
        for entry in args.stage:
            stage, _, path = entry.partition("=")
            if not path:
                raise NetlistError(f"--stage {entry}: expected NAME=NETLIST")
            netlists.append((stage, Netlist(path, library)))
            layouts.append(Path(path).with_suffix(".def"))
        layouts[-1] = Path(args.layout)
        cells, described, trees = census(netlists, layouts, synthesized, library, args.lef,
                                         args.fanout_limit, args.span_limit)
    except NetlistError as error:
        print(f"cell growth: {error}")
        return 1
    text = "\n".join(report(args, netlists, synthesized, synth_cells, cells, described, trees, library)) + "\n"
    Path(args.out).write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
