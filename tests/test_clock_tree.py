import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import clock_tree  # noqa: E402


def sinks(bank_pin, captures):
    items = [("sram", bank_pin, "u_corner_turn.u_ct_bank0.u_macro/A_CLK")]
    items += [("flop", value, f"u_corner_turn.bank_capture[0][{bit}]$_DFF_P_/CLK")
              for bit, value in enumerate(captures)]
    items.append(("flop", 1.5, "u_regs.id$_DFF_P_/CLK"))
    return {"clk": items}


def test_bank_pin_ahead_of_its_captures_passes():
    rows, failures = clock_tree.judge_banks(sinks(1.40, [1.60, 1.62]))
    assert failures == []
    assert rows[0][0] == "0"


def test_bank_pin_after_a_capture_fails():
    _, failures = clock_tree.judge_banks(sinks(1.70, [1.60, 1.80]))
    assert len(failures) == 1 and "after its earliest capture" in failures[0]


def test_bank_without_captures_fails():
    items = {"clk": [("sram", 1.4, "u_corner_turn.u_ct_bank2.u_macro/A_CLK")]}
    _, failures = clock_tree.judge_banks(items)
    assert failures == ["bank 2: no capture registers found"]


def test_no_bank_pin_fails():
    _, failures = clock_tree.judge_banks({"clk": [("flop", 1.5, "u_regs.id$_DFF_P_/CLK")]})
    assert failures == ["clk: no corner-turn bank clock pin found"]


def test_sram_far_ahead_of_the_mean_fails():
    items = {"clk": [("flop", 1.6, "a/CLK"), ("flop", 1.6, "b/CLK"), ("sram", 0.9, "u/A_CLK")],
             "cfg_clk": [("flop", 0.4, "c/CLK")]}
    _, failures = clock_tree.judge(items, clock_tree.LIMITS)
    assert any("before the mean" in failure for failure in failures)
