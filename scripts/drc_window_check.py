#!/usr/bin/env python3
"""Runs the platform's DRC deck on chosen 10 um windows of a level's GDS."""

import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import shutil
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

DIE_LAYER = 235
WINDOW_UM = 10.0
DECK_TIMEOUT_S = 3600
# The deck's latch-up rule looks for a tap up to 30 um from each device, so
# tap cells that far out join the clip.
TAP_CELL = "TAPCELL"
TAP_REACH_UM = 30.0


class Failed(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def parse_windows(text):
    windows = []
    for item in text.replace(";", " ").split():
        column, row = item.strip("()").split(",")
        windows.append((int(column), int(row)))
    return windows


def not_judged_rules(folders, gds_hash):
    """Rules named in the markers of passing sign-off runs on the same GDS."""
    rules = {}
    for folder in folders:
        report_path = os.path.join(folder, "report.json")
        try:
            with open(report_path) as stream:
                report = json.load(stream)
            status = report["checks"]["drc"]["status"]
            hashes = [value for key, value in report["inputs"].items() if key.endswith(".gds")]
        except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
            raise Failed(f"report {report_path} cannot be read ({error})")
        if status != "pass":
            raise Failed(f"{folder}: its DRC check did not pass ({status})")
        if gds_hash not in hashes:
            raise Failed(f"{folder}: its run was on another GDS")
        markers_path = os.path.join(folder, "drc", "violations.txt")
        try:
            with open(markers_path) as stream:
                for line in stream:
                    if line.strip():
                        rules.setdefault(line.split()[0], set()).add(os.path.basename(folder.rstrip("/")))
        except OSError as error:
            raise Failed(f"no marker file {markers_path} ({error.strerror})")
    return rules


def window_grid(layout, top):
    """The die splits into whole columns and rows of at most 10 um, from its
    lower-left corner, as the sign-off runs split it."""
    die = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == DIE_LAYER:
            die += top.dbbox_per_layer(index)
    if die.empty():
        raise Failed(f"no die outline on layer {DIE_LAYER} in cell {top.name}")
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    return die, columns, rows


def window_box(die, columns, rows, column, row):
    if not (0 <= column < columns and 0 <= row < rows):
        raise Failed(f"window ({column},{row}) lies outside the die's {columns} columns and {rows} rows")
    width = die.width() / columns
    height = die.height() / rows
    left = die.left + column * width
    bottom = die.bottom + row * height
    return db.DBox(left, bottom, left + width, bottom + height)


def write_clip(layout, top, clip_box, path):
    # Cells that touch the clip stay whole and the top cell's own shapes are
    # cut at its edge. The clip is then flattened, because in a hierarchical
    # run the deck reports a marker inside a child cell once, at one example
    # placement, which may lie outside the window.
    clip = layout.create_cell(f"{top.name}_clip")
    area = clip_box.to_itype(layout.dbu)
    reach = clip_box.enlarged(TAP_REACH_UM, TAP_REACH_UM).to_itype(layout.dbu)
    for instance in top.each_overlapping_inst(reach):
        if instance.bbox().overlaps(area) or instance.cell.name.startswith(TAP_CELL):
            clip.insert(instance.cell_inst)
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each_overlapping(area):
            if area.contains(shape.bbox().p1) and area.contains(shape.bbox().p2):
                clip.shapes(index).insert(shape)
            elif not shape.is_text():
                clip.shapes(index).insert(db.Region(shape.polygon) & db.Region(area))
    clip.flatten(False)
    options = db.SaveLayoutOptions()
    options.select_cell(clip.cell_index())
    layout.write(path, options)
    clip.delete()


def run_deck(deck, stem, window):
    # The deck can fail to write its report and still exit 0.
    report_path = stem + ".lyrdb"
    if os.path.exists(report_path):
        os.remove(report_path)
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={stem}.gds", "-rd", f"report_file={report_path}"]
    with open(stem + ".log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=DECK_TIMEOUT_S, check=False)
        except subprocess.TimeoutExpired:
            raise Failed(f"window {window}: the deck ran past {DECK_TIMEOUT_S} s")
    with open(stem + ".log", errors="replace") as log:
        errors = [line.strip() for line in log if line.startswith("ERROR")]
    if result.returncode != 0 or errors:
        raise Failed(f"window {window}: the deck exited {result.returncode} {' '.join(errors[:1])}, see {stem}.log")
    if not os.path.isfile(report_path):
        raise Failed(f"window {window}: the deck wrote no report {report_path}")
    database = rdb.ReportDatabase("")
    try:
        database.load(report_path)
    except RuntimeError as error:
        raise Failed(f"window {window}: report {report_path} cannot be read ({error})")
    return database


def rule_name(category):
    # The deck leaves one name blank and joins a few to their description
    # (a missing comma), so the name is read from the text before " : ".
    name = category.name().strip() or category.description.split(" : ")[0].strip()
    name = name.split(" : ")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def marker_centres(database):
    for item in database.each_item():
        cell = database.cell_by_id(item.cell_id())
        if list(cell.each_reference()):
            raise Failed(f"a marker lies in cell {cell.name()} of a flat clip")
        category = database.category_by_id(item.category_id())
        for value in item.each_value():
            if value.is_box():
                extent = value.box()
            elif value.is_polygon():
                extent = value.polygon().bbox()
            elif value.is_edge():
                extent = value.edge().bbox()
            elif value.is_edge_pair():
                extent = value.edge_pair().bbox()
            else:
                raise Failed(f"a marker of {category.name()} has no shape")
            yield category, extent.center()


def judge_window(args, stem, window, core):
    start = time.monotonic()
    database = run_deck(args.deck, stem, f"({window[0]},{window[1]})")
    rules = {rule_name(category) for category in database.each_category()}
    if not rules:
        raise Failed(f"window ({window[0]},{window[1]}): the report holds no rule, so the deck did not run")
    counts = {}
    for category, centre in marker_centres(database):
        if core.left <= centre.x < core.right and core.bottom <= centre.y < core.top:
            name = rule_name(category)
            counts[name] = counts.get(name, 0) + 1
    return core, rules, counts, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell of the level")
    parser.add_argument("--windows", required=True, help='windows as "column,row" from the south-west, such as "0,14 6,18"')
    parser.add_argument("--deck", required=True, help="the platform's KLayout deck")
    parser.add_argument("--reference", nargs="+", required=True,
                        help="sign-off output folders of passing DRC runs on the same GDS")
    parser.add_argument("--out", required=True, help="folder for the clips, reports and logs")
    parser.add_argument("--halo", type=float, default=1.0, help="context around each window, um")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        windows = list(dict.fromkeys(parse_windows(args.windows)))
    except ValueError:
        windows = None
    try:
        if not windows:
            raise Failed(f"no window in {args.windows!r}")
        if not os.path.isfile(args.deck):
            raise Failed(f"no deck {args.deck}")
        if shutil.which("klayout") is None:
            raise Failed("no klayout on PATH")
        if not os.path.isfile(args.gds):
            raise Failed(f"no GDS {args.gds}")
        not_judged = not_judged_rules(args.reference, sha256(args.gds))

        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top)
        if top is None:
            raise Failed(f"no cell {args.top} in {args.gds}")
        die, columns, rows = window_grid(layout, top)
        for column, row in windows:
            window_box(die, columns, rows, column, row)
        os.makedirs(args.out, exist_ok=True)

        # The deck asks for 8 threads of its own, so the deck runs are held
        # to the given number of cpus, which they inherit from this process.
        cpus = sorted(os.sched_getaffinity(0))[:args.threads]
        os.sched_setaffinity(0, cpus)
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            pending = {}
            for column, row in windows:
                core = window_box(die, columns, rows, column, row)
                stem = os.path.join(os.path.abspath(args.out), f"window_{column}_{row}")
                write_clip(layout, top, core.enlarged(args.halo, args.halo), stem + ".gds")
                pending[pool.submit(judge_window, args, stem, (column, row), core)] = (column, row)
            for future in concurrent.futures.as_completed(pending):
                results[pending[future]] = future.result()
    except Failed as error:
        print(f"drc windows: FAIL: {error}")
        return 1

    print(f"gds {args.gds} ({top.name}), die {die.width():.3f} x {die.height():.3f} um in {columns} columns "
          f"and {rows} rows of {die.width() / columns:.3f} x {die.height() / rows:.3f} um, halo {args.halo:g} um")
    print(f"deck {args.deck}, on cpus {','.join(map(str, cpus))}")
    ran = set()
    judged_markers = []
    for window in windows:
        core, rules, counts, seconds = results[window]
        ran |= rules
        print(f"window ({window[0]},{window[1]}) x {core.left:.3f} to {core.right:.3f}, y {core.bottom:.3f} to {core.top:.3f}: "
              f"{len(rules)} rules ran in {seconds:.0f} s, {sum(counts.values())} markers")
        for name in sorted(counts):
            verdict = "not judged" if name in not_judged else "judged"
            print(f"  {name} {counts[name]} {verdict}")
            if name not in not_judged:
                judged_markers.append(f"({window[0]},{window[1]}) {name} {counts[name]}")

    judged = sorted(ran - set(not_judged))
    print("judged windows: " + " ".join(f"({column},{row})" for column, row in windows))
    print(f"judged rules ({len(judged)}): " + " ".join(judged))
    print(f"not judged ({len(not_judged)}), because passing sign-off runs on this GDS "
          f"({len(args.reference)} folders) hold markers of them, as stock blocks do:")
    for name in sorted(not_judged):
        note = "" if name in ran else ", not a rule of this deck"
        print(f"  {name} in {len(not_judged[name])} of the runs{note}")
    if judged_markers:
        print("markers of judged rules: " + "; ".join(judged_markers))
        print("drc windows: FAIL")
        return 1
    print(f"drc windows: PASS, no marker of a judged rule in {len(windows)} windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
