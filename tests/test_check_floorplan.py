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


def scan_enable_layout(tmp_path, inverters):
    text = (CASE / "layout.def").read_text()
    count = len(inverters)
    cells = "".join(f"    - se_inv{i} {master} + PLACED ( 200000 {20000 + 3780 * i} ) N ;\n"
                    for i, master in enumerate(inverters))
    text = text.replace("COMPONENTS 12 ;", f"COMPONENTS {12 + count} ;")
    text = text.replace("END COMPONENTS", cells + "END COMPONENTS")
    nets = ["scan_en ( PIN scan_en )"]
    for i, master in enumerate(inverters):
        output = "Y" if master.startswith("sg13g2_inv") else "X"
        nets[-1] += f" ( se_inv{i} A )"
        nets.append(f"se_net{i} ( se_inv{i} {output} )")
    nets[-1] += " ( u_regs.ack_level SCE ) ( u_cfg_port.u_sync_ack.stage1 SCE )"
    old = "    - scan_en ( PIN scan_en ) ( u_regs.ack_level SCE ) ( u_cfg_port.u_sync_ack.stage1 SCE ) + USE SIGNAL ;\n"
    assert old in text
    text = text.replace(old, "".join(f"    - {net} + USE SIGNAL ;\n" for net in nets))
    text = text.replace("NETS 6 ;", f"NETS {6 + count} ;")
    layout = tmp_path / "layout.def"
    layout.write_text(text)
    return run_check(layout, CASE / "floorplan.json", CASE / "settings.tcl")


def test_scan_enable_through_inverter_pair(tmp_path):
    result = scan_enable_layout(tmp_path, ["sg13g2_inv_2", "sg13g2_buf_1", "sg13g2_inv_4"])
    assert "scan enable of" not in result.stdout, result.stdout


def test_scan_enable_inverted_fails(tmp_path):
    result = scan_enable_layout(tmp_path, ["sg13g2_buf_1", "sg13g2_inv_2"])
    assert "scan enable of u_regs.ack_level is scan_en inverted" in result.stdout, result.stdout
