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
