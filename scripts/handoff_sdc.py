#!/usr/bin/env python3
"""Self-contained constraints of the hand-off: cleaning the timer's written SDC, and comparing the figures that it
gives with those of the project's constraint copies."""

import argparse
import re
import sys
from pathlib import Path

# Standard SDC commands, and the object queries that may stand in their
# brackets. Anything else, a source, a proc or a variable, would tie the
# file to the place where it was written.
COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "group_path", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_false_path", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_max_delay", "set_max_time_borrow",
    "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_case_analysis", "set_drive", "set_driving_cell", "set_fanout_load", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_fanout",
    "set_max_transition", "set_min_capacitance", "set_operating_conditions", "set_port_fanout_number",
    "set_resistance", "set_timing_derate", "set_wire_load_min_block_size", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_selection_group",
}
QUERIES = {
    "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports",
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design",
}
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")


class SdcError(Exception):
    pass


def commands(text):
    """Commands of an SDC file, continuation lines joined, comments and blank lines left out."""
    found, pending = [], ""
    for line in text.splitlines():
        line = line.rstrip()
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        line = (pending + line).strip()
        pending = ""
        if line and not line.startswith("#"):
            found.append(line)
    if pending.strip():
        raise SdcError("the file ends inside a continued line")
    return found


LISTED = re.compile(r"\[list((?:\s*\[\w+ \{[^{}]*\}\])+)\s*\]")
QUERY = re.compile(r"\[(\w+) \{([^{}]*)\}\]")


def merge_lists(command):
    """A Tcl list of queries of one kind, as the timer writes several objects, made one query of them all."""
    def merged(match):
        queries = QUERY.findall(match.group(1))
        if len({name for name, _ in queries}) != 1:
            return match.group(0)
        return f"[{queries[0][0]} {{{' '.join(names for _, names in queries)}}}]"
    return LISTED.sub(merged, re.sub(r"\s+", " ", command))


def foreign(command):
    """What in one command is not plain SDC, or None. Names stand in braces,
    where a bracket or a dollar is part of the name."""
    bare = re.sub(r"\{[^{}]*\}", "{}", command)
    words = bare.split()
    if words[0] not in COMMANDS:
        return f"'{words[0]}' is not an SDC command"
    if "$" in bare:
        return "it reads a variable"
    if ";" in bare:
        return "it holds more than one command"
    for query in re.findall(r"\[\s*([^\s\]]+)", bare):
        if query not in QUERIES:
            return f"'[{query}' is not an object query"
    return None


def clean(written, out):
    """The written file without its banner, held to plain SDC. Returns the reference pins that it names."""
    found = [merge_lists(command) for command in commands(Path(written).read_text())]
    faults = [f"{command[:80]}: {reason}" for command in found for reason in [foreign(command)] if reason]
    if faults:
        raise SdcError(f"{written}: not plain SDC: " + "; ".join(faults[:5]))
    if not any(command.startswith("create_clock") for command in found):
        raise SdcError(f"{written}: creates no clock")
    Path(out).write_text("\n".join(found) + "\n")
    return sorted({pin for command in found for pin in REFERENCE.findall(command)})


def figures(path):
    """{key: slack in ps} of a figures report, and its header."""
    path = Path(path)
    if not path.is_file():
        raise SdcError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise SdcError(f"{path}: cut off before its end line")
    header, values = {}, {}
    for line in lines[:-1]:
        words = line.split()
        if words[0] in ("level", "mode", "corner", "constraints"):
            header[words[0]] = words[1]
        elif words[0] in ("worst", "path", "port"):
            values[tuple(words[:-1])] = float(words[-1])
        else:
            raise SdcError(f"{path}: unreadable line '{line}'")
    return header, values


def cutoff(values, kind):
    """The largest slack among the worst endpoints of one kind that a report lists."""
    listed = [value for key, value in values.items() if key[0] == "path" and key[1] == kind]
    return max(listed, default=float("-inf"))


def compare(copy_path, self_path, tolerance):
    """Misses between the figures of the copies and of the self-contained file, and the number compared."""
    copy_header, copy = figures(copy_path)
    self_header, own = figures(self_path)
    for key in ("level", "mode", "corner"):
        if copy_header.get(key) != self_header.get(key):
            raise SdcError(f"{self_path}: {key} {self_header.get(key)} against {copy_header.get(key)} of {copy_path}")
    misses = []
    for first, second, text in ((copy, own, "the copies"), (own, copy, "the self-contained file")):
        for key in sorted(first.keys() - second.keys()):
            # Each side lists its worst endpoints, and ties at the end of
            # the list may fall either way, so an endpoint that only one
            # side lists counts where the other side's list should hold it.
            if key[0] == "path" and first[key] >= cutoff(second, key[1]):
                continue
            misses.append(f"{' '.join(key)} is timed with {text} only ({first[key]:.2f} ps)")
    for key in sorted(copy.keys() & own.keys()):
        if abs(copy[key] - own[key]) > tolerance:
            misses.append(f"{' '.join(key)}: copies {copy[key]:.2f} ps, self-contained {own[key]:.2f} ps")
    return misses, len(copy.keys() & own.keys())


def check(level, pairs, tolerance, out):
    lines, status = [], "PASS"
    for name, (copy_path, self_path) in pairs.items():
        try:
            misses, compared = compare(copy_path, self_path, tolerance)
        except SdcError as error:
            misses, compared = [str(error)], 0
        lines.append(f"{name}: {compared} figures compared, {len(misses)} differ")
        lines += [f"miss: {name}: {miss}" for miss in misses]
        if misses or not compared:
            status = "FAIL"
    lines.append(f"self-contained constraints of {level}: {status}")
    Path(out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status == "PASS"


def read_case(path):
    """{port, max, misses} of a planted fault's case file."""
    case = {"misses": []}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        word, _, rest = line.partition(" ")
        if word == "miss":
            case["misses"].append(rest.strip())
        elif word in ("port", "max"):
            case[word] = rest.strip()
        else:
            raise SdcError(f"{path}: unreadable line '{line}'")
    if "port" not in case or "max" not in case or not case["misses"]:
        raise SdcError(f"{path}: give port, max and at least one miss")
    return case


def plant(case_path, source, out):
    """The self-contained file with the latest input delay of one port changed."""
    case = read_case(case_path)
    pattern = re.compile(r"^set_input_delay (\S+) (.* -max .*\[get_ports \{" + re.escape(case["port"]) + r"\}\])$")
    lines = Path(source).read_text().splitlines()
    hits = [index for index, line in enumerate(lines) if pattern.match(line)]
    if len(hits) != 1:
        raise SdcError(f"{source}: {len(hits)} latest input delays of {case['port']}, not one")
    lines[hits[0]] = pattern.sub(lambda match: f"set_input_delay {case['max']} {match.group(2)}", lines[hits[0]])
    Path(out).write_text("\n".join(lines) + "\n")


def judge(case_path, status, report):
    """Whether the check failed on the planted fault and on nothing else."""
    case = read_case(case_path)
    lines = Path(report).read_text().splitlines() if Path(report).is_file() else []
    misses = [line for line in lines if line.startswith("miss:")]
    faults = []
    if status != 1:
        faults.append(f"the check exited {status}, not 1")
    if not lines or not lines[-1].endswith(": FAIL"):
        faults.append("the report does not end on FAIL")
    for expected in case["misses"]:
        if not any(expected + ":" in miss for miss in misses):
            faults.append(f"no miss names {expected}")
    others = [miss for miss in misses if not any(expected + ":" in miss for expected in case["misses"])]
    if others:
        faults.append(f"{len(others)} other misses, the first: {others[0]}")
    for line in misses:
        print(line)
    verdict = "PASS" if not faults else "FAIL"
    for fault in faults:
        print(f"fault: {fault}")
    print(f"case {Path(case_path).stem}: {verdict}")
    return not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands_parser = parser.add_subparsers(dest="command", required=True)
    cleaning = commands_parser.add_parser("clean", help="hold the timer's written SDC to plain SDC and keep its commands")
    cleaning.add_argument("written")
    cleaning.add_argument("out")
    checking = commands_parser.add_parser("check", help="compare the figures of each mode and corner")
    checking.add_argument("--level", required=True)
    checking.add_argument("--pair", action="append", required=True, metavar="NAME=COPY,SELF",
                          help="figures with the copies and with the self-contained file")
    checking.add_argument("--tolerance", type=float, default=0.01, help="ps; the reports give slack to 0.01 ps")
    checking.add_argument("--out", required=True)
    planting = commands_parser.add_parser("plant", help="change one input delay of a self-contained file")
    planting.add_argument("--case", required=True)
    planting.add_argument("source")
    planting.add_argument("out")
    judging = commands_parser.add_parser("judge", help="hold a check's report on a planted fault to its case")
    judging.add_argument("--case", required=True)
    judging.add_argument("--status", type=int, required=True, help="exit status of the check")
    judging.add_argument("report")
    args = parser.parse_args()

    try:
        if args.command == "clean":
            for pin in clean(args.written, args.out):
                print(f"reference {pin}")
            return 0
        if args.command == "plant":
            plant(args.case, args.source, args.out)
            return 0
        if args.command == "judge":
            return 0 if judge(args.case, args.status, args.report) else 1
        pairs = {}
        for pair in args.pair:
            name, _, files = pair.partition("=")
            copy_path, _, self_path = files.partition(",")
            if not name or not copy_path or not self_path:
                raise SdcError(f"--pair {pair}: give NAME=COPY,SELF")
            pairs[name] = (copy_path, self_path)
        return 0 if check(args.level, pairs, args.tolerance, args.out) else 1
    except SdcError as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
