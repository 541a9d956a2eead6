import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "handoff"


def handoff(*arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "handoff.py"), *map(str, arguments)],
                          capture_output=True, text=True)


def resolve(out, sdc=CASE / "{mode}.sdc"):
    return handoff("sdc", "--out", out, "--run", "T1", "--netlist", CASE / "netlist.v",
                   "--spef", CASE / "parasitics.spef", "--sdc", sdc)


@pytest.fixture(scope="module")
def resolved(tmp_path_factory):
    out = tmp_path_factory.mktemp("resolved")
    result = resolve(out)
    assert result.returncode == 0, result.stdout + result.stderr
    return out


def copy_of(resolved, tmp_path):
    out = tmp_path / "copy"
    shutil.copytree(resolved, out)
    return out


def test_resolved_constraints_time_alike(resolved):
    proof = (resolved / "reports" / "sdc_proof.txt").read_text()
    assert "PASS every port slack within 1 ps, check_setup clean" in proof
    text = (resolved / "gangway_dcr.func.slow.sdc").read_text()
    assert "set_input_delay -clock clk -reference_pin [get_pins {first/CLK}] -max 4.0 [get_ports {d}]" in text
    assert "create_clock -name clk -period 10.0 [get_ports clk]" in text
    assert "set_propagated_clock [all_clocks]" in text
    assert "set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n d}]" in text
    for gone in ("source", "at_mean_arrival [", "if {", "$", "left out where"):
        assert gone not in text.split("\n", 3)[3], gone


def test_constraints_without_the_reference_fail(resolved, tmp_path):
    out = copy_of(resolved, tmp_path)
    sdc = out / "gangway_dcr.func.slow.sdc"
    sdc.write_text(sdc.read_text().replace(" -reference_pin [get_pins {first/CLK}]", ""))
    reports = out / "reports"
    environment = {**os.environ, "HANDOFF_STEP": "proof", "HANDOFF_MODE": "func", "HANDOFF_CORNER": "slow",
                   "HANDOFF_NETLIST": str(CASE / "netlist.v"), "HANDOFF_SPEF": str(CASE / "parasitics.spef"),
                   "HANDOFF_SDC": str(sdc), "HANDOFF_SLACKS": str(reports / "func.slow.resolved.slacks"),
                   "HANDOFF_SETUP": str(reports / "func.slow.check_setup")}
    session = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "flow" / "handoff_sdc.tcl")],
                             env=environment, capture_output=True, text=True)
    assert session.returncode == 0, session.stdout + session.stderr
    result = handoff("compare", "--out", out, "--run", "T1")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "func.slow: setup rst_n: 9.681005 against 9.826424 ns" in result.stdout


def test_check_setup_warning_fails(resolved, tmp_path):
    out = copy_of(resolved, tmp_path)
    (out / "reports" / "shift.typ.check_setup").write_text("Warning: There is 1 unconstrained endpoint.\n")
    result = handoff("compare", "--out", out, "--run", "T1")
    assert result.returncode == 1
    assert "shift.typ: check_setup or read_sdc: Warning: There is 1 unconstrained endpoint." in result.stdout


def test_unresolvable_constraints_fail(tmp_path):
    sdc = tmp_path / "func.sdc"
    text = (CASE / "func.sdc").read_text()
    sdc.write_text(text.replace("set_load 0.010 [get_ports q]",
                                "if {$clk_period > 5} {\n  set_load 0.010 [get_ports q]\n} else {\n}"))
    shutil.copy(sdc, tmp_path / "shift.sdc")
    result = resolve(tmp_path / "out", tmp_path / "{mode}.sdc")
    assert result.returncode == 1
    assert "only a plain if can be resolved" in result.stdout
