import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "reset_assertion"
SCRIPT = ROOT / "scripts" / "reset_assertion.py"

spec = importlib.util.spec_from_file_location("reset_assertion", SCRIPT)
reset_assertion = importlib.util.module_from_spec(spec)
spec.loader.exec_module(reset_assertion)


def judge_report(case):
    result = subprocess.run([sys.executable, str(SCRIPT), "--report", str(CASES / case)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_good_report_passes():
    code, output = judge_report("good.txt")
    assert code == 0, output
    assert "reset pins: 5" in output
    assert "rst_n: 3 pins on clk, worst slack 5.123 at u_out_stream.item_sof[0]$_DFFE_PP0P_/RESET_B" in output
    assert "most buffers and inverters in series 9" in output
    assert "cfg_rst_n: 2 pins on cfg_clk" in output
    assert "PASS every reset pin's assertion within its requirement, worst slack 5.123 ns" in output


def test_arrival_is_taken_from_the_port_and_the_requirement_from_the_clock():
    report = reset_assertion.parse((CASES / "good.txt").read_text().splitlines())
    rows, failures = reset_assertion.judge(report)
    assert failures == []
    worst = rows[0]
    assert worst["pin"] == "u_out_stream.item_sof[0]$_DFFE_PP0P_/RESET_B"
    # 4.0597 at the pin less 1.7027 at the port; 7.692 less the input delay 0 and recovery 0.212
    assert worst["arrival"] == pytest.approx(2.357)
    assert worst["required"] == pytest.approx(7.480)
    assert worst["slack"] == pytest.approx(5.123)
    cfg = [row for row in rows if row["port"] == "cfg_rst_n"]
    assert {row["period"] for row in cfg} == {20.0}


def test_input_delay_counts_against_the_requirement():
    lines = (CASES / "good.txt").read_text().replace("PORT rst_n 0.0 1.7027", "PORT rst_n 2.5 1.7027").splitlines()
    rows, failures = reset_assertion.judge(reset_assertion.parse(lines))
    assert failures == []
    worst = [row for row in rows if row["port"] == "rst_n"][0]
    assert worst["required"] == pytest.approx(7.692 - 2.5 - 0.212)


def test_pin_over_its_requirement_fails():
    code, output = judge_report("over.txt")
    assert code == 1, output
    assert ("FAIL u_col_pass.current_u[0]$_DFFE_PP0P_/RESET_B: assertion from rst_n at 7.504 ns, "
            "over its requirement of 7.404 ns by 0.100 ns") in output
    assert "  31    0 rst_n" in output
    assert "PASS" not in output


def test_unparsed_line_fails():
    code, output = judge_report("unparsed.txt")
    assert code == 1, output
    assert "FAIL unparsed line: PIN cfg_rst_n cfg_clk 2.5000 0.3000 5 0 u_cfg_port.settle[0]" in output


def test_missing_section_fails():
    code, output = judge_report("missing_section.txt")
    assert code == 1, output
    assert "FAIL section ports missing from the report" in output
    assert "port rst_n not in the report" in output


def test_zero_pins_fail():
    code, output = judge_report("zero_pins.txt")
    assert code == 1, output
    assert "FAIL no reset pins found" in output
    assert "reset pins: 0" in output


def test_report_cut_short_fails():
    code, output = judge_report("no_end.txt")
    assert code == 1, output
    assert "FAIL no line 'RESET_TIMING END' in the report" in output


def test_pin_without_recovery_check_fails():
    code, output = judge_report("no_recovery.txt")
    assert code == 1, output
    assert "FAIL u_out_stream.item_count[1]$_DFF_PP0_/RESET_B: no recovery check" in output


def test_failing_session_fails(tmp_path):
    build = tmp_path / "build"
    build.mkdir()
    result = subprocess.run([sys.executable, str(SCRIPT), "--run", "false", "--build", str(build),
                             "--stage", "10_final", "--sdc", str(tmp_path / "none.sdc")],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1
    assert "FAIL timing session failed with exit 1" in result.stdout + result.stderr
