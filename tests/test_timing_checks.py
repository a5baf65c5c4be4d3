import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "timing"


def run(script, *args):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, args)],
                          capture_output=True, text=True, check=False)


def misses(result):
    return [line for line in result.stdout.splitlines() if line.startswith("miss:")]


# flat timing

def flat(tmp_path, slow="flat_SS.txt", fast="flat_FF.txt"):
    return run("flat_timing.py", "--slow", CASES / slow, "--fast", CASES / fast, "--out", tmp_path / "flat.txt")


def test_flat_timing_passes_when_every_slack_is_met(tmp_path):
    result = flat(tmp_path)
    assert result.returncode == 0, result.stdout
    assert result.stdout.rstrip().endswith("flat timing: PASS")
    assert "SS     setup partition_to_top             42.8" in result.stdout
    assert "SS     setup from_ports                   50.4" in result.stdout
    assert "SS clk u_job_arb.slot[2095]$_DFFE_PP_/CLK 277.9" in result.stdout
    assert "SS setup to_ports 4.0 u_part3/u_grant_q.in_grant[55]$_DFFE_PP_/QN -> scan_out[21]" in result.stdout


def test_flat_timing_fails_on_a_port_path_miss(tmp_path):
    result = flat(tmp_path, slow="flat_SS_port_miss.txt")
    assert result.returncode == 1
    assert misses(result) == ["miss: SS setup all: slack -31.6 ps under 0.0",
                              "miss: SS setup from_ports: slack -31.6 ps under 0.0"]
    assert "SS setup from_ports -31.6 scan_in[31] -> u_part4/u_grant_q.entry[12]$_DFFE_PP_/SI" in result.stdout


def test_flat_timing_fails_on_a_reference_inside_a_partition(tmp_path):
    result = flat(tmp_path, slow="flat_SS_partition_reference.txt")
    assert result.returncode == 1
    assert misses(result) == ["miss: SS: the port budgets of clk count from "
                              "u_part1/u_part_regs.cfg_rdata[19]$_SDFF_PP0_/CLK, inside a partition"]


def test_flat_timing_fails_when_the_reference_was_not_filtered(tmp_path):
    result = flat(tmp_path, slow="flat_SS_no_filter.txt")
    assert result.returncode == 1
    assert misses(result) == ["miss: SS: the port budgets' reference was not counted over the top's own registers"]


def test_flat_timing_fails_on_fast_hold_miss(tmp_path):
    result = flat(tmp_path, fast="flat_FF_hold_miss.txt")
    assert result.returncode == 1
    assert misses(result) == ["miss: FF hold top_to_partition: slack -3.2 ps under 0.0"]
    assert (tmp_path / "flat.txt").read_text().rstrip().endswith("flat timing: FAIL")


def test_flat_timing_fails_on_a_cut_report(tmp_path):
    result = flat(tmp_path, slow="flat_SS_cut.txt")
    assert result.returncode == 1
    assert any("flat_SS_cut.txt: cut off before its end line" in line for line in misses(result))


def test_flat_timing_fails_without_a_crossing_path(tmp_path):
    result = flat(tmp_path, slow="flat_SS_no_crossing.txt")
    assert result.returncode == 1
    assert misses(result) == ["miss: SS setup partition_to_top: no path found"]


def test_flat_timing_fails_on_missing_parasitics(tmp_path):
    result = flat(tmp_path, slow="flat_SS_unannotated.txt")
    assert result.returncode == 1
    assert misses(result) == ["miss: SS: 37 loaded nets without full parasitics (at most 0)"]


def test_flat_timing_fails_on_a_missing_report(tmp_path):
    result = flat(tmp_path, fast="flat_TT.txt")
    assert result.returncode == 1
    assert any("flat_TT.txt: missing" in line for line in misses(result))


# memory paths

def macro(tmp_path, report):
    return run("macro_slack.py", CASES / report, "--out", tmp_path / "macro.txt")


def test_macro_slack_passes_over_the_limit(tmp_path):
    result = macro(tmp_path, "macro_slack_SS.txt")
    assert result.returncode == 0, result.stdout
    assert "64 of 64 pins tied" in result.stdout


def test_macro_slack_fails_under_60_ps(tmp_path):
    result = macro(tmp_path, "macro_slack_SS_miss.txt")
    assert result.returncode == 1
    assert misses(result) == ["miss: u_mem_desc.u_ram rd_out: setup slack 42.0 ps under 60"]


def test_macro_slack_fails_on_an_untimed_bus(tmp_path):
    result = macro(tmp_path, "macro_slack_SS_untied.txt")
    assert result.returncode == 1
    assert misses(result) == ["miss: u_mem_jobq.u_regfile wmask_in: no timed path, and only 60 of 64 pins tied"]


def test_macro_slack_fails_on_a_missing_memory(tmp_path):
    result = macro(tmp_path, "macro_slack_SS_two_memories.txt")
    assert result.returncode == 1
    assert misses(result) == ["miss: 2 memories found, 3 expected"]


# threshold mix

def vt_mix(tmp_path, definition):
    return run("vt_mix.py", f"harq_part={CASES / definition}", "--out", tmp_path / "vt.txt")


def test_vt_mix_counts_standard_cells_only(tmp_path):
    result = vt_mix(tmp_path, "cells.def")
    assert result.returncode == 0, result.stdout
    assert "harq_part       10       7       2       1    10.0" in result.stdout


def test_vt_mix_fails_over_25_percent_slvt(tmp_path):
    result = vt_mix(tmp_path, "cells_slvt_heavy.def")
    assert result.returncode == 1
    assert misses(result) == ["miss: harq_part: SLVT 40.0% of cells, over 25%"]


def test_vt_mix_fails_on_a_short_component_list(tmp_path):
    result = vt_mix(tmp_path, "cells_cut.def")
    assert result.returncode == 1
    assert any("13 components read, 14 listed" in line for line in misses(result))


# clock report

def clock_report(tmp_path, part_slow="part_SS.txt", flat_slow="flat_SS.txt", flat_fast="flat_FF.txt"):
    cases = CASES / "clocks"
    return run("clock_trees.py", "--run", "case", "--part-ss", cases / part_slow, "--part-ff", cases / "part_FF.txt",
               "--flat-ss", cases / flat_slow, "--flat-ff", cases / flat_fast, "--out", tmp_path / "clocks.rst")


def test_clock_report_writes_every_table(tmp_path):
    result = clock_report(tmp_path)
    assert result.returncode == 0, result.stdout
    text = (tmp_path / "clocks.rst").read_text()
    for title in ("Register clock pins", "Port registers against the register mean",
                  "Partition copies in the assembled hierarchy", "Memory clock pins in the partition"):
        assert f".. list-table:: {title}" in text
    assert "``u_mem_jobq.u_regfile/wclk``" in text
    assert "run ``case``" in text


def test_clock_report_fails_without_a_copy(tmp_path):
    result = clock_report(tmp_path, flat_fast="flat_FF_no_copy.txt")
    assert result.returncode == 1
    assert "no figures of u_part5 clk at FF" in result.stdout
    assert not (tmp_path / "clocks.rst").exists()


def test_clock_report_fails_without_port_figures(tmp_path):
    result = clock_report(tmp_path, part_slow="part_SS_no_distance.txt")
    assert result.returncode == 1
    assert "no port register figures for harq_part clk" in result.stdout


def test_clock_report_fails_on_missing_parasitics(tmp_path):
    result = clock_report(tmp_path, flat_slow="flat_SS_unannotated.txt")
    assert result.returncode == 1
    assert "flat_SS_unannotated.txt: 1465 loaded nets without full parasitics (at most 0)" in result.stdout
