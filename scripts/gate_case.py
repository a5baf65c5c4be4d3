#!/usr/bin/env python3
"""Builds the faulty netlists of a gate-level test case, and judges the check's log against the case."""
import argparse
import os
import re
import sys

CELL = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")
PASS_THROUGH = ("BUF", "HB", "INV")
OPEN_NET = "gate_case_open"


def plain(name):
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self, path):
        with open(path) as netlist:
            self.text = netlist.read()
        self.cells = {}
        self.driver = {}
        for match in CELL.finditer(self.text):
            cell, name = match.group(2), plain(match.group(3))
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(4))}
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name

    def pin(self, instance, pin):
        if instance not in self.cells:
            sys.exit(f"case: {instance} is not in the netlist")
        return self.cells[instance][1][pin]

    def connect(self, instance, pin, net):
        for match in CELL.finditer(self.text):
            if plain(match.group(3)) != instance:
                continue
            body = re.sub(r"\.%s\([^()]*\)" % pin, f".{pin}({net})", match.group(4), count=1)
            self.text = self.text[:match.start(4)] + body + self.text[match.end(4):]
            self.cells[instance][1][pin] = net
            return
        sys.exit(f"case: {instance} is not in the netlist")

    # the register behind a port, through the buffers and inverters before it
    def register_of(self, net):
        while net in self.driver:
            cell, pins = self.cells[self.driver[net]]
            if "D" in pins and "CLK" in pins:
                return self.driver[net]
            if not cell.startswith(PASS_THROUGH):
                break
            net = pins["A"]
        sys.exit(f"case: no register found behind {net}")

    def declares(self, net):
        pattern = r"^\s*(input|output|wire)\s+(\[[^]]*\]\s*)?%s\s*;" % re.escape(net)
        return re.search(pattern, self.text, re.M) is not None

    def declare(self, net):
        header_end = self.text.index(";", self.text.index("module ")) + 1
        self.text = self.text[:header_end] + f"\n wire {net};" + self.text[header_end:]


def module_of(path):
    with open(path) as model:
        found = re.search(r"^\s*module\s+(\w+)", model.read(), re.M)
    if not found:
        sys.exit(f"case: {path} holds no module")
    return found.group(1)


def read_chains(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            if line.strip():
                chain, position, instance = line.split()
                chains.setdefault(int(chain), {})[int(position)] = plain(instance)
    return chains


def read_case(path):
    steps = []
    with open(path) as case:
        for line in case:
            words = line.split("#", 1)[0].split()
            if words:
                steps.append(words)
    return steps


def build(args):
    netlists = {"harq_part": Netlist(args.part_netlist), "harq_top": Netlist(args.top_netlist)}
    chains = {"harq_part": read_chains(args.part_chains), "harq_top": read_chains(args.top_chains)}
    models = []
    plusargs = []
    for words in read_case(args.case):
        verb = words[0]
        if verb == "skip":
            level, chain, position = words[1], int(words[2]), int(words[3])
            flops = chains[level][chain]
            netlist = netlists[level]
            netlist.connect(flops[position + 1], "SI", netlist.pin(flops[position], "SI"))
        elif verb == "tie":
            level, chain, position, value = words[1], int(words[2]), int(words[3]), words[4]
            netlists[level].connect(chains[level][chain][position], "SI", f"1'b{value}")
        elif verb == "open":
            level, port = words[1], words[2]
            netlist = netlists[level]
            if OPEN_NET not in netlist.text:
                netlist.declare(OPEN_NET)
            netlist.connect(netlist.register_of(port), "D", OPEN_NET)
        elif verb == "drive":
            level, instance, pin, net = words[1], words[2], words[3], words[4]
            if not netlists[level].declares(net):
                sys.exit(f"case: {net} is not a net of {level}")
            netlists[level].connect(instance, pin, net)
        elif verb == "model":
            models.append(words[1])
        elif verb == "plusarg":
            plusargs.append(words[1])
        elif verb != "fails":
            sys.exit(f"{args.case}: unknown step {verb}")

    os.makedirs(args.out, exist_ok=True)
    for level, netlist in netlists.items():
        with open(os.path.join(args.out, f"{level}.v"), "w") as copy:
            copy.write(netlist.text)

    # a case's model stands in for the model of the same module
    replaced = {module_of(model) for model in models}
    kept = [model for model in args.models if module_of(model) not in replaced]
    with open(os.path.join(args.out, "models.f"), "w") as listing:
        listing.write("".join(f"{model}\n" for model in kept + models))
    with open(os.path.join(args.out, "plusargs.f"), "w") as listing:
        listing.write("".join(f"{plusarg}\n" for plusarg in plusargs))


def natural(item):
    return [int(word) if word.isdigit() else word for word in item.split()]


# The check must fail, and name as failing exactly the items of the case.
def judge(args):
    expected = {" ".join(words[1:]) for words in read_case(args.case) if words[0] == "fails"}
    with open(args.log) as log:
        reported = {match.group(1).split(" (")[0] for match in re.finditer(r"^FAIL ([^:]+):", log.read(), re.M)}
    if args.status == 0:
        sys.exit(f"{args.case}: the check passed on the faulty input")
    if reported != expected:
        missing = ", ".join(sorted(expected - reported, key=natural)) or "none"
        extra = ", ".join(sorted(reported - expected, key=natural)) or "none"
        sys.exit(f"{args.case}: not reported {missing}; reported beyond the case {extra}")
    print(f"{args.case}: the check failed on exactly {', '.join(sorted(expected, key=natural))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    netlists = commands.add_parser("build")
    netlists.add_argument("case")
    netlists.add_argument("--part-netlist", required=True)
    netlists.add_argument("--top-netlist", required=True)
    netlists.add_argument("--part-chains", required=True)
    netlists.add_argument("--top-chains", required=True)
    netlists.add_argument("--models", nargs="+", required=True, help="the macros' simulation models")
    netlists.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("case")
    verdict.add_argument("log")
    verdict.add_argument("status", type=int, help="exit status of the check")
    args = parser.parse_args()
    if args.command == "build":
        build(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
