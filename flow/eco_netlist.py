#!/usr/bin/env python3
"""Writes the frozen layout's netlist with the fan-in cones of changed registers
copied in from a netlist synthesized from the changed RTL.

eco_netlist.py --layout final.v --synth new.v --module TOP --models DIR
    [--macro-models F ..] (--register NAME .. | --changed)
    [--rename OLD=NEW ..] [--new-register NAME=NEIGHBOUR ..]
    --prefix PREFIX --out patched.v [--chains IN OUT]

Each named register (its name in the new netlist) gets the D input of the new
netlist: the gates between it and the registers, memories and ports that feed
it are copied with PREFIX on their names, and their inputs are joined to the
same register, memory or port pins of the layout. Register names match in both
netlists, since synthesis keeps them; gate and net names do not. Dead gates are
left to the layout tool, which removes what no longer drives anything.

With --changed the endpoints are found instead of named: every register D
input, clock gate enable and memory input whose cone in the new netlist ends
on other registers, memories or ports than in the layout. A register that
only changed its inferred type keeps its layout instance and name.
A register that is new takes its clock and scan enable from the named
neighbour and follows it on the neighbour's scan chain. A name given with
--new-register may hold '*', and the registers that it matches follow the
neighbour in name order. A neighbour that holds '*' deals them out in
turn, at most four to each, over the layout's registers that it matches and
whose clock no clock gate drives, so that no clock net takes many new loads
and the scan chains of those registers share the new ones. Clock gates are matched by the registers that they
drive, since synthesis numbers them, and keep their layout names.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from netlist import Netlist, base_cell, model_files, read_directions  # noqa: E402

SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")
REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def is_leaf(netlist, instance):
    """Registers, clock gates and memories end a cone."""
    cell = netlist.instances[instance][0]
    return not KIT_CELL.search(cell) or SEQUENTIAL.match(base_cell(cell)) is not None


VECTORS = set()


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    bit = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", name)
    if bit and bit.group(1) in VECTORS:
        return name
    return "\\" + name + " "


def is_port(netlist, net):
    return net in netlist.ports or re.sub(r"\[\d+\]$", "", net) in netlist.ports


def cone(synth, root_net):
    """Gates of the fan-in cone of a net, and the leaf nets at its border."""
    gates, leaves, queue = [], set(), [root_net]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("'") or is_port(synth, net):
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


def layout_net(layout, synth, net, renames, added_registers):
    """The layout's net that carries a leaf net of the new netlist."""
    if net.startswith("'"):
        return "1'b" + net[1:]
    if is_port(synth, net):
        return net
    instance, pin = synth.drivers[net]
    if instance in added_registers:
        return added_registers[instance]
    instance = renames.get(instance, instance)
    found = layout.pins.get((instance, pin))
    if found is None:
        raise ValueError(f"leaf {net} of the new netlist: the layout has no pin {instance}/{pin}")
    return found


def supports(netlist):
    """A function giving the registers, memories and ports at the border of a net's cone."""
    inputs = {}
    for (instance, pin), net in netlist.pins.items():
        if netlist.drivers.get(net) != (instance, pin):
            inputs.setdefault(instance, []).append(net)
    memo = {}
    sys.setrecursionlimit(200000)

    def support(net):
        if net in memo:
            return memo[net]
        driver = netlist.drivers.get(net)
        if net.startswith("'"):
            found = frozenset()
        elif driver is not None and is_leaf(netlist, driver[0]):
            found = frozenset([driver])
        elif driver is not None:
            found = frozenset().union(*[support(source) for source in inputs.get(driver[0], [])])
        elif net in netlist.assigns:
            found = support(netlist.assigns[net])
        elif is_port(netlist, net):
            found = frozenset([("port", net)])
        else:
            raise ValueError(f"{netlist.path}: net {net} has no driver")
        memo[net] = found
        return found
    return support


def endpoint_pins(netlist):
    """(instance, pin bit) of every register D, clock gate enable and memory input."""
    found = []
    for (instance, pin), net in netlist.pins.items():
        cell = netlist.instances[instance][0]
        if not KIT_CELL.search(cell):
            if netlist.drivers.get(net) != (instance, pin):
                found.append((instance, pin))
        elif pin == "D" and REGISTER.match(base_cell(cell)):
            found.append((instance, pin))
        elif pin == "ENA" and base_cell(cell).startswith("ICG"):
            found.append((instance, pin))
    return found


def registers(netlist):
    return {name for name, (cell, _) in netlist.instances.items()
            if KIT_CELL.search(cell) and REGISTER.match(base_cell(cell))}


def clocked(netlist, loads, gate):
    """Registers that a clock gate drives, through the buffers of a clock tree."""
    found, queue = set(), [netlist.pins[(gate, "GCLK")]]
    while queue:
        for instance, pin in loads.get(queue.pop(), []):
            if is_leaf(netlist, instance):
                found.add(instance)
            else:
                queue += [netlist.pins[key] for key in netlist.output_pins.get(instance, [])]
    return found


def load_index(netlist):
    loads = {}
    netlist.output_pins = {}
    for (instance, pin), net in netlist.pins.items():
        if netlist.drivers.get(net) == (instance, pin):
            netlist.output_pins.setdefault(instance, []).append((instance, pin))
        else:
            loads.setdefault(net, []).append((instance, pin))
    return loads


def find_changes(layout, synth, renames, added):
    """Endpoints of the new netlist whose cone ends on other leaves than in the layout."""
    new_support = supports(synth)
    old_support = supports(layout)
    new_loads = load_index(synth)
    old_loads = load_index(layout)
    backward = {new: old for new, old in renames.items()}

    def as_layout(leaf):
        if leaf[0] == "port":
            return leaf
        return (backward.get(leaf[0], leaf[0]), leaf[1])
    changes = []
    for instance, pin in endpoint_pins(synth):
        if instance in added:
            changes.append((instance, pin, None))
            continue
        target = renames.get(instance, instance)
        if (target, pin) not in layout.pins:
            raise ValueError(f"the layout has no pin {target}/{pin}")
        cell = synth.instances[instance][0]
        if base_cell(cell).startswith("ICG") and \
                {renames.get(name, name) for name in clocked(synth, new_loads, instance)} \
                != clocked(layout, old_loads, target):
            raise ValueError(f"clock gate {instance} drives other registers in the two netlists")
        new = {as_layout(leaf) for leaf in new_support(synth.pins[(instance, pin)])}
        old = set(old_support(layout.pins[(target, pin)]))
        if new != old:
            changes.append((instance, pin, target))
    return changes


def match_clock_gates(layout, synth, renames):
    """New clock gate name -> layout clock gate that drives the same registers."""
    new_loads = load_index(synth)
    old_loads = load_index(layout)
    old_gates = {}
    for name, (cell, _) in layout.instances.items():
        if KIT_CELL.search(cell) and base_cell(cell).startswith("ICG"):
            old_gates[frozenset(clocked(layout, old_loads, name))] = name
    found = {}
    for name, (cell, _) in synth.instances.items():
        if KIT_CELL.search(cell) and base_cell(cell).startswith("ICG"):
            driven = frozenset(renames.get(register, register) for register in clocked(synth, new_loads, name))
            if driven not in old_gates:
                sys.exit(f"eco_netlist.py: clock gate {name} drives registers that no clock gate of the layout "
                         "drives; leave its registers ungated in synthesis")
            found[name] = old_gates[driven]
    return found


NEW_PER_NEIGHBOUR = 4


def ungated(netlist, register):
    """True when the register's clock comes through buffers alone."""
    net = netlist.pins[(register, "CLK")]
    while not is_port(netlist, net):
        driver = netlist.drivers.get(net)
        if driver is None:
            return False
        cell = base_cell(netlist.instances[driver[0]][0])
        if cell.startswith("ICG"):
            return False
        inputs = [nets for pin, nets in netlist.instances[driver[0]][1].items() if pin == "A"]
        if not inputs:
            return False
        net = inputs[0][0]
    return True


def pattern_match(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def statement_span(text, name):
    forms = {escaped(name), "\\" + name + " "}
    pattern = re.compile(r"(\s)(?:" + "|".join(map(re.escape, forms)) + r")(\s*\()(.*?)(\);)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"eco_netlist.py: no instance statement of {name}")
    return match


def set_pin(body, pin, nets):
    """The statement body with one pin connected to the given bits, most significant first."""
    start = body.find(f".{pin}(")
    if start < 0:
        sys.exit(f"eco_netlist.py: no pin {pin} in {body[:60]}")
    depth, end = 0, start + len(pin) + 1
    while True:
        if body[end] == "(":
            depth += 1
        elif body[end] == ")":
            depth -= 1
            if depth == 0:
                break
        end += 1
    value = escaped(nets[0]) if len(nets) == 1 else "{" + ", ".join(map(escaped, nets)) + "}"
    return body[:start] + f".{pin}({value})" + body[end + 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--register", action="append", default=[])
    parser.add_argument("--changed", action="store_true", help="find the changed endpoints")
    parser.add_argument("--rename", action="append", default=[], help="OLD=NEW, register names in the layout")
    parser.add_argument("--new-register", action="append", default=[], help="NAME=NEIGHBOUR")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", nargs=2, metavar=("IN", "OUT"),
                        help="scan chain list of the layout, written again with the renamed registers")
    args = parser.parse_args()
    if bool(args.register) == args.changed:
        sys.exit("eco_netlist.py: give either --register or --changed")

    outputs = read_directions(model_files(args.models, args.macro_models))
    layout = Netlist(args.layout, args.module)
    layout.pin_bits(outputs, {})
    VECTORS.update(layout.ranges)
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

    # new registers, and registers whose inferred type alone changed
    patterns = [pair.split("=", 1) for pair in args.new_register]
    neighbours = {}
    added_registers = {}
    retyped = set()
    if args.changed:
        old_registers = registers(layout) - set(renames.values())
        new_registers = registers(synth)
        unmatched = sorted(name for name in new_registers - old_registers if name not in renames)
        stem = {}
        for name in old_registers - new_registers:
            stem.setdefault(name.split("$")[0], []).append(name)
        used = set()
        for name in unmatched:
            pattern = next((pattern for pattern, _ in patterns if pattern_match(pattern, name)), None)
            if pattern is not None:
                neighbours[name] = dict(patterns)[pattern]
                used.add(pattern)
                added_registers[name] = args.prefix + re.sub(r"[^\w]", "_", name) + "_q"
                continue
            candidates = stem.get(name.split("$")[0], [])
            if len(candidates) != 1:
                sys.exit(f"eco_netlist.py: register {name} is new; name its neighbour with --new-register")
            renames[name] = candidates[0]
            retyped.add(name)
        for pattern, _ in patterns:
            if pattern not in used:
                sys.exit(f"eco_netlist.py: {pattern} is not a new register of the new netlist")
        shared = {}
        for name in sorted(neighbours):
            if "*" in neighbours[name]:
                shared.setdefault(neighbours[name], []).append(name)
        layout_registers = sorted(registers(layout))
        for pattern, names in shared.items():
            hosts = [name for name in layout_registers if pattern_match(pattern, name) and ungated(layout, name)]
            if len(hosts) * NEW_PER_NEIGHBOUR < len(names):
                sys.exit(f"eco_netlist.py: {pattern} gives {len(hosts)} registers on a free clock for "
                         f"{len(names)} new ones")
            for index, name in enumerate(names):
                neighbours[name] = hosts[index % len(hosts)]
        for new, old in match_clock_gates(layout, synth, renames).items():
            if new != old:
                renames[new] = old
                retyped.add(new)
        changes = find_changes(layout, synth, renames, added_registers)
    else:
        changes = []
        for register in args.register:
            if register not in synth.instances:
                sys.exit(f"eco_netlist.py: the new netlist has no register {register}")
            target = renames.get(register, register)
            if target not in layout.instances:
                sys.exit(f"eco_netlist.py: the layout has no register {target}")
            changes.append((register, "D", target))

    added_nets = {}
    added_gates = []
    added_names = set()
    new_inputs = {}
    for instance, pin, target in changes:
        root = synth.pins[(instance, pin)]
        gates, leaves = cone(synth, root)

        def mapped(net):
            if net in leaves:
                return layout_net(layout, synth, net, renames, added_registers)
            if net in synth.assigns:
                return mapped(synth.assigns[net])
            if net not in added_nets:
                added_nets[net] = f"{args.prefix}n{len(added_nets)}"
            return added_nets[net]

        for gate in gates:
            if gate in added_names:
                continue
            cell, connections = synth.instances[gate]
            pins = {name: [mapped(net) for net in nets] for name, nets in connections.items()}
            added_gates.append((gate, (cell, pins)))
            added_names.add(gate)
        new_inputs.setdefault((instance, target), {})[pin] = mapped(root)
        if not args.changed:
            print(f"{instance}: {len(gates)} gates, {len(leaves)} leaf nets")

    with open(args.layout) as handle:
        text = handle.read()

    # pins of a bus are set bit by bit on the layout's list
    edits = 0
    for (instance, target), bits in new_inputs.items():
        if target is None:
            continue
        match = statement_span(text, target)
        body = match.group(3)
        connections = layout.instances[target][1]
        for pin in sorted({name.split("[")[0] for name in bits}):
            nets = list(connections[pin])
            for index in range(len(nets)):
                name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                if name in bits:
                    nets[index] = bits[name]
            body = set_pin(body, pin, nets)
            edits += 1
        name = target if instance in retyped else instance
        text = text[:match.start()] + match.group(1) + escaped(name) + match.group(2) + body + match.group(4) \
            + text[match.end():]

    edited = {instance for instance, target in new_inputs if target is not None}
    for new, old in renames.items():
        if new not in edited and new not in retyped:
            match = statement_span(text, old)
            text = text[:match.start()] + match.group(1) + escaped(new) + match.group(2) + match.group(3) \
                + match.group(4) + text[match.end():]

    # new registers join their neighbour's clock, scan enable and chain
    chain_lines = []
    if args.chains:
        with open(args.chains[0]) as source:
            chain_lines = [line.split() for line in source if line.strip()]
    inserted = []
    lines = [f" wire {escaped(net)};" for net in added_nets.values()]
    lines += [f" wire {escaped(net)};" for net in added_registers.values()]
    groups = {}
    for register in sorted(added_registers):
        groups.setdefault(neighbours[register], []).append(register)
    for neighbour_name, group in groups.items():
        neighbour = renames.get(neighbour_name, neighbour_name)
        if neighbour not in layout.instances:
            sys.exit(f"eco_netlist.py: the layout has no register {neighbour}")
        cell, connections = layout.instances[neighbour]
        scan = "SI" in connections
        if scan:
            if not args.chains:
                sys.exit(f"eco_netlist.py: {group[0]} needs --chains to join a scan chain")
            listed = neighbour.replace("[", "\\[").replace("]", "\\]")
            at = [index for index, fields in enumerate(chain_lines) if fields[2] == listed]
            if len(at) != 1 or at[0] + 1 >= len(chain_lines) or chain_lines[at[0] + 1][0] != chain_lines[at[0]][0]:
                sys.exit(f"eco_netlist.py: {neighbour} is not inside one scan chain")
            follower = chain_lines[at[0] + 1][2].replace("\\[", "[").replace("\\]", "]")
            follower = next((new for new, old in renames.items() if old == follower and new not in retyped),
                            follower)
        scan_in = layout.pins[(neighbour, "QN")] if scan else None
        for register in group:
            output = added_registers[register]
            pins = {"CLK": layout.pins[(neighbour, "CLK")],
                    "D": new_inputs[(register, None)]["D"]}
            if scan:
                pins["SE"] = layout.pins[(neighbour, "SE")]
                pins["SI"] = scan_in
                scan_in = output
                register_cell = cell
            else:
                register_cell = synth.instances[register][0]
            pins["QN"] = output
            connections_text = ",\n    ".join(f".{pin}({escaped(net)})" for pin, net in pins.items())
            lines.append(f" {register_cell} {escaped(register)} ({connections_text});")
        if scan:
            match = statement_span(text, follower)
            body = set_pin(match.group(3), "SI", [scan_in])
            text = text[:match.start()] + match.group(1) + escaped(follower) + match.group(2) + body \
                + match.group(4) + text[match.end():]
            inserted.append((at[0], group))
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
    if args.changed:
        print(f"{len(changes)} endpoints changed, {len(retyped)} registers of a new type kept, "
              f"{len(added_registers)} registers added, {edits} pins set")
    print(f"{len(added_gates)} gates and {len(added_nets)} nets added, {len(new_inputs)} register inputs moved")

    if args.chains:
        chain_names = {old.replace("[", "\\[").replace("]", "\\]"): new.replace("[", "\\[").replace("]", "\\]")
                       for new, old in renames.items() if new not in retyped}
        renamed = 0
        for fields in chain_lines:
            if fields[2] in chain_names:
                fields[2] = chain_names[fields[2]]
                renamed += 1
        for at, group in sorted(inserted, reverse=True):
            chain = chain_lines[at][0]
            for register in reversed(group):
                chain_lines.insert(at + 1, [chain, "0", register.replace("[", "\\[").replace("]", "\\]")])
        position = {}
        for fields in chain_lines:
            fields[1] = str(position.get(fields[0], 0))
            position[fields[0]] = int(fields[1]) + 1
        with open(args.chains[1], "w") as target:
            target.writelines(" ".join(fields) + "\n" for fields in chain_lines)
        if renamed != len(chain_names):
            sys.exit(f"eco_netlist.py: {renamed} of {len(chain_names)} renamed registers found in {args.chains[0]}")


if __name__ == "__main__":
    main()
