"""scripts/compare_chains.py on small generated netlists with eight chains of three flops."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "compare_chains.py"


def netlist(path, order=None, drop=None):
    """Eight chains; order maps a chain to its flops' indices in shift order."""
    order = order or {}
    lines = ["module gangway_dcr (clk, scan_in, scan_out);", "  input clk;", "  input [7:0] scan_in;",
             "  output [7:0] scan_out;"]
    for chain in range(8):
        flops = order.get(chain, [0, 1, 2])
        net = f"scan_in[{chain}]"
        for index in flops:
            name = f"c{chain}_f{index}"
            if name == drop:
                continue
            lines.append(f"  sg13g2_sdfrbpq_1 {name} (.CLK(clk), .D(1'b0), .SCD({net}), .SCE(1'b1), .Q(n_{name}));")
            net = f"n_{name}"
        lines.append(f"  sg13g2_buf_1 out{chain} (.A({net}), .X(scan_out[{chain}]));")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return path


def run(first, second):
    return subprocess.run([sys.executable, str(SCRIPT), str(first), str(second)], capture_output=True, text=True)


def test_same_chains_pass(tmp_path):
    result = run(netlist(tmp_path / "a.v"), netlist(tmp_path / "b.v"))
    assert result.returncode == 0, result.stdout
    assert "CHAINS PASS: 8 chains, 24 flops" in result.stdout


def test_swapped_flops_fail(tmp_path):
    result = run(netlist(tmp_path / "a.v"), netlist(tmp_path / "b.v", order={5: [0, 2, 1]}))
    assert result.returncode == 1
    assert "DIFFERS (same flops, other order): position 1, c5_f1 against c5_f2" in result.stdout
    assert "CHAINS FAIL: 1 of 8 chains differ" in result.stdout


def test_lost_flop_fails(tmp_path):
    result = run(netlist(tmp_path / "a.v"), netlist(tmp_path / "b.v", drop="c2_f2"))
    assert result.returncode == 1
    assert "DIFFERS (other flops)" in result.stdout


def test_broken_chain_fails(tmp_path):
    broken = netlist(tmp_path / "b.v")
    broken.write_text(broken.read_text().replace(".SCD(n_c7_f0)", ".SCD(1'b0)"))
    result = run(netlist(tmp_path / "a.v"), broken)
    assert result.returncode == 1
    assert "CHAINS FAIL" in result.stdout and "chain 7" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(netlist(tmp_path / "a.v"), tmp_path / "none.v")
    assert result.returncode == 1
    assert "CHAINS FAIL" in result.stdout
