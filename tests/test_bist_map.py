import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = pathlib.Path("tests") / "cases" / "bist_map"


def bist_map(*args):
    return subprocess.run([sys.executable, "scripts/bist_map.py", *map(str, args)],
                          capture_output=True, text=True, check=False, cwd=ROOT)


def build(tmp_path, bench="tb/gate/mbist_tb.sv", top="top.v"):
    out = tmp_path / "bist_map.rst"
    result = bist_map("map", "--rtl", "rtl", "--spec", "doc/specification.rst", "--bench", bench,
                      "--part-netlist", CASES / "part.v", "--top-netlist", CASES / top, "--run", "case", "--out", out)
    return result, out


def check(tmp_path, ss="mbist_SS.log", ff="mbist_FF.log", stuck=("mbist_stuck_SS.log", "mbist_stuck_FF.log")):
    _, out = build(tmp_path)
    logs = []
    for option, runs in (("--log", (ss, ff)), ("--stuck-log", stuck)):
        logs += [item for corner, log in zip(("SS", "FF"), runs) if log for item in (option, corner, CASES / log)]
    if stuck:
        logs += ["--stuck-memory", "u_part5", "fakeram7_256x32"]
    return bist_map("check", "--map", out, *logs)


def test_map_from_the_rtl(tmp_path):
    result, out = build(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = [line.strip() for line in out.read_text().splitlines() if line.startswith("   ")]
    assert ("16, 5, u_part5/u_mem_result.u_ram, result bank, fakeram7_256x32, mem_result, 256 x 32, "
            "BIST_FAIL[16], bist_fail[1], 2560, 2560") in rows
    assert ("2, 0, u_part0/u_mem_jobq.u_regfile, job queue, fakeregfile_64x64, mem_jobq, 64 x 64, "
            "BIST_FAIL[2], bist_fail[2], 640, 2560") in rows
    assert '2, write, 0x0024, ``BIST_CTRL``, "0x00000001, bit 0 starts the run of every memory"' in rows
    assert sum(1 for row in rows if "BIST_FAIL[" in row) == 24


def test_map_fails_when_the_bench_disagrees(tmp_path):
    result, out = build(tmp_path, bench=CASES / "bench_wrong_address.sv")
    assert result.returncode == 1
    assert "FAIL  BIST_FAIL: RTL 0x28, specification 0x28, bench 0x30" in result.stdout
    assert not out.exists()


def test_map_fails_on_a_missing_partition(tmp_path):
    result, _ = build(tmp_path, top="top_seven.v")
    assert result.returncode == 1
    assert "the RTL has u_part0 to u_part7" in result.stdout


def test_both_runs_at_both_corners_agree_with_the_map(tmp_path):
    result = check(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert (f"SS {CASES / 'mbist_stuck_SS.log'}: 24 macros, BIST_FAIL 0x010000, BIST_CYCLES 2565, "
            "expected to fail: macro 16") in result.stdout
    assert f"FF {CASES / 'mbist_FF.log'}: 24 macros, BIST_FAIL 0x000000, BIST_CYCLES 2565" in result.stdout
    assert result.stdout.rstrip().endswith("BIST MAP PASS: 24 macros in the map, 4 runs, 0 findings")


def test_macros_reported_in_another_order_fail(tmp_path):
    result = check(tmp_path, ss="mbist_swapped_SS.log")
    assert result.returncode == 1
    assert "macro 16 reported as partition 5 job queue, mapped as partition 5 result bank" in result.stdout


def test_stuck_bit_on_another_macro_fails(tmp_path):
    result = check(tmp_path, stuck=("mbist_stuck_SS.log", "mbist_stuck_other_FF.log"))
    assert result.returncode == 1
    assert "mbist_stuck_other_FF.log: macro 15 reads fail, expected pass" in result.stdout
    assert "mbist_stuck_other_FF.log: macro 16 reads pass, expected fail" in result.stdout
    assert "BIST_FAIL 0x008000, the map gives 0x010000" in result.stdout
    assert "mbist_stuck_SS.log: macro" not in result.stdout


def test_unfinished_run_fails(tmp_path):
    result = check(tmp_path, ss="mbist_unfinished_SS.log")
    assert result.returncode == 1
    assert "unparsed line: FAIL STATUS: no done bit 8000 cycles after the start, 0x00000013" in result.stdout
    assert "no pass line, the run failed or did not finish" in result.stdout
    assert "no timing check pass line" in result.stdout
    assert "no macro reported" in result.stdout


def test_raw_simulator_log_fails(tmp_path):
    result = check(tmp_path, ff="mbist_raw_FF.log")
    assert result.returncode == 1
    unparsed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert len(unparsed) == 2
    assert unparsed[0].startswith(f"FAIL  {CASES / 'mbist_raw_FF.log'}:1: unparsed line: [")
    assert unparsed[1].startswith(f"FAIL  {CASES / 'mbist_raw_FF.log'}:29: unparsed line: [")
    assert result.stdout.rstrip().endswith("BIST MAP FAIL: 24 macros in the map, 4 runs, 2 findings")


def test_missing_corner_log_fails(tmp_path):
    result = check(tmp_path, stuck=("mbist_stuck_SS.log", "FF/mbist_stuck.log"))
    assert result.returncode == 1
    assert f"FAIL  FF: no BIST log at {CASES / 'FF/mbist_stuck.log'}" in result.stdout.splitlines()
    assert result.stdout.rstrip().endswith("BIST MAP FAIL: 24 macros in the map, 4 runs, 1 findings")


def test_corner_without_stuck_bit_run_fails(tmp_path):
    result = check(tmp_path, stuck=("mbist_stuck_SS.log", None))
    assert result.returncode == 1
    assert "FAIL  corner FF: no stuck-bit run" in result.stdout.splitlines()


def test_log_of_another_corner_fails(tmp_path):
    result = check(tmp_path, ff="mbist_SS.log")
    assert result.returncode == 1
    assert "pass line of corner SS, expected FF" in result.stdout


def test_cycle_count_differing_between_corners_fails(tmp_path):
    result = check(tmp_path, ff="mbist_cycles_FF.log")
    assert result.returncode == 1
    assert "FAIL  BIST_CYCLES differs between the runs: 2565 in SS" in result.stdout
    assert f"2566 in FF {CASES / 'mbist_cycles_FF.log'}" in result.stdout


def test_corner_given_twice_is_refused(tmp_path):
    _, out = build(tmp_path)
    result = bist_map("check", "--map", out, "--log", "SS", CASES / "mbist_SS.log",
                      "--log", "SS", CASES / "mbist_FF.log")
    assert result.returncode == 2
    assert "a corner is given twice: SS SS" in result.stderr
