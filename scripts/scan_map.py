#!/usr/bin/env python3
"""Maps every scan chain of both levels from their netlists, and holds the map to the gate-level shift run."""
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, base_cell, model_files, read_directions  # noqa: E402

BLOCK = "harq_part"
TOP = "harq_top"
# no chain is longer than this; a longer walk has met a loop
LONGEST = 100000
LOG_CHAIN = re.compile(r"^chain (\d+): (\d+) flops, (inverted|true)$")
LOG_PASS = re.compile(r"^SCAN SHIFT PASS: (\d+) chains, \d+ shift cycles, (.+)$")
LOG_TIMING_PASS = re.compile(r"^TIMING CHECKS PASS$")
# the timing judge's figures, with its count at each synchronizer
LOG_RUN = [re.compile(pattern) for pattern in (
    r"^annotation: \d+ cells, \d+ paths, \d+ wires, \d+ checks, \d+ memories at their pins$",
    r"^timing checks: \d+ violations, \d+ at synchronizer first stages$", r"^  \S+: \d+$")]


def kind_of(cell, pins):
    name = base_cell(cell)
    if set(pins) == {"A", "Y"}:
        if name.startswith(("INV", "CKINV")):
            return "inverter"
        if name.startswith(("BUF", "HB", "CKBUF")):
            return "buffer"
    if "SI" in pins and "CLK" in pins and ("QN" in pins or "Q" in pins):
        return "scan flop"
    if "GCLK" in pins and "CLK" in pins:
        return "clock gate"
    return "other"


class Tracer:
    """Walks a net back through buffers and inverters to the port or pin that drives it."""

    def __init__(self, netlist):
        self.netlist = netlist

    def back(self, net, what):
        inverted = 0
        for _ in range(LONGEST):
            if net in self.netlist.assigns:
                net = self.netlist.assigns[net]
                continue
            driver = self.netlist.drivers.get(net)
            if driver is None:
                if self.netlist.ports.get(net.split("[")[0]) == "input":
                    return ("port", net, None, inverted)
                raise ValueError(f"{what}: net {net} has no driver in {self.netlist.module}")
            instance, pin = driver
            cell, connections = self.netlist.instances[instance]
            kind = kind_of(cell, connections)
            if kind in ("buffer", "inverter") and pin == "Y":
                net = self.netlist.pins[(instance, "A")]
                inverted ^= kind == "inverter"
                continue
            return ("pin", instance, pin, inverted)
        raise ValueError(f"{what}: no end after {LONGEST} steps from net {net}")

    def clock_port(self, instance, pin="CLK", memo=None):
        """The input port whose clock reaches an instance's clock pin, through buffers and clock gates."""
        memo = {} if memo is None else memo
        net = self.netlist.pins[(instance, pin)]
        walked = []
        while True:
            if net in memo:
                found = memo[net]
                break
            walked.append(net)
            kind, name, driver_pin, _ = self.back(net, f"clock of {instance}")
            if kind == "port":
                found = name
                break
            cell, connections = self.netlist.instances[name]
            if kind_of(cell, connections) != "clock gate" or driver_pin != "GCLK":
                raise ValueError(f"clock of {instance} comes from {cell} {name}.{driver_pin}")
            net = self.netlist.pins[(name, "CLK")]
        for each in walked:
            memo[each] = found
        return found


def bit_index(name, port):
    match = re.fullmatch(rf"{port}\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def trace_chains(netlist, blocks):
    """Every chain that ends at a scan_out bit: its flops from scan_in on, polarity and scan_in bit.

    blocks maps a block instance to its own chains, which are spliced in where
    the walk meets the block's scan_out pin."""
    tracer = Tracer(netlist)
    high, low = netlist.ranges.get("scan_out", (None, None))
    if high is None or netlist.ports.get("scan_out") != "output":
        raise ValueError(f"{netlist.path}: no scan_out bus on {netlist.module}")
    chains = {}
    for index in range(min(high, low), max(high, low) + 1):
        out = f"scan_out[{index}]"
        net = out
        flops = []
        inverted = 0
        while True:
            kind, name, pin, flipped = tracer.back(net, out)
            inverted ^= flipped
            if kind == "port":
                start = bit_index(name, "scan_in")
                if start is None:
                    raise ValueError(f"{out}: the chain starts at {name}, not at a scan_in bit")
                break
            cell, connections = netlist.instances[name]
            if kind_of(cell, connections) == "scan flop" and pin in ("QN", "Q"):
                flops.append((None, name))
                inverted ^= pin == "QN"
                net = netlist.pins[(name, "SI")]
            elif name in blocks and bit_index(pin, "scan_out") is not None:
                inner = blocks[name][bit_index(pin, "scan_out")]
                flops.extend((name, flop) for _, flop in reversed(inner["flops"]))
                inverted ^= inner["inverted"]
                net = netlist.pins[(name, f"scan_in[{inner['scan_in']}]")]
            else:
                raise ValueError(f"{out}: net {net} comes from {cell} {name}.{pin}, not a scan flop")
            if len(flops) > LONGEST:
                raise ValueError(f"{out}: more than {LONGEST} flops, a loop")
        flops.reverse()
        chains[index] = {"flops": flops, "inverted": inverted, "scan_in": start}
    return chains, tracer


def read_stitch(path):
    """The layout's chain lists: chain -> flop names in shift order."""
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                raise ValueError(f"{path}:{number}: unparsed line")
            chain, position, flop = int(words[0]), int(words[1]), words[2].replace("\\", "")
            chains.setdefault(chain, {})[position] = flop
    ordered = {}
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            raise ValueError(f"{path}: chain {chain} has gaps or repeats in its positions")
        ordered[chain] = [positions[position] for position in range(len(positions))]
    return ordered


def compare_stitch(level, traced, listed):
    faults = []
    for chain in sorted(set(traced) | set(listed)):
        if chain not in listed:
            faults.append(f"{level} chain {chain}: in the netlist, not in the chain list")
            continue
        if chain not in traced:
            faults.append(f"{level} chain {chain}: in the chain list, not in the netlist")
            continue
        found = traced[chain]
        if found != listed[chain]:
            at = next((i for i, (a, b) in enumerate(zip(found, listed[chain])) if a != b),
                      min(len(found), len(listed[chain])))
            faults.append(f"{level} chain {chain}: netlist and chain list part at position {at} "
                          f"({len(found)} against {len(listed[chain])} flops)")
    return faults


def build_map(args):
    outputs = read_directions(model_files(args.models, args.macro_models))
    block = Netlist(args.part_netlist, BLOCK)
    block.pin_bits(outputs, {})
    block_chains, block_tracer = trace_chains(block, {})
    block_clocks = {}
    block_clock_pin = {flop: block_tracer.clock_port(flop, memo=block_clocks)
                       for chain in block_chains.values() for _, flop in chain["flops"]}

    top = Netlist(args.top_netlist, TOP)
    top.pin_bits(outputs, {BLOCK: (block.ports, block.ranges)})
    copies = {name: block_chains for name, (cell, _) in top.instances.items() if cell == BLOCK}
    top_chains, top_tracer = trace_chains(top, copies)
    top_clocks = {}
    copy_clock = {(name, pin): top_tracer.clock_port(name, pin, top_clocks)
                  for name in copies for pin in set(block_clock_pin.values())}

    faults = []
    for index, chain in sorted(top_chains.items()):
        if chain["scan_in"] != index:
            faults.append(f"chain {index}: starts at scan_in[{chain['scan_in']}]")
        chain["clocks"] = [copy_clock[(copy, block_clock_pin[flop])] if copy
                           else top_tracer.clock_port(flop, memo=top_clocks) for copy, flop in chain["flops"]]
        chain["copies"] = sorted({copy for copy, _ in chain["flops"] if copy})
    for index, chain in sorted(block_chains.items()):
        if chain["scan_in"] != index:
            faults.append(f"{BLOCK} chain {index}: starts at scan_in[{chain['scan_in']}]")

    faults += compare_stitch(BLOCK, {k: [f for _, f in c["flops"]] for k, c in block_chains.items()},
                             read_stitch(args.part_chains))
    own = {k: [f for copy, f in c["flops"] if copy is None] for k, c in top_chains.items()}
    faults += compare_stitch(TOP, {k: flops for k, flops in own.items() if flops}, read_stitch(args.top_chains))
    return block_chains, top_chains, faults


def block_pins(chain, block_chains):
    """The block's own chain that a top chain passes, as the block's scan_in and scan_out bit."""
    for index, inner in block_chains.items():
        names = [flop for _, flop in inner["flops"]]
        copy_flops = [flop for copy, flop in chain["flops"] if copy]
        if copy_flops == names:
            return index
    return None


def clock_runs(clocks):
    """A chain's clock, or its clocks with the positions each one takes."""
    runs = []
    for position, clock in enumerate(clocks):
        if runs and runs[-1][0] == clock:
            runs[-1][2] = position
        else:
            runs.append([clock, position, position])
    if len(runs) == 1:
        return runs[0][0]
    return "; ".join(f"{clock} {first} to {last}" for clock, first, last in runs)


def write_map(args, block_chains, top_chains):
    rows = []
    for index, chain in sorted(top_chains.items()):
        copies = chain["copies"]
        inner = block_pins(chain, block_chains) if copies else None
        level = BLOCK if copies and len(copies) == 1 and all(copy for copy, _ in chain["flops"]) else TOP
        pins = f"scan_in[{inner}] / scan_out[{inner}]" if inner is not None else ""
        instance = " ".join(copies) if copies else TOP
        if copies and any(copy is None for copy, _ in chain["flops"]):
            instance = f"{TOP} and {instance}"
        rows.append([index, f"scan_in[{index}]", f"scan_out[{index}]", level, instance, pins,
                     len(chain["flops"]), clock_runs(chain["clocks"]), "inverted" if chain["inverted"] else "true"])

    header = ["chain", "scan_in", "scan_out", "level", "instance", "partition pins", "flops", "clock", "at scan_out"]
    lines = [f".. Generated by scripts/scan_map.py from {args.part_netlist} and {args.top_netlist} "
             f"(run {args.run}). Do not edit.", "",
             ".. csv-table:: Scan chains at the pins of ``harq_top``",
             "   :header: " + ", ".join(header), ""]
    for row in rows:
        lines.append("   " + ", ".join(str(cell) for cell in row))
    lines.append("")
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines))

    with open(args.flops, "w") as handle:
        handle.write(f"# Generated by scripts/scan_map.py from {args.part_netlist} and {args.top_netlist} "
                     f"(run {args.run}). Do not edit.\n")
        handle.write(f"# The {BLOCK} chains stand in every partition copy; scan_chains.rst gives the top chain "
                     f"of each. Position 0 is next to scan_in.\n")
        handle.write("# level chain position flop\n")
        for index, chain in sorted(block_chains.items()):
            for position, (_, flop) in enumerate(chain["flops"]):
                handle.write(f"{BLOCK} {index} {position} {flop}\n")
        for index, chain in sorted(top_chains.items()):
            if any(copy for copy, _ in chain["flops"]):
                continue
            for position, (_, flop) in enumerate(chain["flops"]):
                handle.write(f"{TOP} {index} {position} {flop}\n")
    return rows


def read_summary(path):
    """chain -> (flops, polarity) from the map's generated table."""
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = next((line for line in lines if line.strip().startswith(":header:")), None)
    if header is None:
        raise ValueError(f"{path}: no table")
    columns = [word.strip() for word in header.split(":header:")[1].split(",")]
    rows = [line.strip() for line in lines[lines.index(header) + 1:] if line.startswith("   ") and line.strip()]
    for row in csv.reader(rows, skipinitialspace=True):
        cells = dict(zip(columns, row))
        chains[int(cells["chain"])] = (int(cells["flops"]), cells["at scan_out"])
    if not chains:
        raise ValueError(f"{path}: no chain in the table")
    return chains


def read_shift_log(path, corner):
    """chain -> (flops, polarity) from one corner's shift run, and the findings of reading it."""
    seen = {}
    faults = []
    passed = None
    judged = False
    if not os.path.isfile(path):
        return None, [f"{corner}: no shift log at {path}"]
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if not line.strip() or any(kind.match(line) for kind in LOG_RUN):
                continue
            match = LOG_CHAIN.match(line)
            if match:
                chain = int(match.group(1))
                if chain in seen:
                    faults.append(f"{corner}: chain {chain} twice in the log")
                seen[chain] = (int(match.group(2)), match.group(3))
                continue
            match = LOG_PASS.match(line)
            if match:
                passed = int(match.group(1))
                if match.group(2) != corner:
                    faults.append(f"{path}:{number}: pass line of corner {match.group(2)}, expected {corner}")
                continue
            if LOG_TIMING_PASS.match(line):
                judged = True
                continue
            faults.append(f"{path}:{number}: unparsed line: {line}")
    if passed is None:
        faults.append(f"{path}: no pass line, the run failed or did not finish")
    elif passed != len(seen):
        faults.append(f"{path}: pass line counts {passed} chains, the log lists {len(seen)}")
    if not judged:
        faults.append(f"{path}: no timing check pass line")
    return seen, faults


def check(args):
    mapped = read_summary(args.summary)
    faults = []
    seen = {}
    for corner, path in args.log:
        chains, found = read_shift_log(path, corner)
        faults += found
        if chains is not None:
            seen[corner] = chains
    corners = [corner for corner, _ in args.log if corner in seen]

    report = []
    differ = 0
    for chain in sorted(set(mapped).union(*seen.values())):
        if chain not in mapped:
            faults.append(f"chain {chain}: in the shift log of {', '.join(c for c in corners if chain in seen[c])}, "
                          f"not in the map")
            continue
        length, polarity = mapped[chain]
        runs = []
        agree = True
        complete = True
        for corner in corners:
            if chain not in seen[corner]:
                faults.append(f"chain {chain}: in the map, not in the shift log of {corner}")
                complete = False
                continue
            shifted, shift_polarity = seen[corner][chain]
            agree &= (shifted, shift_polarity) == (length, polarity)
            runs.append(f"{corner} {shifted} flops {shift_polarity}")
        differ += not agree
        report.append(f"{'ok  ' if agree and complete and runs else 'FAIL'}  chain {chain}: "
                      f"map {length} flops {polarity}, shift run {', '.join(runs) if runs else 'none'}")
    findings = len(faults) + differ
    counts = " and ".join(f"{len(seen[corner])} in the {corner} shift log" for corner in corners) or "no shift log"
    text = "\n".join(report + [f"FAIL  {fault}" for fault in faults])
    text += f"\n{'SCAN MAP FAIL' if findings else 'SCAN MAP PASS'}: {len(mapped)} chains in the map, " \
            f"{counts}, {findings} findings\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if findings else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("map", help="write the map from the netlists")
    build.add_argument("--part-netlist", required=True)
    build.add_argument("--top-netlist", required=True)
    build.add_argument("--part-chains", required=True, help="the partition's chain list from the layout")
    build.add_argument("--top-chains", required=True, help="the top's chain list from the layout")
    build.add_argument("--models", required=True, help="folder of the kit's cell models")
    build.add_argument("--macro-models", nargs="*", default=[], help="models of the memories and other cells")
    build.add_argument("--run", required=True, help="name of the layout run, for the files' first line")
    build.add_argument("--summary", required=True, help="table of the chains (reStructuredText)")
    build.add_argument("--flops", required=True, help="every chain's flops in order")
    held = commands.add_parser("check", help="hold the map to the gate-level shift log of every corner")
    held.add_argument("--summary", required=True)
    held.add_argument("--log", required=True, nargs=2, action="append", metavar=("CORNER", "PATH"),
                      help="the shift log of one corner, such as SS build/gate/SS/scan_shift.bench")
    held.add_argument("--out")
    args = parser.parse_args()

    if args.command == "check":
        corners = [corner for corner, _ in args.log]
        if len(set(corners)) != len(corners):
            parser.error(f"a corner is given twice: {' '.join(corners)}")
        try:
            sys.exit(check(args))
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"scan_map.py: {error}")
    try:
        block_chains, top_chains, faults = build_map(args)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"scan_map.py: {error}")
    for fault in faults:
        print("FAIL  " + fault)
    if faults:
        sys.exit(f"scan_map.py: {len(faults)} findings")
    rows = write_map(args, block_chains, top_chains)
    print(f"{len(rows)} chains, {sum(row[6] for row in rows)} flops in all")


if __name__ == "__main__":
    main()
