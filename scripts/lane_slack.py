#!/usr/bin/env python3
"""Lane-path slack of gangway_pair from the block views against flat timing."""
import argparse
import re
import sys

HEADER = re.compile(r"^# lane paths of gangway_pair, (views|flat), (\w+) corner: pin setup_slack_ns hold_slack_ns$")
LINE = re.compile(r"^(lane_n_\w+\[\d+\]) (-?\d+\.\d+|none) (-?\d+\.\d+|none)$")


def read_report(path, mode, corner):
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines:
        raise ValueError(f"{path} is empty")
    header = HEADER.match(lines[0])
    if not header:
        raise ValueError(f"{path}: no header line")
    if header.groups() != (mode, corner):
        raise ValueError(f"{path} holds {header.group(1)} timing at {header.group(2)}, not {mode} at {corner}")
    slacks = {}
    for number, line in enumerate(lines[1:], start=2):
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        pin, setup, hold = match.groups()
        slacks[pin] = tuple(None if value == "none" else float(value) for value in (setup, hold))
    return slacks


def compare(corner, views_path, flat_path, limit):
    faults = []
    views = read_report(views_path, "views", corner)
    flat = read_report(flat_path, "flat", corner)
    if list(views) != list(flat):
        return [f"{corner}: the two reports list different pins"], None
    worst = {"setup": [None, None], "hold": [None, None]}
    largest = {"setup": (0.0, ""), "hold": (0.0, "")}
    timed = 0
    for pin, view_slacks in views.items():
        flat_slacks = flat[pin]
        for check, view_slack, flat_slack in zip(("setup", "hold"), view_slacks, flat_slacks):
            if view_slack is None and flat_slack is None:
                continue
            if view_slack is None or flat_slack is None:
                faults.append(f"{corner} {check} {pin}: a path in one report only")
                continue
            for index, slack in enumerate((view_slack, flat_slack)):
                if worst[check][index] is None or slack < worst[check][index]:
                    worst[check][index] = slack
                if slack < 0:
                    faults.append(f"{corner} {check} {pin}: {('views', 'flat')[index]} slack {slack:.3f} ns")
            difference = view_slack - flat_slack
            if abs(difference) > abs(largest[check][0]):
                largest[check] = (difference, pin)
            if abs(difference) > limit:
                faults.append(f"{corner} {check} {pin}: views {view_slack:.3f} ns, flat {flat_slack:.3f} ns, "
                              f"{difference * 1000:+.0f} ps")
        if view_slacks[0] is not None or flat_slacks[0] is not None:
            timed += 1
    if timed == 0:
        faults.append(f"{corner}: no lane path in either report")
        return faults, None
    row = [corner, str(timed)]
    for check in ("setup", "hold"):
        row += [f"{worst[check][0]:.3f}", f"{worst[check][1]:.3f}",
                f"{largest[check][0] * 1000:+.0f} ({largest[check][1]})"]
    return faults, row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "VIEWS", "FLAT"),
                        help="corner name, then its reports from the views and from flat timing")
    parser.add_argument("--limit", type=float, default=0.150, help="largest difference in ns")
    args = parser.parse_args()

    faults = []
    rows = []
    for corner, views_path, flat_path in args.corner:
        try:
            corner_faults, row = compare(corner, views_path, flat_path, args.limit)
        except (OSError, ValueError) as error:
            corner_faults, row = [f"{corner}: {error}"], None
        faults += corner_faults
        if row:
            rows.append(row)

    heading = ["corner", "pins", "setup views", "setup flat", "setup diff ps",
               "hold views", "hold flat", "hold diff ps"]
    widths = [max(len(cell) for cell in column) for column in zip(heading, *rows)]
    for row in [heading] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    if faults:
        print(f"FAIL {len(faults)} faults (limit {args.limit * 1000:.0f} ps, slack at least 0)")
        print("\n".join(faults[:30]))
        return 1
    print(f"PASS every lane path within {args.limit * 1000:.0f} ps of flat timing, with no setup or hold violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
