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
