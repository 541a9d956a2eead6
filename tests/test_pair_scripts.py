import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
SPACING_CASES = ROOT / "tests" / "cases" / "tm2_spacing"
LANE_CASES = ROOT / "tests" / "cases" / "lane_slack"
FLAT_CASES = ROOT / "tests" / "cases" / "pair_flat"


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
    for message in ("slow joint hold u_lane0/lane_n_data[1]: flat slack -0.020 ns",
                    "slow joint setup u_lane0/lane_n_data[2]: views 5.400 ns, flat 5.150 ns, +250 ps",
                    "fast joint hold u_lane0/lane_n_data[2]: a path in one report only"):
        assert message in result.stdout, message
    assert "slow    1.8705          input   2" in result.stdout


def test_matching_lane_reports_pass(tmp_path):
    flat = tmp_path / "flat_fast.txt"
    flat.write_text((LANE_CASES / "views_fast.txt").read_text().replace(", views,", ", flat,"))
    summary = tmp_path / "summary.txt"
    result = run_script("lane_slack.py", "--summary", summary, "--corner", "fast", LANE_CASES / "views_fast.txt", flat)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS every lane path within 150 ps" in result.stdout
    assert summary.read_text() == result.stdout
    for path in ("input", "joint", "output"):
        assert f"fast    0.8554          {path}" in result.stdout, path


def test_reports_of_another_corner_fail():
    result = lane_slack(("fast", LANE_CASES / "views_slow.txt", LANE_CASES / "flat_slow.txt"))
    assert result.returncode == 1
    assert "holds views timing at slow, not views at fast" in result.stdout


def test_reports_from_other_arrivals_fail(tmp_path):
    flat = tmp_path / "flat_fast.txt"
    flat.write_text((LANE_CASES / "flat_fast.txt").read_text().replace("arrival 0.8554", "arrival 0.9000"))
    result = lane_slack(("fast", LANE_CASES / "views_fast.txt", flat))
    assert result.returncode == 1
    assert "fast: views count from clk at 0.8554 ns, flat from 0.9000 ns" in result.stdout


def test_report_without_arrival_fails(tmp_path):
    flat = tmp_path / "flat_fast.txt"
    flat.write_text((LANE_CASES / "flat_fast.txt").read_text().replace(", clk arrival 0.8554 ns", ""))
    result = lane_slack(("fast", LANE_CASES / "views_fast.txt", flat))
    assert result.returncode == 1
    assert "no header line" in result.stdout


def test_unread_line_fails(tmp_path):
    flat = tmp_path / "flat_fast.txt"
    flat.write_text((LANE_CASES / "flat_fast.txt").read_text() + "joint u_lane0/lane_n_data[3] 7.31 slack\n")
    result = lane_slack(("fast", LANE_CASES / "views_fast.txt", flat))
    assert result.returncode == 1
    assert "cannot read 'joint u_lane0/lane_n_data[3] 7.31 slack'" in result.stdout


def test_reports_without_output_paths_fail(tmp_path):
    reports = []
    for mode in ("views", "flat"):
        path = tmp_path / f"{mode}_fast.txt"
        text = (LANE_CASES / "views_fast.txt").read_text().replace(", views,", f", {mode},")
        path.write_text(text.replace("output lane_n_data[0] 3.5110 0.2180", "output lane_n_data[48] none none"))
        reports.append(path)
    result = lane_slack(("fast", *reports))
    assert result.returncode == 1
    assert "fast: no output lane path timed for both setup and hold" in result.stdout


# flat timing of the pair

FLAT_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def flat_case(folder):
    """Sign-off outputs of both levels as empty files, and one passing report for each mode and corner."""
    outputs = {}
    for level in ("block", "pair"):
        out = folder / level
        (out / "layout").mkdir(parents=True)
        (out / "parasitics").mkdir()
        (out / "layout" / "final.v").write_text("")
        for name in FLAT_NAMES.values():
            (out / "parasitics" / f"{name}.spef").write_text("")
        outputs[level] = out
    template = (FLAT_CASES / "report.txt").read_text()
    reports = {}
    for mode in ("func", "shift"):
        for corner, name in FLAT_NAMES.items():
            path = folder / f"{mode}_{corner}.txt"
            path.write_text(template.replace("MODE", mode).replace("CORNER", corner).replace("NAME", name)
                            .replace("BLOCK", str(outputs["block"])).replace("PAIR", str(outputs["pair"])))
            reports[(mode, corner)] = path
    return outputs, reports


def pair_flat(outputs, reports, *extra):
    return run_script("pair_flat.py", "--block", outputs["block"], "--pair", outputs["pair"], *extra,
                      *reports.values())


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def test_flat_reports_pass(tmp_path):
    outputs, reports = flat_case(tmp_path)
    summary = tmp_path / "summary.txt"
    result = pair_flat(outputs, reports, "--summary", summary)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS every endpoint of both modes met at slow, typical and fast" in result.stdout
    assert summary.read_text() == result.stdout
    assert "shift  fast    1.052  0.146  3.306     none     0.402       29418/29052/966/0    1.8705       0.7325" \
        in result.stdout


def test_flat_hold_violation_fails(tmp_path):
    outputs, reports = flat_case(tmp_path)
    edit(reports[("shift", "fast")], "hold endpoints 29052 failing 0 worst 0.1456",
         "hold endpoints 29052 failing 3 worst -0.0120")
    result = pair_flat(outputs, reports)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "shift fast hold: 3 of 29052 endpoints fail, worst -0.012 ns at u_lane0/u_row_pass" in result.stdout


def test_unannotated_nets_fail(tmp_path):
    outputs, reports = flat_case(tmp_path)
    edit(reports[("func", "typ")], "unannotated 0 partial 0", "unannotated 5 partial 0")
    result = pair_flat(outputs, reports)
    assert result.returncode == 1
    assert "func typ: 5 drivers without parasitics and 0 with part of them" in result.stdout


def test_missing_parasitics_fail(tmp_path):
    outputs, reports = flat_case(tmp_path)
    missing = outputs["pair"] / "parasitics" / "typ_1p20V_25C.spef"
    missing.unlink()
    result = pair_flat(outputs, reports)
    assert result.returncode == 1
    assert f"{missing}: no such file" in result.stdout


def test_parasitics_of_another_corner_fail(tmp_path):
    outputs, reports = flat_case(tmp_path)
    edit(reports[("func", "fast")], "u_lane1 " + str(outputs["block"] / "parasitics" / "fast_1p32V_m40C.spef"),
         "u_lane1 " + str(outputs["block"] / "parasitics" / "slow_1p08V_125C.spef"))
    result = pair_flat(outputs, reports)
    assert result.returncode == 1
    assert "func fast: parasitics of u_lane1 read from" in result.stdout


def test_missing_report_fails(tmp_path):
    outputs, reports = flat_case(tmp_path)
    reports[("shift", "fast")].unlink()
    result = pair_flat(outputs, reports)
    assert result.returncode == 1
    assert "No such file or directory" in result.stdout
    assert "shift fast: no report" in result.stdout


def test_unread_flat_line_fails(tmp_path):
    outputs, reports = flat_case(tmp_path)
    edit(reports[("func", "slow")], "seconds 4", "check setup slack 1.0524\nseconds 4")
    result = pair_flat(outputs, reports)
    assert result.returncode == 1
    assert "cannot read 'check setup slack 1.0524'" in result.stdout


def test_cut_flat_report_fails(tmp_path):
    outputs, reports = flat_case(tmp_path)
    edit(reports[("func", "slow")], "seconds 4\nend\n", "")
    result = pair_flat(outputs, reports)
    assert result.returncode == 1
    assert "no end line, the run stopped early" in result.stdout


def test_flat_report_without_arrival_fails(tmp_path):
    outputs, reports = flat_case(tmp_path)
    edit(reports[("shift", "typ")], "arrival clk 1.8705\n", "")
    result = pair_flat(outputs, reports)
    assert result.returncode == 1
    assert "shift typ: no mean arrival of clk" in result.stdout
