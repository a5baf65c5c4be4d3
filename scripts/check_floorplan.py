#!/usr/bin/env python3
"""Holds the placed or routed partition and the flow's settings to the floorplan and scan targets."""
import argparse
import re
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from partition import read_def, read_lef_macros, read_settings, read_summary  # noqa: E402

# A row piece under this width gets no tap, so no gap between a macro and
# an edge or another macro may be narrower, unless it is closed.
LEAST_CHANNEL = 14.0
# every cell lies within this distance of a tap along its row
TAP_REACH = 30.0
# plain channels between the partitions at the top level
PARTITION_CHANNEL = 12.0
PARTITIONS = 8
TOLERANCE = 0.001
# A gap lower than one row holds no cell, so it counts as closed. Memories
# stand up to one M4 track below their flush place to put their pins on
# tracks.
ROW_HEIGHT = 0.27
# supply pins on the top layer of the partition's grid, for the top's M7 straps
SUPPLY_LAYER = "M6"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# where each side of the master goes under a DEF orientation
TURNS = {
    "N": {"west": "west", "east": "east", "south": "south", "north": "north"},
    "FN": {"west": "east", "east": "west", "south": "south", "north": "north"},
    "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
    "FS": {"west": "west", "east": "east", "south": "north", "north": "south"},
    "W": {"west": "south", "east": "north", "south": "east", "north": "west"},
    "E": {"west": "north", "east": "south", "south": "west", "north": "east"},
    "FW": {"west": "south", "east": "north", "south": "west", "north": "east"},
    "FE": {"west": "north", "east": "south", "south": "east", "north": "west"},
}
# Fillers go into every gap after routing, so a routed layout is held to
# the placed utilization without them.
FILLERS = ("FILLER",)
# cells of one input A and one output Y that repair puts on long nets
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


class Findings:
    def __init__(self):
        self.faults = []

    def check(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        if not passed:
            self.faults.append(text)


def kit_lefs():
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    cells = [os.path.join(lef, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    memories = [os.path.join(lef, f"{name}.lef") for name in ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64")]
    return cells + memories


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    x, y = component["at"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_sides(master, orient):
    """Die-relative sides (west, east, south, north) on which a macro's signal pins lie."""
    width, height = master["size"]
    sides = set()
    for name, shapes in master["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        for _, x0, y0, x1, y1 in shapes:
            if x0 <= TOLERANCE:
                sides.add("west")
            elif x1 >= width - TOLERANCE:
                sides.add("east")
            elif y0 <= TOLERANCE:
                sides.add("south")
            elif y1 >= height - TOLERANCE:
                sides.add("north")
    return {TURNS[orient][side] for side in sides}


def gap_faults(name, rect, others, die):
    """Gaps narrower than a channel between a macro and the die's edges or the other macros."""
    x0, y0, x1, y1 = rect
    faults = []
    edges = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    for side, gap in edges.items():
        if ROW_HEIGHT <= gap < LEAST_CHANNEL:
            faults.append(f"{name} leaves {gap:.2f} um to the {side} edge")
    for other, (u0, v0, u1, v1) in others.items():
        if v0 < y1 and v1 > y0:
            gap = max(u0 - x1, x0 - u1)
        elif u0 < x1 and u1 > x0:
            gap = max(v0 - y1, y0 - v1)
        else:
            continue
        if ROW_HEIGHT <= gap < LEAST_CHANNEL:
            faults.append(f"{name} leaves {gap:.2f} um to {other}")
    return faults


def check_floorplan(design, masters, settings, summary, findings, frozen_area=None):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    core_bottom = die[1] + settings["pin_strip"]
    core_area = width * (die[3] - core_bottom)
    print(f"die {width:.3f} x {height:.3f} um")

    memories = {name: component for name, component in design["components"].items()
                if component["master"] in masters and masters[component["master"]]["pins"].get("VDD") is not None
                and masters[component["master"]]["size"][1] > 10}
    macro_boxes = {name: box(component, masters) for name, component in memories.items()}
    macro_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in macro_boxes.values())
    cell_area = 0.0
    for name, component in design["components"].items():
        if name not in memories and not component["master"].startswith(FILLERS):
            cell_width, cell_height = masters[component["master"]]["size"]
            cell_area += cell_width * cell_height

    # utilization: the outline is sized at RTL freeze and kept; the area of
    # this build's synthesis is reported beside it
    if frozen_area is not None:
        sized = (frozen_area + macro_area) / core_area
        findings.check(abs(sized - settings["target_utilization"]) <= 0.01,
                       f"core sized for {100 * sized:.1f}% of the synthesized area at RTL freeze "
                       f"(target {100 * settings['target_utilization']:.0f}%)")
    if summary:
        print(f"figure: this build's synthesized area fills {100 * (summary['cell_area_um2'] + macro_area) / core_area:.1f}% "
              f"of the core")
    placed = (cell_area + macro_area) / core_area
    findings.check(placed <= settings["place_density"] + 0.05,
                   f"placed utilization {100 * placed:.1f}% (cells, taps and macros over the core)")

    # macros: three memories, turned only about the upright axis, pins into the core
    findings.check(len(memories) == 3, f"{len(memories)} memories placed")
    for name, component in sorted(memories.items()):
        rect = macro_boxes[name]
        findings.check(component["orient"] in ("N", "FN"),
                       f"{name} orientation {component['orient']} keeps its M4 pins horizontal")
        inside = rect[0] >= die[0] - TOLERANCE and rect[2] <= die[2] + TOLERANCE \
            and rect[1] >= core_bottom - TOLERANCE and rect[3] <= die[3] + TOLERANCE
        findings.check(inside, f"{name} lies in the core")
        sides = pin_sides(masters[component["master"]], component["orient"])
        boundary = {"west": rect[0] - die[0], "east": die[2] - rect[2],
                    "south": rect[1] - core_bottom, "north": die[3] - rect[3]}
        facing = all(boundary[side] >= LEAST_CHANNEL for side in sides)
        findings.check(bool(sides) and facing, f"{name} pins face the logic ({', '.join(sorted(sides))})")
        others = {other: other_rect for other, other_rect in macro_boxes.items() if other != name}
        faults = gap_faults(name, rect, others, (die[0], core_bottom, die[2], die[3]))
        findings.check(not faults, f"{name} leaves no channel under {LEAST_CHANNEL:.0f} um"
                       + (": " + "; ".join(faults) if faults else ""))
    north = [name for name, rect in macro_boxes.items() if die[3] - rect[3] < ROW_HEIGHT]
    findings.check(len(north) >= 2, f"{len(north)} memories stand against the north edge")

    # keep-outs round the macros
    halo = settings["macro_halo"]
    intruders = []
    for name, component in design["components"].items():
        if name in memories or "at" not in component:
            continue
        x0, y0, x1, y1 = box(component, masters)
        for macro, (u0, v0, u1, v1) in macro_boxes.items():
            if x0 < u1 + halo - TOLERANCE and x1 > u0 - halo + TOLERANCE \
                    and y0 < v1 + halo - TOLERANCE and y1 > v0 - halo + TOLERANCE:
                intruders.append(f"{name} near {macro}")
    findings.check(not intruders, f"no cell within the {halo} um keep-out of a macro"
                   + (": " + ", ".join(intruders[:5]) if intruders else ""))

    # rows and taps
    short = [row for row in design["rows"] if row[3] - row[1] < LEAST_CHANNEL - TOLERANCE]
    findings.check(not short, f"{len(design['rows'])} rows, none under {LEAST_CHANNEL:.0f} um"
                   + (": " + ", ".join(row[0] for row in short[:5]) if short else ""))
    taps = {}
    for component in design["components"].values():
        if component["master"].startswith("TAPCELL") and "at" in component:
            taps.setdefault(round(component["at"][1], 3), []).append(component["at"][0])
    far = 0
    for name, component in design["components"].items():
        if name in memories or "at" not in component or component["master"].startswith("TAPCELL"):
            continue
        x0, y0, x1, y1 = box(component, masters)
        centre = (x0 + x1) / 2
        reach = min((abs(x - centre) for row_y in (y0, y0 - 0.27, y0 + 0.27)
                     for x in taps.get(round(row_y, 3), [])), default=math.inf)
        far += reach > TAP_REACH
    findings.check(far == 0, f"every cell within {TAP_REACH:.0f} um of a tap ({far} beyond)")

    # pins
    signal = {name: pin for name, pin in design["pins"].items() if pin.get("use", "SIGNAL") == "SIGNAL"}
    off_south = [name for name, pin in signal.items()
                 if not pin["shapes"] or any(abs(shape[2] - die[1]) > TOLERANCE for shape in pin["shapes"])]
    findings.check(not off_south, f"{len(signal)} signal pins on the south edge"
                   + (": " + ", ".join(sorted(off_south)[:8]) if off_south else ""))
    clock = signal.get("clk", {"shapes": [("", 0, 0, 0, 0)]})["shapes"][0]
    centre_offset = abs((clock[1] + clock[3]) / 2 - (die[0] + die[2]) / 2)
    findings.check(centre_offset <= 0.5, f"clk {centre_offset:.3f} um from the centre of the pin edge")
    supply_layers = {shape[0] for name, pin in design["pins"].items() if name not in signal for shape in pin["shapes"]}
    findings.check(supply_layers == {SUPPLY_LAYER}, f"supply pins on {', '.join(sorted(supply_layers)) or 'nothing'}")

    # routing layers
    top = settings["signal_layers"].split("-")[1]
    findings.check(LAYERS.index(top) <= LAYERS.index(SUPPLY_LAYER), f"signals routed up to {top}")
    used = {shape[0] for pin in signal.values() for shape in pin["shapes"]} | design["special_layers"]
    above = sorted(layer for layer in used if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(SUPPLY_LAYER))
    findings.check(not above, f"pins and grid on {', '.join(sorted(used))}")


def reach(design, loads, pin_of, start):
    """Nets that a net reaches through buffers and inverters, with their
    parity (1 behind an odd number of inverters)."""
    parity = {start: 0}
    frontier = [start]
    while frontier:
        net = frontier.pop()
        for instance, pin in loads.get(net, []):
            master = design["components"].get(instance, {}).get("master", "")
            if pin != "A" or not master.startswith(BUFFERS + INVERTERS):
                continue
            out = pin_of.get((instance, "Y"))
            if out and out not in parity:
                parity[out] = parity[net] ^ master.startswith(INVERTERS)
                frontier.append(out)
    return parity


def check_chains(design, chains_path, settings, findings):
    chains = {}
    with open(chains_path) as handle:
        for line in handle:
            chain, position, name = line.split(maxsplit=2)
            chains.setdefault(int(chain), []).append((int(position), name.strip().replace("\\", "")))
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    on_chains = [name for chain in chains.values() for _, name in chain]
    findings.check(len(chains) == int(settings["scan_chains"]), f"{len(chains)} scan chains")
    longest = max((len(chain) for chain in chains.values()), default=0)
    findings.check(longest <= settings["scan_chain_limit"],
                   f"longest chain {longest} flops (limit {settings['scan_chain_limit']:.0f})")
    findings.check(set(on_chains) == flops and len(on_chains) == len(flops),
                   f"{len(on_chains)} of {len(flops)} scan flops on the chains, each once")

    # connectivity: scan_in -> SI, QN -> next SI, last QN -> scan_out, each
    # through no more than the buffers and inverter pairs of repair
    pin_of, loads = {}, {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            pin_of[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin))
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    broken = []
    for chain, members in sorted(chains.items()):
        order = [name for _, name in sorted(members)]
        source = port_net.get(f"scan_in[{chain}]")
        for name in order:
            if source is None or reach(design, loads, pin_of, source).get(pin_of.get((name, "SI"))) != 0:
                broken.append(f"chain {chain} at {name}")
                break
            source = pin_of.get((name, "QN"))
        else:
            if reach(design, loads, pin_of, source).get(port_net.get(f"scan_out[{chain}]")) != 0:
                broken.append(f"chain {chain} does not end on scan_out[{chain}]")
    findings.check(not broken, "each chain runs from scan_in to scan_out" + (": " + ", ".join(broken) if broken else ""))

    # every scan enable and clock-gate test enable on the scan_en tree
    tree = reach(design, loads, pin_of, port_net.get("scan_en"))
    enables = [name for name, component in design["components"].items()
               if component["master"].startswith(("SDFH", "ICG"))]
    loose = [name for name in enables if tree.get(pin_of.get((name, "SE"))) != 0]
    findings.check(not loose, f"{len(enables)} scan and test enables on the scan_en tree"
                   + (": " + ", ".join(loose[:5]) if loose else ""))


def check_row(top_path, design, findings):
    """The partitions of the top stand in one row, upright, with narrow channels."""
    top = read_def(top_path)
    width = design["die"][2] - design["die"][0]
    row = sorted((component["at"][0], name, component) for name, component in top["components"].items()
                 if component["master"] == "harq_part" and "at" in component)
    findings.check(len(row) == PARTITIONS, f"{len(row)} partitions at the top level")
    findings.check(all(component["orient"] == "N" for _, _, component in row),
                   "partitions placed upright, pin edge south")
    findings.check(len({round(component["at"][1], 3) for _, _, component in row}) == 1, "partitions in one row")
    gaps = [right[0] - left[0] - width for left, right in zip(row, row[1:])]
    wide = [f"{left[1]}-{right[1]} {gap:.2f} um" for left, right, gap in zip(row, row[1:], gaps)
            if not 0 < gap <= PARTITION_CHANNEL + TOLERANCE]
    findings.check(not wide, f"channels between partitions of {min(gaps, default=0):.2f} to "
                   f"{max(gaps, default=0):.2f} um (at most {PARTITION_CHANNEL:.0f})"
                   + (": " + ", ".join(wide) if wide else ""))


def read_frozen_area(path):
    for line in open(path):
        found = re.search(r"synthesized area ([0-9.]+) um2 of cells", line)
        if found:
            return float(found.group(1))
    raise SystemExit(f"{path}: no line names the synthesized area that sized the outline")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--summary")
    parser.add_argument("--outline", help="the frozen outline, with the synthesized area that sized it")
    parser.add_argument("--top-def", help="placed top level, for the row of partitions")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = read_def(args.def_path)
    masters = read_lef_macros(kit_lefs() + args.lef)
    summary = read_summary(args.summary) if args.summary else None
    findings = Findings()
    check_floorplan(design, masters, settings, summary, findings,
                    read_frozen_area(args.outline) if args.outline else None)
    if args.chains:
        check_chains(design, args.chains, settings, findings)
    if args.top_def:
        check_row(args.top_def, design, findings)
    if findings.faults:
        print(f"{len(findings.faults)} floorplan or scan targets missed")
        sys.exit(1)
    print("floorplan and scan targets met")


if __name__ == "__main__":
    main()
