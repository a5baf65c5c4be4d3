#!/usr/bin/env python3
"""Adds the growth of each data input's late port-net delay with its slew
to the setup tables of a level's Liberty view, along the constrained pin
transition axis."""

import argparse
import bisect
import re


def growth_at(points, slew):
    """Linear between the measured slews, flat beyond the last."""
    slews = [s for s, _ in points]
    if slew >= slews[-1]:
        return points[-1][1]
    i = max(bisect.bisect_right(slews, slew) - 1, 0)
    (s0, g0), (s1, g1) = points[i], points[i + 1]
    return g0 + (g1 - g0) * (slew - s0) / (s1 - s0)


def read_growth(path):
    growth = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        port, edge, values = words[0], words[1], [float(w) for w in words[2:]]
        growth[(port, edge)] = list(zip(values[0::2], values[1::2]))
    return growth


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+);", body))
        indices = dict(re.findall(r'(index_\d)\("([^"]*)"\)', body))
        found[match.group(1)] = (variables, indices)
    return found


TABLE = re.compile(r'(?P<edge>rise|fall)_constraint\((?P<template>\w+)\)\s*\{(?P<body>[^{}]*)\}')


def patch(text, growth):
    known = templates(text)
    pins = list(re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text))
    out = []
    last = 0
    changed = 0
    for number, pin in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        port = pin.group(1)
        block = text[pin.end():end]
        if (port, "rise") not in growth:
            continue

        def timing(match):
            nonlocal changed
            group = match.group(0)
            if not re.search(r"timing_type\s*:\s*setup_rising;", group):
                return group

            def table(found):
                nonlocal changed
                variables, indices = known[found.group("template")]
                body = found.group("body")
                axis = next(k for k, v in variables.items() if v == "constrained_pin_transition")
                key = "index_" + axis[-1]
                own = re.search(key + r'\("([^"]*)"\)', body)
                index = [float(v) for v in (own.group(1) if own else indices[key]).split(",")]
                rows = re.findall(r'"([^"]*)"', body[body.index("values"):])
                points = growth[(port, found.group("edge"))]
                new = []
                for row in rows:
                    values = [float(v) for v in row.split(",")]
                    if axis == "variable_2":
                        values = [v + growth_at(points, s) for v, s in zip(values, index)]
                    new.append(values)
                if axis == "variable_1":
                    new = [[v + growth_at(points, s) for v in row] for row, s in zip(new, index)]
                changed += 1
                text_rows = ",\\\n ".join('"' + ",".join(f"{v:.2f}".rstrip("0").rstrip(".") for v in row) + '"' for row in new)
                head = body[:body.index("values")]
                return f'{found.group("edge")}_constraint({found.group("template")}) {{{head}values({text_rows});\n        }}'
            return TABLE.sub(table, group)

        block = re.sub(r"timing\(\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", timing, block)
        out.append(text[last:pin.end()])
        out.append(block)
        last = end
    out.append(text[last:])
    return "".join(out), changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True)
    parser.add_argument("--growth", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    growth = read_growth(args.growth)
    text = open(args.view).read()
    missing = sorted({port for port, _ in growth} - set(re.findall(r'\bpin\("([^"]+)"\)', text)))
    if not growth or missing:
        raise SystemExit(f"view_port_wire: no growth read, or ports not in the view: {missing[:5]}")
    text, changed = patch(text, growth)
    if not changed:
        raise SystemExit("view_port_wire: no setup table was changed")
    open(args.out, "w").write(text)
    print(f"{changed} setup tables given the port nets' slew-dependent delay")


if __name__ == "__main__":
    main()
