import json
import subprocess
import sys
from pathlib import Path

import docutils.core

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_groups.py"

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"

# instance, cell, total power in mW
RELEASE = [
    ("u_row_pass.u_coef_row.u_low.u_sram", "RM_IHPSG13_1P_64x64_c2_bm_bist", 2.5),
    ("u_corner_turn.g_bank[0].u_sram.u_sram", "RM_IHPSG13_1P_512x64_c2_bm_bist", 1.5),
    ("u_row_pass.g_slot[1].pixels[7]$_DFF_P_", "sg13g2_sdfrbpq_1", 0.25),
    ("u_row_pass.g_slot[1].u_mux", "sg13g2_mux2_1", 0.05),
    ("u_corner_turn.bank_capture[2][5]$_DFF_P_", "sg13g2_sdfrbpq_1", 0.125),
    ("u_col_pass.g_half[0].g_region[1].rows[3]$_DFFE_PP_", "sg13g2_sdfrbpq_1", 0.0625),
    ("u_col_pass.u_coef_col.coef[12]$_DFF_P_", "sg13g2_sdfrbpq_2", 0.5),
    ("u_regs.u_gain_xx.u_gate.u_cell", "sg13g2_slgcp_1", 0.01),
    ("u_descan.acc[3]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 0.75),
    ("clkbuf_leaf_0_clk", "sg13g2_buf_8", 1.0),
    ("load_slew12", "sg13g2_buf_2", 0.02),
    ("_123_", "sg13g2_nand2_1", 0.03),
    ("FILLER_0_0", "sg13g2_fill_8", 0.0),
]

# names of revision 3: gates under the slot scope, capture under its gate
REVISION = [
    ("u_row_pass.u_coef_row.u_low.u_sram", "RM_IHPSG13_1P_64x64_c2_bm_bist", 1.5),
    ("u_corner_turn.g_bank[0].u_sram.u_sram", "RM_IHPSG13_1P_512x64_c2_bm_bist", 1.5),
    ("u_row_pass.g_slot[1].pixels[7]$_DFF_P_", "sg13g2_sdfrbpq_1", 0.0625),
    ("u_row_pass.g_slot[1].g_group[3].u_gate.u_cell", "sg13g2_slgcp_1", 0.02),
    ("u_row_pass.g_slot[1].u_gate.u_cell", "sg13g2_slgcp_1", 0.02),
    ("u_corner_turn.bank_capture[2][5]$_DFF_P_", "sg13g2_sdfrbpq_1", 0.03125),
    ("u_corner_turn.g_bank[2].u_gate.u_cell", "sg13g2_slgcp_1", 0.01),
    ("u_col_pass.g_half[0].g_region[1].rows[3]$_DFFE_PP_", "sg13g2_sdfrbpq_1", 0.0625),
    ("u_col_pass.u_coef_col.g_whole.coef_low[12]$_DFF_P_", "sg13g2_sdfrbpq_1", 0.125),
    ("u_col_pass.u_coef_col.g_whole.coef_high[12]$_DFF_P_", "sg13g2_sdfrbpq_1", 0.125),
    ("u_descan.acc[3]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 0.75),
    ("clkbuf_leaf_0_clk", "sg13g2_buf_8", 1.0),
    ("_123_", "sg13g2_nand2_1", 0.03),
]

DEF = """VERSION 5.8 ;
DESIGN gangway_dcr ;
COMPONENTS 2 ;
END COMPONENTS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_leaf_0_clk A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_leaf_0_clk X ) ( u_descan.acc\\[3\\]$_DFF_PP0_ CLK ) + USE CLOCK + ROUTED Metal2 ( 100 200 ) ( load_slew12 X ) ;
    - slow ( load_slew12 X ) ( _123_ A )
      + ROUTED Metal2 ( 100 200 ) ( 300 * ) ;
END NETS
END DESIGN
"""


def make_run(folder, instances, power_mw=None, lines=None, layout=DEF):
    (folder / "power").mkdir(parents=True)
    (folder / "layout").mkdir()
    total = sum(power for _, _, power in instances)
    figures = {
        "power_mw": total if power_mw is None else power_mw,
        "macro_power_mw": 4.0,
        "sequential_power_mw": 1.5,
        "clock_power_mw": 1.0,
        "combinational_power_mw": 0.5,
    }
    (folder / "report.json").write_text(json.dumps({"figures": figures}))
    rows = lines or [f"{name}\t{cell}\t0.0\t0.0\t0.0\t{power / 1e3!r}\n" for name, cell, power in instances]
    (folder / "power" / "instances.tsv").write_text(HEADER + "".join(rows))
    (folder / "layout" / "final.def").write_text(layout)
    return folder


def run_groups(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def table_rows(text):
    rows = {}
    for line in text.splitlines():
        fields = line.split("  ")
        fields = [field.strip() for field in fields if field.strip()]
        if len(fields) == 6:
            rows[fields[0]] = fields[1:]
    return rows


def test_groups_side_by_side(tmp_path):
    first = make_run(tmp_path / "release", RELEASE)
    second = make_run(tmp_path / "revision", REVISION)
    result = run_groups(f"1.1={first}", f"rev 3={second}")
    assert result.returncode == 0, result.stderr
    rows = table_rows(result.stdout)
    assert rows["coefficient SRAMs"] == ["1", "2.50", "1", "1.50", "-1.00"]
    assert rows["row-pass slot registers"] == ["1", "0.25", "1", "0.06", "-0.19"]
    assert rows["corner-turn read capture"] == ["1", "0.12", "1", "0.03", "-0.09"]
    assert rows["coefficient capture"] == ["1", "0.50", "2", "0.25", "-0.25"]
    assert rows["clock gates"] == ["1", "0.01", "3", "0.05", "+0.04"]
    assert rows["other registers"] == ["1", "0.75", "1", "0.75", "+0.00"]
    assert rows["clock network"] == ["1", "1.00", "1", "1.00", "+0.00"]
    assert rows["other combinational"][:2] == ["4", "0.10"]


def test_table_is_valid_restructuredtext(tmp_path):
    first = make_run(tmp_path / "release", RELEASE)
    out = tmp_path / "groups.rst"
    result = run_groups(f"1.1={first}", f"again={first}", "--out", out)
    assert result.returncode == 0, result.stderr
    assert result.stdout == ""
    docutils.core.publish_doctree(out.read_text(), settings_overrides={"halt_level": 2})


def test_repeater_off_clock_nets_is_combinational(tmp_path):
    first = make_run(tmp_path / "release", RELEASE)
    result = run_groups(f"1.1={first}", f"again={first}")
    rows = table_rows(result.stdout)
    assert rows["clock network"][:2] == ["1", "1.00"]


def test_unknown_cell_fails(tmp_path):
    first = make_run(tmp_path / "release", RELEASE)
    second = make_run(tmp_path / "revision", REVISION + [("u_pll", "OTHER_MACRO", 0.0)])
    result = run_groups(f"1.1={first}", f"rev 3={second}")
    assert result.returncode == 1
    assert "u_pll (OTHER_MACRO) in 0 groups" in result.stderr


def test_total_off_the_report_fails(tmp_path):
    first = make_run(tmp_path / "release", RELEASE, power_mw=sum(power for _, _, power in RELEASE) + 0.02)
    result = run_groups(f"1.1={first}", f"again={first}")
    assert result.returncode == 1
    assert "the report gives" in result.stderr


def test_unparsed_line_fails(tmp_path):
    lines = [f"{name}\t{cell}\t0.0\t0.0\t0.0\t{power / 1e3}\n" for name, cell, power in RELEASE]
    lines[3] = "u_row_pass.g_slot[1].u_mux\tsg13g2_mux2_1\t0.0\t0.0\tn/a\t0.0\n"
    first = make_run(tmp_path / "release", RELEASE, lines=lines)
    result = run_groups(f"1.1={first}", f"again={first}")
    assert result.returncode == 1
    assert "instances.tsv:5: unparsed line" in result.stderr


def test_missing_file_fails(tmp_path):
    first = make_run(tmp_path / "release", RELEASE)
    (first / "layout" / "final.def").unlink()
    result = run_groups(f"1.1={first}", f"again={first}")
    assert result.returncode == 1
    assert "no file" in result.stderr


def test_layout_without_nets_fails(tmp_path):
    first = make_run(tmp_path / "release", RELEASE, layout="VERSION 5.8 ;\nEND DESIGN\n")
    result = run_groups(f"1.1={first}", f"again={first}")
    assert result.returncode == 1
    assert "no NETS section" in result.stderr
