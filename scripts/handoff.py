#!/usr/bin/env python3
"""Constraints and MANIFEST of a level's hand-off folder."""

import argparse
import fnmatch
import hashlib
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

CORNERS = {"SS": "slow corner, 0.63 V and 100 C", "TT": "typical corner, 0.70 V and 25 C",
           "FF": "fast corner, 0.77 V and 0 C"}
LAYERS = {"harq_part": "M1 to M6", "harq_top": "M1 to M9"}
LAYOUT = {"harq_part": "the partition's layout with the kit's cells; the kit ships no layout of the three memories, "
                       "which stand as empty cells of their LEF outline",
          "harq_top": "the top's layout with the partition's own GDS in each of its eight instances; the memories "
                      "inside stand as empty cells"}
MODE_USE = {"func": "functional operation at 800 MHz", "shift": "scan shift at 100 MHz",
            "mbist": "memory BIST at 800 MHz"}

# source [file join $here NAME], with here set to the file's own folder,
# source [file join [file dirname [info script]] NAME], or an absolute path
BESIDE = re.compile(r"^source \[file join (?:\$here|\[file dirname \[info script\]\]) ([\w.]+)\]$")
ABSOLUTE = re.compile(r"^source (/\S+)$")


class HandoffError(Exception):
    pass


def mode_entries(toml):
    """[[mode]] entries of a configuration and of the files that it includes, in order."""
    with open(toml, "rb") as file:
        config = tomllib.load(file)
    included = config.get("include", [])
    entries = []
    for other in [included] if isinstance(included, str) else included:
        entries += mode_entries(other)
    return entries + config.get("mode", [])


def modes(toml):
    """[(name, [sdc files])] in the configuration's order."""
    found = [(mode["name"], [Path(sdc) for sdc in mode["sdc"]]) for mode in mode_entries(toml)]
    if not found:
        raise HandoffError(f"{toml}: no [[mode]] entries")
    return found


def sources(path, beside, outside):
    """Adds to beside {file: [files that source it]} every file that path sources from its own
    folder, followed down, and to outside the files that it sources by an absolute path."""
    for line in path.read_text().splitlines():
        line = line.strip()
        if not re.match(r"source\b", line):
            continue
        match = BESIDE.match(line)
        if match:
            found = path.parent / match.group(1)
            if not found.is_file():
                raise HandoffError(f"{path}: sources {found}, which is missing")
            first = found not in beside
            beside.setdefault(found, []).append(path.name)
            if first:
                sources(found, beside, outside)
        elif ABSOLUTE.match(line):
            outside.add(ABSOLUTE.match(line).group(1))
        else:
            raise HandoffError(f"{path}: cannot follow '{line}'")


def constraints(toml):
    """The mode files, the files that they source {file: [sourced by]}, and outside files."""
    mode_files = [sdc for _, files in modes(toml) for sdc in files]
    beside, outside = {}, set()
    for sdc in mode_files:
        if not sdc.is_file():
            raise HandoffError(f"{toml}: {sdc} is missing")
        sources(sdc, beside, outside)
    for sdc in mode_files:
        beside.pop(sdc, None)
    return mode_files, beside, outside


def copy_constraints(toml, folder, keep=()):
    """Copies the constraints into a folder that holds nothing else but the files that keep matches."""
    folder = Path(folder)
    mode_files, beside, _ = constraints(toml)
    names = [path.name for path in mode_files + list(beside)]
    if len(set(names)) != len(names):
        raise HandoffError(f"{toml}: two constraint files share a name")
    kept = [name for name in names if any(fnmatch.fnmatch(name, pattern) for pattern in keep)]
    if kept:
        raise HandoffError(f"{toml}: copies {', '.join(kept)} would pass for kept files")
    folder.mkdir(parents=True, exist_ok=True)
    for path in folder.iterdir():
        if path.is_dir():
            shutil.rmtree(path)
        elif not any(fnmatch.fnmatch(path.name, pattern) for pattern in keep):
            path.unlink()
    for path in mode_files + list(beside):
        shutil.copy(path, folder / path.name)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "no git checkout"
    return f"commit {head}" + (", with uncommitted changes" if changed else "")


def reference_pins(path):
    """Clock pins that the port budgets of a self-contained file count from."""
    return sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", path.read_text())))


def manifest(level, folder, toml, view_check, sdc_check=None, corners=()):
    folder = Path(folder)
    entries = [(f"{level}.gds", f"layout, {LAYOUT[level]}"),
               (f"{level}.lef", f"abstract for placement and routing at the level above: outline, pins, "
                                f"and every layer in use ({LAYERS[level]}) blocked over the die")]
    for corner, text in CORNERS.items():
        entries.append((f"{level}_{corner}.lib", f"timing view at the {text}, written from the routed layout with "
                                                 f"its parasitics under constraints/{level}/abstract.sdc"))
    entries.append((f"{level}.v", "final netlist of the routed layout, fillers and taps included"))
    entries.append((f"{level}.spef", "parasitics extracted from the routed layout"))
    for name, files in modes(toml):
        for sdc in files:
            entries.append((f"sdc/{sdc.name}", f"constraints of mode {name} ({MODE_USE.get(name, name)}), "
                                               f"as sign-off reads them"))
    _, beside, outside = constraints(toml)
    for sdc, users in beside.items():
        entries.append((f"sdc/{sdc.name}", f"sourced by {', '.join(sorted(set(users)))}"))
    for name, _ in modes(toml):
        for corner in corners:
            path = folder / "sdc" / f"{level}_{name}_{corner}.sdc"
            pins = reference_pins(path) if path.is_file() else []
            nearest = "the register nearest its clock's" if len(pins) == 1 else "each the register nearest its clock's"
            counted = (f"port budgets counted from {', '.join(pins)}, {nearest} mean arrival at {corner}"
                       if pins else "no port budget counted from a register")
            entries.append((f"sdc/{path.name}", f"constraints of mode {name} at {corner} in plain SDC, "
                                                f"written from the final netlist and parasitics, {counted}"))

    listed = {name for name, _ in entries}
    missing = [name for name, _ in entries if not (folder / name).is_file()]
    if missing:
        raise HandoffError(f"{folder}: missing {', '.join(missing)}")
    extra = sorted(str(path.relative_to(folder)) for path in folder.rglob("*")
                   if path.is_file() and str(path.relative_to(folder)) not in listed | {"MANIFEST"})
    if extra:
        raise HandoffError(f"{folder}: files that the MANIFEST does not list: {', '.join(extra)}")

    verdict = last_line(view_check)
    width = max(len(name) for name, _ in entries)
    lines = [f"Hand-off of {level}, generated by make handoff from {commit()}.",
             "Times are in ps, capacitances in fF and lengths in um, as in the ASAP7 libraries.",
             "The constraints are copies of the project's files, which source each other from their own folder."]
    if outside:
        lines.append(f"They also source {', '.join(sorted(outside))}, the sign-off command's helper that places the "
                     f"port budgets at the register nearest the mean clock arrival; it is not part of the hand-off.")
    if corners:
        lines.append("Each mode and corner also has a self-contained file, LEVEL_MODE_CORNER.sdc, with every name and "
                     "number resolved, which reads with standard SDC commands alone.")
    lines.append(f"Timing views against the final netlist: {verdict}.")
    if sdc_check is not None:
        lines.append(f"Self-contained constraints against the copies: {last_line(sdc_check)}.")
    lines += ["",
              f"{'file':{width}}  what it is for"]
    lines += [f"{name:{width}}  {text}" for name, text in entries]
    lines += ["", "SHA-256"]
    lines += [f"{sha256(folder / name)}  {name}" for name, _ in entries]
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")


def last_line(path):
    """The verdict that ends a check's report, or 'not run'."""
    path = Path(path)
    lines = path.read_text().splitlines() if path.is_file() else []
    return lines[-1] if lines else "not run"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    copying = commands.add_parser("constraints", help="copy each mode's constraints and the files that they source")
    copying.add_argument("--toml", required=True)
    copying.add_argument("--folder", required=True)
    copying.add_argument("--keep", action="append", default=[], metavar="PATTERN",
                         help="files of the folder that the copy leaves in place")
    writing = commands.add_parser("manifest", help="write the MANIFEST of a hand-off folder")
    writing.add_argument("--level", required=True, choices=sorted(LAYERS))
    writing.add_argument("--folder", required=True)
    writing.add_argument("--toml", required=True)
    writing.add_argument("--view-check", required=True, help="report of the view check, whose last line is its verdict")
    writing.add_argument("--sdc-check", help="report of the check of the self-contained constraints")
    writing.add_argument("--corners", nargs="*", default=[], choices=sorted(CORNERS),
                         help="corners of the self-contained constraints of each mode")
    args = parser.parse_args()

    try:
        if args.command == "constraints":
            copy_constraints(args.toml, args.folder, args.keep)
        else:
            manifest(args.level, args.folder, args.toml, args.view_check, args.sdc_check, args.corners)
    except HandoffError as error:
        print(f"handoff: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
