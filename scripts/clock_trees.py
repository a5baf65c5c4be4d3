#!/usr/bin/env python3
"""Writes the clock tree record from the clock figures of the timing sessions."""

import argparse
import sys

from timing_reports import ReportError, fields, figure, number, read_report

CORNERS = ("SS", "FF")
PERIODS = {"clk": 1250.0, "reg_clk": 5000.0}
PORT_WINDOW = 0.05


def clock_figures(path, corner, unannotated_max):
    """{(level, clock): {'registers': {...}, 'ports': {...}, 'distance': (ps, mean, register)}} and memory figures."""
    _, lines = read_report(path, corner)
    unannotated = figure(lines, "unannotated_drivers", path) + figure(lines, "partially_annotated_drivers", path)
    if unannotated > unannotated_max:
        raise ReportError(f"{path}: {unannotated:.0f} loaded nets without full parasitics (at most {unannotated_max})")
    clocks, memories = {}, {}
    for tokens in lines:
        if tokens[0] == "clock" and len(tokens) >= 5:
            entry = clocks.setdefault((tokens[1], tokens[2]), {})
            if tokens[3] in ("registers", "ports"):
                entry[tokens[3]] = fields(tokens[4:], path)
            elif tokens[3] == "port_distance" and len(tokens) == 9:
                entry["distance"] = (number(tokens[4], path), number(tokens[6], path), tokens[8])
            else:
                raise ReportError(f"{path}: unreadable line {' '.join(tokens)}")
        elif tokens[0] == "memory_pin" and len(tokens) == 4:
            memory, _, pin = tokens[2].rpartition("/")
            memories.setdefault(memory, {}).setdefault("pins", {})[pin] = \
                None if tokens[3] == "none" else float(tokens[3])
        elif tokens[0] == "memory_registers" and len(tokens) >= 6:
            memories.setdefault(tokens[2], {})[tokens[3]] = fields(tokens[4:], path)
    for key, entry in clocks.items():
        if entry.get("registers", {}).get("count", 0) and not {"ports", "distance"} <= entry.keys():
            raise ReportError(f"{path}: no port register figures for {' '.join(key)}")
    return clocks, memories


def table(title, header, rows):
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    return out + [""]


def ps(value):
    return f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="name of the run, as in the runs table")
    parser.add_argument("--note", default="", help="a sentence on the databases, for the record")
    for corner in CORNERS:
        parser.add_argument(f"--part-{corner.lower()}", required=True, help=f"partition alone at {corner}")
        parser.add_argument(f"--flat-{corner.lower()}", required=True, help=f"assembled hierarchy at {corner}")
    parser.add_argument("--unannotated-max", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        part, flat, memories = {}, {}, {}
        for corner in CORNERS:
            part[corner], memories[corner] = clock_figures(getattr(args, f"part_{corner.lower()}"), corner,
                                                           args.unannotated_max)
            flat[corner], _ = clock_figures(getattr(args, f"flat_{corner.lower()}"), corner, args.unannotated_max)
            needed = [(part, ("harq_part", "clk")), (flat, ("harq_top", "clk")), (flat, ("harq_top", "reg_clk"))]
            needed += [(flat, (f"u_part{index}", "clk")) for index in range(8)]
            for source, key in needed:
                entry = source[corner].get(key, {})
                if not entry.get("registers", {}).get("count") or not entry["ports"].get("count"):
                    raise ReportError(f"no figures of {' '.join(key)} at {corner}")
            if len(memories[corner]) != 3:
                raise ReportError(f"{len(memories[corner])} memories at {corner}, 3 expected")
            for memory, entry in memories[corner].items():
                if not entry.get("pins") or None in entry["pins"].values():
                    raise ReportError(f"{memory} has no clocked clock pin at {corner}")
                for side in ("launch", "capture"):
                    if not entry.get(side, {}).get("count"):
                        raise ReportError(f"{memory} has no {side} register at {corner}")
    except (ReportError, ValueError) as error:
        print(f"clock report: FAIL, unreadable: {error}")
        return 1

    levels = [("harq_part", "clk", part), ("harq_top", "clk", flat), ("harq_top", "reg_clk", flat)]
    latency_rows, port_rows = [], []
    for corner in CORNERS:
        for level, clock, source in levels:
            entry = source[corner][(level, clock)]
            registers = entry["registers"]
            latency_rows.append([f"``{level}``", f"``{clock}``", corner, f"{registers['count']:.0f}",
                                 ps(registers["min"]), ps(registers["mean"]), ps(registers["max"]), ps(registers["skew"])])
            distance, mean, worst = entry["distance"]
            window = PORT_WINDOW * PERIODS[clock]
            port_rows.append([f"``{level}``", f"``{clock}``", corner, f"{entry['ports']['count']:.0f}",
                              ps(entry["ports"]["mean"]), ps(mean), ps(distance), ps(window),
                              "yes" if distance <= window else "no"])

    copy_rows = []
    for index in range(8):
        copy = f"u_part{index}"
        row = [f"``{copy}``"]
        for corner in CORNERS:
            registers = flat[corner][(copy, "clk")]["registers"]
            top = flat[corner][("harq_top", "clk")]["registers"]["mean"]
            row += [ps(registers["mean"]), ps(registers["skew"]), ps(registers["mean"] - top)]
        row.append(ps(flat["SS"][(copy, "clk")]["distance"][0]))
        copy_rows.append(row)

    memory_rows = []
    for corner in CORNERS:
        for memory, entry in sorted(memories[corner].items()):
            for pin, latency in sorted(entry.get("pins", {}).items()):
                row = [f"``{memory}/{pin}``", corner, ps(latency)]
                for side in ("launch", "capture"):
                    group = entry[side]
                    row += [f"{group['count']:.0f}", f"{ps(group['min'])} to {ps(group['max'])}",
                            ps(latency - group["mean"])]
                memory_rows.append(row)

    out = ["Clock trees", "===========", "",
           f"This record is written by ``scripts/clock_trees.py`` from the clock figures of run ``{args.run}``,",
           "and is copied into runs/ from the build on purpose, by make records.", ""] + ([args.note.strip(), ""] if args.note.strip() else []) + [
           "Every latency is the arrival of the rising edge of the clock at a clock pin, midway between",
           "the early and the late arrival with the 5% derates, in picoseconds from the clock port. The",
           "partition is timed alone from its own clock pin with its functional constraints, and the top",
           "in the assembled hierarchy with the top's functional constraints, from the extracted",
           "parasitics of both levels. Memories and clock gates are left out of the register figures.", "",
           "Registers", "---------", ""]
    out += table("Register clock pins", ["level", "clock", "corner", "registers", "min", "mean", "max", "skew"],
                 latency_rows)
    out += ["Port registers", "--------------", "",
            "A port register is one that the worst path from an input or to an output meets. Its distance",
            "is taken from the mean latency of all registers of its clock, and the window is 5% of the",
            "period of that clock.", ""]
    out += table("Port registers against the register mean",
                 ["level", "clock", "corner", "port registers", "port mean", "register mean", "worst distance",
                  "window", "within"], port_rows)
    out += ["Partitions in place", "-------------------", "",
            "The offset is the mean latency of a copy's registers less that of the top's own registers on",
            "``clk``. The port budgets of the partition carry an offset of 150 ps. The port distance is",
            "that of the copy's port registers from its own mean at SS.", ""]
    out += table("Partition copies in the assembled hierarchy",
                 ["copy", "SS mean", "SS skew", "SS offset", "FF mean", "FF skew", "FF offset", "port distance"],
                 copy_rows)
    out += ["Memories", "--------", "",
            "Each memory clock pin is set against the registers that launch its inputs (up to 50 worst",
            "paths to each input) and those that capture its outputs. The difference is the pin's latency",
            "less the mean of those registers.", ""]
    out += table("Memory clock pins in the partition",
                 ["pin", "corner", "latency", "launching", "their range", "pin less mean", "capturing",
                  "their range", "pin less mean"], memory_rows)
    with open(args.out, "w") as file:
        file.write("\n".join(out).rstrip() + "\n")
    print(f"clock report: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
