import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = pathlib.Path("tests") / "cases" / "port_budgets"


def budgets(config, out):
    return subprocess.run(
        [sys.executable, "scripts/port_budgets.py", "--config", str(CASES / config), "--netlist",
         str(CASES / "block.v"), "--module", "block", "--variables", "margin", "--out", str(out)],
        capture_output=True, text=True, check=False, cwd=ROOT)


def test_budgets_follow_the_sdc(tmp_path):
    out = tmp_path / "budgets.rst"
    result = budgets("block.toml", out)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = [line.strip() for line in out.read_text().splitlines() if line.startswith("   ``")]
    # the later delay on two bits splits the bus
    assert "``data_in[3:2]``, input, , ``clk``, 300 (30%) / -50" in rows
    assert "``data_in[1:0]``, input, , ``clk``, 400 (40%) / -50" in rows
    # a delay without -max or -min sets both
    assert "``data_out[1:0]``, output, , ``clk``, 600 (60%) / 600" in rows
    assert "``test_mode``, input, , , held at 0" in rows
    assert "``clk``, input, , , clock ``clk``" in rows
    assert "``margin``, 100, func" in rows
    assert "``*``, func, -50 ps / 300 ps, 0 ps / 600 ps" in rows


def test_port_without_budget_fails(tmp_path):
    out = tmp_path / "budgets.rst"
    result = budgets("block_gap.toml", out)
    assert result.returncode == 1
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert failed == ["FAIL  func: data_out[1] has no budget, clock or constant",
                      "FAIL  func: data_out[0] has no budget, clock or constant"]
    assert not out.exists()


def test_unknown_sdc_command_fails(tmp_path):
    result = budgets("block_unknown.toml", tmp_path / "budgets.rst")
    assert result.returncode == 1
    assert 'invalid command name "set_clock_sense"' in result.stderr
