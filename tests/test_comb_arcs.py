import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "comb_arcs"
sys.path.insert(0, str(ROOT / "scripts"))
import comb_arcs  # noqa: E402


def run(tmp_path, netlist, module, *extra):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "comb_arcs.py"), "--netlist", str(CASES / netlist),
                             "--module", module, "--lib", str(CASES / "cells.lib"), "--macro-lib",
                             str(CASES / "memory.lib"), "--out", str(tmp_path / "arcs.txt"), *map(str, extra)],
                            capture_output=True, text=True, check=False)
    lines = (tmp_path / "arcs.txt").read_text().splitlines() if (tmp_path / "arcs.txt").exists() else []
    return result, [line for line in lines if line.startswith("arc ")], lines


def test_finds_the_paths_through_cells_and_not_through_registers(tmp_path):
    # the latch and the memory have combinational arcs in their Liberty,
    # and still end a path
    result, arcs, lines = run(tmp_path, "part.v", "part")
    assert result.returncode == 0, result.stderr
    assert arcs == [
        "arc a to y: u_and (AND2 A to Y)",
        "arc b to y: u_buf (BUF A to Y), u_and (AND2 B to Y)",
        "arc clk to g: u_gate (GATE CLK to GCLK), u_clock_out (BUF A to Y)",
        "arc sel[1] to w: assign w",
    ]
    assert lines[-1] == "combinational paths from inputs to outputs of part: 4"


def test_follows_a_block_by_the_paths_of_its_own_netlist(tmp_path):
    result, arcs, lines = run(tmp_path, "top.v", "top", "--block", f"part={CASES / 'part.v'}")
    assert result.returncode == 0, result.stderr
    assert lines[0] == f"block part from {CASES / 'part.v'}: 4 combinational paths from inputs to outputs"
    # tsel[1] reaches the block's w, which the top registers
    assert arcs == [
        "arc ta to ty: u_in (BUF A to Y), u_part (part a to y), u_out (BUF A to Y)",
        "arc tb to ty: u_part (part b to y), u_out (BUF A to Y)",
    ]


def test_none_fails_on_a_path_and_passes_on_registered_ports(tmp_path):
    result, _, _ = run(tmp_path, "part.v", "part", "--none")
    assert result.returncode == 1
    result, arcs, lines = run(tmp_path, "registered.v", "registered", "--none")
    assert result.returncode == 0, result.stderr
    assert arcs == [] and lines[-1] == "combinational paths from inputs to outputs of registered: 0"


def test_a_cell_without_liberty_fails(tmp_path):
    netlist = tmp_path / "unknown.v"
    netlist.write_text("module unknown (a, y);\n  input a;\n  output y;\n\n  MYSTERY u_cell (.A(a), .Y(y));\nendmodule\n")
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "comb_arcs.py"), "--netlist", str(netlist),
                             "--module", "unknown", "--lib", str(CASES / "cells.lib"), "--out", str(tmp_path / "arcs.txt")],
                            capture_output=True, text=True, check=False)
    assert result.returncode == 1
    assert "no Liberty cell MYSTERY" in result.stderr
    assert not (tmp_path / "arcs.txt").exists()


def test_kit_liberty_arcs():
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    cells = comb_arcs.read_liberty(sorted(kit.glob("asap7sc7p5t_*_RVT_SS_nldm_2[12]*.lib*")))
    assert cells["AO21x1_ASAP7_75t_R"]["arcs"] == {("A1", "Y"), ("A2", "Y"), ("B", "Y")}
    assert cells["SDFHx1_ASAP7_75t_R"]["register"] and not cells["SDFHx1_ASAP7_75t_R"]["arcs"]
    assert cells["DHLx1_ASAP7_75t_R"]["register"]
    assert cells["ICGx1_ASAP7_75t_R"]["clock_gate"] and cells["ICGx1_ASAP7_75t_R"]["arcs"] == {("CLK", "GCLK")}
