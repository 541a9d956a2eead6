#!/usr/bin/env python3
"""Clock insertion delay and skew of a layout stage at one corner, slow by default.

Every register clock pin and SRAM clock pin is timed from its clock port with
propagated clocks, late arrivals and the SDC's derates, in a session of the
router. Insertion is the latest arrival, skew the spread over all sinks of a
clock. The SRAM clock pins may come early, by at most sram_early_ns from the
mean of the clock's sinks. With --banks, as for the 130 MHz grade, each
corner-turn bank clock pin must also come no later than the earliest of its
capture registers. The limits bind clk; cfg_clk is reported.
"""

import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys
import tempfile

LIMITS = {"insertion_ns": 2.7, "skew_ns": 0.6, "sram_early_ns": 0.35}
CLOCKS = ("clk", "cfg_clk")
BANK_PIN = re.compile(r"^u_corner_turn\.u_ct_bank(\d)\.u_macro/A_CLK$")
BANK_CAPTURE = re.compile(r"^u_corner_turn\.bank_capture\[(\d)\]")
JUDGED = ("clk",)

# the flow's own session reads the slow libraries; another corner reads its
# own and the stage's database alone
SLOW_SESSION = """
source {setup}
load_stage {stage}
"""
CORNER_SESSION = """
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_{cells}.lib
foreach master $::env(SRAM_MASTERS) {{
  read_liberty $kit/sg13g2_sram/lib/${{master}}_{srams}.lib
}}
read_db {build}/{stage}.odb
"""
CORNER_LIBRARIES = {"typ": ("typ_1p20V_25C", "typ_1p20V_25C"), "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}

DUMP = r"""
{session}
set ::clock_tree_built 1
read_sdc {sdc}
{parasitics}
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */A_CLK]] {{
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {{[string match "sg13g2_*lgcp*" $master]}} {{
    continue
  }}
  set kind [expr {{[string match "RM_IHPSG13_*" $master] ? "sram" : "flop"}}]
  foreach clock [get_property $pin clocks] {{
    puts "SINK [get_property $clock name] $kind [get_property $pin arrival_max_rise] [get_full_name $pin]"
  }}
}}
puts "DONE"
"""


def dump_arrivals(args):
    if args.spef:
        parasitics = f"read_spef {args.spef}"
    else:
        parasitics = "wire_values\nestimate_parasitics -placement"
    if args.corner == "slow":
        session = SLOW_SESSION.format(setup=os.path.abspath("flow/setup.tcl"), stage=args.stage)
    else:
        cells, srams = CORNER_LIBRARIES[args.corner]
        session = CORNER_SESSION.format(cells=cells, srams=srams, build=os.path.abspath(args.build),
                                        stage=args.stage)
    script = DUMP.format(session=session, sdc=os.path.abspath(args.sdc), parasitics=parasitics)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        path = handle.name
    env = dict(os.environ, FLOW_BUILD=os.path.abspath(args.build))
    try:
        result = subprocess.run(shlex.split(args.run) + [path], env=env, capture_output=True,
                                text=True, timeout=args.timeout)
    finally:
        os.unlink(path)
    if result.returncode != 0 or "DONE" not in result.stdout.split():
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit(f"timing session failed with exit {result.returncode}")
    return result.stdout.splitlines()


def parse(lines):
    sinks = {}
    seen = set()
    for line in lines:
        if not line.startswith("SINK "):
            continue
        fields = line.split()
        if len(fields) != 5 or fields[2] not in ("flop", "sram"):
            raise SystemExit(f"unparsed line: {line}")
        clock, kind, arrival, pin = fields[1], fields[2], fields[3], fields[4]
        try:
            value = float(arrival)
        except ValueError:
            raise SystemExit(f"unparsed arrival: {line}")
        # an SRAM clock pin is both a register clock pin and an A_CLK pin
        if (clock, pin) in seen:
            continue
        seen.add((clock, pin))
        sinks.setdefault(clock, []).append((kind, value, pin))
    return sinks


def judge(sinks, limits):
    failures = []
    rows = []
    for clock in CLOCKS:
        items = sinks.get(clock, [])
        if not items:
            failures.append(f"{clock}: no sinks found")
            continue
        arrivals = [value for _, value, _ in items]
        latest = max(items, key=lambda item: item[1])
        earliest = min(items, key=lambda item: item[1])
        mean = statistics.fmean(arrivals)
        skew = latest[1] - earliest[1]
        srams = [item for item in items if item[0] == "sram"]
        flops = [value for kind, value, _ in items if kind == "flop"]
        sram_early = max((mean - value for _, value, _ in srams), default=0.0)
        rows.append((clock, len(flops), len(srams), earliest[1], mean, latest[1], skew,
                     max(abs(value - mean) for value in flops), sram_early if srams else None))
        if clock not in JUDGED:
            continue
        if latest[1] > limits["insertion_ns"]:
            failures.append(f"{clock}: insertion {latest[1]:.3f} ns at {latest[2]}, "
                            f"over {limits['insertion_ns']} ns")
        if skew > limits["skew_ns"]:
            failures.append(f"{clock}: skew {skew:.3f} ns from {earliest[2]} to {latest[2]}, "
                            f"over {limits['skew_ns']} ns")
        for _, value, pin in srams:
            if mean - value > limits["sram_early_ns"]:
                failures.append(f"{clock}: SRAM pin {pin} {mean - value:.3f} ns before the mean, "
                                f"over {limits['sram_early_ns']} ns")
    return rows, failures


def judge_banks(sinks):
    """Each bank clock pin against the earliest of its capture registers."""
    pins = {}
    captures = {}
    for kind, value, pin in sinks.get("clk", []):
        match = BANK_PIN.match(pin)
        if match and kind == "sram":
            pins[match.group(1)] = value
        match = BANK_CAPTURE.match(pin)
        if match and kind == "flop":
            captures.setdefault(match.group(1), []).append(value)
    rows = []
    failures = []
    if not pins:
        failures.append("clk: no corner-turn bank clock pin found")
    for bank in sorted(pins):
        if bank not in captures:
            failures.append(f"bank {bank}: no capture registers found")
            continue
        earliest = min(captures[bank])
        rows.append((bank, pins[bank], len(captures[bank]), earliest, max(captures[bank])))
        if pins[bank] > earliest:
            failures.append(f"bank {bank}: clock pin at {pins[bank]:.3f} ns, after its earliest capture "
                            f"register at {earliest:.3f} ns")
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--build", required=True, help="folder of the layout stages")
    parser.add_argument("--stage", required=True, help="stage name, such as 7_cts")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", choices=("slow", "typ", "fast"), default="slow")
    parser.add_argument("--spef", help="SPEF of the corner; placement estimates without it")
    parser.add_argument("--banks", action="store_true",
                        help="hold each bank clock pin to its capture registers")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    sinks = parse(dump_arrivals(args))
    rows, failures = judge(sinks, LIMITS)
    bank_rows, bank_failures = judge_banks(sinks) if args.banks else ([], [])
    failures += bank_failures
    source = "extracted" if args.spef else "estimated"
    print(f"clock tree of {args.stage} at the {args.corner} corner, {source} parasitics, late arrivals in ns")
    print(f"{'clock':8} {'flops':>6} {'srams':>5} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7} "
          f"{'flop_dev':>8} {'sram_early':>10}")
    for clock, flops, srams, low, mean, high, skew, deviation, early in rows:
        early_text = f"{early:10.3f}" if early is not None else f"{'-':>10}"
        print(f"{clock:8} {flops:6d} {srams:5d} {low:7.3f} {mean:7.3f} {high:7.3f} {skew:7.3f} "
              f"{deviation:8.3f} {early_text}")
    if args.banks:
        print(f"{'bank':8} {'pin':>7} {'regs':>5} {'earliest':>8} {'latest':>7} {'ahead':>7}")
    for bank, pin, count, earliest, latest in bank_rows:
        print(f"{bank:8} {pin:7.3f} {count:5d} {earliest:8.3f} {latest:7.3f} {earliest - pin:7.3f}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {', '.join(JUDGED)}: insertion at most {LIMITS['insertion_ns']} ns, skew at most "
          f"{LIMITS['skew_ns']} ns, SRAM pins at most {LIMITS['sram_early_ns']} ns early"
          + (", bank pins no later than their capture registers" if args.banks else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
