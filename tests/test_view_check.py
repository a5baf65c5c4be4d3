import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "views"


def run(script, *args):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, args)],
                          capture_output=True, text=True, check=False)


def misses(result):
    return [line for line in result.stdout.splitlines() if line.startswith("miss:")]


# view check

def check(tmp_path, view="part_SS.lib", report="views_harq_part_SS.txt"):
    return run("view_check.py", "--level", "harq_part", "--tolerance", 2, "--out", tmp_path / "views.txt",
               "--corner", f"SS={CASES / view},{CASES / report}")


def test_view_check_passes_within_the_tolerance(tmp_path):
    result = check(tmp_path)
    assert result.returncode == 0, result.stdout
    # looked up at 40 ps and 10 fF beyond the pin's own 0.5 fF
    assert "SS     loaded    out_b            late  clk         1    326.0    326.0      0.0  out_b rise" in result.stdout
    assert (tmp_path / "views.txt").read_text().rstrip().endswith("view check of harq_part: PASS")


def test_view_check_fails_on_an_optimistic_view(tmp_path):
    result = check(tmp_path, view="part_SS_optimistic.lib")
    assert result.returncode == 1
    assert misses(result) == [
        "miss: SS bare: out_b early rise from clk: view 284.0 ps, netlist 280.0 ps, optimistic by 4.0 ps",
        "miss: SS bare: in_a setup rise from clk: view 195.0 ps, netlist 200.4 ps, optimistic by 5.4 ps",
        "miss: SS loaded: out_b early rise from clk: view 307.0 ps, netlist 303.0 ps, optimistic by 4.0 ps",
        "miss: SS loaded: in_a setup rise from clk: view 200.0 ps, netlist 205.0 ps, optimistic by 5.0 ps",
    ]
    assert result.stdout.rstrip().endswith("view check of harq_part: FAIL")


def test_view_check_fails_on_a_missing_port_and_arc(tmp_path):
    result = check(tmp_path, view="part_SS_missing.lib")
    assert result.returncode == 1
    assert misses(result) == [
        "miss: SS: port data[0] of the netlist is missing from the view",
        "miss: SS: in_a is timed for hold against clk in the netlist, and the view has no such arc",
        "miss: SS: data[0] is timed for setup against clk in the netlist, and the view has no such arc",
    ]


def test_view_check_fails_on_a_cut_report(tmp_path):
    result = check(tmp_path, report="views_harq_part_SS_cut.txt")
    assert result.returncode == 1
    assert any("views_harq_part_SS_cut.txt: cut off before its end line" in line for line in misses(result))


def test_view_check_fails_on_a_missing_view(tmp_path):
    result = check(tmp_path, view="part_TT.lib")
    assert result.returncode == 1
    assert any("part_TT.lib: missing" in line for line in misses(result))


# hand-off folder

FILES = ["harq_part.gds", "harq_part.lef", "harq_part_SS.lib", "harq_part_TT.lib", "harq_part_FF.lib",
         "harq_part.v", "harq_part.spef"]
CONSTRAINTS = ["sdc/func.sdc", "sdc/shift.sdc", "sdc/mbist.sdc", "sdc/drivers.sdc", "sdc/derates.sdc", "sdc/ports.sdc"]


def handoff(*args):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "handoff.py"), *map(str, args)],
                          capture_output=True, text=True, check=False, cwd=ROOT)


def package(tmp_path, files, verdict):
    folder = tmp_path / "harq_part"
    folder.mkdir()
    for name in files:
        (folder / name).write_text(name)
    (tmp_path / "check.txt").write_text(f"table\n{verdict}\n")
    copied = handoff("constraints", "--toml", "signoff/harq_part.toml", "--folder", folder / "sdc")
    assert copied.returncode == 0, copied.stderr
    return handoff("manifest", "--level", "harq_part", "--folder", folder, "--toml", "signoff/harq_part.toml",
                   "--view-check", tmp_path / "check.txt")


def test_manifest_lists_every_file_and_the_verdict(tmp_path):
    result = package(tmp_path, FILES, "view check of harq_part: FAIL")
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "harq_part" / "MANIFEST").read_text()
    assert "Timing views against the final netlist: view check of harq_part: FAIL." in text
    for name in FILES + CONSTRAINTS:
        assert f"  {name}\n" in text
    assert "sdc/ports.sdc" in text and "sourced by func.sdc, mbist.sdc, shift.sdc" in text
    assert "They also source /opt/signoff/sdc.tcl" in text


def test_manifest_fails_on_a_missing_file(tmp_path):
    result = package(tmp_path, [name for name in FILES if name != "harq_part.spef"], "view check of harq_part: PASS")
    assert result.returncode == 1
    assert "missing harq_part.spef" in result.stderr
    assert not (tmp_path / "harq_part" / "MANIFEST").exists()


def test_constraints_fail_on_a_source_that_cannot_be_followed(tmp_path):
    result = handoff("constraints", "--toml", "tests/cases/handoff/harq_part.toml", "--folder", tmp_path / "sdc")
    assert result.returncode == 1
    assert "func.sdc: cannot follow 'source $budgets/ports.sdc'" in result.stderr


def test_constraints_keep_the_self_contained_files_and_nothing_else(tmp_path):
    folder = tmp_path / "sdc"
    folder.mkdir()
    (folder / "harq_part_func_SS.sdc").write_text("kept")
    (folder / "old.sdc").write_text("left from an earlier hand-off")
    result = handoff("constraints", "--toml", "signoff/harq_part.toml", "--folder", folder, "--keep", "harq_part_*_*.sdc")
    assert result.returncode == 0, result.stderr
    assert sorted(path.name for path in folder.iterdir()) == sorted(
        ["harq_part_func_SS.sdc"] + [name.removeprefix("sdc/") for name in CONSTRAINTS])
    assert (folder / "harq_part_func_SS.sdc").read_text() == "kept"


def test_manifest_lists_the_self_contained_files_with_their_reference(tmp_path):
    folder = tmp_path / "harq_part"
    (folder / "sdc").mkdir(parents=True)
    for name in FILES:
        (folder / name).write_text(name)
    for mode in ("func", "shift", "mbist"):
        (folder / "sdc" / f"harq_part_{mode}_SS.sdc").write_text(
            "set_input_delay 475.0000 -clock [get_clocks {clk}] -max -add_delay "
            "-reference_pin [get_pins {u_grant_q.count_q[0]$_SDFF_PP0_/CLK}] [get_ports {grant_valid}]\n")
    (tmp_path / "check.txt").write_text("table\nview check of harq_part: PASS\n")
    (tmp_path / "sdc_check.txt").write_text("func_SS: 12 figures compared, 0 differ\n"
                                            "self-contained constraints of harq_part: PASS\n")
    copied = handoff("constraints", "--toml", "signoff/harq_part.toml", "--folder", folder / "sdc",
                     "--keep", "harq_part_*_*.sdc")
    assert copied.returncode == 0, copied.stderr
    arguments = ["manifest", "--level", "harq_part", "--folder", folder, "--toml", "signoff/harq_part.toml",
                 "--view-check", tmp_path / "check.txt", "--sdc-check", tmp_path / "sdc_check.txt",
                 "--corners", "SS"]
    result = handoff(*arguments)
    assert result.returncode == 0, result.stderr
    text = (folder / "MANIFEST").read_text()
    assert text.startswith("Hand-off of harq_part, generated by make handoff from ")
    assert "Self-contained constraints against the copies: self-contained constraints of harq_part: PASS." in text
    line = next(line for line in text.splitlines() if line.startswith("sdc/harq_part_func_SS.sdc "))
    assert line.split(None, 1)[1].startswith("constraints of mode func at SS in plain SDC, written from the final "
                                             "netlist and parasitics, port budgets counted from "
                                             "u_grant_q.count_q[0]$_SDFF_PP0_/CLK")

    (folder / "sdc" / "harq_part_mbist_SS.sdc").unlink()
    result = handoff(*arguments)
    assert result.returncode == 1
    assert "missing sdc/harq_part_mbist_SS.sdc" in result.stderr
