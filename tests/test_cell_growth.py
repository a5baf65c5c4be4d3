import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "cell_growth"


def growth(tmp_path, final="final.v", synth_cells=17):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "cell_growth.py"), "--level", "top", "--run", "case",
         "--synth", CASES / "synth.v", "--synth-cells", str(synth_cells),
         "--stage", f"5_global_place={CASES / 'global_place.v'}", "--stage", f"final={CASES / final}",
         "--def", CASES / "final.def", "--lef", CASES / "cells.lef", "--fanout-limit", "8",
         "--out", tmp_path / "growth.rst"],
        capture_output=True, text=True, check=False)


def rows(text, title):
    """The rows of one list-table of a report, each as a list of its cells."""
    found = []
    inside = False
    for line in text.splitlines():
        if line.startswith(".. list-table::"):
            inside = line.endswith(title)
        elif not inside:
            continue
        elif line.startswith("   * - "):
            found.append([line[7:]])
        elif line.startswith("     - ") and found:
            found[-1].append(line[7:])
    return found


def test_cells_are_sorted_by_cause_and_stage(tmp_path):
    result = growth(tmp_path)
    assert result.returncode == 0, result.stdout
    text = (tmp_path / "growth.rst").read_text()
    table = {row[0]: row[1:] for row in rows(text, "by class and stage")}
    # the third repeater, on the output that placement buffered, is judged by its tree in the stage that held it
    assert table["repeaters on long buses"] == ["+3", "-1", "2", "0.2"]
    assert table["repair of fanout or slew"] == ["+1", "0", "1", "0.1"]
    assert table["hold cells"] == ["0", "+1", "1", "0.1"]
    assert table["clock buffers"][:3] == ["0", "+1", "1"]
    assert table["port buffers"][:3] == ["0", "+1", "1"]
    assert table["synthesized cells removed"][:3] == ["-1", "0", "-1"]
    assert table["filler and tap (physical only)"][:3] == ["+1", "+2", "3"]
    assert table["all but filler and tap"][:3] == ["+3", "+2", "5"]
    # two repeaters in series over 300 um, one on each side of the inverter that synthesis put there
    assert rows(text, "Repeaters on long buses")[1] == ["``u_src.data``", "1", "2", "2.0", "300", "100"]
    assert rows(text, "Hold cells by the loads that they delay")[1] == ["``u_near.data``", "1", "1"]
    assert "the ``final`` netlist holds 22 standard cells, 5 more" in result.stdout


def test_a_cut_netlist_fails(tmp_path):
    result = growth(tmp_path, final="final_cut.v")
    assert result.returncode == 1
    assert "final_cut.v: cut off before endmodule" in result.stdout
    assert not (tmp_path / "growth.rst").exists()


def test_an_unknown_master_fails(tmp_path):
    result = growth(tmp_path, final="final_unknown.v")
    assert result.returncode == 1
    assert "final_unknown.v: instance hold4 of unknown master HB9_T" in result.stdout


def test_a_synthesis_count_that_differs_fails(tmp_path):
    result = growth(tmp_path, synth_cells=18)
    assert result.returncode == 1
    assert "synth.v: 17 cells, synthesis reported 18" in result.stdout
