import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "compare_clock_tree.py"

# clk drives a buffer, the buffer two flops and a clock gate, the gate one flop;
# cfg_clk drives one flop directly
LAYOUT = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 200 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 20160 3780 ) N ;
    - flop\\[0\\] sg13g2_sdfrbpq_1 + PLACED ( 30240 3780 ) N ;
    - flop\\[1\\] sg13g2_sdfrbpq_1 + PLACED ( 40320 7560 ) FS ;
    - flop\\[2\\] sg13g2_sdfrbpq_1 + PLACED ( 50400 3780 ) N ;
    - flop_cfg sg13g2_sdfrbpq_1 + PLACED ( 60480 7560 ) FS ;
    - gate_0 sg13g2_slgcp_1 + PLACED ( 25440 7560 ) FS ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 25200 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 21000 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 16800 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED Metal3 ( 480 25200 ) ( 20640 * )
      NEW Metal2 ( 20640 25200 ) ( * 4200 )
      NEW Metal1 ( 20640 4200 ) Via1_XY ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( flop\\[0\\] CLK ) ( flop\\[1\\] CLK )
      ( gate_0 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 21600 4200 ) ( * 8000 )
      NEW Metal3 ( 21600 8000 ) ( 41000 * )
      NEW Metal1 ( 41000 8000 ) Via1_XY ;
    - gclk_0 ( gate_0 GCLK ) ( flop\\[2\\] CLK ) + USE CLOCK
      + ROUTED Metal3 ( 26000 8000 ) ( 51000 * ) ;
    - enable ( PIN enable ) ( gate_0 GATE ) + USE SIGNAL ;
    - cfg_clk ( PIN cfg_clk ) ( flop_cfg CLK ) + USE CLOCK
      + ROUTED Metal3 ( 480 21000 ) ( 61000 * ) ;
END NETS
END DESIGN
"""


def layout(folder, name="layout.def", *edits):
    text = LAYOUT
    for old, new in edits:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    path = folder / name
    path.write_text(text)
    return path


def compare(first, second, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), str(first), str(second), *extra],
                          capture_output=True, text=True)


def changed(folder, *edits):
    return compare(layout(folder, "first.def"), layout(folder, "second.def", *edits))


def counts(output, clock, label):
    """The two figures of a table row under a clock."""
    rows = output[output.index(f"clock {clock}\n"):].splitlines()
    return next([int(value) for value in row[32:].split()[:2]] for row in rows if row[:32].strip() == label)


def test_same_trees_pass(tmp_path):
    report = tmp_path / "report" / "clock_tree.txt"
    result = compare(layout(tmp_path, "first.def"), layout(tmp_path, "second.def"), "--out", report)
    assert result.returncode == 0, result.stdout
    assert counts(result.stdout, "clk", "tree cells") == [2, 2]
    assert counts(result.stdout, "clk", "sg13g2_slgcp_1") == [1, 1]
    assert counts(result.stdout, "clk", "sinks") == [3, 3]
    assert counts(result.stdout, "cfg_clk", "tree cells") == [0, 0]
    assert counts(result.stdout, "cfg_clk", "flop CLK") == [1, 1]
    assert "stop at enable pin" not in result.stdout
    assert "PASS clock trees of clk, cfg_clk" in result.stdout
    assert report.read_text() == result.stdout


def test_moved_buffer_fails(tmp_path):
    result = changed(tmp_path, ("clkbuf_0_clk sg13g2_buf_8 + PLACED ( 20160 3780 ) N",
                                "clkbuf_0_clk sg13g2_buf_8 + PLACED ( 20640 3780 ) N"))
    assert result.returncode == 1, result.stdout
    assert "tree cell moved: clkbuf_0_clk (20.16 3.78) N to (20.64 3.78) N" in result.stdout
    assert "FAIL 1 differences" in result.stdout


def test_turned_buffer_fails(tmp_path):
    result = changed(tmp_path, ("( 20160 3780 ) N", "( 20160 3780 ) FN"))
    assert result.returncode == 1, result.stdout
    assert "tree cell turned: clkbuf_0_clk N to FN" in result.stdout


def test_resized_buffer_fails(tmp_path):
    result = changed(tmp_path, ("clkbuf_0_clk sg13g2_buf_8", "clkbuf_0_clk sg13g2_buf_16"))
    assert result.returncode == 1, result.stdout
    assert counts(result.stdout, "clk", "sg13g2_buf_8") == [1, 0]
    assert counts(result.stdout, "clk", "sg13g2_buf_16") == [0, 1]
    assert "tree cell resized: clkbuf_0_clk sg13g2_buf_8 to sg13g2_buf_16" in result.stdout


def test_sink_on_another_net_fails(tmp_path):
    result = changed(tmp_path, (" ( flop\\[1\\] CLK )", ""),
                     ("( flop\\[2\\] CLK )", "( flop\\[2\\] CLK ) ( flop\\[1\\] CLK )"))
    assert result.returncode == 1, result.stdout
    assert "sink on another net: flop\\[1\\] CLK from clknet_0_clk (clkbuf_0_clk X) " \
           "to gclk_0 (gate_0 GCLK)" in result.stdout
    assert "FAIL 1 differences" in result.stdout


def test_removed_tree_cell_fails(tmp_path):
    result = changed(tmp_path, ("COMPONENTS 7 ;", "COMPONENTS 6 ;"),
                     ("    - gate_0 sg13g2_slgcp_1 + PLACED ( 25440 7560 ) FS ;\n", ""),
                     ("( gate_0 CLK )", "( flop\\[2\\] CLK )"),
                     ("( gate_0 GCLK ) ( flop\\[2\\] CLK ) ", ""),
                     ("( PIN enable ) ( gate_0 GATE )", "( PIN enable )"))
    assert result.returncode == 1, result.stdout
    assert "tree cell removed: gate_0 sg13g2_slgcp_1 at (25.44 7.56) FS" in result.stdout
    assert "sink on another net: flop\\[2\\] CLK from gclk_0 (gate_0 GCLK) " \
           "to clknet_0_clk (clkbuf_0_clk X)" in result.stdout


def test_clock_on_a_data_pin_is_reported(tmp_path):
    first = layout(tmp_path, "first.def", ("( flop_cfg CLK )", "( flop_cfg CLK ) ( flop\\[0\\] D )"))
    result = compare(first, first)
    assert result.returncode == 0, result.stdout
    assert "stop at data pin: flop\\[0\\] D on cfg_clk" in result.stdout
    result = compare(layout(tmp_path, "second.def"), first)
    assert result.returncode == 1, result.stdout
    assert "stop added: data pin flop\\[0\\] D on cfg_clk" in result.stdout


def test_one_clock_can_be_chosen(tmp_path):
    result = changed(tmp_path, ("( PIN clk ) ( clkbuf_0_clk A )", "( PIN clk ) ( clkbuf_0_clk A ) ( flop_cfg D )"))
    assert result.returncode == 1
    result = compare(tmp_path / "first.def", tmp_path / "second.def", "--clock", "cfg_clk")
    assert result.returncode == 0, result.stdout
    assert "clock clk" not in result.stdout


@pytest.mark.parametrize("cut", ["END DESIGN", "END NETS", "      NEW Metal3 ( 21600 8000 )", "    - clk ( PIN",
                                 "COMPONENTS 7"])
def test_truncated_file_fails(tmp_path, cut):
    path = tmp_path / "cut.def"
    path.write_text(LAYOUT[:LAYOUT.index(cut) + len(cut) - 2])
    result = compare(layout(tmp_path), path)
    assert result.returncode == 2, result.stdout
    assert result.stdout.startswith("compare_clock_tree: FAIL")


@pytest.mark.parametrize("old, new, message", [
    ("COMPONENTS 7 ;", "COMPONENTS 8 ;", "COMPONENTS declares 8 but holds 7"),
    ("NETS 5 ;", "NETS 4 ;", "NETS declares 4 but holds 5"),
    ("( 30240 3780 ) N", "( 30240 3780 N", "malformed placement of flop\\[0\\]"),
    ("( gate_0 CLK )", "( gate_1 CLK )", "unknown component gate_1"),
    ("flop_cfg sg13g2_sdfrbpq_1", "flop_cfg other_dff", "flop_cfg CLK of master other_dff"),
    ("+ USE CLOCK\n      + ROUTED Metal3 ( 26000 8000 ) ( 51000 * ) ;", "+ USE CLOCK\n", "runs into the next one"),
])
def test_unreadable_file_fails(tmp_path, old, new, message):
    result = compare(layout(tmp_path), layout(tmp_path, "broken.def", (old, new)))
    assert result.returncode == 2, result.stdout
    assert message in result.stdout


def test_missing_port_fails(tmp_path):
    edits = [("PINS 3 ;", "PINS 2 ;"),
             ("    - clk + NET clk + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
              "        + LAYER Metal3 ( -360 -100 ) ( 360 100 )\n        + FIXED ( 360 25200 ) N ;\n", "")]
    result = compare(layout(tmp_path), layout(tmp_path, "second.def", *edits))
    assert result.returncode == 2, result.stdout
    assert "no clock port clk" in result.stdout
    result = compare(layout(tmp_path), layout(tmp_path), "--clock", "scan_clk")
    assert result.returncode == 2
    assert "no clock port scan_clk" in result.stdout


def test_missing_file_fails(tmp_path):
    result = compare(layout(tmp_path), tmp_path / "absent.def")
    assert result.returncode == 2
    assert "cannot read" in result.stdout
