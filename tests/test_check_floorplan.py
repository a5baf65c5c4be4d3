import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def run_check(case):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--def", str(ROOT / "tests" / "cases" / case / "placed.def"),
         "--settings", str(ROOT / "flow" / "part" / "settings.tcl")],
        capture_output=True, text=True, check=False)


def test_bad_floorplan_fails():
    result = run_check("floorplan_bad")
    assert result.returncode == 1
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    # a macro turned a quarter, so that its M4 pins would run upright
    assert any("u_mem_desc.u_ram orientation W" in line for line in failed)
    # the job queue mirrored, its pins against the east edge
    assert any("u_mem_jobq.u_regfile pins face the logic (east)" in line for line in failed)
    # a 5 um sliver between a macro and the west edge, which gets no tap
    assert any("leaves 5.00 um to the west edge" in line for line in failed)
    assert any("ROW_600_1" in line for line in failed)
    assert any("near u_mem_jobq.u_regfile" in line for line in failed)
    assert any("signal pins on the south edge: grant_valid" in line for line in failed)
    assert any("supply pins on M1, M6" in line for line in failed)
    assert result.stdout.rstrip().endswith("floorplan or scan targets missed")


def test_fillers_of_a_routed_layout_are_not_placed_cells(tmp_path):
    placed = (ROOT / "tests" / "cases" / "floorplan_bad" / "placed.def").read_text()
    fillers = "".join(f"    - FILLER_{index} FILLER_ASAP7_75t_R + PLACED ( {index * 216} 4320 ) N ;\n"
                      for index in range(200))
    routed = placed.replace("COMPONENTS 6 ;\n", "COMPONENTS 206 ;\n" + fillers)
    (tmp_path / "routed.def").write_text(routed)
    lines = []
    for path in (ROOT / "tests" / "cases" / "floorplan_bad" / "placed.def", tmp_path / "routed.def"):
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(path),
                                 "--settings", str(ROOT / "flow" / "part" / "settings.tcl")],
                                capture_output=True, text=True, check=False)
        lines.append([line for line in result.stdout.splitlines() if "placed utilization" in line])
    assert lines[0] == lines[1] == ["ok    placed utilization 10.8% (cells, taps and macros over the core)"]


def test_outline_sized_for_another_area_fails(tmp_path):
    # the frozen outline's core holds 11,219.8 um2; an outline recorded as
    # sized for half the area misses the 54% target, the true one meets it
    results = {}
    for name, area in (("true", 4764.0), ("half", 2382.0)):
        outline = tmp_path / f"{name}.tcl"
        outline.write_text(f"# synthesized area {area} um2 of cells, 1287.4 um2 of macros\n")
        result = subprocess.run(
            [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
             "--def", str(ROOT / "tests" / "cases" / "floorplan_bad" / "placed.def"),
             "--settings", str(ROOT / "flow" / "part" / "settings.tcl"), "--outline", str(outline)],
            capture_output=True, text=True, check=False)
        results[name] = [line for line in result.stdout.splitlines() if "core sized for" in line]
    assert len(results["true"]) == len(results["half"]) == 1
    assert results["half"][0].startswith("FAIL")
    missing = tmp_path / "none.tcl"
    missing.write_text("set die_width 62.208\n")
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--def", str(ROOT / "tests" / "cases" / "floorplan_bad" / "placed.def"),
         "--settings", str(ROOT / "flow" / "part" / "settings.tcl"), "--outline", str(missing)],
        capture_output=True, text=True, check=False)
    assert result.returncode != 0 and "no line names the synthesized area" in result.stderr
