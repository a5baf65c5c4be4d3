#!/usr/bin/env python3
"""Judges the delay annotation and the timing checks of one gate-level run."""
import argparse
import re
import sys

REPORT_COLUMNS = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
FIRST_STAGE = "meta"
PARTITION_CELLS = 8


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the simulator's log of the run")
    parser.add_argument("--report", required=True, help="its timing check report")
    parser.add_argument("--synchronizers", required=True, help="the top's synchronizer flops")
    parser.add_argument("--scope", required=True, help="hierarchical name of the top in the bench")
    args = parser.parse_args()

    with open(args.log) as log:
        log_text = log.read()
    findings, numbers = annotation_findings(log_text)
    violations = read_violations(args.report, log_text)

    # The first stage of a synchronizer samples another clock's signal, so
    # its violations are expected. Any other violation is a finding.
    expected = {f"{args.scope}.{name}" for name in read_synchronizers(args.synchronizers)}
    at_synchronizers = {}
    for violation in violations:
        instance = violation["instance"]
        if instance in expected:
            at_synchronizers[instance] = at_synchronizers.get(instance, 0) + 1
        else:
            findings.append(f"timing {instance}: {violation['check']} at {violation['t']} ps, "
                            f"limit {violation['limit']} ps, short by {violation['short_by']} ps")

    if numbers:
        print(f"annotation: {numbers['cells'][1]} cells, {numbers['paths'][0]} paths, {numbers['wires'][0]} wires, "
              f"{numbers['checks'][0]} checks, {numbers['memories'][1]} memories at their pins")
    print(f"timing checks: {len(violations)} violations, {sum(at_synchronizers.values())} at synchronizer first stages")
    for instance, count in sorted(at_synchronizers.items()):
        print(f"  {instance}: {count}")
    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        sys.exit(1)
    print("TIMING CHECKS PASS")


if __name__ == "__main__":
    main()
