import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent

LEF = """
VERSION 5.8 ;
SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite
MACRO sg13g2_inv_2
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END sg13g2_inv_2
MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END sg13g2_nand2_1
MACRO sg13g2_tielo
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN L_LO
    DIRECTION OUTPUT ;
  END L_LO
END sg13g2_tielo
MACRO sg13g2_dfrbp_1
  CLASS CORE ;
  SIZE 11.52 BY 3.78 ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_dfrbp_1
MACRO sg13g2_fill_1
  CLASS CORE SPACER ;
  SIZE 0.48 BY 3.78 ;
END sg13g2_fill_1
MACRO sg13g2_antennanp
  CLASS CORE ANTENNACELL ;
  SIZE 1.44 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
END sg13g2_antennanp
MACRO RM_IHPSG13_1P_64x64_c2_bm_bist
  CLASS BLOCK ;
  SIZE 784.48 BY 64.36 ;
END RM_IHPSG13_1P_64x64_c2_bm_bist
END LIBRARY
"""

ROW_COUNT = 8
ROW_X0 = 10080
ROW_SITES = 200


def row_y(row):
    return 3780 * (row + 1)


def base_layout():
    """198 logic cells, fill and an antenna diode, and one cluster of two spares."""
    components = {}
    for index in range(198):
        components[f"cell_{index}"] = ("sg13g2_inv_2", ROW_X0 + 1920 * (index % 40), row_y(1 + index // 40), "FS")
    for index in range(300):
        components[f"FILLER_{index}"] = ("sg13g2_fill_1", ROW_X0 + 480 * (index % 150), row_y(6 + index // 150), "N")
    components["ANTENNA_0"] = ("sg13g2_antennanp", ROW_X0, row_y(0), "N")
    components["u_sram"] = ("RM_IHPSG13_1P_64x64_c2_bm_bist", 200000, 0, "N")
    components["spare_0_tie"] = ("sg13g2_tielo", ROW_X0 + 1920, row_y(0), "N")
    components["spare_0_0"] = ("sg13g2_nand2_1", ROW_X0 + 3840, row_y(0), "FN")
    components["spare_0_1"] = ("sg13g2_inv_2", ROW_X0 + 5760, row_y(0), "N")
    nets = {
        "spare_0_low": [("spare_0_tie", "L_LO"), ("spare_0_0", "A"), ("spare_0_0", "B"), ("spare_0_1", "A")],
        "lane_s_valid[0]": [("PIN", "lane_s_valid[0]"), ("cell_0", "A")],
        "n1": [("cell_0", "Y"), ("cell_1", "A"), ("ANTENNA_0", "A")],
    }
    return components, nets


def write_def(path, components, nets, pins=None):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "DESIGN gangway_dcr ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 1200000 40000 ) ;"]
    for row in range(ROW_COUNT):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} CoreSite {ROW_X0} {row_y(row)} {orient} DO {ROW_SITES} BY 1 STEP 480 0 ;")
    if pins:
        lines.append(f"PINS {len(pins)} ;")
        for name, direction in pins.items():
            escaped = name.replace("[", chr(92) + "[").replace("]", chr(92) + "]")
            lines.append(f"    - {escaped} + NET {escaped} + DIRECTION {direction} + USE SIGNAL\n"
                         f"      + PORT + LAYER Metal3 ( -100 0 ) ( 100 200 ) + PLACED ( 0 20000 ) N ;")
        lines.append("END PINS")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, (master, x, y, orient) in components.items():
        if x is None:
            lines.append(f"    - {name} {master} ;")
        else:
            status = "FIXED" if master.startswith("RM_") else "PLACED"
            lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append("SPECIALNETS 1 ;")
    lines.append("    - VDD ( * VDD ) + USE POWER ;")
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets.items():
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
        lines.append(f"    - {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {pins} + USE SIGNAL\n"
                     f"      + ROUTED Metal2 ( 1000 2000 ) ( 3000 * ) ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def run_check(tmp_path, components, nets, *extra, pins=None):
    lef = tmp_path / "cells.lef"
    lef.write_text(LEF)
    layout = tmp_path / "layout.def"
    write_def(layout, components, nets, pins)
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "spare_cells.py"), str(layout), "--lef", str(lef), *extra],
        capture_output=True, text=True)


def test_good_layout_passes_and_lists(tmp_path):
    components, nets = base_layout()
    listing = tmp_path / "spares.tsv"
    result = run_check(tmp_path, components, nets, "--out", str(listing))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spare cells: 2 with 1 tie cells, 1.01% of 198 standard cells, 0 failed" in result.stdout
    assert listing.read_text().splitlines() == [
        "instance\tmaster\tx_um\ty_um\torientation",
        "spare_0_tie\tsg13g2_tielo\t12.000\t3.780\tN",
        "spare_0_0\tsg13g2_nand2_1\t13.920\t3.780\tFN",
        "spare_0_1\tsg13g2_inv_2\t15.840\t3.780\tN",
    ]


@pytest.mark.parametrize("logic_cells, percent", [(80, "2.50"), (260, "0.77")])
def test_count_out_of_range_fails(tmp_path, logic_cells, percent):
    components, nets = base_layout()
    for index in range(198):
        del components[f"cell_{index}"]
    for index in range(logic_cells):
        components[f"cell_{index}"] = ("sg13g2_inv_2", ROW_X0 + 1920 * (index % 50), row_y(1 + index // 50), "FS")
    listing = tmp_path / "spares.tsv"
    result = run_check(tmp_path, components, nets, "--out", str(listing))
    assert result.returncode == 1
    assert f"FAIL 2 spare cells are {percent}% of {logic_cells} standard cells, outside 0.8% to 1.5%" in result.stdout
    assert not listing.exists()


def test_input_driven_by_logic_fails(tmp_path):
    components, nets = base_layout()
    nets["spare_0_low"].remove(("spare_0_1", "A"))
    nets["n1"].append(("spare_0_1", "A"))
    result = run_check(tmp_path, components, nets)
    assert result.returncode == 1
    assert "FAIL spare_0_1/A is on net n1, driven by cell_0/Y, not by one spare_ tie cell" in result.stdout


def test_tie_of_another_prefix_fails(tmp_path):
    components, nets = base_layout()
    components["tie_7"] = components.pop("spare_0_tie")
    nets["spare_0_low"][0] = ("tie_7", "L_LO")
    result = run_check(tmp_path, components, nets)
    assert result.returncode == 1
    assert "FAIL spare_0_0/A is on net spare_0_low, driven by tie_7/L_LO, not by one spare_ tie cell" in result.stdout


def test_input_on_port_net_fails(tmp_path):
    components, nets = base_layout()
    nets["spare_0_low"].remove(("spare_0_0", "B"))
    nets["lane_s_valid[0]"].append(("spare_0_0", "B"))
    result = run_check(tmp_path, components, nets)
    assert result.returncode == 1
    assert "FAIL spare_0_0/B is on net lane_s_valid[0], driven by PIN/lane_s_valid[0]" in result.stdout


def test_open_input_fails(tmp_path):
    components, nets = base_layout()
    nets["spare_0_low"].remove(("spare_0_0", "B"))
    result = run_check(tmp_path, components, nets)
    assert result.returncode == 1
    assert "FAIL spare_0_0/B is on no net" in result.stdout


def test_output_with_load_fails(tmp_path):
    components, nets = base_layout()
    nets["spare_0_out"] = [("spare_0_0", "Y"), ("cell_5", "A")]
    result = run_check(tmp_path, components, nets)
    assert result.returncode == 1
    assert "FAIL spare_0_0/Y drives 1 pins on net spare_0_out, such as cell_5/A" in result.stdout


def test_output_on_net_of_its_own_passes(tmp_path):
    components, nets = base_layout()
    nets["spare_0_out"] = [("spare_0_0", "Y")]
    result = run_check(tmp_path, components, nets)
    assert result.returncode == 0, result.stdout


def test_spare_flop_fails(tmp_path):
    components, nets = base_layout()
    components["spare_0_1"] = ("sg13g2_dfrbp_1", ROW_X0 + 5760, row_y(0), "N")
    nets["spare_0_low"][-1] = ("spare_0_1", "D")
    nets["spare_0_low"].append(("spare_0_1", "CLK"))
    result = run_check(tmp_path, components, nets)
    assert result.returncode == 1
    assert "FAIL spare_0_1 is a sequential cell (sg13g2_dfrbp_1)" in result.stdout


@pytest.mark.parametrize("place, message", [
    ((None, None, None), "spare_0_1 is UNPLACED, not PLACED or FIXED"),
    ((ROW_X0 + 5760, row_y(0) + 1000, "N"), "spare_0_1 at (15.840, 4.780) lies on no row of the core"),
    ((ROW_X0 + 480 * ROW_SITES - 960, row_y(0), "N"), "spare_0_1 at (105.120, 3.780) lies on no row of the core"),
    ((2000, row_y(0), "N"), "spare_0_1 at (2.000, 3.780) lies on no row of the core"),
])
def test_misplaced_spare_fails(tmp_path, place, message):
    components, nets = base_layout()
    components["spare_0_1"] = ("sg13g2_inv_2", *place)
    result = run_check(tmp_path, components, nets)
    assert result.returncode == 1
    assert f"FAIL {message}" in result.stdout


def test_no_spares_fails(tmp_path):
    components, nets = base_layout()
    result = run_check(tmp_path, components, nets, "--prefix", "eco_spare_")
    assert result.returncode == 1
    assert "FAIL no spare cells named eco_spare_*" in result.stdout


def test_unreadable_layouts_cannot_pass(tmp_path):
    components, nets = base_layout()
    result = run_check(tmp_path, components, nets)
    assert result.returncode == 0
    layout = tmp_path / "layout.def"
    text = layout.read_text()

    layout.write_text(text.replace(f"COMPONENTS {len(components)} ;", f"COMPONENTS {len(components) + 1} ;"))
    truncated = tmp_path / "truncated.def"
    truncated.write_text(text[:len(text) // 2])
    unknown = tmp_path / "unknown.def"
    unknown.write_text(text.replace("spare_0_1 sg13g2_inv_2", "spare_0_1 sg13g2_inv_9"))
    for path in (layout, truncated, unknown, tmp_path / "missing.def"):
        result = subprocess.run(
            [sys.executable, str(ROOT / "scripts" / "spare_cells.py"), str(path), "--lef", str(tmp_path / "cells.lef")],
            capture_output=True, text=True)
        assert result.returncode == 2, path
        assert "spare_cells: cannot check" in result.stderr


# after a metal-only ECO

USE_HEADER = "instance\tmaster\tx_um\ty_um\torientation\tcluster\tstate"


def start_layout(tmp_path):
    path = tmp_path / "start.def"
    write_def(path, *base_layout())
    return path


def rewire_inverter(nets):
    """spare_0_1 between cell_0 and a load taken from cell_1."""
    nets["spare_0_low"].remove(("spare_0_1", "A"))
    nets["n1"].remove(("cell_1", "A"))
    nets["n1"].append(("spare_0_1", "A"))
    nets["eco_n1"] = [("spare_0_1", "Y"), ("cell_1", "A")]


def test_eco_lists_used_and_free_spares(tmp_path):
    components, nets = base_layout()
    rewire_inverter(nets)
    listing, summary = tmp_path / "spares.tsv", tmp_path / "use.txt"
    result = run_check(tmp_path, components, nets, "--start", str(start_layout(tmp_path)),
                       "--out", str(listing), "--summary", str(summary))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spare cells: 2 with 1 tie cells, 1.01% of 198 standard cells, 1 used and 1 free, 0 failed" in result.stdout
    assert f"against {tmp_path / 'start.def'}: 0 cells added, removed, replaced or moved; 0 spares used there" \
        in result.stdout
    assert listing.read_text().splitlines() == [
        USE_HEADER,
        "spare_0_tie\tsg13g2_tielo\t12.000\t3.780\tN\t0\ttie",
        "spare_0_1\tsg13g2_inv_2\t15.840\t3.780\tN\t0\tused",
        "spare_0_0\tsg13g2_nand2_1\t13.920\t3.780\tFN\t0\tfree",
    ]
    rows = [line.split() for line in summary.read_text().splitlines()]
    assert ["cluster", "tie", "x_um", "tie", "y_um", "sg13g2_inv_2", "sg13g2_nand2_1", "used", "free"] in rows
    assert ["0", "12.000", "3.780", "1/1", "0/1", "1", "1"] in rows
    assert ["sg13g2_inv_2", "1", "0", "1"] in rows
    assert ["every", "kind", "1", "1", "2"] in rows
    assert summary.read_text() in result.stdout


def test_eco_of_an_untouched_layout_finds_every_spare_free(tmp_path):
    components, nets = base_layout()
    result = run_check(tmp_path, components, nets, "--eco")
    assert result.returncode == 0, result.stdout
    assert "0 used and 2 free, 0 failed" in result.stdout


def test_eco_spare_driving_from_its_tie_is_used(tmp_path):
    components, nets = base_layout()
    nets["eco_high"] = [("spare_0_0", "Y"), ("cell_5", "A")]
    result = run_check(tmp_path, components, nets, "--eco")
    assert result.returncode == 0, result.stdout
    assert "1 used and 1 free, 0 failed" in result.stdout


def test_eco_spare_driving_an_output_port_passes(tmp_path):
    components, nets = base_layout()
    rewire_inverter(nets)
    nets["eco_n1"] = [("spare_0_1", "Y"), ("PIN", "cfg_ack")]
    result = run_check(tmp_path, components, nets, "--eco", pins={"cfg_ack": "OUTPUT", "lane_s_valid[0]": "INPUT"})
    assert result.returncode == 0, result.stdout
    assert "1 used and 1 free, 0 failed" in result.stdout


def test_eco_without_tie_net_fails(tmp_path):
    components, nets = base_layout()
    nets["spare_0_low"].remove(("spare_0_tie", "L_LO"))
    listing = tmp_path / "spares.tsv"
    result = run_check(tmp_path, components, nets, "--eco", "--out", str(listing))
    assert result.returncode == 1, result.stdout
    assert "FAIL spare_0_tie drives no net, so cluster 0 has no tie net" in result.stdout
    assert not listing.exists()


def test_eco_without_tie_cell_fails(tmp_path):
    components, nets = base_layout()
    del components["spare_0_tie"]
    nets["spare_0_low"].remove(("spare_0_tie", "L_LO"))
    result = run_check(tmp_path, components, nets, "--eco")
    assert result.returncode == 1, result.stdout
    assert "FAIL cluster 0 has no tie cell spare_0_tie" in result.stdout


def test_eco_spare_moved_since_the_start_fails(tmp_path):
    components, nets = base_layout()
    rewire_inverter(nets)
    components["spare_0_1"] = ("sg13g2_inv_2", ROW_X0 + 6240, row_y(0), "N")
    components["eco_cell"] = ("sg13g2_inv_2", ROW_X0 + 1920, row_y(5), "N")
    listing = tmp_path / "spares.tsv"
    result = run_check(tmp_path, components, nets, "--start", str(start_layout(tmp_path)), "--out", str(listing))
    assert result.returncode == 1, result.stdout
    assert "FAIL spare_0_1 is at (16.320, 3.780) N, was at (15.840, 3.780) N" in result.stdout
    assert "FAIL eco_cell (sg13g2_inv_2) is new" in result.stdout
    assert "2 cells added, removed, replaced or moved; 0 spares used there" in result.stdout
    assert not listing.exists()


def test_eco_spare_replaced_since_the_start_fails(tmp_path):
    components, nets = base_layout()
    components["spare_0_1"] = ("sg13g2_nand2_1", ROW_X0 + 5760, row_y(0), "N")
    nets["spare_0_low"].append(("spare_0_1", "B"))
    result = run_check(tmp_path, components, nets, "--start", str(start_layout(tmp_path)))
    assert result.returncode == 1, result.stdout
    assert "FAIL spare_0_1 is sg13g2_nand2_1, was sg13g2_inv_2" in result.stdout


def test_eco_input_on_another_tie_net_fails(tmp_path):
    components, nets = base_layout()
    components["spare_1_tie"] = ("sg13g2_tielo", ROW_X0 + 1920, row_y(7), "FS")
    nets["spare_1_low"] = [("spare_1_tie", "L_LO"), ("spare_0_1", "A")]
    nets["spare_0_low"].remove(("spare_0_1", "A"))
    result = run_check(tmp_path, components, nets, "--eco")
    assert result.returncode == 1, result.stdout
    assert "FAIL spare_0_1/A is on net spare_1_low, the tie net of cluster 1, not of its own" in result.stdout


def test_eco_spare_wired_in_but_driving_nothing_fails(tmp_path):
    components, nets = base_layout()
    nets["spare_0_low"].remove(("spare_0_1", "A"))
    nets["n1"].append(("spare_0_1", "A"))
    result = run_check(tmp_path, components, nets, "--eco")
    assert result.returncode == 1, result.stdout
    assert "FAIL spare_0_1 takes A from logic but drives nothing" in result.stdout


def test_eco_spare_output_on_a_driven_net_fails(tmp_path):
    components, nets = base_layout()
    nets["n1"].append(("spare_0_0", "Y"))
    result = run_check(tmp_path, components, nets, "--eco")
    assert result.returncode == 1, result.stdout
    assert "FAIL spare_0_0/Y drives net n1 together with cell_0/Y" in result.stdout


def test_eco_open_and_undriven_inputs_fail(tmp_path):
    components, nets = base_layout()
    nets["spare_0_low"].remove(("spare_0_0", "A"))
    nets["spare_0_low"].remove(("spare_0_0", "B"))
    nets["eco_open"] = [("spare_0_0", "B"), ("cell_7", "A")]
    nets["eco_out"] = [("spare_0_0", "Y"), ("cell_8", "A")]
    result = run_check(tmp_path, components, nets, "--eco")
    assert result.returncode == 1, result.stdout
    assert "FAIL spare_0_0/A is on no net" in result.stdout
    assert "FAIL spare_0_0/B is on net eco_open, driven by nothing, not by one driver" in result.stdout


def test_eco_spare_of_no_cluster_fails(tmp_path):
    components, nets = base_layout()
    components["spare_x"] = ("sg13g2_inv_2", ROW_X0 + 7680, row_y(0), "N")
    nets["spare_0_low"].append(("spare_x", "A"))
    result = run_check(tmp_path, components, nets, "--eco")
    assert result.returncode == 1, result.stdout
    assert "FAIL spare_x (sg13g2_inv_2) is a spare not named spare_N_K" in result.stdout


def test_eco_summary_needs_eco_and_a_readable_start(tmp_path):
    components, nets = base_layout()
    result = run_check(tmp_path, components, nets, "--summary", str(tmp_path / "use.txt"))
    assert result.returncode == 2
    assert "--summary needs --eco" in result.stderr
    result = run_check(tmp_path, components, nets, "--start", str(tmp_path / "missing.def"))
    assert result.returncode == 2
    assert "spare_cells: cannot check" in result.stderr and "missing.def" in result.stderr
