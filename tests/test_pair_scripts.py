import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
SPACING_CASES = ROOT / "tests" / "cases" / "tm2_spacing"
LANE_CASES = ROOT / "tests" / "cases" / "lane_slack"


def run_script(name, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / name), *map(str, arguments)],
                          capture_output=True, text=True)


# TopMetal2 spacing

def test_close_straps_fail():
    result = run_script("tm2_spacing.py", SPACING_CASES / "close.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL 2 runs over 50.0 um closer than 5.0 um, closest 3.00 um" in result.stdout
    assert "3.00 um to its north neighbour over 130.00 um" in result.stdout


def test_narrow_line_beside_a_strap_fails():
    result = run_script("tm2_spacing.py", SPACING_CASES / "narrow.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "3.00 um to its north neighbour over 100.00 um" in result.stdout


def test_spaced_or_short_runs_pass():
    for case in ("apart", "short"):
        result = run_script("tm2_spacing.py", SPACING_CASES / f"{case}.def")
        assert result.returncode == 0, case + result.stdout + result.stderr
        assert "PASS" in result.stdout


def test_close_straps_in_gds_fail(tmp_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("straps")
    layer = layout.layer(134, 0)
    top.shapes(layer).insert(db.DBox(20, 45, 150, 55))
    top.shapes(layer).insert(db.DBox(20, 58, 150, 68))
    path = tmp_path / "straps.gds"
    layout.write(str(path))
    result = run_script("tm2_spacing.py", path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "closest 3.00 um" in result.stdout


def test_layout_without_topmetal2_fails(tmp_path):
    layout = db.Layout()
    top = layout.create_cell("empty")
    top.shapes(layout.layer(126, 0)).insert(db.Box(0, 0, 1000, 1000))
    path = tmp_path / "empty.gds"
    layout.write(str(path))
    result = run_script("tm2_spacing.py", path)
    assert result.returncode == 1
    assert "no TopMetal2 shape found" in result.stdout


def test_missing_layout_fails(tmp_path):
    result = run_script("tm2_spacing.py", tmp_path / "none.def")
    assert result.returncode == 1
    assert "no such file" in result.stdout


# lane-path slack

def lane_slack(*corners):
    arguments = []
    for corner, views, flat in corners:
        arguments += ["--corner", corner, views, flat]
    return run_script("lane_slack.py", *arguments)


def test_bad_lane_reports_fail():
    result = lane_slack(("slow", LANE_CASES / "views_slow.txt", LANE_CASES / "flat_slow.txt"),
                        ("fast", LANE_CASES / "views_fast.txt", LANE_CASES / "flat_fast.txt"))
    assert result.returncode == 1, result.stdout + result.stderr
    for message in ("slow hold lane_n_data[1]: flat slack -0.020 ns",
                    "slow setup lane_n_data[2]: views 5.400 ns, flat 5.150 ns, +250 ps",
                    "fast hold lane_n_data[2]: a path in one report only"):
        assert message in result.stdout, message


def test_reports_of_another_corner_fail():
    result = lane_slack(("fast", LANE_CASES / "views_slow.txt", LANE_CASES / "flat_slow.txt"))
    assert result.returncode == 1
    assert "holds views timing at slow, not views at fast" in result.stdout


def test_unread_line_fails(tmp_path):
    flat = tmp_path / "flat_fast.txt"
    flat.write_text((LANE_CASES / "flat_fast.txt").read_text() + "lane_n_data[3] 7.31 slack\n")
    result = lane_slack(("fast", LANE_CASES / "views_fast.txt", flat))
    assert result.returncode == 1
    assert "cannot read 'lane_n_data[3] 7.31 slack'" in result.stdout


def test_reports_without_paths_fail(tmp_path):
    reports = []
    for mode in ("views", "flat"):
        path = tmp_path / f"{mode}_fast.txt"
        path.write_text(f"# lane paths of gangway_pair, {mode}, fast corner: pin setup_slack_ns hold_slack_ns\n"
                        "lane_n_data[48] none none\n")
        reports.append(path)
    result = lane_slack(("fast", *reports))
    assert result.returncode == 1
    assert "fast: no lane path in either report" in result.stdout
