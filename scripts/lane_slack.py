#!/usr/bin/env python3
"""Lane-path slack of gangway_pair from the block views against flat timing."""
import argparse
import re
import sys
from pathlib import Path

PATHS = ("input", "joint", "output")
HEADER = re.compile(r"^# lane paths of gangway_pair, (views|flat), (\w+) corner, clk arrival (\d+\.\d+) ns: "
                    r"path pin setup_slack_ns hold_slack_ns$")
LINE = re.compile(r"^(input|joint|output) ((?:u_lane0/)?lane_[ns]_\w+\[\d+\]) (-?\d+\.\d+|none) (-?\d+\.\d+|none)$")


def read_report(path, mode, corner):
    """The clk arrival that the report counts from, and its slacks by path and pin."""
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines:
        raise ValueError(f"{path} is empty")
    header = HEADER.match(lines[0])
    if not header:
        raise ValueError(f"{path}: no header line")
    if header.group(1, 2) != (mode, corner):
        raise ValueError(f"{path} holds {header.group(1)} timing at {header.group(2)}, not {mode} at {corner}")
    slacks = {}
    for number, line in enumerate(lines[1:], start=2):
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        group, pin, setup, hold = match.groups()
        slacks[(group, pin)] = tuple(None if value == "none" else float(value) for value in (setup, hold))
    return float(header.group(3)), slacks


def compare(corner, views_path, flat_path, limit):
    views_arrival, views = read_report(views_path, "views", corner)
    flat_arrival, flat = read_report(flat_path, "flat", corner)
    if list(views) != list(flat):
        return [f"{corner}: the two reports list different pins"], []
    if abs(views_arrival - flat_arrival) > 0.00005:
        return [f"{corner}: views count from clk at {views_arrival:.4f} ns, flat from {flat_arrival:.4f} ns"], []
    faults = []
    rows = []
    for group in PATHS:
        worst = {"setup": [None, None], "hold": [None, None]}
        largest = {"setup": (0.0, ""), "hold": (0.0, "")}
        timed = 0
        for (path, pin), view_slacks in views.items():
            if path != group:
                continue
            flat_slacks = flat[(path, pin)]
            for check, view_slack, flat_slack in zip(("setup", "hold"), view_slacks, flat_slacks):
                if view_slack is None and flat_slack is None:
                    continue
                if view_slack is None or flat_slack is None:
                    faults.append(f"{corner} {group} {check} {pin}: a path in one report only")
                    continue
                for index, slack in enumerate((view_slack, flat_slack)):
                    if worst[check][index] is None or slack < worst[check][index]:
                        worst[check][index] = slack
                    if slack < 0:
                        run = ("views", "flat")[index]
                        faults.append(f"{corner} {group} {check} {pin}: {run} slack {slack:.3f} ns")
                difference = view_slack - flat_slack
                if abs(difference) > abs(largest[check][0]):
                    largest[check] = (difference, pin)
                if abs(difference) > limit:
                    faults.append(f"{corner} {group} {check} {pin}: views {view_slack:.3f} ns, "
                                  f"flat {flat_slack:.3f} ns, {difference * 1000:+.0f} ps")
            if any(slack is not None for slack in view_slacks + flat_slacks):
                timed += 1
        if timed == 0 or None in worst["setup"] or None in worst["hold"]:
            faults.append(f"{corner}: no {group} lane path timed for both setup and hold")
            continue
        row = [corner, f"{views_arrival:.4f}", group, str(timed)]
        for check in ("setup", "hold"):
            row += [f"{worst[check][0]:.3f}", f"{worst[check][1]:.3f}",
                    f"{largest[check][0] * 1000:+.0f} ({largest[check][1]})"]
        rows.append(row)
    return faults, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "VIEWS", "FLAT"),
                        help="corner name, then its reports from the views and from flat timing")
    parser.add_argument("--limit", type=float, default=0.150, help="largest difference in ns")
    parser.add_argument("--summary", type=Path, help="file that gets a copy of the table")
    args = parser.parse_args()

    faults = []
    rows = []
    for corner, views_path, flat_path in args.corner:
        try:
            corner_faults, corner_rows = compare(corner, views_path, flat_path, args.limit)
        except (OSError, ValueError) as error:
            corner_faults, corner_rows = [f"{corner}: {error}"], []
        faults += corner_faults
        rows += corner_rows

    heading = ["corner", "clk arrival ns", "path", "pins", "setup views", "setup flat", "setup diff ps",
               "hold views", "hold flat", "hold diff ps"]
    widths = [max(len(cell) for cell in column) for column in zip(heading, *rows)]
    text = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [heading] + rows]
    if faults:
        text.append(f"FAIL {len(faults)} faults (limit {args.limit * 1000:.0f} ps, slack at least 0)")
        text += faults[:30]
    else:
        text.append(f"PASS every lane path within {args.limit * 1000:.0f} ps of flat timing, "
                    f"with no setup or hold violation")
    print("\n".join(text))
    if args.summary:
        args.summary.write_text("\n".join(text) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
