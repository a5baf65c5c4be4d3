#!/usr/bin/env python3
"""Judges the delay annotation and the timing checks of one gate-level run."""
import argparse
import os
import re
import sys

REPORT_COLUMNS = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
FIRST_STAGE = "meta"
PARTITION_CELLS = 8
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_\w+")
SCAN_PINS = ("SI", "SE")
CHECK_KINDS = {"SETUP": ["$setup"], "HOLD": ["$hold"], "SETUPHOLD": ["$setup", "$hold"]}
OTHER_KINDS = {"RECOVERY", "REMOVAL", "RECREM", "SKEW", "BIDIRECTSKEW", "WIDTH", "PERIOD", "NOCHANGE"}
EDGES = {"posedge", "negedge", "01", "10", "0z", "z1", "1z", "z0"}
TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


def read_synchronizers(path):
    with open(path) as listing:
        names = [line.strip() for line in listing if line.strip()]
    if not names:
        sys.exit(f"{path}: no synchronizers listed")
    return {name for name in names if name.split(".")[-1].split("$")[0] == FIRST_STAGE}


# The annotation line must show every cell, path, wire and check of the
# file applied, and every memory timed at its pins.
def annotation_findings(log_text):
    line = next((line for line in log_text.splitlines() if line.startswith("[sdf] ")), None)
    if line is None:
        return ["sdf: no annotation line in the log"], None
    numbers = {}
    patterns = {
        "cells": r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)",
        "paths": r"IOPATH (\d+) \((\d+) applied\)",
        "wires": r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)",
        "checks": r"TIMINGCHECK (\d+) \((\d+) applied\)",
        "errors": r"parse errors (\d+)",
        "memories": r"macro shells: (\d+)/(\d+) matched",
    }
    for name, pattern in patterns.items():
        found = re.search(pattern, line)
        if not found:
            return [f"sdf: unreadable annotation line, no {name} figure"], None
        numbers[name] = [int(value) for value in found.groups()]
    findings = []
    matched, cells, missing, mismatched = numbers["cells"]
    if matched != cells or missing or mismatched or cells == 0:
        findings.append(f"sdf: {matched} of {cells} cells matched, {missing} not found, {mismatched} of another type")
    for name in ("paths", "checks"):
        total, applied = numbers[name]
        if applied != total or total == 0:
            findings.append(f"sdf: {applied} of {total} {name} applied")
    total, applied, unresolved = numbers["wires"]
    if applied != total or unresolved or total == 0:
        findings.append(f"sdf: {applied} of {total} wires applied, {unresolved} unresolved")
    if numbers["errors"][0]:
        findings.append(f"sdf: {numbers['errors'][0]} parse errors")
    matched, memories = numbers["memories"]
    if matched != memories or memories != 3 * PARTITION_CELLS:
        findings.append(f"sdf: {matched} of {memories} memories timed at their pins")
    return findings, numbers


def read_violations(path, log_text):
    with open(path) as report:
        rows = [line.rstrip("\n").split("\t") for line in report if line.strip()]
    if not rows or rows[0] != REPORT_COLUMNS:
        sys.exit(f"{path}: not a timing check report")
    violations = []
    for row in rows[1:]:
        if len(row) != len(REPORT_COLUMNS) or not all(re.fullmatch(r"-?\d+", row[index]) for index in (0, 4, 5, 6, 7)):
            sys.exit(f"{path}: unreadable row {row}")
        violations.append(dict(zip(REPORT_COLUMNS, row)))
    summary = re.search(r"^\[tchk\] timing checks \([^)]*\): (\d+) violation", log_text, re.M)
    if not summary:
        sys.exit("no timing check summary in the log")
    if int(summary.group(1)) != len(violations):
        sys.exit(f"the log counts {summary.group(1)} violations, the report lists {len(violations)}")
    return violations


def bench_text(path, seen=()):
    if path in seen:
        sys.exit(f"{path}: includes itself")
    with open(path) as bench:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", bench.read(), flags=re.S)
    folder = os.path.dirname(path)
    for name in re.findall(r'`include\s+"([^"]+)"', text):
        text += "\n" + bench_text(os.path.join(folder, name), seen + (path,))
    return text


# The bench must declare scan_en as a constant 0 and name it nowhere else,
# its included files counted.
def holds_scan_enable_low(path):
    statements = [" ".join(found.split()) for found in re.findall(r"[^;]*\bscan_en\b[^;]*;", bench_text(path))]
    return statements == ["logic scan_en = 1'b0;"]


def sdf_name(text, divider):
    name = []
    characters = iter(text)
    for character in characters:
        if character == "\\":
            name.append(next(characters, ""))
        else:
            name.append("." if character == divider else character)
    return "".join(name)


# the lists of one cell's entries, up to the parenthesis that closes the cell
def sdf_tree(text):
    stack = [[]]
    for token in re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+', text):
        if token == "(":
            stack.append([])
        elif token != ")":
            stack[-1].append(token)
        elif len(stack) > 1:
            done = stack.pop()
            stack[-1].append(done)
        else:
            return stack[0]
    raise ValueError("the cell does not close")


def data_pin(spec):
    while isinstance(spec, list) and spec and spec[0] == "COND":
        spec = spec[-1]
    if isinstance(spec, list) and len(spec) == 2 and spec[0] in EDGES:
        spec = spec[1]
    if not isinstance(spec, str):
        raise ValueError(f"no port in {spec}")
    return re.sub(r"\[\d+(:\d+)?\]$", "", spec)


def limit_value(value, selection):
    if not isinstance(value, list) or len(value) > 1 or (value and not isinstance(value[0], str)):
        raise ValueError(f"no value in {value}")
    parts = value[0].split(":") if value else [""]
    if len(parts) not in (1, 3):
        raise ValueError(f"no value in {value}")
    chosen = parts[0] if len(parts) == 1 else parts[{"Min": 0, "Typ": 1, "Max": 2}[selection]]
    return float(chosen) if chosen else None


# setup and hold limits of each data pin of the named instances, in ps
def read_sdf_checks(path, instances, selection):
    divider, scale, cell_type = ".", 1.0, None
    wanted = set(instances)
    blocks = {}
    current = None
    with open(path) as sdf:
        for line in sdf:
            entry = line.lstrip()
            if current is not None:
                if not entry.startswith("(CELL"):
                    blocks[current][1].append(line)
                    continue
                current = None
                if not wanted:
                    break
            if entry.startswith("(DIVIDER"):
                divider = entry.split()[1].rstrip(")")
            elif entry.startswith("(TIMESCALE"):
                found = re.fullmatch(r"\(TIMESCALE\s*(1|10|100)(?:\.0*)?\s*(fs|ps|ns|us)\s*\)", entry.strip())
                if not found:
                    sys.exit(f"{path}: unreadable {entry.strip()}")
                scale = int(found.group(1)) * TIME_UNITS[found.group(2)]
            elif entry.startswith("(CELLTYPE"):
                cell_type = entry.split('"')[1] if entry.count('"') == 2 else None
            elif entry.startswith("(INSTANCE"):
                name = sdf_name(entry[len("(INSTANCE"):].strip().rstrip(")").strip(), divider)
                if name in wanted:
                    wanted.discard(name)
                    current = name
                    blocks[name] = (cell_type, [])

    checks = {}
    for name, (cell_type, lines) in blocks.items():
        limits = []
        try:
            for group in sdf_tree("".join(lines)):
                if not isinstance(group, list) or not group or group[0] != "TIMINGCHECK":
                    continue
                for entry in group[1:]:
                    kind = entry[0] if isinstance(entry, list) and entry else None
                    if kind in OTHER_KINDS:
                        continue
                    if kind not in CHECK_KINDS or len(entry) < 3 + len(CHECK_KINDS[kind]):
                        raise ValueError(f"unknown timing check {entry}")
                    pin = data_pin(entry[1])
                    for check, value in zip(CHECK_KINDS[kind], entry[3:]):
                        number = limit_value(value, selection)
                        if number is not None:
                            limits.append((check, pin, number * scale))
        except ValueError as error:
            sys.exit(f"{path}: unreadable timing checks of {name}: {error}")
        checks[name] = (cell_type, limits)
    return checks


# A scan flop does not sample SI while SE is 0, and SE never moves in such a run.
def leave_out_scan_inputs(violations, scope, sdf, log_text):
    prefix = f"{scope}."
    candidates = {violation["instance"][len(prefix):] for violation in violations
                  if violation["instance"].startswith(prefix) and SCAN_FLOP.fullmatch(violation["cell"])}
    checks = {}
    if candidates:
        selection = re.search(r"^\[sdf\] \S+ \((Min|Typ|Max),", log_text, re.M)
        if not selection:
            sys.exit("no delay selection in the annotation line")
        checks = read_sdf_checks(sdf, candidates, selection.group(1))

    # The report names no pin, so a check is matched to its pin by its limit
    # in the delay file. A limit that another pin's check shares stays a
    # finding, as does a flop that the file does not list.
    kept = []
    left_out = {}
    for violation in violations:
        cell_type, limits = checks.get(violation["instance"][len(prefix):], (None, []))
        pins = {pin for check, pin, limit in limits
                if check == violation["check"] and abs(limit - int(violation["limit"])) <= 0.5}
        if cell_type == violation["cell"] and pins and pins <= set(SCAN_PINS):
            key = (violation["instance"], violation["check"], " or ".join(pin for pin in SCAN_PINS if pin in pins),
                   violation["limit"])
            left_out[key] = left_out.get(key, 0) + 1
        else:
            kept.append(violation)
    return kept, left_out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the simulator's log of the run")
    parser.add_argument("--report", required=True, help="its timing check report")
    parser.add_argument("--synchronizers", required=True, help="the top's synchronizer flops")
    parser.add_argument("--scope", required=True, help="hierarchical name of the top in the bench")
    parser.add_argument("--scan-enable-low", metavar="BENCH", help="the run's bench, which holds scan_en at 0")
    parser.add_argument("--sdf", help="the delay file of the run")
    args = parser.parse_args()
    if args.scan_enable_low and not args.sdf:
        parser.error("--scan-enable-low needs --sdf")
    if args.scan_enable_low and not holds_scan_enable_low(args.scan_enable_low):
        sys.exit(f"{args.scan_enable_low}: scan_en is not held at 0 throughout the bench")

    with open(args.log) as log:
        log_text = log.read()
    findings, numbers = annotation_findings(log_text)
    violations = read_violations(args.report, log_text)

    # The first stage of a synchronizer samples another clock's signal, so
    # its violations are expected, as are those at the scan inputs of a run
    # that holds scan_en at 0. Any other violation is a finding.
    expected = {f"{args.scope}.{name}" for name in read_synchronizers(args.synchronizers)}
    at_synchronizers = {}
    others = []
    for violation in violations:
        instance = violation["instance"]
        if instance in expected:
            at_synchronizers[instance] = at_synchronizers.get(instance, 0) + 1
        else:
            others.append(violation)

    left_out = {}
    if args.scan_enable_low:
        others, left_out = leave_out_scan_inputs(others, args.scope, args.sdf, log_text)

    for violation in others:
        findings.append(f"timing {violation['instance']}: {violation['check']} at {violation['t']} ps, "
                        f"limit {violation['limit']} ps, short by {violation['short_by']} ps")

    if numbers:
        print(f"annotation: {numbers['cells'][1]} cells, {numbers['paths'][0]} paths, {numbers['wires'][0]} wires, "
              f"{numbers['checks'][0]} checks, {numbers['memories'][1]} memories at their pins")
    print(f"timing checks: {len(violations)} violations, {sum(at_synchronizers.values())} at synchronizer first stages")
    for instance, count in sorted(at_synchronizers.items()):
        print(f"  {instance}: {count}")
    if args.scan_enable_low:
        print(f"timing checks left out at scan inputs with scan_en held at 0: {sum(left_out.values())}")
        for (instance, check, pins, limit), count in sorted(left_out.items()):
            print(f"  {instance}: {check} on {pins}, limit {limit} ps: {count}")
    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        sys.exit(1)
    print("TIMING CHECKS PASS")


if __name__ == "__main__":
    main()
