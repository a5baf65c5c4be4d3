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
