#!/usr/bin/env python3
"""Functional reset assertion at every reset pin of a layout stage, at the slow corner.

Each reset port clears its synchronizer's flops asynchronously, and their clear
arc, the scan_mode mux and the reset net's buffers carry the assertion on to
the RESET_B pins of the registers that the synchronizer resets. OpenSTA leaves
clear arcs untimed by default, so a session of the router (flow/reset_timing.tcl)
enables them and reports, for every such pin, the latest falling arrival from
the port, with scan_mode and scan_en held at 0. The assertion must arrive
within one period of the register's clock, less the port's input delay and
the pin's recovery time, so that the register is cleared before the edge
after the one that the reset came with.

A pin over its requirement fails, and so do no pins, a line of the report that
is not understood, a section missing and a session that fails.
"""

import argparse
import os
import shlex
import subprocess
import sys

PORTS = ("rst_n", "cfg_rst_n")
SECTIONS = ("clocks", "ports", "pins")
BEGIN = "RESET_TIMING BEGIN"
END = "RESET_TIMING END"
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow", "reset_timing.tcl")
SHOWN = 10


class ReportError(Exception):
    """The report of the session cannot be read."""


def run_session(args):
    env = dict(os.environ, FLOW_BUILD=os.path.abspath(args.build), SDC=os.path.abspath(args.sdc),
               RESET_STAGE=args.stage, RESET_SPEF=os.path.abspath(args.spef) if args.spef else "",
               RESET_PORTS=" ".join(args.ports))
    result = subprocess.run(shlex.split(args.run) + [os.path.normpath(SESSION)], env=env, capture_output=True,
                            text=True, timeout=args.timeout)
    if result.returncode != 0 or END not in result.stdout:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit(f"FAIL timing session failed with exit {result.returncode}")
    return result.stdout.splitlines()


def number(text, line):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"unparsed line: {line}") from None


def parse(lines):
    """The report between its BEGIN and END lines: stage, parasitics, clocks, ports and pins."""
    report = None
    section = None
    for line in lines:
        line = line.rstrip("\n")
        if report is None:
            if line.startswith(BEGIN):
                fields = line.split()
                if len(fields) != 4:
                    raise ReportError(f"unparsed line: {line}")
                report = {"stage": fields[2], "parasitics": fields[3], "sections": set(),
                          "clocks": {}, "ports": {}, "pins": []}
            continue
        if line == END:
            break
        fields = line.split()
        if len(fields) == 2 and fields[0] == "SECTION" and fields[1] in SECTIONS:
            section = fields[1]
            report["sections"].add(section)
        elif section == "clocks" and len(fields) == 3 and fields[0] == "CLOCK":
            report["clocks"][fields[1]] = number(fields[2], line)
        elif section == "ports" and len(fields) == 4 and fields[0] == "PORT":
            delay = None if fields[2] == "-" else number(fields[2], line)
            report["ports"][fields[1]] = {"input_delay": delay, "arrival": number(fields[3], line)}
        elif section == "pins" and len(fields) == 8 and fields[0] == "PIN":
            port, clock, arrival, recovery, buffers, inverters, pin = fields[1:]
            missing = "-" in (arrival, recovery)
            report["pins"].append({
                "port": port, "clock": None if clock == "-" else clock, "pin": pin,
                "arrival": None if arrival == "-" else number(arrival, line),
                "recovery": None if recovery == "-" else number(recovery, line),
                "buffers": None if missing else int(number(buffers, line)),
                "inverters": None if missing else int(number(inverters, line)),
            })
        else:
            raise ReportError(f"unparsed line: {line}")
    else:
        if report is None:
            raise ReportError(f"no line '{BEGIN}' in the report")
        raise ReportError(f"no line '{END}' in the report")
    return report


def judge(report):
    """Each pin's assertion from its port against its requirement; the rows and the failures."""
    failures = []
    for section in SECTIONS:
        if section not in report["sections"]:
            failures.append(f"section {section} missing from the report")
    rows = []
    for item in report["pins"]:
        pin = item["pin"]
        port = report["ports"].get(item["port"])
        if port is None:
            failures.append(f"{pin}: port {item['port']} not in the report")
            continue
        if port["input_delay"] is None:
            failures.append(f"{pin}: port {item['port']} has no input delay")
            continue
        if item["arrival"] is None:
            failures.append(f"{pin}: no assertion from {item['port']} arrives")
            continue
        if item["clock"] is None or item["recovery"] is None:
            failures.append(f"{pin}: no recovery check")
            continue
        period = report["clocks"].get(item["clock"])
        if period is None:
            failures.append(f"{pin}: clock {item['clock']} not in the report")
            continue
        arrival = item["arrival"] - port["arrival"]
        required = period - port["input_delay"] - item["recovery"]
        rows.append(dict(item, arrival=arrival, required=required, slack=required - arrival, period=period))
    if not report["pins"]:
        failures.append("no reset pins found")
    rows.sort(key=lambda row: (row["slack"], row["pin"]))
    for row in rows:
        if row["slack"] < 0:
            failures.append(f"{row['pin']}: assertion from {row['port']} at {row['arrival']:.3f} ns, "
                            f"over its requirement of {row['required']:.3f} ns by {-row['slack']:.3f} ns")
    return rows, failures


def print_report(report, rows, failures, shown=SHOWN):
    print(f"reset assertion at {report['stage']}, slow corner, {report['parasitics']} parasitics, "
          f"times in ns from the port")
    print("requirement = clock period - port input delay - pin recovery time")
    for port in sorted({row["port"] for row in rows}):
        mine = [row for row in rows if row["port"] == port]
        worst = mine[0]
        depth = max(row["buffers"] + row["inverters"] for row in mine)
        print(f"{port}: {len(mine)} pins on {', '.join(sorted({row['clock'] for row in mine}))}, "
              f"worst slack {worst['slack']:.3f} at {worst['pin']}, "
              f"most buffers and inverters in series {depth}")
    if rows:
        print(f"{'slack':>7} {'arrival':>7} {'require':>7} {'period':>7} {'recov':>6} {'bufs':>4} {'invs':>4} "
              f"{'port':9} pin")
        for row in rows[:shown]:
            print(f"{row['slack']:7.3f} {row['arrival']:7.3f} {row['required']:7.3f} {row['period']:7.3f} "
                  f"{row['recovery']:6.3f} {row['buffers']:4d} {row['inverters']:4d} {row['port']:9} {row['pin']}")
    print(f"reset pins: {len(report['pins'])}")
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"FAIL and {len(failures) - 50} more")
    if not failures:
        print(f"PASS every reset pin's assertion within its requirement, worst slack {rows[0]['slack']:.3f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", help="command that runs a Tcl script in the router")
    parser.add_argument("--build", help="folder of the layout stages")
    parser.add_argument("--stage", default="10_final", help="stage name, such as 7_cts")
    parser.add_argument("--sdc", help="constraints of the layout")
    parser.add_argument("--spef", help="SPEF of the stage; placement estimates without it")
    parser.add_argument("--ports", nargs="+", default=list(PORTS), help="reset ports")
    parser.add_argument("--report", help="judge this saved report of the session instead of running one")
    parser.add_argument("--save", help="file to keep the session's report in")
    parser.add_argument("--shown", type=int, default=SHOWN, help="worst pins to list")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    if args.report:
        with open(args.report) as handle:
            lines = handle.read().splitlines()
    else:
        for name in ("run", "build", "sdc"):
            if getattr(args, name) is None:
                parser.error(f"--{name} is needed without --report")
        lines = run_session(args)
        if args.save:
            with open(args.save, "w") as handle:
                handle.write("\n".join(lines) + "\n")
    try:
        report = parse(lines)
    except ReportError as error:
        print(f"FAIL {error}")
        return 1
    rows, failures = judge(report)
    print_report(report, rows, failures, args.shown)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
