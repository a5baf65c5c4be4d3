#!/usr/bin/env python3
"""Writes the port budgets of one level in each mode, as its SDC files set them."""
import argparse
import collections
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import INTERFACES, pattern_regex  # noqa: E402

RECORDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sdc_record.tcl")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")


def read_config(path):
    """A sign-off configuration with its included files; their tables of arrays add up."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.pop("include", [])
    for other in [included] if isinstance(included, str) else included:
        extra = read_config(other)
        for key, value in extra.items():
            if key == "timing":
                for name, entries in value.items():
                    config.setdefault("timing", {}).setdefault(name, [])
                    config["timing"][name] = entries + config["timing"][name]
            elif isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = value + config[key]
            else:
                config.setdefault(key, value)
    return config


def read_ports(path, module):
    """Port bits of a module's header in a netlist, in declaration order."""
    ports = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            match = DECLARATION.match(line)
            if match:
                direction, high, low, names = match.groups()
                for name in (word.strip() for word in names.split(",")):
                    if high is None:
                        ports.append((name, None, direction))
                    else:
                        step = -1 if int(high) >= int(low) else 1
                        ports.extend((name, bit, direction) for bit in range(int(high), int(low) + step, step))
            elif re.match(r"^\s*(wire|assign|endmodule)\b", line) or re.match(r"^\s*\w+\s+\\?\S+\s*\(", line):
                break
    if not ports:
        raise ValueError(f"{path}: no ports of module {module}")
    return ports


def bit_name(name, bit):
    return name if bit is None else f"{name}[{bit}]"


def sdc_regex(pattern):
    """An SDC object pattern: * and ? are wildcards, brackets are literal."""
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def record(sdc_files, variables):
    result = subprocess.run(["tclsh", RECORDER, " ".join(variables), *sdc_files],
                            capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise ValueError(f"reading {' '.join(sdc_files)}: {result.stderr.strip().splitlines()[0]}")
    lines = [line.split("\t") for line in result.stdout.splitlines() if line]
    known = {"clock", "uncertainty", "delay", "case", "max_delay", "variable"}
    for fields in lines:
        if fields[0] not in known:
            raise ValueError(f"unparsed line from the SDC reader: {' '.join(fields)}")
    return lines


def mode_budgets(lines, names):
    """Per port bit: its clock role, delays by kind and end, case value and bound."""
    clocks = {}
    uncertainty = collections.defaultdict(dict)
    ports = {name: {"delays": {}, "clock": None} for name in names}
    variables = {}

    def matching(patterns):
        found = []
        for pattern in patterns:
            regex = sdc_regex(pattern)
            found += [name for name in names if regex.match(name)]
        return found

    for fields in lines:
        kind = fields[0]
        if kind == "clock":
            clocks[fields[1]] = float(fields[2])
            for name in matching(fields[3:]):
                ports[name]["clock"] = fields[1]
        elif kind == "uncertainty":
            for clock in fields[3:]:
                uncertainty[clock][fields[1]] = float(fields[2])
        elif kind == "delay":
            direction, end, clock, value = fields[1], fields[2], fields[3], float(fields[4])
            for name in matching(fields[5:]):
                ports[name]["delays"][(direction, end)] = (clock, value)
        elif kind == "case":
            for name in matching(fields[2:]):
                ports[name]["case"] = fields[1]
        elif kind == "max_delay":
            for name in matching(fields[2:]):
                ports[name]["max_delay"] = float(fields[1])
        elif kind == "variable":
            variables[fields[1]] = fields[2]
    return clocks, uncertainty, ports, variables


def number(value):
    return f"{value:g}"


def cell(port, direction, clocks):
    """One mode's budget of a port bit as table text."""
    if port["clock"]:
        return f"clock ``{port['clock']}``"
    kind = "output" if direction == "output" else "input"
    texts = []
    high = port["delays"].get((kind, "max"))
    low = port["delays"].get((kind, "min"))
    if high and low:
        clock, value = high
        share = f" ({100 * value / clocks[clock]:.0f}%)" if clock in clocks else ""
        texts.append(f"{number(value)}{share} / {number(low[1])}")
    elif high or low:
        texts.append(f"{'max ' + number(high[1]) if high else 'min ' + number(low[1])}")
    if "max_delay" in port:
        texts.append(f"max delay {number(port['max_delay'])}")
    if "case" in port:
        texts.append(f"held at {port['case']}")
    return ", ".join(texts)


def interface_of(level, name):
    for interface, patterns in INTERFACES.get(level, []):
        if pattern_regex(patterns).match(name):
            return interface
    return ""


def delay_clock(port, direction):
    kind = "output" if direction == "output" else "input"
    found = {port["delays"][key][0] for key in ((kind, "max"), (kind, "min")) if key in port["delays"]}
    return {f"``{clock}``" for clock in found}


def bit_range(bits):
    if bits == [None]:
        return ""
    return f"[{bits[0]}]" if len(bits) == 1 else f"[{bits[0]}:{bits[-1]}]"


def csv_cell(text):
    text = str(text)
    return f'"{text}"' if "," in text or '"' in text else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--netlist", required=True, help="a netlist with the level's module, for its ports")
    parser.add_argument("--module", required=True)
    parser.add_argument("--variables", nargs="*", default=[], help="SDC variables to list with their values")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        config = read_config(args.config)
        modes = [(mode["name"], mode["sdc"]) for mode in config.get("mode", [])]
        if not modes:
            raise ValueError(f"{args.config}: no [[mode]]")
        ports = read_ports(args.netlist, args.module)
        names = [bit_name(name, bit) for name, bit, _ in ports]
        budgets = {}
        settings = {}
        for mode, sdc_files in modes:
            clocks, uncertainty, found, variables = mode_budgets(record(sdc_files, args.variables), names)
            budgets[mode] = (clocks, found)
            settings[mode] = (clocks, uncertainty, variables, sdc_files)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"port_budgets.py: {error}")

    # every port has a clock role, a delay or a constant in every mode
    faults = []
    for mode, (clocks, found) in budgets.items():
        for name, bit, direction in ports:
            port = found[bit_name(name, bit)]
            if not cell(port, direction, clocks):
                faults.append(f"{mode}: {bit_name(name, bit)} has no budget, clock or constant")
    for fault in faults:
        print("FAIL  " + fault)
    if faults:
        sys.exit(f"port_budgets.py: {len(faults)} port bits without a budget")

    mode_names = [mode for mode, _ in modes]
    lines = [f".. Generated by scripts/port_budgets.py from {args.config}, its modes' SDC files and the ports of "
             f"{args.netlist}. Do not edit.", ""]
    lines += [".. csv-table:: Clocks of each mode",
              "   :header: mode, clock, period (ps), setup uncertainty (ps), hold uncertainty (ps), SDC", ""]
    for mode in mode_names:
        clocks, uncertainty, _, sdc_files = settings[mode]
        for clock, period in clocks.items():
            cells = [mode, f"``{clock}``", number(period), number(uncertainty[clock].get("setup", 0)),
                     number(uncertainty[clock].get("hold", 0)), " ".join(f"``{path}``" for path in sdc_files)]
            lines.append("   " + ", ".join(csv_cell(text) for text in cells))
    lines.append("")

    listed = []
    for name in args.variables:
        values = collections.OrderedDict()
        for mode in mode_names:
            if name in settings[mode][2]:
                values.setdefault(settings[mode][2][name], []).append(mode)
        listed += [(name, value, modes) for value, modes in values.items()]
    if listed:
        lines += [".. csv-table:: Settings of the port constraints", "   :header: variable, value, modes", ""]
        for name, value, modes in listed:
            lines.append(f"   ``{name}``, {value}, {' '.join(modes)}")
        lines.append("")

    # one row for each run of bits of a port whose budgets agree
    lines += [".. csv-table:: Port budgets, outside delay in ps from the mean clock arrival, max (share of the "
              "period) / min",
              "   :header: port, direction, interface, clock, " + ", ".join(mode_names), ""]
    by_port = collections.OrderedDict()
    for name, bit, direction in ports:
        by_port.setdefault((name, direction), []).append(bit)
    ordered = sorted(by_port.items(), key=lambda item: (
        interface_order(args.module, bit_name(item[0][0], item[1][0])), item[0][0]))
    for (name, direction), bits in ordered:
        runs = []
        for bit in sorted(bits, key=lambda bit: -1 if bit is None else bit, reverse=True):
            port_cells = [cell(budgets[mode][1][bit_name(name, bit)], direction, budgets[mode][0])
                          for mode in mode_names]
            clock = ", ".join(sorted({text for mode in mode_names for text in
                                      delay_clock(budgets[mode][1][bit_name(name, bit)], direction)}))
            if runs and runs[-1][1] == (port_cells, clock):
                runs[-1][0].append(bit)
            else:
                runs.append(([bit], (port_cells, clock)))
        for run_bits, (port_cells, clock) in runs:
            interface = interface_of(args.module, bit_name(name, run_bits[0]))
            cells = [f"``{name}{bit_range(run_bits)}``", direction, interface, clock, *port_cells]
            lines.append("   " + ", ".join(csv_cell(text) for text in cells))
    lines.append("")

    limits = [entry for entry in config.get("timing", {}).get("port", []) if any(
        key in entry for key in ("input_ns", "output_ns", "input_pct", "output_pct"))]
    if limits:
        lines += [".. csv-table:: Bounds that sign-off holds the budgets to (min / max)",
                  "   :header: ports, modes, input, output", ""]
        for entry in limits:
            names_text = " ".join(f"``{pattern}``" for pattern in entry["name"])
            cells = [names_text, " ".join(entry.get("modes", ["all"])), bound(entry, "input"), bound(entry, "output")]
            lines.append("   " + ", ".join(csv_cell(text) for text in cells))
        lines.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.module}: {len(by_port)} ports, {len(ports)} bits, modes {', '.join(mode_names)}")


def interface_order(level, name):
    for index, (_, patterns) in enumerate(INTERFACES.get(level, [])):
        for place, pattern in enumerate(patterns):
            if pattern_regex([pattern]).match(name):
                return index, place
    return len(INTERFACES.get(level, [])), 0


def bound(entry, kind):
    if f"{kind}_ns" in entry:
        low, high = entry[f"{kind}_ns"]
        return f"{number(1000 * low)} ps / {number(1000 * high)} ps"
    if f"{kind}_pct" in entry:
        low, high = entry[f"{kind}_pct"]
        return f"{number(low)}% / {number(high)}%"
    return ""


if __name__ == "__main__":
    main()
