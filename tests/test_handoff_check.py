import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "handoff"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")

# pins of the case layout in nm: GDS layer and rectangles
PINS = {
    "clk": (30, [(0, 25100, 720, 25300)]),
    "d_in": (30, [(0, 29300, 720, 29500)]),
    "q_out": (10, [(99280, 25100, 100000, 25300)]),
    "VDD": (126, [(37000, 5000, 43000, 45000), (67000, 5000, 73000, 45000)]),
    "VSS": (126, [(82000, 5000, 88000, 45000)]),
}
WIRES = {8: (0, 9760, 100000, 10240), 10: (80000, 25100, 99640, 25300), 30: (360, 25100, 20000, 25300)}


def write_gds(path, pins=PINS, extra=()):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mini")
    top.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, 100000, 50000))
    for layer, box in list(WIRES.items()) + list(extra):
        top.shapes(layout.layer(layer, 0)).insert(db.Box(*box))
    for name, (layer, boxes) in pins.items():
        for box in boxes:
            top.shapes(layout.layer(layer, 0)).insert(db.Box(*box))
            top.shapes(layout.layer(layer, 2)).insert(db.Box(*box))
        x1, y1, x2, y2 = boxes[0]
        top.shapes(layout.layer(layer, 25)).insert(db.Text(name, db.Trans(db.Point((x1 + x2) // 2, (y1 + y2) // 2))))
    layout.write(str(path))


def manifest(package, *release):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "handoff.py"), "manifest", "--out", str(package),
                             "--run", "T1", *release], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def make_package(folder):
    package = folder / "package"
    package.mkdir()
    shutil.copy(CASE / "block.lef", package / "mini.lef")
    for corner in CORNERS:
        shutil.copy(CASE / "block.lib", package / f"mini_{corner}.lib")
        (package / f"mini_{corner}.spef").write_text("*SPEF \"IEEE 1481-1998\"\n")
        for mode in MODES:
            (package / f"mini.{mode}.{corner}.sdc").write_text("create_clock -name clk -period 10 [get_ports clk]\n")
    write_gds(package / "mini.gds")
    for name in ("mini.v", "mini.scan.txt", "signoff/mini.report.json", "reports/sdc_proof.txt",
                 "abutment/lanes/summary.txt", "abutment/flat/summary.txt", "abutment/tm2_spacing.txt",
                 "abutment/gangway_pair.summary.txt"):
        (package / name).parent.mkdir(parents=True, exist_ok=True)
        (package / name).write_text("PASS\n")
    manifest(package)
    return package


def check(package, *release):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "handoff_check.py"), "--package", str(package),
                           "--def", str(CASE / "layout.def"), *release], capture_output=True, text=True)


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def test_consistent_package_passes(tmp_path):
    result = check(make_package(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pins: 5 in the DEF, 5 in the LEF, 5 labelled in the GDS" in result.stdout
    assert "obstructions: LEF on Metal1, Metal2, Metal3, TopMetal1" in result.stdout
    assert "liberty fast: cell mini, 3 pins (2 input, 1 output), 5 arcs" in result.stdout
    assert " 0 failed" in result.stdout


def test_moved_pin_and_outline_fail(tmp_path):
    package = make_package(tmp_path)
    edit(package / "mini.lef", "RECT  0 29.3 0.72 29.5", "RECT  0 30.3 0.72 30.5")
    edit(package / "mini.lef", "SIZE 100 BY 50", "SIZE 100 BY 51")
    manifest(package)
    result = check(package)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL pin d_in: LEF [('Metal3', (0, 30300, 720, 30500))]" in result.stdout
    assert "FAIL the LEF's SIZE and origin are not the DEF's die area" in result.stdout


def test_obstruction_on_topmetal2_fails(tmp_path):
    package = make_package(tmp_path)
    edit(package / "mini.lef", "  END\nEND mini", "    LAYER TopMetal2 ;\n     RECT  0 0 100 50 ;\n  END\nEND mini")
    manifest(package)
    result = check(package)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL LEF obstructions on ['Metal1', 'Metal2', 'Metal3', 'TopMetal1', 'TopMetal2']" in result.stdout
    assert "FAIL TopMetal2 is used, though it is left to the chip" in result.stdout


def test_gds_without_a_pin_fails(tmp_path):
    package = make_package(tmp_path)
    pins = {name: pin for name, pin in PINS.items() if name != "q_out"}
    write_gds(package / "mini.gds", pins, extra=[(30, (0, 50000, 1000, 51000))])
    manifest(package)
    result = check(package)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL Metal2: 1 DEF pin shapes are not in the GDS and 0 GDS pin shapes are not in the DEF" in result.stdout
    assert "FAIL pins ['q_out'] are not in both the GDS labels and the DEF" in result.stdout
    assert "FAIL the GDS reaches beyond the die area" in result.stdout


def test_liberty_without_a_pin_fails(tmp_path):
    package = make_package(tmp_path)
    text = (package / "mini_typ.lib").read_text()
    start = text.index("    pin (d_in)")
    end = text.index("    pin (q_out)")
    (package / "mini_typ.lib").write_text(text[:start] + text[end:])
    manifest(package)
    result = check(package)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL mini_typ.lib: pins ['d_in'] are not in both the Liberty and the layout" in result.stdout
    assert "FAIL the Liberty corners differ in pins or arcs" in result.stdout


def test_missing_or_changed_files_fail(tmp_path):
    package = make_package(tmp_path)
    (package / "mini.shift.fast.sdc").unlink()
    with open(package / "mini.v", "a") as netlist:
        netlist.write("endmodule\n")
    (package / "notes.txt").write_text("left over\n")
    result = check(package)
    assert result.returncode == 1, result.stdout + result.stderr
    for message in ("FAIL mini.shift.fast.sdc is in the manifest but missing",
                    "FAIL mini.shift.fast.sdc is missing from the package",
                    "FAIL mini.v differs from its manifest entry",
                    "FAIL notes.txt is not in the manifest"):
        assert message in result.stdout, message


def test_unreadable_liberty_fails(tmp_path):
    package = make_package(tmp_path)
    (package / "mini_slow.lib").write_text("library (broken) {\n")
    manifest(package)
    result = check(package)
    assert result.returncode == 1
    assert "FAIL cannot check: sta cannot read" in result.stdout


def test_manifest_names_the_release(tmp_path):
    package = make_package(tmp_path)
    manifest(package, "--release", "1.1", "--revision", "2")
    result = check(package, "--release", "1.1", "--revision", "2")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "hand-off, release 1.1, revision 2, run T1" in result.stdout


def test_manifest_of_another_release_fails(tmp_path):
    package = make_package(tmp_path)
    result = check(package, "--release", "1.1", "--revision", "2")
    assert result.returncode == 1
    assert "FAIL the manifest names 'gangway_dcr hand-off, run T1', not release 1.1, revision 2" in result.stdout
    manifest(package, "--release", "1.0", "--revision", "1")
    result = check(package, "--release", "1.1", "--revision", "2")
    assert result.returncode == 1
    assert "not release 1.1, revision 2" in result.stdout


def test_manifest_names_the_grade(tmp_path):
    package = make_package(tmp_path)
    manifest(package, "--release", "1.2", "--revision", "2", "--grade", "130 MHz")
    result = check(package, "--release", "1.2", "--revision", "2", "--grade", "130 MHz")
    assert result.returncode == 0, result.stdout
    assert "hand-off, release 1.2, revision 2, grade 130 MHz, run T1" in result.stdout


def test_manifest_without_the_grade_fails(tmp_path):
    package = make_package(tmp_path)
    manifest(package, "--release", "1.2", "--revision", "2")
    result = check(package, "--release", "1.2", "--revision", "2", "--grade", "130 MHz")
    assert result.returncode == 1
    assert "not release 1.2, revision 2, grade 130 MHz" in result.stdout


def spare_case(tmp_path, listing):
    sys.path.insert(0, str(ROOT / "scripts"))
    import handoff_check

    package = tmp_path / "package"
    package.mkdir()
    (package / "mini.spares.txt").write_text(listing)
    layout = tmp_path / "mini.def"
    layout.write_text("VERSION 5.8 ;\nDESIGN mini ;\nUNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS 2 ;\n"
                      "    - spare_0_tie sg13g2_tielo + PLACED ( 1920 3780 ) N ;\n"
                      "    - spare_0_0 sg13g2_nand2_1 + PLACED ( 3840 3780 ) FS ;\nEND COMPONENTS\nEND DESIGN\n")
    check = handoff_check.Check()
    handoff_check.check_spares(check, package, "mini", layout)
    return check


HEADER = "instance\tmaster\tx_um\ty_um\torientation\n"


def test_spare_list_of_the_layout_passes(tmp_path):
    check = spare_case(tmp_path, HEADER + "spare_0_tie\tsg13g2_tielo\t1.920\t3.780\tN\n"
                       "spare_0_0\tsg13g2_nand2_1\t3.840\t3.780\tFS\n")
    assert not check.failures, check.failures


def test_spare_list_off_the_layout_fails(tmp_path):
    check = spare_case(tmp_path, HEADER + "spare_0_tie\tsg13g2_tielo\t1.920\t3.780\tN\n"
                       "spare_0_0\tsg13g2_nand2_1\t4.320\t3.780\tFS\nspare_9_0\tsg13g2_inv_2\t1.0\t1.0\tN\n")
    assert check.failures == ["spare spare_0_0 is not the DEF's sg13g2_nand2_1 at (4.320, 3.780) FS",
                              "spare spare_9_0 is not the DEF's sg13g2_inv_2 at (1.0, 1.0) N"]
