import hashlib
import json
import os
import pathlib
import subprocess
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parent.parent
DECK = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "drc" / "asap7.lydrc"


def build_case(folder):
    """Two 10 um windows of M2 wires at the kit's 18 nm width and 144 nm
    pitch. The west window has one small square (M2.A.1), which the
    reference run names, and the east window one 10 nm wire (M2.W.1)."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("case")
    metal = layout.layer(20, 0)
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 20, 10))
    for left in (2, 12):
        for track in range(6):
            x = left + track * 0.144
            top.shapes(metal).insert(db.DBox(x, 3, x + 0.018, 6))
    top.shapes(metal).insert(db.DBox(5, 5, 5.018, 5.018))
    top.shapes(metal).insert(db.DBox(14, 3, 14.010, 6))
    gds = folder / "case.gds"
    layout.write(str(gds))

    reference = folder / "reference"
    (reference / "drc").mkdir(parents=True)
    (reference / "drc" / "violations.txt").write_text("M2.A.1 5 5 5.018 5.018\n")
    digest = hashlib.sha256(gds.read_bytes()).hexdigest()
    (reference / "report.json").write_text(json.dumps(
        {"checks": {"drc": {"status": "pass"}}, "inputs": {"case.gds": digest}}))
    return gds, reference


def run(folder, windows, deck=DECK):
    gds, reference = build_case(folder)
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "drc_window_check.py"), "--gds", str(gds), "--top", "case",
         "--windows", windows, "--deck", str(deck), "--reference", str(reference),
         "--out", str(folder / "out"), "--threads", "2"],
        capture_output=True, text=True, check=False)


def test_marker_of_a_judged_rule_fails(tmp_path):
    result = run(tmp_path, "0,0 1,0")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "  M2.A.1 1 not judged" in result.stdout
    assert "  M2.W.1 1 judged" in result.stdout
    assert "markers of judged rules: (1,0) M2.W.1 1" in result.stdout
    assert result.stdout.rstrip().endswith("drc windows: FAIL")


def test_markers_of_rules_not_judged_pass(tmp_path):
    result = run(tmp_path, "0,0")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "  M2.A.1 1 not judged" in result.stdout
    assert "M2.W.1 1" not in result.stdout
    assert result.stdout.rstrip().endswith("drc windows: PASS, no marker of a judged rule in 1 windows")


def test_missing_deck_fails(tmp_path):
    result = run(tmp_path, "0,0", deck=tmp_path / "missing.lydrc")
    assert result.returncode == 1
    assert "no deck" in result.stdout


def test_empty_window_list_fails(tmp_path):
    result = run(tmp_path, " ")
    assert result.returncode == 1
    assert "no window" in result.stdout


def test_window_outside_the_die_fails(tmp_path):
    result = run(tmp_path, "2,0")
    assert result.returncode == 1
    assert "window (2,0) lies outside the die" in result.stdout
