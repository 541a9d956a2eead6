import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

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


def test_spare_count_leaves_out_the_tie_cells(tmp_path, capsys):
    spare_case(tmp_path, HEADER + "spare_0_tie\tsg13g2_tielo\t1.920\t3.780\tN\n"
               "spare_0_0\tsg13g2_nand2_1\t3.840\t3.780\tFS\n")
    assert "spares: 1 listed, 1 tie cells\n" in capsys.readouterr().out


def test_spare_list_off_the_layout_fails(tmp_path):
    check = spare_case(tmp_path, HEADER + "spare_0_tie\tsg13g2_tielo\t1.920\t3.780\tN\n"
                       "spare_0_0\tsg13g2_nand2_1\t4.320\t3.780\tFS\nspare_9_0\tsg13g2_inv_2\t1.0\t1.0\tN\n")
    assert check.failures == ["spare spare_0_0 is not the DEF's sg13g2_nand2_1 at (4.320, 3.780) FS",
                              "spare spare_9_0 is not the DEF's sg13g2_inv_2 at (1.0, 1.0) N"]


# release 1.4: spares used by a metal-only ECO, and the layers that changed

USE_HEADER = "instance\tmaster\tx_um\ty_um\torientation\tcluster\tstate\n"
ECO_COMPONENTS = ("    - spare_0_tie sg13g2_tielo + PLACED ( 1920 3780 ) N ;\n"
                  "    - spare_0_0 sg13g2_nand2_1 + PLACED ( 3840 3780 ) FS ;\n"
                  "    - spare_0_1 sg13g2_inv_2 + PLACED ( 5760 3780 ) N ;\n"
                  "    - u_logic sg13g2_inv_2 + PLACED ( 7680 3780 ) N ;\n")
ECO_NETS = ("    - spare_0_low ( spare_0_tie L_LO ) ( spare_0_0 A ) ( spare_0_0 B ) + USE SIGNAL\n"
            "      + ROUTED Metal1 ( 2000 4000 ) ( 4000 * ) ;\n"
            "    - d_in ( PIN d_in ) ( spare_0_1 A ) + USE SIGNAL ;\n"
            "    - eco_n1 ( spare_0_1 Y )\n      ( u_logic A ) + USE SIGNAL\n"
            "      + ROUTED Metal2 ( 6000 4000 ) ( 8000 * ) ;\n")
ECO_ROWS = [
    ("spare_0_tie", "sg13g2_tielo", "1.920", "N", "tie"),
    ("spare_0_1", "sg13g2_inv_2", "5.760", "N", "used"),
    ("spare_0_0", "sg13g2_nand2_1", "3.840", "FS", "free"),
]


def use_case(tmp_path, rows=ECO_ROWS, nets=ECO_NETS, statement=None, summary_rows=None):
    sys.path.insert(0, str(ROOT / "scripts"))
    import handoff_check
    import spare_cells

    package = tmp_path / "package"
    package.mkdir()
    listing = USE_HEADER + "".join(f"{name}\t{master}\t{x}\t3.780\t{orientation}\t0\t{state}\n"
                                   for name, master, x, orientation, state in rows)
    (package / "mini.spares.txt").write_text(listing)
    layout = tmp_path / "mini.def"
    layout.write_text(f"VERSION 5.8 ;\nDESIGN mini ;\nUNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS 4 ;\n{ECO_COMPONENTS}"
                      f"END COMPONENTS\nNETS {nets.count(' - ')} ;\n{nets}END NETS\nEND DESIGN\n")
    listed = spare_cells.read_use(package / "mini.spares.txt")
    (package / "mini.spare_use.txt").write_text(spare_cells.use_table(summary_rows or listed, layout))
    statement = statement or ("spare cells: 2 in 1 clusters, 1 used and 1 free "
                              "(gangway_dcr.spares.txt, by cluster and kind in gangway_dcr.spare_use.txt)")
    manifest(package, "--release", "1.4", "--revision", "4", "--statement", statement)
    check = handoff_check.Check()
    handoff_check.check_spares(check, package, "mini", layout, use=True)
    return check


def test_spare_use_of_the_layout_passes(tmp_path):
    check = use_case(tmp_path)
    assert not check.failures, check.failures


def test_spare_use_against_the_nets_fails(tmp_path):
    rows = [(name, master, x, orientation, {"used": "free", "free": "used"}.get(state, state))
            for name, master, x, orientation, state in ECO_ROWS]
    check = use_case(tmp_path, rows=rows, statement="spare cells: 2 in 1 clusters, 1 used and 1 free "
                                                    "(gangway_dcr.spares.txt, by cluster and kind in "
                                                    "gangway_dcr.spare_use.txt)")
    assert check.failures == ["spare spare_0_1 is listed free, but is used in the DEF",
                              "spare spare_0_0 is listed used, but is free in the DEF"]


def test_spare_off_its_tie_net_is_used(tmp_path):
    nets = ECO_NETS.replace("( spare_0_0 B ) ", "") + "    - eco_n2 ( u_logic Y ) ( spare_0_0 B ) + USE SIGNAL ;\n"
    check = use_case(tmp_path, nets=nets)
    assert check.failures == ["spare spare_0_0 is listed free, but is used in the DEF"]


def test_spare_use_missing_from_the_list_or_the_manifest_fails(tmp_path):
    check = use_case(tmp_path, rows=ECO_ROWS[:2], statement="spare cells: 2 in 1 clusters, 2 used and 0 free")
    assert "spares ['spare_0_0'] are not in both the list and the DEF" in check.failures
    assert ("the manifest does not state 'spare cells: 1 in 1 clusters, 1 used and 0 free "
            "(gangway_dcr.spares.txt, by cluster and kind in gangway_dcr.spare_use.txt)'") in check.failures


def test_spare_use_summary_of_another_list_fails(tmp_path):
    summary = [{"instance": "spare_0_0", "master": "sg13g2_nand2_1", "x_um": "3.840", "y_um": "3.780",
                "orientation": "FS", "cluster": "0", "state": "used"}]
    check = use_case(tmp_path, summary_rows=summary)
    assert check.failures == ["mini.spare_use.txt does not count the spares of mini.spares.txt"]


def test_spare_list_of_release_1_3_fails_as_a_use_list(tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    import handoff_check

    package = tmp_path / "package"
    package.mkdir()
    (package / "mini.spares.txt").write_text(HEADER + "spare_0_tie\tsg13g2_tielo\t1.920\t3.780\tN\n")
    check = handoff_check.Check()
    handoff_check.check_spares(check, package, "mini", CASE / "layout.def", use=True)
    assert check.failures == ["mini.spares.txt has no header instance master x_um y_um orientation cluster state"]


def gds_case(tmp_path, extra=(), allow=()):
    sys.path.insert(0, str(ROOT / "scripts"))
    import handoff_check

    package = make_package(tmp_path)
    released = tmp_path / "released.gds"
    write_gds(released, extra=extra)
    table = package / "mini.gds_compare.txt"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_gds.py"), str(released),
                             str(package / "mini.gds"), "--out", str(table), "--jobs", "1", *allow],
                            capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    statement = f"layers against {released}: {lines[-1].removeprefix('PASS ')} (gangway_dcr.gds_compare.txt)"
    manifest(package, "--statement", statement)
    check = handoff_check.Check()
    handoff_check.check_gds_compare(check, package, "mini", released)
    return check, package


def test_layer_comparison_of_the_package_passes(tmp_path):
    check, _ = gds_case(tmp_path, extra=[(10, (50000, 30000, 60000, 30200))], allow=["--allow", "10"])
    assert not check.failures, check.failures


def test_layer_comparison_that_failed_fails(tmp_path):
    check, _ = gds_case(tmp_path, extra=[(1, (50000, 30000, 60000, 30200))], allow=["--allow", "10"])
    assert len(check.failures) == 1
    assert "mini.gds_compare.txt: FAIL layers differ that may not: " in check.failures[0]
    assert check.failures[0].endswith("(1/0)")


def test_layer_comparison_of_another_gds_fails(tmp_path):
    _, package = gds_case(tmp_path)
    import handoff_check

    write_gds(package / "mini.gds", extra=[(10, (50000, 30000, 60000, 30200))])
    check = handoff_check.Check()
    handoff_check.check_gds_compare(check, package, "mini", tmp_path / "released.gds")
    assert len(check.failures) == 1
    table, gds = package / "mini.gds_compare.txt", package / "mini.gds"
    assert check.failures[0].startswith(f"{table} compares {gds} of sha256 ")
    assert check.failures[0].endswith(f", not {gds}")


def test_layer_comparison_missing_from_the_manifest_fails(tmp_path):
    _, package = gds_case(tmp_path)
    import handoff_check

    manifest(package)
    check = handoff_check.Check()
    handoff_check.check_gds_compare(check, package, "mini", tmp_path / "released.gds")
    assert len(check.failures) == 1
    assert check.failures[0].startswith("the manifest does not state 'layers against ")


def test_package_counts_the_spare_use_and_states_it(tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    import argparse
    import handoff

    listing = tmp_path / "spares.tsv"
    listing.write_text(USE_HEADER + "".join(f"{name}\t{master}\t{x}\t3.780\t{orientation}\t0\t{state}\n"
                                            for name, master, x, orientation, state in ECO_ROWS))
    package = handoff.Package(tmp_path / "package")
    handoff.spare_use(argparse.Namespace(spares=str(listing), flow="build/eco2/flow", stage="11_eco2"), package)
    summary = (tmp_path / "package" / "gangway_dcr.spare_use.txt").read_text().splitlines()
    assert summary[0] == "# spare cells of build/eco2/flow/11_eco2.def by cluster and kind, as used/all"
    assert package.statements == ["spare cells: 2 in 1 clusters, 1 used and 1 free "
                                  "(gangway_dcr.spares.txt, by cluster and kind in gangway_dcr.spare_use.txt)"]
    handoff.write_manifest(tmp_path / "package", "T1", package.origins, ("1.4", 4), statements=package.statements)
    lines = (tmp_path / "package" / "MANIFEST.txt").read_text().splitlines()
    assert lines[0] == "gangway_dcr hand-off, release 1.4, revision 4, run T1"
    assert lines[3] == package.statements[0] and lines[4] == ""
    assert handoff.read_statements(tmp_path / "package" / "MANIFEST.txt") == package.statements
    assert "gangway_dcr.spare_use.txt" in handoff.read_manifest(tmp_path / "package" / "MANIFEST.txt")


def test_package_refuses_a_spare_list_without_spares(tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    import argparse
    import handoff

    listing = tmp_path / "spares.tsv"
    listing.write_text(USE_HEADER + "spare_0_tie\tsg13g2_tielo\t1.920\t3.780\tN\t0\ttie\n")
    with pytest.raises(handoff.HandoffError, match="lists no spare cells"):
        handoff.spare_use(argparse.Namespace(spares=str(listing), flow="flow", stage="11_eco2"),
                          handoff.Package(tmp_path / "package"))


def test_layer_comparison_against_another_release_fails(tmp_path):
    _, package = gds_case(tmp_path)
    import handoff_check

    other = tmp_path / "other.gds"
    write_gds(other, extra=[(1, (50000, 30000, 60000, 30200))])
    check = handoff_check.Check()
    handoff_check.check_gds_compare(check, package, "mini", other)
    assert len(check.failures) == 1
    assert check.failures[0].endswith(f" of sha256 {handoff_check.sha256(tmp_path / 'released.gds')[:12]}, "
                                      f"not against {other}")
