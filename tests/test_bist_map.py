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


def check(tmp_path, log, stuck=None):
    _, out = build(tmp_path)
    extra = ["--stuck-log", CASES / stuck, "--stuck-memory", "u_part5", "fakeram7_256x32"] if stuck else []
    return bist_map("check", "--map", out, "--log", CASES / log, *extra)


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


def test_both_runs_agree_with_the_map(tmp_path):
    result = check(tmp_path, "mbist.log", stuck="mbist_stuck.log")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "expected to fail: macro 16" in result.stdout
    assert result.stdout.rstrip().endswith("BIST MAP PASS: 24 macros in the map, 0 findings")


def test_macros_reported_in_another_order_fail(tmp_path):
    result = check(tmp_path, "mbist_swapped.log")
    assert result.returncode == 1
    assert "macro 16 reported as partition 5 job queue, mapped as partition 5 result bank" in result.stdout


def test_stuck_bit_on_another_macro_fails(tmp_path):
    result = check(tmp_path, "mbist.log", stuck="mbist_stuck_other.log")
    assert result.returncode == 1
    assert "macro 15 reads fail, expected pass" in result.stdout
    assert "macro 16 reads pass, expected fail" in result.stdout
    assert "BIST_FAIL 0x008000, the map gives 0x010000" in result.stdout


def test_unfinished_run_fails(tmp_path):
    result = check(tmp_path, "mbist_unfinished.log")
    assert result.returncode == 1
    assert "no pass line, the run failed or did not finish" in result.stdout
    assert "no macro reported" in result.stdout
