import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "floorplan_bad"
COMPACT = ROOT / "tests" / "cases" / "floorplan_compact"
SRAM4 = ROOT / "tests" / "cases" / "floorplan_sram4"


def run_check(def_file, floorplan, *settings, targets=None):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--def", str(def_file), "--floorplan", str(floorplan)]
    for path in settings:
        command += ["--settings", str(path)]
    if targets:
        command += ["--targets", targets]
    return subprocess.run(command, capture_output=True, text=True)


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


def test_release_targets_by_name_match_the_default():
    default = run_check(CASE / "layout.def", CASE / "floorplan.json", CASE / "settings.tcl")
    named = run_check(CASE / "layout.def", CASE / "floorplan.json", CASE / "settings.tcl", targets="release")
    assert named.returncode == default.returncode == 1
    assert named.stdout == default.stdout


def test_later_settings_override_earlier_ones(tmp_path):
    halo = tmp_path / "halo.tcl"
    halo.write_text("set macro_halo 20.0\n")
    later = run_check(CASE / "layout.def", CASE / "floorplan.json", CASE / "settings.tcl", halo)
    assert "settings: macro_halo" not in later.stdout
    assert "settings: signal layers Metal2-TopMetal2 do not end on Metal5" in later.stdout
    earlier = run_check(CASE / "layout.def", CASE / "floorplan.json", halo, CASE / "settings.tcl")
    assert "settings: macro_halo 10.0 is under 20.0" in earlier.stdout


def test_missing_settings_file_cannot_pass(tmp_path):
    result = run_check(CASE / "layout.def", CASE / "floorplan.json", CASE / "settings.tcl", tmp_path / "none.tcl")
    assert result.returncode == 2


# compact derivative

def edited_case(case, tmp_path, layout, floorplan, settings, targets):
    """Run the check on a case after (old, new) text edits of its layout and floorplan."""
    paths = {}
    for name, edits in (("layout.def", layout), ("floorplan.json", floorplan)):
        text = (case / name).read_text()
        for old, new in edits:
            assert old in text, old
            text = text.replace(old, new)
        paths[name] = tmp_path / name
        paths[name].write_text(text)
    return run_check(paths["layout.def"], paths["floorplan.json"], *(case / name for name in settings),
                     targets=targets)


def compact_case(tmp_path, layout=(), floorplan=(), settings=("settings.tcl", "compact.tcl"), targets="compact"):
    return edited_case(COMPACT, tmp_path, layout, floorplan, settings, targets)


def swap(first, second):
    return [(first, "SWAPPED"), (second, first), ("SWAPPED", second)]


def test_compact_case_meets_the_derivative_targets(tmp_path):
    result = compact_case(tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert failures[0] == "FAIL utilization 34.4% is not within 5 points of 68%"
    for line in failures[1:]:
        assert "chain" in line or "scan" in line, line


SRAM_COL_HI = "u_col_pass.u_coef_mem.u_coef_col_hi.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED"
LAST_MEMBER = r" u_out_stream.m_axis_tdata\[15\]$_DFFE_PP_ + REGION"
FENCE_ROW = '"regions": {\n    "fence_row": [2144.960, 555.660, 2165.960, 559.440],'
LANE_ORDER = swap("( 115200 360 )", "( 116640 360 )") + swap("( 115200 1103400 )", "( 116640 1103400 )")
LANE_PITCH = [("( 91200 360 )", "( 89760 360 )"), ("( 91200 1103400 )", "( 89760 1103400 )")]

# one edit of the derivative's case for each of its own targets, and the failures it must give
DERIVATIVE_FAULTS = {
    "die size": (
        {"layout": [("( 0 0 ) ( 2207520 1103760 )", "( 0 0 ) ( 2230080 1115100 )")]},
        ["die (0.000, 0.000, 2230.080, 1115.100) is not (0.000, 0.000, 2207.520, 1103.760)"]),
    "die origin": (
        {"layout": [("( 0 0 ) ( 2207520 1103760 )", "( 480 0 ) ( 2208000 1103760 )")]},
        ["die (0.480, 0.000, 2208.000, 1103.760) is not (0.000, 0.000, 2207.520, 1103.760)"]),
    "core sites": (
        {"floorplan": [("2184.960, 1092.420]", "2185.440, 1092.420]")]},
        ["core (22.560, 11.340, 2185.440, 1092.420) is not (22.560, 11.340, 2184.960, 1092.420)",
         "core is 4506 sites by 286 rows, expected 4505 by 286"]),
    "core rows": (
        {"floorplan": [("2184.960, 1092.420]", "2184.960, 1092.000]")]},
        ["core height 1080.660 um is not a whole number of 3.78 um rows"]),
    "starting utilization": (
        {"settings": ("settings.tcl",)},
        ["settings: core_utilization 0.53 is not 0.65", "settings: core_size is not set, expected 2162.40 1081.08"]),
    "placed utilization": (
        {}, ["utilization 34.4% is not within 5 points of 68%"]),
    "region utilization": (
        {"floorplan": [('"regions": {', FENCE_ROW)]},
        ["region fence_row: utilization 80.0% is over 75%"]),
    "west interface": (
        {"floorplan": [('"west_interface": [22.560, 11.340, 88.560', '"west_interface": [22.560, 11.340, 82.560')]},
        ["region west_interface is 60.00 um wide, expected 66.0 um within 0.5 um"]),
    "lane corridor": (
        {"floorplan": [('"lane_corridor": [88.560', '"lane_corridor": [98.560')]},
        ["region lane_corridor runs from 76.00 to 196.00 um of the core, expected 66.0 to 196.0 um"]),
    "west logic": (
        {"floorplan": [('"west_logic": [218.560', '"west_logic": [300.000')]},
        ["region west_logic is 172.00 um wide, under 200.0 um"]),
    "center channel": (
        {"floorplan": [('"center_channel": [1256.480', '"center_channel": [1255.480')]},
        ["region center_channel is 85.00 um wide, expected 84.0 um within 0.5 um",
         "sram rowlo: its east edge lies +0.84 um from the west edge of region center_channel"]),
    "east edge": (
        {"floorplan": [('"east_edge": [2124.960', '"east_edge": [2144.960')]},
        ["region east_edge is 40.00 um wide, expected 60.0 um within 0.5 um"]),
    "multiplier channel": (
        {"floorplan": [("[1340.480, 75.700, 2124.960, 253.700]", "[1340.480, 75.700, 2124.960, 265.700]")]},
        ["region multiplier_channel_R is 190.00 um tall, expected 178.0 um within 0.5 um"]),
    "corner-turn channel": (
        {"floorplan": [("[472.000, 821.080, 1256.480, 901.080]", "[472.000, 821.080, 1256.480, 900.080]")]},
        ["region corner_turn_channel_L is 79.00 um tall, expected 80.0 um within 0.5 um"]),
    "missing region": (
        {"floorplan": [('    "multiplier_channel_R": [1340.480, 75.700, 2124.960, 253.700],\n', "")]},
        ["floorplan has no region multiplier_channel_R", "sram collo cannot be held to region multiplier_channel_R"]),
    "sram off its region": (
        {"layout": [(SRAM_COL_HI + " ( 1340640 253700 )", SRAM_COL_HI + " ( 1340640 254700 )")]},
        ["sram colhi: its south edge lies +1.00 um from the north edge of region multiplier_channel_R"]),
    "lane pin pitch": (
        {"layout": LANE_PITCH},
        ["pins lane_s_data[0] and lane_s_data[1] are 0.48 um apart, under 0.96 um",
         "pins lane_n_data[0] and lane_n_data[1] are 0.48 um apart, under 0.96 um"]),
}

# faults of the output fence and the pin order, which both target sets hold
COMMON_FAULTS = {
    "fence width": (
        {"layout": [("- stream_output ( 2144960 521640 )", "- stream_output ( 2164960 521640 )")]},
        ["region stream_output is 20.00 um wide, under 40.0 um"]),
    "fence member outside": (
        {"layout": [("PLACED ( 2161760 525420 )", "PLACED ( 2171760 525420 )")]},
        ["u_out_stream.m_axis_tdata[0]$_DFFE_PP_ of group stream_output at (2171.76, 525.42) is not wholly "
         "inside the region (2144.960, 521.640, 2184.960, 582.120)"]),
    "fence register missing": (
        {"layout": [(LAST_MEMBER, " + REGION")]},
        ["group stream_output holds 18 registers, expected 19",
         "registers ['u_out_stream.m_axis_tdata[15]$_DFFE_PP_'] drive m_axis_t* outputs but are not in group "
         "stream_output"]),
    "fence register drives no output": (
        {"layout": [(r"( u_out_stream.m_axis_tdata\[15\]$_DFFE_PP_ Q )", "( u_out_stream.m_axis_tlast$_DFFE_PP_ Q )")]},
        ["registers ['u_out_stream.m_axis_tdata[15]$_DFFE_PP_'] of group stream_output drive no m_axis_t* output"]),
    "output through an inverter": (
        {"layout": [("u_out_stream.buffer_15 sg13g2_buf_2", "u_out_stream.buffer_15 sg13g2_inv_2")]},
        ["output m_axis_tdata[15] is not driven by a register through buffers"]),
    "no fence": (
        {"layout": [("REGIONS 1 ;\n", ""), ("END REGIONS\n", "")]},
        ["the DEF has no REGIONS or GROUPS, so region stream_output is missing"]),
    "west pin order": (
        {"layout": swap("( 360 530880 )", "( 360 535080 )")},
        ["west edge: pin 9 south to north is scan_mode, expected scan_en"]),
    "east pin order": (
        {"layout": swap("( 2207160 509880 )", "( 2207160 514080 )")},
        ["east edge: pin 1 south to north is m_axis_tvalid, expected m_axis_tready"]),
    "lane pin order": (
        {"layout": LANE_ORDER},
        ["south edge: pin 16 west to east is lane_s_valid[0], expected lane_s_data[15]",
         "north edge: pin 16 west to east is lane_n_valid[0], expected lane_n_data[15]"]),
}


@pytest.mark.parametrize("fault", sorted(DERIVATIVE_FAULTS) + sorted(COMMON_FAULTS))
def test_derivative_fault_fails(tmp_path, fault):
    edits, messages = {**DERIVATIVE_FAULTS, **COMMON_FAULTS}[fault]
    result = compact_case(tmp_path, **edits)
    assert result.returncode == 1, result.stdout + result.stderr
    for message in messages:
        assert f"FAIL {message}\n" in result.stdout, result.stdout


@pytest.mark.parametrize("fault", sorted(COMMON_FAULTS))
def test_release_fault_fails(tmp_path, fault):
    edits, messages = COMMON_FAULTS[fault]
    result = compact_case(tmp_path, targets="release", **edits)
    assert result.returncode == 1, result.stdout + result.stderr
    for message in messages:
        assert f"FAIL {message}\n" in result.stdout, result.stdout


@pytest.mark.parametrize("fault", ["die size", "core sites", "region utilization", "east edge", "lane pin pitch"])
def test_release_targets_ignore_derivative_faults(tmp_path, fault):
    edits, messages = DERIVATIVE_FAULTS[fault]
    result = compact_case(tmp_path, targets="release", **edits)
    for message in messages:
        assert message not in result.stdout, result.stdout


def test_release_targets_on_the_derivative(tmp_path):
    result = compact_case(tmp_path, targets="release")
    assert "FAIL settings: core_utilization 0.65 is not 0.53\n" in result.stdout
    assert "FAIL utilization 34.4% is not within 5 points of 53%\n" in result.stdout
    assert "core_size" not in result.stdout


def test_release_die_fault_keeps_its_message(tmp_path):
    edits, _ = DERIVATIVE_FAULTS["die size"]
    result = compact_case(tmp_path, targets="release", **edits)
    assert "FAIL die 2230.080 x 1115.100 um is not twice as wide as tall (width off by -0.120 um" in result.stdout


# four-SRAM derivative

def sram4_case(tmp_path, layout=(), floorplan=(), settings=("settings.tcl", "sram4.tcl"), targets="sram4"):
    return edited_case(SRAM4, tmp_path, layout, floorplan, settings, targets)


def test_sram4_case_meets_the_derivative_targets(tmp_path):
    # The case keeps the SRAMs, the output fence, the cells nearest to the halos
    # and every pin of the placed layout, so only the placed utilization and the
    # scan chains, whose cells were left out, fail.
    result = sram4_case(tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert failures[0] == "FAIL utilization 27.0% is not within 5 points of 58%"
    for line in failures[1:]:
        assert "chain" in line or "scan" in line, line


def test_release_pins_meet_the_sram4_pin_targets(tmp_path):
    result = compact_case(tmp_path, targets="sram4")
    assert "release 1.5" not in result.stdout, result.stdout


ROW_COEF = "u_row_pass.u_coef_row.g_whole.u_mem.u_macro"
COL_COEF = "u_col_pass.u_coef_col.g_whole.u_mem.u_macro"
FRAME0 = "u_corner_turn.u_ct_frame0.u_macro"
FRAME1 = "u_corner_turn.u_ct_frame1.u_macro"
COEF_MASTER = " RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED "
FRAME_MASTER = " RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED "
SRAM4_FENCE_ROW = '"regions": {\n    "fence_row": [2145.120, 521.640, 2166.120, 525.420],'
CORNER_TURN = '"corner_turn_channel_L": [472.000, 675.960, 1256.480, 755.960],\n    "multiplier_channel_R"'

# one edit of the four-SRAM case for each of its targets, and the failures it must give
SRAM4_FAULTS = {
    "wrong settings": (
        {"settings": ("settings.tcl",)},
        ["settings: core_utilization 0.53 is not 0.65", "settings: core_size is not set, expected 2162.40 1081.08",
         "settings: sram_stack pairs is not four"]),
    "die size": (
        {"layout": [("( 0 0 ) ( 2207520 1103760 )", "( 0 0 ) ( 2230080 1115100 )")]},
        ["die (0.000, 0.000, 2230.080, 1115.100) is not (0.000, 0.000, 2207.520, 1103.760)"]),
    "core rows": (
        {"floorplan": [('"core": [22.560, 11.340, 2184.960, 1092.420]',
                        '"core": [22.560, 11.340, 2184.960, 1096.200]')]},
        ["core is 4505 sites by 287 rows, expected 4505 by 286"]),
    "coefficient sram orientation": (
        {"layout": [(ROW_COEF + COEF_MASTER + "( 471840 11340 ) FS", ROW_COEF + COEF_MASTER + "( 471840 11340 ) N")]},
        [f"sram {ROW_COEF} has orientation N, expected FS"]),
    "frame sram orientation": (
        {"layout": [(FRAME1 + FRAME_MASTER + "( 1340640 755960 ) N", FRAME1 + FRAME_MASTER + "( 1340640 755960 ) FS")]},
        [f"sram {FRAME1} has orientation FS, expected N"]),
    "frame sram off the north edge": (
        {"layout": [(FRAME0 + FRAME_MASTER + "( 471840 755960 )", FRAME0 + FRAME_MASTER + "( 471840 754960 )")]},
        [f"sram {FRAME0}: its north edge lies -1.000 um from the north edge of the core",
         "sram frame0: its south edge lies -1.00 um from the north edge of region middle_band_L"]),
    "coefficient sram off the south edge": (
        {"layout": [(COL_COEF + COEF_MASTER + "( 1340640 11340 )", COL_COEF + COEF_MASTER + "( 1340640 15120 )")]},
        [f"sram {COL_COEF}: its south edge lies +3.780 um from the south edge of the core",
         "sram colcoef: its north edge lies +3.78 um from the south edge of region multiplier_channel_R"]),
    "frame sram out of its column": (
        {"layout": [(FRAME1 + FRAME_MASTER + "( 1340640 755960 )", FRAME1 + FRAME_MASTER + "( 1341120 755960 )")]},
        [f"sram {FRAME1} at x 1341.120 is not in the column of {COL_COEF} at x 1340.640"]),
    "frame sram master": (
        {"layout": [(FRAME0 + FRAME_MASTER, FRAME0 + " RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ")]},
        ["sram slot frame0: 0 instances found", "sram frame0 cannot be held to region middle_band_L"]),
    "missing halo": (
        {"floorplan": [('"halo": 20.000', '"halo": 0.000')]},
        ["floorplan halo 0.0 um is under 20.0"]),
    "cell inside a halo": (
        {"layout": [("PLACED ( 1276320 79380 )", "PLACED ( 1275840 79380 )")]},
        [f"1 cells lie inside the halo of {ROW_COEF}"]),
    "center channel": (
        {"floorplan": [('"center_channel": [1256.480', '"center_channel": [1255.480')]},
        ["region center_channel is 85.00 um wide, expected 84.0 um within 0.5 um"]),
    "multiplier channel height": (
        {"floorplan": [("[472.000, 75.700, 1256.480, 253.700]", "[472.000, 75.700, 1256.480, 265.700]")]},
        ["region multiplier_channel_L is 190.00 um tall, expected 178.0 um within 0.5 um",
         "region middle_band_L: its south edge lies -12.00 um from the north edge of region multiplier_channel_L"]),
    "middle band short of the frame sram": (
        {"floorplan": [("[1340.480, 253.700, 2124.960, 755.960]", "[1340.480, 253.700, 2124.960, 735.960]")]},
        ["sram frame1: its south edge lies +20.00 um from the north edge of region middle_band_R"]),
    "missing middle band": (
        {"floorplan": [('    "middle_band_L": [472.000, 253.700, 1256.480, 755.960],\n', "")]},
        ["floorplan has no region middle_band_L", "sram frame0 cannot be held to region middle_band_L"]),
    "corner-turn channel present": (
        {"floorplan": [('"multiplier_channel_R"', CORNER_TURN)]},
        ["floorplan has region corner_turn_channel_L, which the four-SRAM stack does not hold"]),
    "placed utilization": (
        {}, ["utilization 27.0% is not within 5 points of 58%"]),
    "region utilization": (
        {"floorplan": [('"regions": {', SRAM4_FENCE_ROW)]},
        ["region fence_row: utilization 80.0% is over 75%"]),
    "west pin moved by one track": (
        {"layout": [("( 360 530880 )", "( 360 531300 )")]},
        ["pin scan_en is at (0.360, 531.300) on Metal3, not at (0.360, 530.880) on Metal3 as in release 1.5"]),
    "lane pins moved by one track": (
        {"layout": [("( 89280 360 )", "( 89760 360 )"), ("( 89280 1103400 )", "( 89760 1103400 )")]},
        ["pin lane_s_data[0] is at (89.760, 0.360) on Metal4, not at (89.280, 0.360) on Metal4 as in release 1.5",
         "pin lane_n_data[0] is at (89.760, 1103.400) on Metal4, not at (89.280, 1103.400) on Metal4 "
         "as in release 1.5"]),
    "pin on another layer": (
        {"layout": [("LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 539280 )",
                     "LAYER Metal2 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 539280 )")]},
        ["pin m_axis_tdata[3] is at (2207.160, 539.280) on Metal2, not at (2207.160, 539.280) on Metal3 "
         "as in release 1.5"]),
    "fence width": (
        {"layout": [("- stream_output ( 2144960 521640 )", "- stream_output ( 2164960 521640 )")]},
        ["region stream_output is 20.00 um wide, under 40.0 um"]),
}


def test_sram4_settings_need_the_stack_but_no_corner_turn_channel(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text("set core_size {2162.40 1081.08}\nset core_utilization 0.65\nset macro_halo 20.0\n"
                        "set signal_layers Metal2-Metal5\n")
    result = run_check(SRAM4 / "layout.def", SRAM4 / "floorplan.json", settings, targets="sram4")
    assert "FAIL settings: sram_stack is not set, expected four\n" in result.stdout, result.stdout
    assert "corner_turn_channel" not in result.stdout, result.stdout


@pytest.mark.parametrize("fault", sorted(SRAM4_FAULTS))
def test_sram4_fault_fails(tmp_path, fault):
    edits, messages = SRAM4_FAULTS[fault]
    result = sram4_case(tmp_path, **edits)
    assert result.returncode == 1, result.stdout + result.stderr
    for message in messages:
        assert f"FAIL {message}\n" in result.stdout, result.stdout
