#!/usr/bin/env python3
"""Combinational paths from the input ports to the output ports of a netlist, through cells whose Liberty timing
arcs are combinational, and through blocks by the paths found in their own netlists. Registers, latches and macros
end a path."""

import argparse
import gzip
import re
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import PHYSICAL, Netlist  # noqa: E402

# timing types of an arc that passes a change from its related pin to its
# pin without a clock edge; a missing timing_type means combinational
COMBINATIONAL = {"combinational", "combinational_rise", "combinational_fall", "three_state_enable",
                 "three_state_disable", "three_state_enable_rise", "three_state_enable_fall",
                 "three_state_disable_rise", "three_state_disable_fall"}
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class ArcError(Exception):
    pass


def liberty_tokens(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for token in LIBERTY_TOKEN.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token


def read_liberty(paths, macros=False):
    """{cell: {"pins": {pin: direction}, "arcs": {(from, to)}, "macro": bool, "register": bool}} of Liberty
    files. A cell with an ff or latch group is a register, unless it is an integrated clock gate, whose clock
    passes to its gated clock without an edge."""
    cells = {}
    for path in paths:
        stack = []
        words = []
        cell = pin = None
        timing = None
        for token in liberty_tokens(path):
            if token == "{":
                kind = words[0] if words else ""
                name = words[2] if len(words) > 2 and words[1] == "(" else ""
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "arcs": set(), "macro": macros, "register": False,
                                                   "clock_gate": False})
                elif kind in ("ff", "latch", "ff_bank", "latch_bank") and cell is not None:
                    cell["register"] = True
                elif kind == "pin" and cell is not None and stack[-2] in ("cell", "bus", "bundle"):
                    pin = name
                elif kind == "timing" and pin is not None:
                    timing = {}
                words = []
            elif token == "}":
                kind = stack.pop() if stack else ""
                if kind == "timing" and timing is not None:
                    related = timing.get("related_pin", "")
                    if timing.get("timing_type", "combinational") in COMBINATIONAL:
                        for source in related.split():
                            cell["arcs"].add((source, pin))
                    timing = None
                elif kind == "pin":
                    pin = None
                elif kind == "cell":
                    cell = None
                words = []
            elif token == ";":
                if len(words) >= 3 and words[1] == ":":
                    attribute, value = words[0], " ".join(words[2:])
                    if timing is not None:
                        timing[attribute] = value
                    elif pin is not None and attribute == "direction":
                        cell["pins"][pin] = value
                    elif cell is not None and attribute == "clock_gating_integrated_cell":
                        cell["clock_gate"] = True
                words = []
            else:
                words.append(token)
        if stack:
            raise ArcError(f"{path}: ends inside a {stack[-1]} group")
    return cells


def block_arcs(netlist, cells, blocks):
    """{(input bit, output bit): path} of one module: each path is a list of (instance, cell, from, to)."""
    edges = {}

    def add(source, target, step):
        if source.startswith("'") or target.startswith("'"):
            return
        edges.setdefault(source, []).append((target, step))

    unknown = set()
    for name, (cell, connections) in netlist.instances.items():
        if cell.startswith(PHYSICAL):
            continue
        if cell in blocks:
            block, arcs = blocks[cell]
            pins = bit_pins(block, connections, f"{netlist.path}: {name}")
            for (source, target), _ in arcs.items():
                if source in pins and target in pins:
                    add(pins[source], pins[target], (name, cell, source, target))
            continue
        if cell not in cells:
            unknown.add(cell)
            continue
        library = cells[cell]
        if library["macro"] or (library["register"] and not library["clock_gate"]):
            continue
        for source, target in library["arcs"]:
            if source in connections and target in connections:
                for net_in in connections[source]:
                    for net_out in connections[target]:
                        add(net_in, net_out, (name, cell, source, target))
    if unknown:
        raise ArcError(f"{netlist.path}: no Liberty cell {', '.join(sorted(unknown))}")
    for target, source in netlist.assigns.items():
        add(source, target, ("assign", "", source, target))

    inputs = port_bits(netlist, "input")
    outputs = set(port_bits(netlist, "output"))
    found = {}
    for start in inputs:
        before = {start: None}
        queue = deque([start])
        while queue:
            net = queue.popleft()
            for target, step in edges.get(net, []):
                if target not in before:
                    before[target] = (net, step)
                    queue.append(target)
        for end in sorted(outputs & before.keys(), key=natural):
            path = []
            net = end
            while before[net] is not None:
                net, step = before[net]
                path.append(step)
            found[(start, end)] = list(reversed(path))
    return found


def port_bits(netlist, direction):
    bits = []
    for port, kind in netlist.ports.items():
        if kind != direction:
            continue
        if port in netlist.ranges:
            high, low = netlist.ranges[port]
            step = -1 if high >= low else 1
            bits += [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        else:
            bits.append(port)
    return sorted(bits, key=natural)


def bit_pins(block, connections, where):
    """{port bit of the block: net of the instance}."""
    pins = {}
    for pin, nets in connections.items():
        if pin in block.ranges:
            high, low = block.ranges[pin]
            step = -1 if high >= low else 1
            names = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
        else:
            names = [pin]
        if len(names) != len(nets):
            raise ArcError(f"{where}.{pin} has {len(nets)} bits, the block's port {len(names)}")
        pins.update(zip(names, nets))
    return pins


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def describe(path):
    return ", ".join(f"{instance} ({cell} {source} to {target})" if instance != "assign" else f"assign {target}"
                     for instance, cell, source, target in path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a block that the level instantiates, read from its own netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the standard cells")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of the macros, which end a path")
    parser.add_argument("--none", action="store_true", help="fail when any path is found")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.lib)
        cells.update(read_liberty(args.macro_lib, macros=True))
        if not any(library["arcs"] for library in cells.values()):
            raise ArcError("the Liberty files hold no combinational arc")
        blocks = {}
        lines = []
        for entry in args.block:
            module, _, path = entry.partition("=")
            block = Netlist(path, module)
            arcs = block_arcs(block, cells, blocks)
            blocks[module] = (block, arcs)
            lines.append(f"block {module} from {path}: {len(arcs)} combinational paths from inputs to outputs")
        netlist = Netlist(args.netlist, args.module)
        arcs = block_arcs(netlist, cells, blocks)
    except (ArcError, ValueError, OSError) as error:
        print(f"comb_arcs: {error}", file=sys.stderr)
        return 1

    lines.append(f"{args.module} from {args.netlist}: {len(port_bits(netlist, 'input'))} input and "
                 f"{len(port_bits(netlist, 'output'))} output port bits, {len(netlist.instances)} instances")
    for (start, end), path in sorted(arcs.items(), key=lambda item: (natural(item[0][0]), natural(item[0][1]))):
        lines.append(f"arc {start} to {end}: {describe(path)}")
    lines.append(f"combinational paths from inputs to outputs of {args.module}: {len(arcs)}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-20:]))
    return 1 if args.none and arcs else 0


if __name__ == "__main__":
    sys.exit(main())
