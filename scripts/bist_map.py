#!/usr/bin/env python3
"""Maps the memories under BIST from the RTL and netlists, and holds the map to the gate-level BIST runs."""
import argparse
import csv
import os
import re
import sys

BLOCK = "harq_part"
# March C-: up w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); down r0
MARCH_OPERATIONS = 10
REGISTERS = ("STATUS", "BIST_CTRL", "BIST_FAIL", "BIST_CYCLES")
LOG_MACRO = re.compile(r"^macro (\d+) \(partition (\d+) ([a-z ]+)\): (pass|fail, as expected)$")
LOG_CYCLES = re.compile(r"^BIST_CYCLES (\d+), start request to done read (\d+) core cycles$")
LOG_READY = re.compile(r"^ready and idle at cycle \d+$")
LOG_PASS = re.compile(r"^GATE MBIST PASS: BIST_FAIL 0x([0-9a-fA-F]+) as expected, (\d+) cycles, (.+)$")
LOG_TIMING_PASS = re.compile(r"^TIMING CHECKS PASS$")
# the timing judge's figures, with its count at each synchronizer
LOG_RUN = [re.compile(pattern) for pattern in (
    r"^annotation: \d+ cells, \d+ paths, \d+ wires, \d+ checks, \d+ memories at their pins$",
    r"^timing checks: \d+ violations, \d+ at synchronizer first stages$", r"^  \S+: \d+$")]


def read(path):
    with open(path) as handle:
        return handle.read()


def one(pattern, text, what, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        raise ValueError(f"cannot find {what}")
    return match


def banks_from_rtl(rtl):
    """Fail bit m of a partition -> (wrapper module, wrapper instance, macro cell, macro instance)."""
    engine = read(f"{rtl}/mbist_eng.sv")
    prefixes = {int(bit): prefix for bit, prefix in
                re.findall(r"assign\s+mismatch\[(\d)\]\s*=[^;]*?\b([a-z])_rdata\b", engine)}
    if sorted(prefixes) != [0, 1, 2]:
        raise ValueError(f"{rtl}/mbist_eng.sv: mismatch bits {sorted(prefixes)}, expected 0 to 2")
    partition = read(f"{rtl}/{BLOCK}.sv")
    wrappers = {}
    for module, instance, body in re.findall(r"^\s*(mem_\w+)\s+(u_\w+)\s*\((.*?)\);", partition, re.M | re.S):
        found = set(re.findall(r"\.bist_\w+\s*\(\s*([a-z])_\w+\s*\)", body))
        if len(found) != 1:
            raise ValueError(f"{rtl}/{BLOCK}.sv: {instance} takes BIST ports from {sorted(found)}")
        wrappers[found.pop()] = (module, instance)
    banks = {}
    for bit, prefix in prefixes.items():
        if prefix not in wrappers:
            raise ValueError(f"{rtl}/{BLOCK}.sv: no memory wrapper on the {prefix}_ BIST ports")
        module, instance = wrappers[prefix]
        macro = one(r"^\s*(fake\w+)\s+(u_\w+)\s*\(", read(f"{rtl}/{module}.sv"), f"the macro in {module}", re.M)
        banks[bit] = (module, instance, macro.group(1), macro.group(2))
    return banks


def march_cycles(rtl):
    width = int(one(r"logic\s*\[(\d+):0\]\s*address_q\s*;", read(f"{rtl}/mbist_eng.sv"), "the march address").group(1))
    return MARCH_OPERATIONS << (width + 1)


def fail_bits_from_rtl(rtl, parts):
    """Partition p's fail bits as BIST_FAIL bits, checked along the RTL from the partition to the register."""
    top = read(f"{rtl}/harq_top.sv")
    for part in range(parts):
        body = one(rf"\b{BLOCK}\s+u_part{part}\s*\((.*?)\);", top, f"u_part{part} in harq_top.sv", re.S).group(1)
        index = one(r"\.bist_fail\s*\(\s*part_bist_fail\[(\d+)\]\s*\)", body, f"bist_fail of u_part{part}").group(1)
        if int(index) != part:
            raise ValueError(f"harq_top.sv: u_part{part} drives part_bist_fail[{index}]")
    one(r"\.part_bist_fail\s*\(\s*part_bist_fail\s*\)", top, "part_bist_fail into the BIST controller")
    one(r"\.fail\s*\(\s*bist_fail\s*\)", top, "the controller's fail bits")
    one(r"\.bist_fail\s*\(\s*bist_fail\s*\)", top, "the fail bits into the register file")
    one(r"fail\[3\s*\*\s*p\s*\+:\s*3\]\s*<=\s*fail_q\[p\]", read(f"{rtl}/mbist_ctl.sv"),
        "fail[3*p +: 3] in mbist_ctl.sv")
    one(r"ADDR_BIST_FAIL\s*:\s*top_rdata\s*=\s*\{[^;]*,\s*bist_fail\s*\}\s*;", read(f"{rtl}/reg_file.sv"),
        "BIST_FAIL read as the low bits")


def registers_from_rtl(rtl):
    """Top register addresses and the STATUS bits, from the register file."""
    text = read(f"{rtl}/reg_file.sv")
    names = {"STATUS": "ADDR_STATUS", "BIST_CTRL": "ADDR_BIST_CTRL", "BIST_FAIL": "ADDR_BIST_FAIL",
             "BIST_CYCLES": "ADDR_BIST_CYCLES"}
    addresses = {}
    for register, parameter in names.items():
        value = one(rf"localparam\s+logic\s*\[7:0\]\s*{parameter}\s*=\s*8'h([0-9a-fA-F]+)\s*;", text, parameter)
        addresses[register] = int(value.group(1), 16)
    one(r"top_hit\s*=\s*addr\[15:8\]\s*==\s*8'd0", text, "the top's register window")
    fields = one(r"ADDR_STATUS\s*:\s*top_rdata\s*=\s*\{([^;]*)\}\s*;", text, "the STATUS word").group(1)
    status = {}
    bit = 0
    for field in reversed([field.strip() for field in fields.split(",")]):
        sized = re.fullmatch(r"(\d+)'[dbh]\w+", field)
        if sized:
            bit += int(sized.group(1))
            continue
        status[field.lstrip("|")] = bit
        bit += 1
    if bit != 32:
        raise ValueError(f"reg_file.sv: the STATUS word has {bit} bits")
    start = one(r"ADDR_BIST_CTRL\s*:\s*begin(.*?)end", text, "the BIST_CTRL write", re.S).group(1)
    start_bit = int(one(r"bist_ctrl_start\s*<=\s*wdata\[(\d+)\]", start, "the start bit").group(1))
    return addresses, status, start_bit


def registers_from_spec(spec):
    text = read(spec)
    addresses = {}
    for register in REGISTERS:
        match = one(rf"\* - 0x([0-9A-Fa-f]+)\s*\n\s*- ``{register}``", text, f"{register} in {spec}")
        addresses[register] = int(match.group(1), 16)
    flat = re.sub(r"\s+", " ", text)
    names = one(r"\(\*m\* = 0 ([a-z ]+), 1 ([a-z ]+), 2 ([a-z ]+)\)", flat, f"the macro order in {spec}")
    return addresses, list(names.groups())


def registers_from_bench(bench):
    text = read(bench)
    addresses = {}
    for register in REGISTERS:
        match = one(rf"localparam\s+logic\s*\[15:0\]\s*{register}\s*=\s*16'h([0-9a-fA-F]+)\s*;", text,
                    f"{register} in {bench}")
        addresses[register] = int(match.group(1), 16)
    banks = one(r"banks\s*\[3\]\s*=\s*'\{([^}]*)\}", text, f"the bank names in {bench}").group(1)
    return addresses, re.findall(r'"([^"]+)"', banks)


def macros_in_netlist(path, cells):
    found = {}
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if len(words) >= 2 and words[0] in cells:
                found[words[1].lstrip("\\")] = words[0]
    return found


def parts_in_netlist(path):
    found = []
    with open(path) as netlist:
        for line in netlist:
            match = re.match(rf"^\s*{BLOCK}\s+(\S+)\s*\(", line)
            if match:
                found.append(match.group(1))
    return found


def build_map(args):
    faults = []
    banks = banks_from_rtl(args.rtl)
    cycles = march_cycles(args.rtl)
    addresses, status, start_bit = registers_from_rtl(args.rtl)
    spec_addresses, spec_names = registers_from_spec(args.spec)
    bench_addresses, bench_names = registers_from_bench(args.bench)
    for register in REGISTERS:
        values = {"RTL": addresses[register], "specification": spec_addresses[register],
                  "bench": bench_addresses[register]}
        if len(set(values.values())) != 1:
            faults.append(f"{register}: " + ", ".join(f"{key} 0x{value:02X}" for key, value in values.items()))
    if spec_names != bench_names:
        faults.append(f"macro names: specification {spec_names}, bench {bench_names}")
    for needed in ("ready", "idle", "bist_done", "bist_refused"):
        if needed not in status:
            faults.append(f"STATUS has no {needed} bit")

    copies = sorted(parts_in_netlist(args.top_netlist), key=lambda name: int(re.sub(r"\D", "", name) or 0))
    in_rtl = len(re.findall(rf"^\s*{BLOCK}\s+u_part\d+\s*\(", read(f"{args.rtl}/harq_top.sv"), re.M))
    expected = [f"u_part{part}" for part in range(in_rtl)]
    if copies != expected:
        faults.append(f"{args.top_netlist}: partitions {' '.join(copies)}, the RTL has u_part0 to u_part{in_rtl - 1}")
    fail_bits_from_rtl(args.rtl, len(copies))
    placed = macros_in_netlist(args.part_netlist, {cell for _, _, cell, _ in banks.values()})
    rows = []
    for bit, (module, instance, cell, inner) in sorted(banks.items()):
        path = f"{instance}.{inner}"
        if placed.get(path) != cell:
            faults.append(f"{args.part_netlist}: no {cell} {path}")
    for part, copy in enumerate(copies):
        for bit, (module, instance, cell, inner) in sorted(banks.items()):
            index = 3 * part + bit
            words, width = map(int, one(r"(\d+)x(\d+)$", cell, f"the size of {cell}").groups())
            rows.append([index, part, f"{copy}/{instance}.{inner}", spec_names[bit], cell, module,
                         f"{words} x {width}", f"BIST_FAIL[{index}]", f"bist_fail[{bit}]", MARCH_OPERATIONS * words,
                         cycles])
    return rows, addresses, status, start_bit, faults


def write_map(args, rows, addresses, status, start_bit):
    header = ["macro", "partition", "instance", "bank", "memory", "wrapper", "words x bits", "fail bit",
              "partition pin", "March C- operations", "March C- cycles"]
    lines = [f".. Generated by scripts/bist_map.py from {args.rtl}/, {args.spec}, {args.bench}, "
             f"{args.part_netlist} and {args.top_netlist} (run {args.run}). Do not edit.", "",
             ".. csv-table:: Memories under BIST",
             "   :header: " + ", ".join(header), ""]
    for row in rows:
        lines.append("   " + ", ".join(str(cell) for cell in row))
    lines.append("")

    done, refused, ready, idle = (status[name] for name in ("bist_done", "bist_refused", "ready", "idle"))
    steps = [
        ("read", "STATUS", f"repeat until bit {ready} (ready) and bit {idle} (idle) are 1"),
        ("write", "BIST_CTRL", f"0x{1 << start_bit:08X}, bit {start_bit} starts the run of every memory"),
        ("read", "STATUS", f"repeat until bit {done} (done) is 1. Bit {refused} set instead means that the "
                           f"start was refused"),
        ("read", "BIST_FAIL", "bit *n* is 1 when macro *n* failed and 0 when it passed"),
        ("read", "BIST_CYCLES", "cycles from the accepted start to the end of the last march"),
    ]
    lines += [".. csv-table:: Register sequence of a run",
              "   :header: step, access, address, register, value or condition", ""]
    for number, (access, register, text) in enumerate(steps, 1):
        cells = [number, access, f"0x{addresses[register]:04X}", f"``{register}``", text]
        lines.append("   " + ", ".join(f'"{cell}"' if "," in str(cell) else str(cell) for cell in cells))
    lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


def read_map(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = next((line for line in lines if line.strip().startswith(":header:")), None)
    if header is None:
        raise ValueError(f"{path}: no table")
    columns = [word.strip() for word in header.split(":header:")[1].split(",")]
    rows = []
    for line in lines[lines.index(header) + 1:]:
        if line.strip().startswith(".."):
            break
        if line.startswith("   ") and line.strip():
            rows.append(line.strip())
    macros = {}
    for row in csv.reader(rows, skipinitialspace=True):
        cells = dict(zip(columns, row))
        bit = int(re.fullmatch(r"BIST_FAIL\[(\d+)\]", cells["fail bit"]).group(1))
        macros[int(cells["macro"])] = {"partition": int(cells["partition"]), "bank": cells["bank"], "bit": bit,
                                       "instance": cells["instance"], "memory": cells["memory"],
                                       "cycles": int(cells["March C- cycles"])}
    if not macros:
        raise ValueError(f"{path}: no macro in the table")
    return macros


def check_log(corner, path, macros, failing):
    """Findings of one corner's BIST log against the map, where failing names the macros that must fail."""
    if not os.path.isfile(path):
        return f"{corner}: no log at {path}", None, [f"{corner}: no BIST log at {path}"]
    faults = []
    seen = {}
    value = None
    cycles = None
    judged = False
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if not line.strip() or LOG_READY.match(line) or any(kind.match(line) for kind in LOG_RUN):
                continue
            match = LOG_MACRO.match(line)
            if match:
                index = int(match.group(1))
                seen[index] = (int(match.group(2)), match.group(3), match.group(4) != "pass")
                continue
            match = LOG_CYCLES.match(line)
            if match:
                cycles = int(match.group(1))
                continue
            match = LOG_PASS.match(line)
            if match:
                value = int(match.group(1), 16)
                if match.group(3) != corner:
                    faults.append(f"{path}:{number}: pass line of corner {match.group(3)}, expected {corner}")
                continue
            if LOG_TIMING_PASS.match(line):
                judged = True
                continue
            faults.append(f"{path}:{number}: unparsed line: {line}")
    if value is None:
        faults.append(f"{path}: no pass line, the run failed or did not finish")
    if not judged:
        faults.append(f"{path}: no timing check pass line")
    if not seen:
        faults.append(f"{path}: no macro reported")
    for index in sorted(set(macros) | set(seen)) if seen else []:
        if index not in seen:
            faults.append(f"{path}: macro {index} not reported")
            continue
        if index not in macros:
            faults.append(f"{path}: macro {index} is not in the map")
            continue
        part, bank, failed = seen[index]
        entry = macros[index]
        if (part, bank) != (entry["partition"], entry["bank"]):
            faults.append(f"{path}: macro {index} reported as partition {part} {bank}, "
                          f"mapped as partition {entry['partition']} {entry['bank']}")
        if failed != (index in failing):
            faults.append(f"{path}: macro {index} reads {'fail' if failed else 'pass'}, "
                          f"expected {'fail' if index in failing else 'pass'}")
        if value is not None and bool(value >> entry["bit"] & 1) != failed:
            faults.append(f"{path}: BIST_FAIL 0x{value:06X} bit {entry['bit']} disagrees with macro {index}")
    expected_value = sum(1 << macros[index]["bit"] for index in failing)
    if value is not None and value != expected_value:
        faults.append(f"{path}: BIST_FAIL 0x{value:06X}, the map gives 0x{expected_value:06X}")
    march = max(entry["cycles"] for entry in macros.values())
    if cycles is None:
        faults.append(f"{path}: no BIST_CYCLES line")
    elif cycles < march:
        faults.append(f"{path}: BIST_CYCLES {cycles}, under the march's {march} cycles")
    summary = f"{corner} {path}: {len(seen)} macros, BIST_FAIL " + \
        (f"0x{value:06X}" if value is not None else "unread") + \
        f", BIST_CYCLES {cycles if cycles is not None else 'unread'}"
    return summary, cycles, faults


def check(args):
    macros = read_map(args.map)
    report = []
    faults = []
    runs = [(corner, path, set(), "") for corner, path in args.log]
    if args.stuck_log:
        part, cell = args.stuck_memory
        failing = {index for index, entry in macros.items()
                   if entry["instance"].startswith(f"{part}/") and entry["memory"] == cell}
        if len(failing) != 1:
            faults.append(f"the map has {len(failing)} memories {cell} in {part}")
        expected = f", expected to fail: macro {', '.join(str(index) for index in sorted(failing))}"
        runs += [(corner, path, failing, expected) for corner, path in args.stuck_log]
        sound, stuck = [corner for corner, _ in args.log], [corner for corner, _ in args.stuck_log]
        for corner in sorted(set(sound) ^ set(stuck)):
            faults.append(f"corner {corner}: {'no stuck-bit run' if corner in sound else 'no sound run'}")

    # The count is in core cycles from the accepted start, so every run,
    # at either corner, must read the same.
    counted = {}
    for corner, path, failing, expected in runs:
        summary, cycles, found = check_log(corner, path, macros, failing)
        report.append(summary + expected)
        faults += found
        if cycles is not None:
            counted[f"{corner} {path}"] = cycles
    if len(set(counted.values())) > 1:
        faults.append("BIST_CYCLES differs between the runs: " +
                      ", ".join(f"{cycles} in {run}" for run, cycles in counted.items()))

    text = "\n".join(report + [f"FAIL  {fault}" for fault in faults])
    text += f"\n{'BIST MAP FAIL' if faults else 'BIST MAP PASS'}: {len(macros)} macros in the map, " \
            f"{len(runs)} runs, {len(faults)} findings\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("map", help="write the map")
    build.add_argument("--rtl", required=True, help="the RTL folder")
    build.add_argument("--spec", required=True, help="the specification, for its register map")
    build.add_argument("--bench", required=True, help="the gate-level BIST bench")
    build.add_argument("--part-netlist", required=True)
    build.add_argument("--top-netlist", required=True)
    build.add_argument("--run", required=True, help="name of the layout run, for the file's first line")
    build.add_argument("--out", required=True)
    held = commands.add_parser("check", help="hold the map to the gate-level BIST logs of every corner")
    held.add_argument("--map", required=True)
    held.add_argument("--log", required=True, nargs=2, action="append", metavar=("CORNER", "PATH"),
                      help="one corner's run on sound memories, such as SS build/gate/SS/mbist.bench")
    held.add_argument("--stuck-log", nargs=2, action="append", metavar=("CORNER", "PATH"),
                      help="one corner's run with one faulty memory model")
    held.add_argument("--stuck-memory", nargs=2, metavar=("PARTITION", "MEMORY"),
                      help="where the faulty model sits, such as u_part5 fakeram7_256x32")
    held.add_argument("--out")
    args = parser.parse_args()
    if args.command == "check" and bool(args.stuck_log) != bool(args.stuck_memory):
        parser.error("--stuck-log and --stuck-memory go together")
    for runs in (args.log, args.stuck_log) if args.command == "check" else ():
        corners = [corner for corner, _ in runs or []]
        if len(set(corners)) != len(corners):
            parser.error(f"a corner is given twice: {' '.join(corners)}")

    try:
        if args.command == "check":
            sys.exit(check(args))
        rows, addresses, status, start_bit, faults = build_map(args)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        sys.exit(f"bist_map.py: {error}")
    for fault in faults:
        print("FAIL  " + fault)
    if faults:
        sys.exit(f"bist_map.py: {len(faults)} findings")
    write_map(args, rows, addresses, status, start_bit)
    print(f"{len(rows)} macros")


if __name__ == "__main__":
    main()
