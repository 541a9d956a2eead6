import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "port_window"


def run_window(fast):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "port_window.py"), "--report", str(CASE / "report.json"),
         f"slow={CASE / 'slow.lib'}", f"typ={CASE / 'typ.lib'}", f"fast={CASE / fast}"],
        capture_output=True, text=True)


def test_window_from_the_mean():
    result = run_window("slow.lib")
    assert result.returncode == 0, result.stderr
    assert "slow    lane_s_*" in result.stdout
    assert "-1.700 to -0.700" in result.stdout


def test_view_without_a_hold_arc_fails():
    result = run_window("fast.lib")
    assert result.returncode == 1
    assert "has no setup or hold arc from cfg_clk" in result.stderr


def test_missing_corner_fails():
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "port_window.py"), "--report", str(CASE / "report.json"),
         f"slow={CASE / 'slow.lib'}"], capture_output=True, text=True)
    assert result.returncode == 1
