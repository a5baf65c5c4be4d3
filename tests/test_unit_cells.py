import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "cell_growth"


def units(tmp_path, netlist="synth.v"):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "unit_cells.py"), "--level", "top",
         "--netlist", f"synthesis={CASES / netlist}", "--lef", CASES / "cells.lef", "--out", tmp_path / "units.txt"],
        capture_output=True, text=True, check=False)


def test_cells_go_to_the_unit_of_their_nearest_register(tmp_path):
    result = units(tmp_path)
    assert result.returncode == 0, result.stdout
    rows = {line.split()[0]: line.split()[1:] for line in result.stdout.splitlines()[1:]}
    # The inverter before u_dst and the gates after it belong to u_dst, and the buffer into the block
    # u_slice0, which stands for a memory, to the level. The tie cell reaches no register.
    assert rows == {"u_dst": ["12", "1"], "u_src": ["2", "1"], "u_near": ["1", "1"], "top": ["1", "0"],
                    "ports": ["and", "blocks", "1", "0"], "total": ["17", "3"]}


def test_a_cut_netlist_fails(tmp_path):
    result = units(tmp_path, "final_cut.v")
    assert result.returncode == 1
    assert "final_cut.v: cut off before endmodule" in result.stdout
