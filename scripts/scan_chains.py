#!/usr/bin/env python3
"""Writes the length and the polarity that each top-level scan chain should show."""
import argparse
import glob
import os
import re
import sys

PARTITIONS = 8
PART_CHAINS = 7
TOP_CHAINS = range(56, 64)
CELL_LINE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
MODULE_LINE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)endmodule", re.M | re.S)


def plain(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            if not line.strip():
                continue
            chain, position, instance = line.split()
            chains.setdefault(int(chain), []).append((int(position), plain(instance)))
    for chain, flops in chains.items():
        positions = [position for position, _ in flops]
        if sorted(positions) != list(range(len(flops))):
            sys.exit(f"{path}: chain {chain} has gaps or repeats in its positions")
        chains[chain] = [instance for _, instance in sorted(flops)]
    return chains


def read_cells(path):
    with open(path) as netlist:
        return {plain(name): cell for cell, name in CELL_LINE.findall(netlist.read())}


# A flop whose only output is QN hands its scan data on inverted. The
# outputs are taken from the kit's models, whose names carry the regular
# threshold suffix for every threshold.
def inverting_cells(model_dir):
    inverting = set()
    for path in glob.glob(os.path.join(model_dir, "*.v")):
        with open(path) as models:
            for name, ports, body in MODULE_LINE.findall(models.read()):
                outputs = set(re.findall(r"\boutput\s+(?:reg\s+)?(\w+)", body))
                if "SI" in ports.replace(" ", "").split(",") and outputs == {"QN"}:
                    inverting.add(re.sub(r"_ASAP7_75t_\w+$", "", name))
    return inverting


def polarity(flops, cells, inverting, level):
    inversions = 0
    for instance in flops:
        if instance not in cells:
            sys.exit(f"{level}: listed flop {instance} is not in the netlist")
        if re.sub(r"_ASAP7_75t_\w+$", "", cells[instance]) in inverting:
            inversions += 1
    return inversions % 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-chains", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True, help="expectation words for $readmemh")
    args = parser.parse_args()

    inverting = inverting_cells(args.models)
    if not inverting:
        sys.exit(f"{args.models}: no scan flop models found")
    part_chains = read_chains(args.part_chains)
    top_chains = read_chains(args.top_chains)
    if sorted(part_chains) != list(range(PART_CHAINS)):
        sys.exit(f"{args.part_chains}: chains {sorted(part_chains)}, expected 0 to {PART_CHAINS - 1}")
    if sorted(top_chains) != list(TOP_CHAINS):
        sys.exit(f"{args.top_chains}: chains {sorted(top_chains)}, expected {TOP_CHAINS[0]} to {TOP_CHAINS[-1]}")
    part_cells = read_cells(args.part_netlist)
    top_cells = read_cells(args.top_netlist)

    # partition p carries its own chain k as top chain 7p + k
    expected = {}
    for chain, flops in part_chains.items():
        inverted = polarity(flops, part_cells, inverting, "harq_part")
        for part in range(PARTITIONS):
            expected[PART_CHAINS * part + chain] = (len(flops), inverted)
    for chain, flops in top_chains.items():
        expected[chain] = (len(flops), polarity(flops, top_cells, inverting, "harq_top"))

    # one word a chain, polarity in bit 16 above the length
    with open(args.out, "w") as words:
        for chain in range(len(expected)):
            length, inverted = expected[chain]
            words.write(f"{inverted << 16 | length:05x}\n")
    for chain in range(len(expected)):
        length, inverted = expected[chain]
        print(f"chain {chain:2d}: {length:4d} flops, {'inverted' if inverted else 'true'}")


if __name__ == "__main__":
    main()
