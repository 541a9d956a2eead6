import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scripts"))
import families  # noqa: E402

GOOD = open(os.path.join(HERE, "cases", "families", "good.txt")).read().splitlines()


def test_all_four_families_found():
    found, failures = families.parse(GOOD)
    assert failures == []
    assert found["bank_read"][0] == 0.427


def test_missing_family_fails():
    _, failures = families.parse([line for line in GOOD if "descan_product" not in line])
    assert failures == ["descan_product: missing from the report"]


def test_family_without_a_path_fails():
    lines = [line if "row_product" not in line else "FAMILY row_product none 64 0" for line in GOOD]
    _, failures = families.parse(lines)
    assert failures == ["row_product: no path found"]


def test_unparsed_slack_fails():
    lines = [line.replace("0.9620", "INF") if "window_select" in line else line for line in GOOD]
    _, failures = families.parse(lines)
    assert failures[0].startswith("unparsed slack")


def test_report_file_is_judged(tmp_path):
    report = tmp_path / "session.txt"
    report.write_text("\n".join(GOOD[1:]) + "\n")
    result = subprocess.run([sys.executable, os.path.join(HERE, "..", "scripts", "families.py"),
                             "--report", str(report)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL bank_read: missing from the report" in result.stdout
