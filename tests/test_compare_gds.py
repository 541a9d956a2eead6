import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parent.parent

PROPERTIES = """<?xml version="1.0" encoding="utf-8"?>
<layer-properties>
 <properties><name>Activ.drawing</name><source>1/0@1</source></properties>
 <properties><name>Metal1.drawing</name><source>8/0@1</source></properties>
 <properties><name>Metal2.drawing</name><source>10/0@1</source></properties>
 <properties><name>Metal2.pin</name><source>10/2@1</source></properties>
 <properties><name>Metal2.text</name><source>10/25@1</source></properties>
</layer-properties>
"""
INSTANCES = [(10000, 0), (20000, 0), (30000, 5000)]


def write_gds(path, edit=None, flat=False, timestamps=True):
    """A block of three instances of one cell, top-level wires on Metal2 and a pin label."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    cell = layout.create_cell("cell_a")
    cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 2000, 1000))
    cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 2000, 200))
    for x, y in INSTANCES:
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, y)))
    top.shapes(layout.layer(10, 0)).insert(db.Path([db.Point(0, 3000), db.Point(40000, 3000)], 200))
    top.shapes(layout.layer(10, 2)).insert(db.Box(0, 2900, 400, 3100))
    top.shapes(layout.layer(10, 25)).insert(db.Text("d_in", db.Trans(200, 3000)))
    if edit:
        edit(layout, top, cell)
    if flat:
        top.flatten(True)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = timestamps
    layout.write(str(path), options)
    return path


def compare(tmp_path, first, second, *extra):
    properties = tmp_path / "layers.lyp"
    properties.write_text(PROPERTIES)
    out = tmp_path / "layers.txt"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_gds.py"), str(first), str(second),
                             "--layer-properties", str(properties), "--jobs", "2", "--out", str(out), *extra],
                            capture_output=True, text=True)
    return result


def row(result, layer):
    return next(line.split() for line in result.stdout.splitlines() if line.startswith(f"{layer} "))


def test_same_geometry_in_another_hierarchy_passes(tmp_path):
    first = write_gds(tmp_path / "first.gds")
    second = write_gds(tmp_path / "second.gds", flat=True, timestamps=False)
    assert first.read_bytes() != second.read_bytes()
    result = compare(tmp_path, first, second)
    assert result.returncode == 0, result.stdout + result.stderr
    assert row(result, "1/0") == ["1/0", "Activ.drawing", "3", "3", "0", "0.000000", "same"]
    assert row(result, "10/25") == ["10/25", "Metal2.text", "1", "1", "0", "0.000000", "same"]
    assert result.stdout.splitlines()[-1] == "PASS no layer differs"
    assert (tmp_path / "layers.txt").read_text() == result.stdout


def move_wire(layout, top, cell):
    wire = next(iter(top.shapes(layout.layer(10, 0)).each()))
    wire.transform(db.Trans(0, 500))


def test_moved_metal_allowed_by_name_passes(tmp_path):
    first = write_gds(tmp_path / "first.gds")
    second = write_gds(tmp_path / "second.gds", edit=move_wire)
    result = compare(tmp_path, first, second, "--allow", "Metal1", "Metal2")
    assert result.returncode == 0, result.stdout + result.stderr
    assert row(result, "10/0") == ["10/0", "Metal2.drawing", "1", "1", "2", "16.000000", "differs,", "allowed"]
    assert result.stdout.splitlines()[-1] == "PASS only allowed layers differ: Metal2.drawing (10/0)"


def test_change_inside_a_cell_counts_each_instance(tmp_path):
    def grow_activ(layout, top, cell):
        cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 1000, 1000, 1500))
        move_wire(layout, top, cell)

    first = write_gds(tmp_path / "first.gds")
    second = write_gds(tmp_path / "second.gds", edit=grow_activ)
    result = compare(tmp_path, first, second, "--allow", "10")
    assert result.returncode == 1, result.stdout + result.stderr
    assert row(result, "1/0") == ["1/0", "Activ.drawing", "3", "6", "3", "1.500000", "DIFFERS"]
    assert row(result, "10/0")[-2:] == ["differs,", "allowed"]
    assert result.stdout.splitlines()[-1] == "FAIL layers differ that may not: Activ.drawing (1/0)"


def test_moved_or_renamed_label_differs(tmp_path):
    def move_label(layout, top, cell):
        label = next(iter(top.shapes(layout.layer(10, 25)).each()))
        label.text = db.Text("d_in", db.Trans(300, 3000))

    def rename_label(layout, top, cell):
        label = next(iter(top.shapes(layout.layer(10, 25)).each()))
        label.text = db.Text("d_out", db.Trans(200, 3000))

    first = write_gds(tmp_path / "first.gds")
    for edit in (move_label, rename_label):
        result = compare(tmp_path, first, write_gds(tmp_path / "second.gds", edit=edit), "--allow", "Metal2.drawing")
        assert result.returncode == 1, result.stdout
        assert row(result, "10/25") == ["10/25", "Metal2.text", "1", "1", "2", "0.000000", "DIFFERS"]


def test_layer_of_one_file_only_differs(tmp_path):
    def add_via(layout, top, cell):
        top.shapes(layout.layer(19, 0)).insert(db.Box(0, 2900, 200, 3100))

    first = write_gds(tmp_path / "first.gds")
    second = write_gds(tmp_path / "second.gds", edit=add_via)
    result = compare(tmp_path, first, second, "--allow", "10/0", "10/2")
    assert result.returncode == 1, result.stdout
    assert row(result, "19/0") == ["19/0", "unnamed", "0", "1", "1", "0.040000", "DIFFERS"]
    result = compare(tmp_path, first, second, "--allow", "19/0")
    assert result.returncode == 0, result.stdout


def test_pin_datatype_alone_does_not_allow_the_drawing(tmp_path):
    first = write_gds(tmp_path / "first.gds")
    second = write_gds(tmp_path / "second.gds", edit=move_wire)
    result = compare(tmp_path, first, second, "--allow", "Metal2.pin")
    assert result.returncode == 1, result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL layers differ that may not: Metal2.drawing (10/0)"


def test_two_top_cells_need_a_name(tmp_path):
    def second_top(layout, top, cell):
        layout.create_cell("other").shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 100, 100))

    first = write_gds(tmp_path / "first.gds", edit=second_top)
    result = compare(tmp_path, first, first)
    assert result.returncode == 2
    assert "top cells block, other; name one with --top" in result.stdout
    result = compare(tmp_path, first, first, "--top", "block")
    assert result.returncode == 0, result.stdout


def rename_top(layout, top, cell):
    top.name = "other"


@pytest.mark.parametrize("damage, message", [
    ("missing", "no such file"),
    ("text", "not a GDS file"),
    ("def", "not a GDS file"),
    ("truncated", "nexpected end"),
    ("top", "no cell block"),
    ("layer", "no layer named Metal9 in the layer properties"),
])
def test_unreadable_input_cannot_pass(tmp_path, damage, message):
    first = write_gds(tmp_path / "first.gds")
    second = tmp_path / "second.gds"
    extra = ["--top", "block"]
    if damage == "text":
        second.write_text("not a layout\n")
    elif damage == "def":
        second = ROOT / "tests" / "cases" / "handoff" / "layout.def"
    elif damage == "truncated":
        second.write_bytes(first.read_bytes()[:200])
    elif damage == "top":
        second = write_gds(second, edit=rename_top)
    elif damage == "layer":
        second = first
        extra = ["--allow", "Metal9"]
    result = compare(tmp_path, first, second, *extra)
    assert result.returncode == 2, result.stdout
    assert result.stdout.startswith("compare_gds: FAIL cannot compare: ")
    assert message in result.stdout
    assert not (tmp_path / "layers.txt").exists()
