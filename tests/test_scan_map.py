import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "scan_map"


def scan_map(*args):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_map.py"), *map(str, args)],
                          capture_output=True, text=True, check=False)


def build(tmp_path, part="part.v", part_chains="part_chains.txt"):
    summary, flops = tmp_path / "scan_chains.rst", tmp_path / "scan_flops.txt"
    result = scan_map("map", "--part-netlist", CASES / part, "--top-netlist", CASES / "top.v",
                      "--part-chains", CASES / part_chains, "--top-chains", CASES / "top_chains.txt",
                      "--models", CASES, "--run", "case", "--summary", summary, "--flops", flops)
    return result, summary, flops


def test_map_traces_both_levels(tmp_path):
    result, summary, flops = build(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = [line.strip() for line in summary.read_text().splitlines() if line.startswith("   ") and line[3].isdigit()]
    # two flops through a buffer; three with an inverter between two of them
    assert rows[0] == "0, scan_in[0], scan_out[0], harq_part, u_part0, scan_in[0] / scan_out[0], 2, clk, true"
    assert rows[1] == "1, scan_in[1], scan_out[1], harq_part, u_part0, scan_in[1] / scan_out[1], 3, clk, true"
    # a top chain that ends on a register port flop
    assert rows[2] == "2, scan_in[2], scan_out[2], harq_top, harq_top, , 2, clk 0 to 0; reg_clk 1 to 1, true"
    listed = [line for line in flops.read_text().splitlines() if not line.startswith("#")]
    assert listed[2:5] == ["harq_part 1 0 u_b.r[0]$_DFFE_PP_", "harq_part 1 1 u_b.r[1]$_DFFE_PP_",
                           "harq_part 1 2 u_b.r[2]$_DFFE_PP_"]


def test_map_fails_on_a_gate_in_the_chain(tmp_path):
    result, summary, _ = build(tmp_path, part="part_broken.v")
    assert result.returncode == 1
    assert "scan_out[1]: net n_q2b comes from NAND2xp5_ASAP7_75t_R scan_inv.Y, not a scan flop" in result.stderr
    assert not summary.exists()


def test_map_fails_against_another_chain_list(tmp_path):
    result, summary, _ = build(tmp_path, part_chains="part_chains_swapped.txt")
    assert result.returncode == 1
    assert "FAIL  harq_part chain 1: netlist and chain list part at position 0 (3 against 3 flops)" in result.stdout
    assert not summary.exists()


def check(tmp_path, ss="shift_SS.log", ff="shift_FF.log", *extra):
    _, summary, _ = build(tmp_path)
    return scan_map("check", "--summary", summary, "--log", "SS", CASES / ss, "--log", "FF", CASES / ff, *extra)


def test_check_against_the_shift_run_of_both_corners(tmp_path):
    result = check(tmp_path, "shift_SS.log", "shift_FF.log", "--out", tmp_path / "check.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert "ok    chain 1: map 3 flops true, shift run SS 3 flops true, FF 3 flops true" in lines
    assert lines[-1] == ("SCAN MAP PASS: 3 chains in the map, 3 in the SS shift log and 3 in the FF shift log, "
                         "0 findings")
    assert (tmp_path / "check.txt").read_text() == result.stdout


def test_check_fails_on_length_and_missing_chain_at_one_corner(tmp_path):
    result = check(tmp_path, "shift_SS.log", "shift_short_FF.log")
    assert result.returncode == 1
    lines = result.stdout.splitlines()
    assert "FAIL  chain 1: map 3 flops true, shift run SS 3 flops true, FF 2 flops inverted" in lines
    assert "FAIL  chain 2: in the map, not in the shift log of FF" in lines
    assert "ok    chain 0: map 2 flops true, shift run SS 2 flops true, FF 2 flops true" in lines
    assert lines[-1].startswith("SCAN MAP FAIL")


def test_check_fails_on_a_missing_corner_log(tmp_path):
    result = check(tmp_path, "shift_SS.log", "FF/scan_shift.log")
    assert result.returncode == 1
    lines = result.stdout.splitlines()
    assert f"FAIL  FF: no shift log at {CASES / 'FF/scan_shift.log'}" in lines
    assert lines[-1] == "SCAN MAP FAIL: 3 chains in the map, 3 in the SS shift log, 1 findings"


def test_check_fails_on_the_log_of_another_corner(tmp_path):
    result = check(tmp_path, "shift_FF.log", "shift_FF.log")
    assert result.returncode == 1
    assert any(line.endswith("pass line of corner FF, expected SS") for line in result.stdout.splitlines())


def test_check_fails_on_unparsed_line(tmp_path):
    result = check(tmp_path, "shift_unparsed_SS.log", "shift_FF.log")
    assert result.returncode == 1
    lines = result.stdout.splitlines()
    assert any(line.endswith("unparsed line: pattern seed 7") for line in lines)
    # a failing timing judge leaves a line that the check does not take
    assert any("unparsed line: FAIL timing scan_shift_tb.dut" in line for line in lines)
    assert any("no pass line" in line for line in lines)
    assert any("no timing check pass line" in line for line in lines)


def test_check_fails_on_the_raw_simulator_log(tmp_path):
    result = check(tmp_path, "shift_raw_SS.log", "shift_FF.log")
    assert result.returncode == 1
    unparsed = [line for line in result.stdout.splitlines() if "shift_raw_SS.log:" in line]
    assert len(unparsed) == 2
    assert unparsed[0].startswith(f"FAIL  {CASES / 'shift_raw_SS.log'}:1: unparsed line: [")
    assert unparsed[1].startswith(f"FAIL  {CASES / 'shift_raw_SS.log'}:6: unparsed line: [")
    assert result.stdout.splitlines()[-1] == ("SCAN MAP FAIL: 3 chains in the map, 3 in the SS shift log and "
                                              "3 in the FF shift log, 2 findings")


def test_check_refuses_a_corner_given_twice(tmp_path):
    _, summary, _ = build(tmp_path)
    result = scan_map("check", "--summary", summary, "--log", "SS", CASES / "shift_SS.log",
                      "--log", "SS", CASES / "shift_SS.log")
    assert result.returncode == 2
    assert "a corner is given twice: SS SS" in result.stderr
