import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "floorplan_bad"


def run_check(def_file, floorplan, settings):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--def", str(def_file), "--floorplan", str(floorplan), "--settings", str(settings)],
        capture_output=True, text=True)


def test_bad_layout_fails():
    result = run_check(CASE / "layout.def", CASE / "floorplan.json", CASE / "settings.tcl")
    assert result.returncode == 1, result.stdout + result.stderr
    expected = [
        "settings: macro_halo 10.0 is under 20.0",
        "die 2235.360 x 1130.220 um is not twice as wide as tall",
        "settings: signal layers Metal2-TopMetal2 do not end on Metal5",
        "u_coef_row_hi.u_macro has orientation FS, expected N",
        "cells lie inside the halo of u_row_pass.u_coef_mem.u_coef_row_hi.u_macro",
        "pin lane_s_data[0] at x 111.36 on Metal4 does not match its north partner",
        "pin m_axis_tvalid is not on the east edge",
        "the power grid uses TopMetal2",
        "flops have no scan twin, such as ['u_regs.resp[0]']",
        "chain 0: ends on the synchronizer first stage u_cfg_port.u_sync_ack.stage1",
        "chain 0: clocks {'clk': 1, 'cfg_clk': 1}, expected only clk",
    ]
    for message in expected:
        assert message in result.stdout, message


def test_missing_layout_cannot_pass(tmp_path):
    result = run_check(tmp_path / "none.def", CASE / "floorplan.json", CASE / "settings.tcl")
    assert result.returncode == 2


def test_unparsed_settings_fail(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text("set core_utilization 0.53\n")
    result = run_check(CASE / "layout.def", CASE / "floorplan.json", settings)
    assert result.returncode == 1
    assert "settings: macro_halo is not set" in result.stdout
