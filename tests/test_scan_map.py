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


def test_check_against_the_shift_run(tmp_path):
    _, summary, _ = build(tmp_path)
    result = scan_map("check", "--summary", summary, "--log", CASES / "shift.log", "--out", tmp_path / "check.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.rstrip().endswith("SCAN MAP PASS: 3 chains in the map, 3 in the shift log, 0 findings")


def test_check_fails_on_length_and_missing_chain(tmp_path):
    _, summary, _ = build(tmp_path)
    result = scan_map("check", "--summary", summary, "--log", CASES / "shift_short.log")
    assert result.returncode == 1
    lines = result.stdout.splitlines()
    assert "FAIL  chain 1: map 3 flops true, shift run 2 flops inverted" in lines
    assert "FAIL  chain 2: in the map, not in the shift log" in lines
    assert lines[-1].startswith("SCAN MAP FAIL")


def test_check_fails_on_unparsed_line(tmp_path):
    _, summary, _ = build(tmp_path)
    result = scan_map("check", "--summary", summary, "--log", CASES / "shift_unparsed.log")
    assert result.returncode == 1
    assert any(line.endswith("unparsed line: pattern seed 7") for line in result.stdout.splitlines())
    assert any("no pass line" in line for line in result.stdout.splitlines())
