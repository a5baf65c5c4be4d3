import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "handoff_sdc"


def run(*args):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "handoff_sdc.py"), *map(str, args)],
                          capture_output=True, text=True, check=False)


# plain SDC

def test_clean_keeps_the_commands_and_merges_listed_ports(tmp_path):
    result = run("clean", CASES / "written.sdc", tmp_path / "clean.sdc")
    assert result.returncode == 0, result.stderr
    assert result.stdout.splitlines() == ["reference u_job_disp.job_data[154]$_DFF_P_/CLK"]
    lines = (tmp_path / "clean.sdc").read_text().splitlines()
    assert lines[0] == "current_design harq_top"
    assert not any(line.startswith("#") for line in lines)
    assert "set_false_path -hold -from [get_ports {reg_rst_n rst_n}]" in lines
    assert "set_max_delay -ignore_clock_latency -from [get_clocks {clk}] -to [get_clocks {reg_clk}] 1250.0000" in lines
    assert len(lines) == 8


def test_clean_refuses_the_project_constraints(tmp_path):
    # they set variables, source files and call the helper's procs
    result = run("clean", ROOT / "constraints" / "harq_part" / "func.sdc", tmp_path / "clean.sdc")
    assert result.returncode == 1
    assert "'set' is not an SDC command" in result.stderr
    assert not (tmp_path / "clean.sdc").exists()


def test_clean_refuses_a_variable_and_a_list_of_two_kinds(tmp_path):
    written = tmp_path / "written.sdc"
    written.write_text("create_clock -name clk -period 1250 [get_ports {clk}]\n"
                       "set_input_delay $budget -clock [get_clocks {clk}] [get_ports {grant_valid}]\n"
                       "set_false_path -from [list [get_ports {rst_n}] [get_pins {u_sync.q/CLK}]]\n")
    result = run("clean", written, tmp_path / "clean.sdc")
    assert result.returncode == 1
    assert "it reads a variable" in result.stderr
    assert "'[list' is not an object query" in result.stderr


# The reports are those of the late_grant partition in func at SS: with
# the copies, with the self-contained file, and with that file after
# wrong_input_delay.txt moved the latest input delay of grant_valid.

def check(tmp_path, other):
    return run("check", "--level", "harq_part", "--pair",
               f"func_SS={CASES / 'harq_part_func_SS.copy.txt'},{CASES / other}", "--out", tmp_path / "check.txt")


def test_check_passes_on_the_self_contained_file(tmp_path):
    result = check(tmp_path, "harq_part_func_SS.self.txt")
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines() == ["func_SS: 1086 figures compared, 0 differ",
                                          "self-contained constraints of harq_part: PASS"]


def test_check_fails_on_a_changed_input_delay(tmp_path):
    result = check(tmp_path, "harq_part_func_SS.wrong_input_delay.txt")
    assert result.returncode == 1
    assert [line for line in result.stdout.splitlines() if line.startswith("miss:")] == [
        "miss: func_SS: port setup grant_valid: copies 259.22 ps, self-contained 209.22 ps"]
    assert (tmp_path / "check.txt").read_text().rstrip().endswith("self-contained constraints of harq_part: FAIL")


def test_check_fails_on_a_cut_report_and_a_missing_port(tmp_path):
    lines = (CASES / "harq_part_func_SS.self.txt").read_text().splitlines()
    (tmp_path / "cut.txt").write_text("\n".join(lines[:-1]) + "\n")
    result = check(tmp_path, tmp_path / "cut.txt")
    assert result.returncode == 1
    assert "cut off before its end line" in result.stdout

    (tmp_path / "fewer.txt").write_text("\n".join(line for line in lines if line != "port hold grant_valid 163.91") + "\n")
    result = check(tmp_path, tmp_path / "fewer.txt")
    assert result.returncode == 1
    assert "miss: func_SS: port hold grant_valid is timed with the copies only (163.91 ps)" in result.stdout


def test_check_lets_ties_at_the_end_of_the_worst_list_fall_either_way(tmp_path):
    copy = tmp_path / "copy.txt"
    own = tmp_path / "own.txt"
    header = "level harq_part\nmode func\ncorner SS\nconstraints x.sdc\nworst setup 10.00\n"
    copy.write_text(header + "path setup a/D 10.00\npath setup b/D 12.00\nend\n")
    own.write_text(header + "path setup a/D 10.00\npath setup c/D 12.00\nend\n")
    result = run("check", "--level", "harq_part", "--pair", f"func_SS={copy},{own}", "--out", tmp_path / "check.txt")
    assert result.returncode == 0, result.stdout

    own.write_text(header + "path setup a/D 10.00\npath setup c/D 11.00\nend\n")
    result = run("check", "--level", "harq_part", "--pair", f"func_SS={copy},{own}", "--out", tmp_path / "check.txt")
    assert result.returncode == 1
    assert "miss: func_SS: path setup c/D is timed with the self-contained file only (11.00 ps)" in result.stdout


# the planted fault and its judge

def test_plant_changes_one_input_delay(tmp_path):
    result = run("plant", "--case", CASES / "wrong_input_delay.txt", CASES / "written.sdc", tmp_path / "wrong.sdc")
    assert result.returncode == 0, result.stderr
    before = (CASES / "written.sdc").read_text().splitlines()
    after = (tmp_path / "wrong.sdc").read_text().splitlines()
    changed = [(one, other) for one, other in zip(before, after) if one != other]
    assert len(changed) == 1 and len(before) == len(after)
    assert changed[0][0].startswith("set_input_delay 562.5000 ") and changed[0][1].startswith("set_input_delay 525.0000 ")


def test_judge_fails_a_check_that_passed(tmp_path):
    check(tmp_path, "harq_part_func_SS.self.txt")
    result = run("judge", "--case", CASES / "wrong_input_delay.txt", "--status", 0, tmp_path / "check.txt")
    assert result.returncode == 1
    assert "fault: no miss names port setup grant_valid" in result.stdout

    check(tmp_path, "harq_part_func_SS.wrong_input_delay.txt")
    result = run("judge", "--case", CASES / "wrong_input_delay.txt", "--status", 1, tmp_path / "check.txt")
    assert result.returncode == 0, result.stdout
    assert result.stdout.rstrip().endswith("case wrong_input_delay: PASS")
