#!/usr/bin/env python3
"""Writes the frozen layout's netlist with the fan-in cones of changed registers
copied in from a netlist synthesized from the changed RTL.

eco_netlist.py --layout final.v --synth new.v --module TOP --models DIR
    [--macro-models F ..] --register NAME [--register NAME ..]
    [--rename OLD=NEW ..] --prefix PREFIX --out patched.v

Each named register (its name in the new netlist) gets the D input of the new
netlist: the gates between it and the registers, memories and ports that feed
it are copied with PREFIX on their names, and their inputs are joined to the
same register, memory or port pins of the layout. Register names match in both
netlists, since synthesis keeps them; gate and net names do not. Dead gates are
left to the layout tool, which removes what no longer drives anything.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from netlist import Netlist, base_cell, model_files, read_directions  # noqa: E402

SEQUENTIAL = re.compile(r"^(S?DFF|DHL|DLL|ICG)")


def is_leaf(netlist, instance):
    """Registers, clock gates and memories end a cone."""
    cell = netlist.instances[instance][0]
    kit_cell = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return not kit_cell or SEQUENTIAL.match(base_cell(cell)) is not None


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def cone(synth, root_net):
    """Gates of the fan-in cone of a net, and the leaf nets at its border."""
    gates, leaves, queue = [], set(), [root_net]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("'") or net in synth.ports:
            leaves.add(net)
            continue
        if net in synth.assigns:
            queue.append(synth.assigns[net])
            continue
        driver = synth.drivers.get(net)
        if driver is None:
            raise ValueError(f"net {net} of the new netlist has no driver")
        instance = driver[0]
        if is_leaf(synth, instance):
            leaves.add(net)
            continue
        if instance not in gates:
            gates.append(instance)
        cell, connections = synth.instances[instance]
        for pin, nets in connections.items():
            if (instance, pin) in synth.outputs_of:
                continue
            queue.extend(nets)
    return gates, leaves


def layout_net(layout, synth, net, renames):
    """The layout's net that carries a leaf net of the new netlist."""
    if net.startswith("'"):
        return "1'b" + net[1:]
    if net in synth.ports:
        return net
    instance, pin = synth.drivers[net]
    instance = renames.get(instance, instance)
    found = layout.pins.get((instance, pin))
    if found is None:
        raise ValueError(f"leaf {net} of the new netlist: the layout has no pin {instance}/{pin}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--rename", action="append", default=[], help="OLD=NEW, register names in the layout")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", nargs=2, metavar=("IN", "OUT"),
                        help="scan chain list of the layout, written again with the renamed registers")
    args = parser.parse_args()

    outputs = read_directions(model_files(args.models, args.macro_models))
    layout = Netlist(args.layout, args.module)
    layout.pin_bits(outputs, {})
    synth = Netlist(args.synth, args.module)
    synth.pin_bits(outputs, {})
    synth.outputs_of = {(instance, pin) for instance, pin in synth.drivers.values()}

    # new name -> old name in the layout
    renames = {}
    for pair in args.rename:
        old, new = pair.split("=", 1)
        if old not in layout.instances:
            sys.exit(f"eco_netlist.py: the layout has no register {old}")
        renames[new] = old

    added_nets = {}
    added_gates = []
    new_inputs = {}
    for register in args.register:
        if register not in synth.instances:
            sys.exit(f"eco_netlist.py: the new netlist has no register {register}")
        target = renames.get(register, register)
        if target not in layout.instances:
            sys.exit(f"eco_netlist.py: the layout has no register {target}")
        root = synth.pins[(register, "D")]
        gates, leaves = cone(synth, root)

        def mapped(net):
            if net in leaves:
                return layout_net(layout, synth, net, renames)
            if net in synth.assigns:
                return mapped(synth.assigns[net])
            if net not in added_nets:
                added_nets[net] = f"{args.prefix}n{len(added_nets)}"
            return added_nets[net]

        for gate in gates:
            if gate in [g for g, _ in added_gates]:
                continue
            cell, connections = synth.instances[gate]
            pins = {pin: [mapped(net) for net in nets] for pin, nets in connections.items()}
            added_gates.append((gate, (cell, pins)))
        new_inputs[target] = (register, mapped(root))
        print(f"{register}: {len(gates)} gates, {len(leaves)} leaf nets")

    with open(args.layout) as handle:
        text = handle.read()
    for target, (register, net) in new_inputs.items():
        pattern = re.compile(r"(\s)" + re.escape(escaped(target)) + r"(\s*\()(.*?)(\);)", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"eco_netlist.py: no instance statement of {target}")
        body = re.sub(r"\.D\([^)]*\)", f".D({escaped(net)})", match.group(3))
        if body == match.group(3) and f".D({escaped(net)})" not in body:
            sys.exit(f"eco_netlist.py: {target} has no D pin")
        text = text[:match.start()] + match.group(1) + escaped(register) + match.group(2) + body + match.group(4) \
            + text[match.end():]

    lines = [f" wire {escaped(net)};" for net in added_nets.values()]
    for gate, (cell, pins) in added_gates:
        name = args.prefix + re.sub(r"[^\w]", "_", gate)
        connections = ",\n    ".join(
            f".{pin}({escaped(nets[0]) if len(nets) == 1 else '{' + ', '.join(map(escaped, nets)) + '}'})"
            for pin, nets in pins.items())
        lines.append(f" {cell} {name} ({connections});")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{len(added_gates)} gates and {len(added_nets)} nets added, {len(new_inputs)} register inputs moved")

    if args.chains:
        chain_names = {old.replace("[", "\\[").replace("]", "\\]"): new.replace("[", "\\[").replace("]", "\\]")
                       for new, old in renames.items()}
        renamed = 0
        with open(args.chains[0]) as source, open(args.chains[1], "w") as target:
            for line in source:
                fields = line.split()
                if len(fields) == 3 and fields[2] in chain_names:
                    fields[2] = chain_names[fields[2]]
                    renamed += 1
                    line = " ".join(fields) + "\n"
                target.write(line)
        if renamed != len(renames):
            sys.exit(f"eco_netlist.py: {renamed} of {len(renames)} renamed registers found in {args.chains[0]}")


if __name__ == "__main__":
    main()
