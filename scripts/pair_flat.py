#!/usr/bin/env python3
"""Flat timing of gangway_pair: every mode and corner met, on fully annotated sign-off outputs."""
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CHECKS = ("setup", "hold", "recovery", "removal", "input_hold")
CLOCKS = ("clk", "cfg_clk")

HEADER = re.compile(r"^# flat timing of gangway_pair, (\w+) mode, (\w+) corner$")
NETLIST = re.compile(r"^netlist (gangway_dcr|gangway_pair) (\S+)$")
PARASITICS = re.compile(r"^parasitics (gangway_pair|u_lane0|u_lane1) (\S+)$")
ANNOTATION = re.compile(r"^annotation unannotated (\d+) partial (\d+) unloaded (\d+)$")
ARRIVAL = re.compile(r"^arrival (\w+) (-?\d+\.\d+)$")
CHECK = re.compile(r"^check (\w+) endpoints (\d+)(?: failing (\d+) worst (-?\d+\.\d+) at (\S+) from (\S+))?$")
SECONDS = re.compile(r"^seconds (\d+)$")


def expected_inputs(block, pair, corner):
    name = CORNERS[corner]
    netlists = {"gangway_dcr": block / "layout" / "final.v", "gangway_pair": pair / "layout" / "final.v"}
    parasitics = {"gangway_pair": pair / "parasitics" / f"{name}.spef",
                  "u_lane0": block / "parasitics" / f"{name}.spef",
                  "u_lane1": block / "parasitics" / f"{name}.spef"}
    return netlists, parasitics


def check_outputs(block, pair):
    faults = []
    for folder in (block, pair):
        files = [folder / "layout" / "final.v"] + [folder / "parasitics" / f"{name}.spef" for name in CORNERS.values()]
        faults += [f"{path}: no such file" for path in files if not path.is_file()]
    return faults


def read_report(path, block, pair):
    """The report's mode, corner, figures and faults."""
    lines = path.read_text().splitlines()
    if not lines:
        raise ValueError(f"{path} is empty")
    header = HEADER.match(lines[0])
    if not header:
        raise ValueError(f"{path}: no header line")
    mode, corner = header.groups()
    if mode not in MODES or corner not in CORNERS:
        raise ValueError(f"{path}: unknown mode {mode} or corner {corner}")
    netlists, parasitics = expected_inputs(block, pair, corner)
    faults = []
    figures = {"arrival": {}, "checks": {}, "seconds": None}
    read_netlists = {}
    read_parasitics = {}
    ended = False
    for number, line in enumerate(lines[1:], start=2):
        if ended:
            faults.append(f"{path}:{number}: text after the end line")
            break
        if line == "end":
            ended = True
        elif match := NETLIST.match(line):
            read_netlists[match.group(1)] = Path(match.group(2))
        elif match := PARASITICS.match(line):
            read_parasitics[match.group(1)] = Path(match.group(2))
        elif match := ANNOTATION.match(line):
            unannotated, partial, _ = map(int, match.groups())
            if unannotated or partial:
                faults.append(f"{mode} {corner}: {unannotated} drivers without parasitics and {partial} "
                              f"with part of them")
            figures["annotated"] = True
        elif match := ARRIVAL.match(line):
            figures["arrival"][match.group(1)] = float(match.group(2))
        elif match := CHECK.match(line):
            check, endpoints, failing, worst, pin, start = match.groups()
            if check not in CHECKS or check in figures["checks"]:
                raise ValueError(f"{path}:{number}: unknown or repeated check '{check}'")
            if int(endpoints) and worst is None:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            figures["checks"][check] = (int(endpoints), int(failing or 0), None if worst is None else float(worst),
                                        pin, start)
        elif match := SECONDS.match(line):
            figures["seconds"] = int(match.group(1))
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if not ended:
        faults.append(f"{path}: no end line, the run stopped early")
    for kind, expected, read in (("netlist", netlists, read_netlists), ("parasitics", parasitics, read_parasitics)):
        for role, path in expected.items():
            if role not in read:
                faults.append(f"{mode} {corner}: no {kind} of {role} listed")
            elif read[role].resolve() != path.resolve():
                faults.append(f"{mode} {corner}: {kind} of {role} read from {read[role]}, not {path}")
            elif not path.is_file():
                faults.append(f"{mode} {corner}: {path}: no such file")
    if "annotated" not in figures:
        faults.append(f"{mode} {corner}: no annotation line")
    for clock in CLOCKS:
        arrival = figures["arrival"].get(clock)
        if arrival is None:
            faults.append(f"{mode} {corner}: no mean arrival of {clock}")
        elif arrival <= 0:
            faults.append(f"{mode} {corner}: mean arrival of {clock} is {arrival:.4f} ns, so no register was found")
    for check in CHECKS:
        if check not in figures["checks"]:
            faults.append(f"{mode} {corner}: no {check} line")
            continue
        endpoints, failing, worst, pin, start = figures["checks"][check]
        if check in ("setup", "hold", "input_hold") and endpoints == 0:
            faults.append(f"{mode} {corner}: no {check} endpoint timed")
        if failing or (worst is not None and worst < 0):
            faults.append(f"{mode} {corner} {check}: {failing} of {endpoints} endpoints fail, "
                          f"worst {worst:.3f} ns at {pin} from {start}")
    return mode, corner, figures, faults


def slack(figures, check):
    worst = figures["checks"].get(check, (0, 0, None))[2]
    return "none" if worst is None else f"{worst:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", type=Path, required=True, help="the block's sign-off outputs")
    parser.add_argument("--pair", type=Path, required=True, help="the pair's sign-off outputs")
    parser.add_argument("--summary", type=Path, help="file that gets a copy of the table")
    parser.add_argument("reports", type=Path, nargs="+", help="one report for each mode and corner")
    args = parser.parse_args()

    faults = check_outputs(args.block, args.pair)
    found = {}
    for path in args.reports:
        try:
            mode, corner, figures, report_faults = read_report(path, args.block, args.pair)
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        if (mode, corner) in found:
            faults.append(f"{path}: a second report of {mode} at {corner}")
        found[(mode, corner)] = figures
        faults += report_faults
    faults += [f"{mode} {corner}: no report" for mode in MODES for corner in CORNERS if (mode, corner) not in found]

    heading = ["mode", "corner", "setup", "hold", "recovery", "removal", "input hold", "endpoints s/h/rc/rm",
               "clk arrival", "cfg_clk arrival"]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            figures = found.get((mode, corner))
            if figures is None:
                continue
            counts = "/".join(str(figures["checks"].get(check, (0,))[0]) for check in CHECKS[:4])
            arrivals = [f"{figures['arrival'][clock]:.4f}" if clock in figures["arrival"] else "none"
                        for clock in CLOCKS]
            rows.append([mode, corner] + [slack(figures, check) for check in CHECKS] + [counts] + arrivals)
    widths = [max(len(cell) for cell in column) for column in zip(heading, *rows)]
    text = [f"flat timing of gangway_pair from {args.pair} and {args.block} (slack and arrival in ns)"]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [heading] + rows]
    if faults:
        text.append(f"FAIL {len(faults)} faults")
        text += faults[:40]
    else:
        text.append("PASS every endpoint of both modes met at slow, typical and fast, every loaded net annotated")
    print("\n".join(text))
    if args.summary:
        args.summary.write_text("\n".join(text) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
