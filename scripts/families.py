#!/usr/bin/env python3
"""Worst setup path of each of the four path families that set the 130 MHz grade."""

import argparse
import math
import os
import shlex
import subprocess
import sys

FAMILIES = ("bank_read", "window_select", "row_product", "descan_product")


def run_session(args):
    env = dict(os.environ, FLOW_BUILD=os.path.abspath(args.build), FAMILY_STAGE=args.stage,
               FAMILY_SDC=os.path.abspath(args.sdc), FAMILY_SPEF=os.path.abspath(args.spef) if args.spef else "")
    result = subprocess.run(shlex.split(args.run) + [os.path.abspath("flow/families.tcl")], env=env,
                            capture_output=True, text=True, timeout=args.timeout)
    if result.returncode != 0 or "DONE" not in result.stdout.split():
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit(f"timing session failed with exit {result.returncode}")
    return result.stdout.splitlines()


def parse(lines):
    """Family name to (slack, startpoint, endpoint); every family must be found once."""
    found = {}
    failures = []
    for line in lines:
        if not line.startswith("FAMILY "):
            continue
        fields = line.split()
        if len(fields) < 3 or fields[1] not in FAMILIES:
            failures.append(f"unparsed line: {line}")
            continue
        if fields[2] == "none":
            failures.append(f"{fields[1]}: no path found")
            continue
        try:
            slack = float(fields[2])
        except ValueError:
            slack = math.nan
        if not math.isfinite(slack):
            failures.append(f"unparsed slack: {line}")
            continue
        if len(fields) != 5 or fields[1] in found:
            failures.append(f"unparsed line: {line}")
            continue
        found[fields[1]] = (slack, fields[3], fields[4])
    for family in FAMILIES:
        if family not in found and not any(failure.startswith(family) for failure in failures):
            failures.append(f"{family}: missing from the report")
    return found, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", help="command that runs a Tcl script in the router")
    parser.add_argument("--build", help="folder of the layout stages")
    parser.add_argument("--stage", help="stage name, such as 6_dpl")
    parser.add_argument("--sdc")
    parser.add_argument("--spef", help="SPEF of the slow corner; the stage's own estimates without it")
    parser.add_argument("--report", help="a session's output to judge instead of running one")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    if args.report:
        with open(args.report) as handle:
            lines = handle.read().splitlines()
    else:
        lines = run_session(args)
    found, failures = parse(lines)
    source = "extracted" if args.spef else "estimated"
    rows = [f"path families of {args.stage or args.report} at the slow corner, {source} parasitics, setup slack in ns"]
    for family in FAMILIES:
        if family in found:
            slack, start, end = found[family]
            rows.append(f"{family:15} {slack:8.3f}  {start} -> {end}")
    rows += [f"FAIL {failure}" for failure in failures]
    text = "\n".join(rows)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
