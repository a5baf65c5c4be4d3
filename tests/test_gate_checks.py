import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "gate"
HEADER = "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by\n"


def run_script(path, *args):
    return subprocess.run([sys.executable, str(ROOT / path), *map(str, args)],
                          capture_output=True, text=True, check=False)


def judge_timing(log, report, *options, scope="four_state_tb.dut"):
    return run_script("tools/gate_timing.py", "--log", log, "--report", report,
                      "--synchronizers", CASES / "synchronizers.txt", "--scope", scope, *options)


# as the functional and BIST runs call the judge
def judge_scan_off(case, sdf=CASES / "scan_input.sdf", bench=ROOT / "tb" / "gate" / "four_state_tb.sv"):
    return judge_timing(CASES / f"{case}.log", CASES / f"{case}.tchk", "--scan-enable-low", bench, "--sdf", sdf)


def judge_case(case, result, tmp_path):
    log = tmp_path / "judged.log"
    log.write_text(result.stdout)
    return run_script("scripts/gate_case.py", "judge", CASES / f"{case}.txt", log, result.returncode)


def failures(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


def test_violation_beyond_synchronizer_fails():
    result = judge_timing(CASES / "timing_violation.log", CASES / "timing_violation.tchk")
    assert result.returncode == 1
    found = failures(result)
    assert len(found) == 2
    assert any("u_part3.res_lane_q[17]$_DFF_P_: $hold" in line for line in found)
    # the second stage of a synchronizer samples its own clock's signal
    assert any("u_req_sync.q$_DFF_P_" in line for line in found)
    assert not any("u_req_sync.meta" in line for line in found)


def test_incomplete_annotation_fails():
    result = judge_timing(CASES / "sdf_unmatched.log", CASES / "sdf_unmatched.tchk")
    assert result.returncode == 1
    found = failures(result)
    assert any("12 not found" in line for line in found)
    assert any("1171058 of 1171883 wires" in line for line in found)


def test_synchronizer_first_stage_passes(tmp_path):
    log = tmp_path / "run.log"
    text = (CASES / "timing_violation.log").read_text()
    log.write_text(text.replace("3 violation(s) on 3 instance(s)", "1 violation(s) on 1 instance(s)"))
    report = tmp_path / "run.tchk"
    lines = (CASES / "timing_violation.tchk").read_text().splitlines(keepends=True)
    report.write_text(lines[0] + "".join(line for line in lines[1:] if "u_req_sync.meta" in line))
    result = judge_timing(log, report)
    assert result.returncode == 0, result.stdout
    assert "TIMING CHECKS PASS" in result.stdout


def test_report_that_disagrees_with_the_log_fails(tmp_path):
    report = tmp_path / "run.tchk"
    report.write_text(HEADER)
    result = judge_timing(CASES / "timing_violation.log", report)
    assert result.returncode == 1
    assert "counts 3 violations" in result.stderr


def test_missing_annotation_line_fails(tmp_path):
    log = tmp_path / "run.log"
    log.write_text("[tchk] timing checks (report-only, unit 1ps): 0 violation(s) on 0 instance(s)\n")
    report = tmp_path / "run.tchk"
    report.write_text(HEADER)
    result = judge_timing(log, report)
    assert result.returncode == 1
    assert failures(result) == ["FAIL sdf: no annotation line in the log"]


def test_scan_input_check_left_out_while_scan_en_is_low():
    result = judge_scan_off("scan_input_func")
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert "timing checks: 2 violations, 1 at synchronizer first stages" in lines
    assert "timing checks left out at scan inputs with scan_en held at 0: 1" in lines
    assert ("  four_state_tb.dut.u_reg_file.occ_wr_data[14]$_SDFFE_PP0P_: $hold on SI or SE, limit 15 ps: 1"
            in lines)
    assert lines[-1] == "TIMING CHECKS PASS"


def test_scan_input_check_in_shift_run_fails(tmp_path):
    result = judge_timing(CASES / "scan_input_shift.log", CASES / "scan_input_shift.tchk", scope="scan_shift_tb.dut")
    assert result.returncode == 1
    found = failures(result)
    assert len(found) == 2
    assert all("occ_wr_data[14]$_SDFFE_PP0P_: $hold at 2141 ps, limit 15 ps" in line for line in found)
    assert "left out" not in result.stdout
    verdict = judge_case("scan_input_shift", result, tmp_path)
    assert verdict.returncode == 0, verdict.stderr


def test_shift_bench_is_refused_as_scan_en_low():
    result = judge_timing(CASES / "scan_input_shift.log", CASES / "scan_input_shift.tchk",
                          "--scan-enable-low", ROOT / "tb" / "gate" / "scan_shift_tb.sv",
                          "--sdf", CASES / "scan_input.sdf", scope="scan_shift_tb.dut")
    assert result.returncode == 1
    assert "scan_en is not held at 0" in result.stderr
    assert "TIMING CHECKS PASS" not in result.stdout


def test_bench_that_moves_scan_en_is_refused(tmp_path):
    bench = tmp_path / "four_state_tb.sv"
    text = (ROOT / "tb" / "gate" / "four_state_tb.sv").read_text()
    bench.write_text(text.replace("endmodule", "  initial #100 scan_en = 1'b1;\nendmodule"))
    for header in ("clocks.svh", "top_ports.svh", "reg_port.svh"):
        (tmp_path / header).write_text((ROOT / "tb" / "gate" / header).read_text())
    result = judge_scan_off("scan_input_func", bench=bench)
    assert result.returncode == 1
    assert "scan_en is not held at 0" in result.stderr


def test_data_pin_check_in_functional_run_fails(tmp_path):
    result = judge_scan_off("scan_input_data")
    assert result.returncode == 1
    found = failures(result)
    assert len(found) == 2
    assert all("occ_wr_data[14]$_SDFFE_PP0P_: $hold at 3641 ps, limit 9 ps, short by 7 ps" in line for line in found)
    assert "timing checks left out at scan inputs with scan_en held at 0: 1" in result.stdout.splitlines()
    verdict = judge_case("scan_input_data", result, tmp_path)
    assert verdict.returncode == 0, verdict.stderr


def test_truncated_report_fails():
    result = judge_scan_off("scan_input_truncated")
    assert result.returncode == 1
    assert "unreadable row" in result.stderr
    assert "TIMING CHECKS PASS" not in result.stdout


def test_unreadable_delay_file_check_fails(tmp_path):
    sdf = tmp_path / "scan_input.sdf"
    text = (CASES / "scan_input.sdf").read_text()
    flop = text.index("(INSTANCE u_reg_file")
    line = "    (HOLD (negedge D) (posedge CLK) (9.00::9.00))"
    assert text.index(line, flop) < text.index("(CELL", flop)
    sdf.write_text(text[:flop] + text[flop:].replace(line, "    (HOLD (negedge D) (posedge CLK) 15.04)", 1))
    result = judge_scan_off("scan_input_func", sdf=sdf)
    assert result.returncode == 1
    assert "unreadable timing checks of u_reg_file.occ_wr_data[14]$_SDFFE_PP0P_" in result.stderr
    assert "TIMING CHECKS PASS" not in result.stdout


def test_limit_shared_with_the_data_pin_fails(tmp_path):
    sdf = tmp_path / "scan_input.sdf"
    text = (CASES / "scan_input.sdf").read_text()
    flop = text.index("(INSTANCE u_reg_file")
    line = "    (HOLD (negedge D) (posedge CLK) (9.00::9.00))"
    sdf.write_text(text[:flop] + text[flop:].replace(line, "    (HOLD (negedge D) (posedge CLK) (15.20::15.20))", 1))
    result = judge_scan_off("scan_input_func", sdf=sdf)
    assert result.returncode == 1
    assert failures(result) == ["FAIL timing four_state_tb.dut.u_reg_file.occ_wr_data[14]$_SDFFE_PP0P_: "
                                "$hold at 2141 ps, limit 15 ps, short by 13 ps"]


def test_scan_input_check_without_its_instance_in_the_delay_file_fails(tmp_path):
    sdf = tmp_path / "scan_input.sdf"
    sdf.write_text((CASES / "scan_input.sdf").read_text().replace("occ_wr_data\\[14\\]", "occ_wr_data\\[15\\]"))
    result = judge_scan_off("scan_input_func", sdf=sdf)
    assert result.returncode == 1
    assert len(failures(result)) == 1
    assert "timing checks left out at scan inputs with scan_en held at 0: 0" in result.stdout.splitlines()


def test_case_judge_rejects_a_passing_check(tmp_path):
    log = tmp_path / "run.log"
    log.write_text("FOUR STATE PASS: release order register\n")
    result = run_script("scripts/gate_case.py", "judge", CASES / "core_reset_from_register.txt", log, 0)
    assert result.returncode == 1
    assert "passed on the faulty input" in result.stderr


def test_case_judge_names_missing_findings(tmp_path):
    log = tmp_path / "run.log"
    log.write_text("FAIL reg_ack: high while rst_n is asserted at register cycle 29, core cycle 118\n")
    result = run_script("scripts/gate_case.py", "judge", CASES / "core_reset_from_register.txt", log, 1)
    assert result.returncode == 1
    assert "not reported grant_ready, occ_ready" in result.stderr


TOP = """module harq_top (clk, rst_n, reg_rst_n);
 input clk;
 input rst_n;
 input reg_rst_n;
 wire net1;
 DFFHQNx1_ASAP7_75t_R \\u_rst_ctl.u_core_sync.meta$_DFF_P_  (.CLK(clk),
    .D(net1),
    .QN(_1_));
 BUFx2_ASAP7_75t_R input1 (.A(rst_n),
    .Y(net1));
endmodule
"""


def build_case(tmp_path, case_text):
    case = tmp_path / "case.txt"
    case.write_text(case_text)
    (tmp_path / "harq_top.v").write_text(TOP)
    (tmp_path / "harq_part.v").write_text("module harq_part ();\nendmodule\n")
    (tmp_path / "chains.txt").write_text("0 0 flop\n")
    return run_script("scripts/gate_case.py", "build", case, "--part-netlist", tmp_path / "harq_part.v",
                      "--top-netlist", tmp_path / "harq_top.v", "--part-chains", tmp_path / "chains.txt",
                      "--top-chains", tmp_path / "chains.txt", "--models", ROOT / "sim" / "fakeram_256x64.v",
                      "--out", tmp_path / "out")


def test_case_rewires_the_core_synchronizer(tmp_path):
    result = build_case(tmp_path, (CASES / "core_reset_from_register.txt").read_text())
    assert result.returncode == 0, result.stderr
    netlist = (tmp_path / "out" / "harq_top.v").read_text()
    assert ".D(reg_rst_n)" in netlist
    assert ".D(net1)" not in netlist
    assert (tmp_path / "out" / "plusargs.f").read_text() == "+release=register\n"


def test_case_refuses_an_undeclared_net(tmp_path):
    result = build_case(tmp_path, "drive harq_top u_rst_ctl.u_core_sync.meta$_DFF_P_ D reg_reset\n")
    assert result.returncode == 1
    assert "reg_reset is not a net of harq_top" in result.stderr
