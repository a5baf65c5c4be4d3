#!/usr/bin/env python3
"""Writes the pin order of one level, edge by edge, from its DEF."""
import argparse
import collections
import re
import sys

# Interfaces of each level, as the interface description (top) and the
# specification's partition ports name them. A pin must match exactly one.
INTERFACES = {
    "harq_top": [
        ("grant", ["grant_valid", "grant_ready", "grant_data[*]"]),
        ("occupancy release", ["occ_valid", "occ_ready", "occ_data[*]"]),
        ("LLR in", ["llr_in_valid", "llr_in[*]"]),
        ("LLR out", ["llr_out_valid", "llr_out[*]"]),
        ("decoder jobs", ["job?_valid", "job?_ready", "job?_data[*]"]),
        ("decoder results", ["res?_valid", "res?_data[*]"]),
        ("feedback", ["fb_valid", "fb_ready", "fb_data[*]"]),
        ("register port", ["reg_req", "reg_write", "reg_addr[*]", "reg_wdata[*]", "reg_ack", "reg_rdata[*]"]),
        ("test", ["scan_en", "test_mode", "scan_in[*]", "scan_out[*]"]),
        ("clocks and resets", ["clk", "rst_n", "reg_clk", "reg_rst_n"]),
    ],
    "harq_part": [
        ("clock", ["clk"]),
        ("reset and time", ["rst", "now[*]"]),
        ("grant queue", ["grant_valid", "grant_data[*]", "grant_ready"]),
        ("job hand-over", ["job_valid", "job_data[*]", "job_done", "job_done_tag[*]", "job_done_dispatched",
                           "job_evict", "job_evict_tag[*]"]),
        ("result lanes", ["res_valid[*]", "res_data[*]"]),
        ("feedback", ["fb_valid", "fb_data[*]", "fb_ready"]),
        ("register access", ["cfg_sel", "cfg_write", "cfg_addr[*]", "cfg_wdata[*]", "cfg_ack", "cfg_rdata[*]"]),
        ("memory BIST and status", ["bist_start", "bist_done", "bist_fail[*]", "init_done", "idle"]),
        ("test", ["scan_en", "test_mode", "scan_in[*]", "scan_out[*]"]),
    ],
}
EDGES = ("west", "south", "east", "north")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
# DEF orientations without a mirror, as turns of the pin's shapes
TURNS = {"N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0)}


def pattern_regex(patterns):
    parts = [re.escape(pattern).replace(r"\*", r"\d+").replace(r"\?", r"\d") for pattern in patterns]
    return re.compile("^(?:" + "|".join(parts) + ")$")


def statements(handle, end):
    words = []
    for line in handle:
        if line.startswith("END " + end):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words[:-1]
            words = []
    raise ValueError(f"no END {end}")


def turn(rect, orient, x, y):
    if orient not in TURNS:
        raise ValueError(f"orientation {orient} is not handled")
    a, b, c, d = TURNS[orient]
    x0, y0, x1, y1 = rect
    xs = [a * px + b * py for px, py in ((x0, y0), (x1, y1))]
    ys = [c * px + d * py for px, py in ((x0, y0), (x1, y1))]
    return (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


def read_pin(statement, dbu):
    pin = {"name": statement[0].replace("\\", ""), "shapes": [], "placed": False}
    rects = []
    at = 1
    while at < len(statement):
        word = statement[at]
        if word == "DIRECTION":
            pin["direction"] = statement[at + 1]
        elif word == "USE":
            pin["use"] = statement[at + 1]
        elif word == "LAYER":
            numbers = [int(statement[at + k]) for k in (3, 4, 7, 8)]
            rects.append((statement[at + 1], numbers))
            at += 9
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = int(statement[at + 2]), int(statement[at + 3])
            orient = statement[at + 5]
            for layer, rect in rects:
                x0, y0, x1, y1 = turn(rect, orient, x, y)
                pin["shapes"].append((layer, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu))
            rects = []
            pin["placed"] = True
            at += 6
            continue
        at += 1
    return pin


def read_def(path, mesh_layers, blocks=()):
    """Die, pins, instances of the given masters and the special-net stripes on the given layers, in um."""
    design = {"pins": [], "stripes": [], "blocks": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) > 2 and words[0] == "-" and words[2] in blocks:
                while words[-1] != ";":
                    words += next(handle).split()
                for at, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        design["blocks"].append((words[1], words[2], int(words[at + 2]) / dbu,
                                                 int(words[at + 3]) / dbu, words[at + 5]))
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / dbu for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: the die is not a rectangle")
                design["die"] = tuple(numbers)
            elif words[0] == "PINS":
                design["pins"] = [read_pin(statement[1:], dbu) for statement in statements(handle, "PINS")]
            elif words[0] == "SPECIALNETS":
                for statement in statements(handle, "SPECIALNETS"):
                    net = statement[1]
                    for at, word in enumerate(statement):
                        if word not in ("ROUTED", "NEW", "FIXED", "COVER") or statement[at + 1] not in mesh_layers:
                            continue
                        if statement[at + 3:at + 6] != ["+", "SHAPE", "STRIPE"] or statement[at + 6] != "(":
                            continue
                        if statement[at + 10] != "(":
                            continue
                        width = int(statement[at + 2]) / dbu
                        x0, y0 = int(statement[at + 7]), int(statement[at + 8])
                        x1 = x0 if statement[at + 11] == "*" else int(statement[at + 11])
                        y1 = y0 if statement[at + 12] == "*" else int(statement[at + 12])
                        design["stripes"].append((net, statement[at + 1], width, x0 / dbu, y0 / dbu,
                                                  x1 / dbu, y1 / dbu))
                break
    if "die" not in design:
        raise ValueError(f"{path}: no DIEAREA")
    return design


def edge_of(pin, die, tolerance=0.0005):
    """The one die edge that every shape of a signal pin touches, else None."""
    left, bottom, right, top = die
    touched = set()
    for _, x0, y0, x1, y1 in pin["shapes"]:
        if x0 < left - tolerance or y0 < bottom - tolerance or x1 > right + tolerance or y1 > top + tolerance:
            return None
        sides = set()
        if abs(x0 - left) <= tolerance:
            sides.add("west")
        if abs(x1 - right) <= tolerance:
            sides.add("east")
        if abs(y0 - bottom) <= tolerance:
            sides.add("south")
        if abs(y1 - top) <= tolerance:
            sides.add("north")
        if len(sides) != 1:
            return None
        touched |= sides
    return touched.pop() if len(touched) == 1 else None


def along(pin, edge):
    _, x0, y0, x1, y1 = pin["shapes"][0]
    return (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2


def place_pins(design, level):
    """Signal pins by edge, each with its interface; supply pins apart."""
    matchers = [(name, pattern_regex(patterns)) for name, patterns in INTERFACES[level]]
    faults = []
    edges = {edge: [] for edge in EDGES}
    supplies = []
    for pin in design["pins"]:
        if pin.get("use") in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        name = pin["name"]
        if not pin["placed"] or not pin["shapes"]:
            faults.append(f"{name}: not placed")
            continue
        edge = edge_of(pin, design["die"])
        if edge is None:
            faults.append(f"{name}: on no single edge of the die")
            continue
        found = [interface for interface, regex in matchers if regex.match(name)]
        if len(found) != 1:
            faults.append(f"{name}: {'no interface' if not found else 'interfaces ' + ', '.join(found)}")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        edges[edge].append({"name": name, "layer": "/".join(layers), "at": along(pin, edge),
                            "direction": DIRECTIONS.get(pin.get("direction"), pin.get("direction", "?")),
                            "interface": found[0]})
    for pins in edges.values():
        pins.sort(key=lambda pin: (pin["at"], pin["name"]))
    return edges, supplies, faults


def smallest_step(positions):
    ordered = sorted(positions)
    steps = [b - a for a, b in zip(ordered, ordered[1:])]
    return min(steps) if steps else None


# The grid makes a supply pin of each strap and of its ends, which lie
# inside the strap.
def outer_shapes(shapes):
    kept = []
    for shape in shapes:
        layer, x0, y0, x1, y1 = shape
        inside = any(other is not shape and other[0] == layer and other[1] <= x0 and other[2] <= y0
                     and other[3] >= x1 and other[4] >= y1 and other[1:] != shape[1:] for other in shapes)
        if not inside:
            kept.append(shape)
    return kept


def supply_rows(design, supplies):
    """Supply pin shapes (partition) or mesh stripes (top), grouped by net, layer and width."""
    groups = collections.defaultdict(list)
    for pin in supplies:
        for layer, x0, y0, x1, y1 in outer_shapes(pin["shapes"]):
            horizontal = (x1 - x0) >= (y1 - y0)
            width = (y1 - y0) if horizontal else (x1 - x0)
            centre = (y0 + y1) / 2 if horizontal else (x0 + x1) / 2
            span = (x0, x1) if horizontal else (y0, y1)
            groups[(pin["name"], layer, round(width, 4), horizontal)].append((centre, span))
    for net, layer, width, x0, y0, x1, y1 in design["stripes"]:
        horizontal = y0 == y1
        centre = y0 if horizontal else x0
        span = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
        groups[(net, layer, round(width, 4), horizontal)].append((centre, span))
    rows = []
    for (net, layer, width, horizontal), shapes in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
        straps = sorted({round(centre, 4) for centre, _ in shapes})
        steps = sorted({round(b - a, 3) for a, b in zip(straps, straps[1:])})
        rows.append({"net": net, "layer": layer, "direction": "horizontal" if horizontal else "vertical",
                     "width": width, "count": len(straps), "first": straps[0], "last": straps[-1],
                     "pitch": steps, "length": max(span[1] - span[0] for _, span in shapes)})
    return rows


def csv_cell(text):
    text = str(text)
    return f'"{text}"' if "," in text or '"' in text else text


def write_tables(level, source, run, design, edges, supply, out, summary_out):
    head = [f".. Generated by scripts/pin_order.py from {source} (run {run}). Do not edit.", ""]
    left, bottom, right, top = design["die"]
    lines = head + [f"The die of ``{level}`` is {right - left:.3f} x {top - bottom:.3f} um, with its origin at "
                    f"({left:.3f}, {bottom:.3f}).", ""]
    if design["blocks"]:
        lines += [f".. csv-table:: Blocks placed in ``{level}``",
                  "   :header: instance, block, x (um), y (um), orientation", ""]
        for name, master, x, y, orient in sorted(design["blocks"], key=lambda block: (block[2], block[3])):
            lines.append(f"   ``{name}``, ``{master}``, {x:.3f}, {y:.3f}, {orient}")
        lines.append("")
    lines += [f".. csv-table:: Pins of ``{level}`` by edge",
              "   :header: edge, pins, layers, from (um), to (um), smallest step (um), interfaces", ""]
    for edge in EDGES:
        pins = edges[edge]
        if not pins:
            continue
        layers = sorted({pin["layer"] for pin in pins})
        interfaces = collections.Counter(pin["interface"] for pin in pins)
        names = "; ".join(f"{name} ({count})" for name, count in interfaces.items())
        step = smallest_step([pin["at"] for pin in pins])
        cells = [edge, len(pins), " ".join(layers), f"{pins[0]['at']:.3f}", f"{pins[-1]['at']:.3f}",
                 f"{step:.3f}" if step is not None else "n/a", names]
        lines.append("   " + ", ".join(csv_cell(cell) for cell in cells))
    lines.append("")
    if supply:
        lines += [f".. csv-table:: Supply shapes of ``{level}``",
                  "   :header: net, layer, direction, width (um), straps, first (um), last (um), pitch (um), "
                  "length (um)", ""]
        for row in supply:
            cells = [row["net"], row["layer"], row["direction"], f"{row['width']:.3f}", row["count"],
                     f"{row['first']:.3f}", f"{row['last']:.3f}", " or ".join(f"{step:.3f}" for step in row["pitch"]),
                     f"{row['length']:.3f}"]
            lines.append("   " + ", ".join(csv_cell(cell) for cell in cells))
        lines.append("")
    with open(summary_out, "w") as handle:
        handle.write("\n".join(lines))

    lines = list(head)
    for edge in EDGES:
        pins = edges[edge]
        if not pins:
            continue
        lines += [f".. csv-table:: ``{level}``, {edge} edge, "
                  + ("west to east" if edge in ("south", "north") else "south to north"),
                  "   :header: pin, layer, position (um), direction, interface", ""]
        for pin in pins:
            cells = [pin["name"], pin["layer"], f"{pin['at']:.3f}", pin["direction"], pin["interface"]]
            lines.append("   " + ", ".join(csv_cell(cell) for cell in cells))
        lines.append("")
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(INTERFACES))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--run", required=True, help="name of the layout run, for the file's first line")
    parser.add_argument("--mesh-layers", nargs="*", default=[], help="special-net layers to list as supply")
    parser.add_argument("--blocks", nargs="*", default=[], help="masters whose instances are listed with their place")
    parser.add_argument("--summary-out", required=True, help="die, blocks, edges and supply shapes")
    parser.add_argument("--out", required=True, help="every pin, edge by edge")
    args = parser.parse_args()

    try:
        design = read_def(args.def_path, set(args.mesh_layers), set(args.blocks))
        edges, supplies, faults = place_pins(design, args.level)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"pin_order.py: {args.def_path}: {error}")
    signal_pins = sum(len(pins) for pins in edges.values())
    if not signal_pins:
        faults.append("no signal pin in the DEF")
    if args.mesh_layers and not design["stripes"]:
        faults.append(f"no stripe on {', '.join(args.mesh_layers)}")
    if args.blocks and not design["blocks"]:
        faults.append(f"no instance of {', '.join(args.blocks)}")
    for fault in faults:
        print("FAIL  " + fault)
    if faults:
        sys.exit(f"pin_order.py: {len(faults)} findings, no table written")

    write_tables(args.level, args.def_path, args.run, design, edges, supply_rows(design, supplies), args.out,
                 args.summary_out)
    for edge in EDGES:
        print(f"{args.level} {edge}: {len(edges[edge])} pins")


if __name__ == "__main__":
    main()
