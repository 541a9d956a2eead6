import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "compare_lef" / "block.lef"


def compare(first, second, *extra):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_lef.py"), str(first), str(second), *extra],
                          capture_output=True, text=True)


def edited(folder, old, new, name="edited.lef"):
    text = CASE.read_text()
    assert text.count(old) == 1, old
    path = folder / name
    path.write_text(text.replace(old, new))
    return path


def test_same_abstract_passes(tmp_path):
    result = compare(CASE, CASE, "--out", tmp_path / "table.txt")
    assert result.returncode == 0, result.stdout
    assert "PASS pins, outline and obstructions are equal" in result.stdout
    assert (tmp_path / "table.txt").read_text() == result.stdout


def test_reformatted_abstract_passes(tmp_path):
    path = edited(tmp_path, "RECT  12.24 0 12.44 0.72 ;", "RECT 12.440 0.720 12.240 0.000 ; # same box")
    result = compare(CASE, path)
    assert result.returncode == 0, result.stdout


def test_moved_pin_shape_fails(tmp_path):
    path = edited(tmp_path, "RECT  12.24 49.28 12.44 50 ;", "RECT  12.72 49.28 12.92 50 ;")
    result = compare(CASE, path)
    assert result.returncode == 1, result.stdout
    assert "pin shapes       DIFFERENT" in result.stdout
    assert "pin d_out[0]: first only Metal4 RECT (12.24 49.28) (12.44 50); " \
           "second only Metal4 RECT (12.72 49.28) (12.92 50)" in result.stdout
    assert "FAIL 1 differences" in result.stdout


def test_pin_on_another_layer_fails(tmp_path):
    path = edited(tmp_path, "LAYER Metal3 ;\n        RECT  0 25.1", "LAYER Metal2 ;\n        RECT  0 25.1")
    result = compare(CASE, path)
    assert result.returncode == 1
    assert "pin layers       DIFFERENT" in result.stdout


@pytest.mark.parametrize("old, new, item", [
    ("DIRECTION OUTPUT ;", "DIRECTION INOUT ;", "pin directions"),
    ("USE CLOCK ;", "USE SIGNAL ;", "pin uses"),
    ("SIZE 100 BY 50 ;", "SIZE 100 BY 50.48 ;", "size"),
    ("ORIGIN 0 0 ;", "ORIGIN 0 -1 ;", "origin"),
    ("CLASS BLOCK ;", "CLASS BLOCK BLACKBOX ;", "class"),
    ("SYMMETRY X Y ;", "SYMMETRY X Y R90 ;", "symmetry"),
    ("  SYMMETRY X Y ;\n", "", "symmetry"),
    ("RECT  0.72 0 99.28 50 ;", "RECT  0 0 100 50 ;", "obstructions"),
    ("    LAYER Metal2 ;\n     RECT  0 0 100 50 ;\n", "", "obstructions"),
])
def test_changed_item_fails(tmp_path, old, new, item):
    result = compare(CASE, edited(tmp_path, old, new))
    assert result.returncode == 1, result.stdout
    assert f"{item:<16} DIFFERENT" in result.stdout


def test_missing_and_extra_pins_fail(tmp_path):
    text = CASE.read_text()
    start = text.index("  PIN VSS")
    end = text.index("  END VSS\n") + len("  END VSS\n")
    path = tmp_path / "no_vss.lef"
    path.write_text(text[:start] + text[end:])
    result = compare(CASE, path)
    assert result.returncode == 1
    assert "pin VSS is only in the first" in result.stdout
    result = compare(path, CASE)
    assert "pin VSS is only in the second" in result.stdout


def test_antenna_figures_are_shown_not_judged(tmp_path):
    path = edited(tmp_path, "ANTENNADIFFAREA 0.708600", "ANTENNADIFFAREA 0.912300")
    result = compare(CASE, path)
    assert result.returncode == 0, result.stdout
    assert "1 of 5 pins differ" in result.stdout
    assert "antenna figures differ on d_out[0]" in result.stdout


@pytest.mark.parametrize("text", [
    "",
    "VERSION 5.8 ;\nEND LIBRARY\n",
    CASE.read_text()[:CASE.read_text().index("  OBS")],
    CASE.read_text().replace("RECT  82 5 88 45 ;", "RECT  82 5 88 ;"),
    CASE.read_text().replace("RECT  37 5 43 45 ;", "RECT  37 5 43 4x5 ;"),
    CASE.read_text().replace("  END VDD", "  END VSS", 1),
])
def test_unreadable_file_fails(tmp_path, text):
    path = tmp_path / "broken.lef"
    path.write_text(text)
    result = compare(CASE, path)
    assert result.returncode == 2, result.stdout
    assert result.stdout.startswith("compare_lef: FAIL")


def test_missing_file_fails(tmp_path):
    result = compare(tmp_path / "absent.lef", CASE)
    assert result.returncode == 2
    assert "cannot read" in result.stdout


def test_several_macros_need_a_name(tmp_path):
    text = CASE.read_text()
    macro = text[text.index("MACRO mini"):text.index("END mini") + len("END mini")]
    path = tmp_path / "two.lef"
    path.write_text(text.replace("END LIBRARY", macro.replace("mini", "other") + "\n\nEND LIBRARY"))
    assert compare(CASE, path).returncode == 2
    result = compare(CASE, path, "--macro", "mini")
    assert result.returncode == 0, result.stdout


FIRST = CASE.parent / "lanes.lef"
SECOND = CASE.parent / "lanes_compact.lef"


def derived(folder, edits, source=SECOND, name="compact.lef"):
    text = source.read_text()
    for old, new in edits:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    path = folder / name
    path.write_text(text)
    return path


def test_derivative_passes(tmp_path):
    result = compare(FIRST, SECOND, "--new-size", "100x50", "--out", tmp_path / "table.txt")
    assert result.returncode == 0, result.stdout
    assert "size             as given    120 x 60  to  100 x 50" in result.stdout
    assert "pin edges        same        3 west, 2 east, 3 south, 3 north, 2 inside" in result.stdout
    assert "lane offsets     same        3 of 3 north lane pins" in result.stdout
    assert "pin shapes       not judged  15  against  13 shapes" in result.stdout
    assert "west      3      3        -6.040       -5.040" in result.stdout
    assert "cfg_ack          west   38.200  32.160  -6.040" in result.stdout
    assert "lane_n_valid[0]  north  28.340  25.940  -2.400" in result.stdout
    assert result.stdout.endswith("PASS size as given, pins on the same edges in the same order, lane pins aligned\n")
    assert (tmp_path / "table.txt").read_text() == result.stdout


def test_new_outline_fails_without_the_option():
    result = compare(FIRST, SECOND)
    assert result.returncode == 1
    assert "size             DIFFERENT   120 x 60  against  100 x 50" in result.stdout
    assert "pin edges" not in result.stdout
    assert "FAIL" in result.stdout.splitlines()[-1]


def test_wrong_size_fails():
    result = compare(FIRST, SECOND, "--new-size", "100x50.48")
    assert result.returncode == 1, result.stdout
    assert "size             DIFFERENT   120 x 60  to  100 x 50, given 100 x 50.48" in result.stdout
    assert "SIZE: 100 x 50 against the given 100 x 50.48" in result.stdout
    assert "FAIL 1 differences in outline, pins, edges, order or lane offsets" in result.stdout


@pytest.mark.parametrize("edits, item, faults", [
    ([("RECT  0 32.06 0.72 32.26", "RECT  40.1 0 40.3 0.72")], "pin edges",
     ["pin cfg_ack lies on the west edge in the first and on the south edge in the second"]),
    ([("RECT  0 25.06 0.72 25.26", "RECT  0 12.06 0.72 12.26")], "pin order",
     ["west edge order: cfg_req, clk in the first, clk, cfg_req in the second"]),
    ([("RECT  21.84 49.28 22.04 50", "RECT  22.32 49.28 22.52 50")], "lane offsets",
     ["lane pin lane_n_data[1] spans x 22.32 to 22.52, its partner lane_s_data[1] x 21.84 to 22.04"]),
    ([("LAYER Metal3 ;\n        RECT  0 17.06", "LAYER Metal2 ;\n        RECT  0 17.06")], "pin layers",
     ["pin cfg_req: layers Metal3 against Metal2"]),
    ([("RECT  17.84 0 18.04 0.72", "RECT  17.84 49.28 18.04 50")], "lane offsets",
     ["pin lane_s_data[0] lies on the south edge in the first and on the north edge in the second",
      "lane pins lane_s_data[0] and lane_n_data[0] lie on the north edge and on the north edge"]),
    ([("RECT  99.28 25.06 100 25.26", "RECT  119.28 25.06 120 25.26")], "pin edges",
     ["pin m_axis_tvalid lies outside the outline in the second"]),
    ([("RECT  0 32.06 0.72 32.26", "RECT  0 0 0.72 0.72")], "pin edges",
     ["pin cfg_ack reaches two edges in the second"]),
    ([("    PORT\n      LAYER Metal3 ;\n        RECT  0 25.06 0.72 25.26 ;\n    END\n", "")], "pin edges",
     ["pin clk: layers Metal3 against none", "pin clk has no shape in the second"]),
    ([("  PIN cfg_ack\n    DIRECTION OUTPUT ;", "  PIN cfg_ack\n    DIRECTION INOUT ;")], "pin directions",
     ["pin cfg_ack: DIRECTION OUTPUT against INOUT"]),
    ([("SYMMETRY X Y ;", "SYMMETRY X ;")], "symmetry", ["SYMMETRY: X Y against X"]),
])
def test_derivative_check_fails(tmp_path, edits, item, faults):
    result = compare(FIRST, derived(tmp_path, edits), "--new-size", "100x50")
    assert result.returncode == 1, result.stdout
    assert f"{item:<16} DIFFERENT" in result.stdout
    for fault in faults:
        assert f"  {fault}\n" in result.stdout
    assert f"FAIL {len(faults)} differences in outline, pins, edges, order or lane offsets" in result.stdout


def test_lane_pin_without_partner_fails(tmp_path):
    text = SECOND.read_text()
    start = text.index("  PIN lane_n_valid[0]")
    end = text.index("  END lane_n_valid[0]\n") + len("  END lane_n_valid[0]\n")
    path = tmp_path / "compact.lef"
    path.write_text(text[:start] + text[end:])
    result = compare(FIRST, path, "--new-size", "100x50")
    assert result.returncode == 1, result.stdout
    assert "lane offsets     DIFFERENT   2 of 2 north lane pins" in result.stdout
    assert "  lane pin lane_s_valid[0] has no north partner\n" in result.stdout


def test_lane_partners_on_another_layer_fail(tmp_path):
    old = "LAYER Metal4 ;\n        RECT  25.84 49.28"
    new = "LAYER Metal5 ;\n        RECT  25.84 49.28"
    first = derived(tmp_path, [(old.replace("25.84 49.28", "28.24 59.28"), new.replace("25.84 49.28", "28.24 59.28"))],
                    source=FIRST, name="first.lef")
    result = compare(first, derived(tmp_path, [(old, new)]), "--new-size", "100x50")
    assert result.returncode == 1, result.stdout
    assert "pin layers       same" in result.stdout
    assert "  lane pin lane_n_valid[0] is on Metal5, its partner lane_s_valid[0] on Metal4\n" in result.stdout
    assert "FAIL 1 differences" in result.stdout


def test_abstract_without_lanes_fails(tmp_path):
    result = compare(CASE, CASE, "--new-size", "100x50")
    assert result.returncode == 1, result.stdout
    assert "  the second has no lane pins (lane_s_* and lane_n_*) to align\n" in result.stdout


def test_abstract_without_size_fails(tmp_path):
    result = compare(FIRST, derived(tmp_path, [("  SIZE 100 BY 50 ;\n", "")]), "--new-size", "100x50")
    assert result.returncode == 1, result.stdout
    assert "pin edges        NOT RUN" in result.stdout
    assert "SIZE: none against the given 100 x 50" in result.stdout
    assert "the second has no SIZE or no readable ORIGIN" in result.stdout


@pytest.mark.parametrize("size", ["100by50", "100x", "x50", "1.0.0x50"])
def test_unreadable_size_fails(size):
    result = compare(FIRST, SECOND, "--new-size", size)
    assert result.returncode == 2
    assert "is not a size" in result.stderr


def test_pin_via_is_placed_by_its_point(tmp_path):
    old = "LAYER Metal3 ;\n        RECT  0 25.06 0.72 25.26 ;"
    result = compare(FIRST, derived(tmp_path, [(old, "LAYER Metal3 ;\n        VIA 0.3 25.16 Via2 ;")]),
                     "--new-size", "100x50")
    assert result.returncode == 0, result.stdout
    assert "clk              west   30.200  25.160  -5.040" in result.stdout
    result = compare(FIRST, derived(tmp_path, [(old, "LAYER Metal3 ;\n        VIA 0.3 y Via2 ;")]),
                     "--new-size", "100x50")
    assert result.returncode == 2, result.stdout
    assert result.stdout.startswith("compare_lef: FAIL pin clk: VIA 0.3 y Via2 has no point")
