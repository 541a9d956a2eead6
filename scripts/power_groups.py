#!/usr/bin/env python3
"""Power of the groups of the plan (section Revision 3) from two sign-off runs, side by side."""

import argparse
import json
import re
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SPLIT = [
    ("macro", "macro_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("clock", "clock_power_mw"),
    ("combinational", "combinational_power_mw"),
]
TOLERANCE_MW = 0.01

REGISTER = re.compile(r"^sg13g2_(sdf|df|dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
REPEATER_OUTPUT = {"buf": "X", "inv": "Y"}
STANDARD_CELL = re.compile(r"^sg13g2_")

# name patterns of the register groups, for release 1.1 and revision 3 alike
SLOT = re.compile(r"^u_row_pass\.g_slot\[\d+\]\.")
CORNER_CAPTURE = re.compile(r"^u_corner_turn\.(g_(bank|frame)\[\d+\]\.)?(bank|frame)_capture\[")
COLUMN_BUFFER = re.compile(r"^u_col_pass\.g_half\[\d+\]\.")
COEFFICIENT_CAPTURE = re.compile(r"^u_(row|col)_pass\.u_coef_(row|col)\.(g_\w+\.)?coef(_low|_high)?\[")


CORNER_TURN_SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist")


class InputError(Exception):
    pass


def is_register(cell):
    return bool(REGISTER.match(cell))


def in_clock_network(instance, cell, clock_drivers):
    return bool(REPEATER.match(cell)) and instance in clock_drivers


def is_other_combinational(instance, cell, clock_drivers):
    return (bool(STANDARD_CELL.match(cell)) and not is_register(cell) and not CLOCK_GATE.match(cell)
            and not in_clock_network(instance, cell, clock_drivers))


GROUPS = [
    ("coefficient SRAMs", lambda name, cell, clocks: cell == "RM_IHPSG13_1P_64x64_c2_bm_bist"),
    ("corner-turn SRAMs", lambda name, cell, clocks: cell in CORNER_TURN_SRAMS),
    ("row-pass slot registers", lambda name, cell, clocks: is_register(cell) and bool(SLOT.match(name))),
    ("corner-turn read capture", lambda name, cell, clocks: is_register(cell) and bool(CORNER_CAPTURE.match(name))),
    ("column buffer halves", lambda name, cell, clocks: is_register(cell) and bool(COLUMN_BUFFER.match(name))),
    ("coefficient capture", lambda name, cell, clocks: is_register(cell) and bool(COEFFICIENT_CAPTURE.match(name))),
    ("clock gates", lambda name, cell, clocks: bool(CLOCK_GATE.match(cell))),
    ("other registers", lambda name, cell, clocks: is_register(cell) and not any(
        pattern.match(name) for pattern in (SLOT, CORNER_CAPTURE, COLUMN_BUFFER, COEFFICIENT_CAPTURE))),
    ("clock network", lambda name, cell, clocks: in_clock_network(name, cell, clocks)),
    ("other combinational", is_other_combinational),
]


def read_instances(path):
    if not path.is_file():
        raise InputError(f"no file {path}")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}:1: header {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            try:
                total = float(fields[5])
                [float(value) for value in fields[2:5]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}") from None
            rows.append((fields[0], fields[1], total))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_clock_drivers(path):
    """Buffers and inverters whose output drives a net marked USE CLOCK."""
    if not path.is_file():
        raise InputError(f"no file {path}")
    drivers = set()
    in_nets = False
    found_nets = False
    statement = None
    connections = ""
    with path.open() as layout:
        for line in layout:
            text = line.strip()
            if not in_nets:
                if re.match(r"^NETS\s+\d+\s*;", text):
                    in_nets = True
                    found_nets = True
                continue
            if text.startswith("END NETS"):
                in_nets = False
                continue
            if text.startswith("- "):
                statement = {"clock": False, "open": True}
                connections = ""
            if statement is None:
                continue
            # connections come before the first keyword; routes that follow
            # hold coordinates in the same brackets
            if statement["open"]:
                head, plus, _ = text.partition("+")
                connections += " " + head
                if plus:
                    statement["open"] = False
            if re.search(r"\+\s*USE\s+CLOCK\b", text):
                statement["clock"] = True
            if text.endswith(";"):
                if statement["clock"]:
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections.rstrip(";")):
                        drivers.add((instance.replace("\\", ""), pin))
                statement = None
    if not found_nets:
        raise InputError(f"{path}: no NETS section")
    return drivers


def clock_repeaters(rows, pins):
    found = set()
    for instance, cell, _ in rows:
        match = REPEATER.match(cell)
        if match and (instance, REPEATER_OUTPUT[match.group(1)]) in pins:
            found.add(instance)
    return found


def read_run(label, folder):
    folder = Path(folder)
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise InputError(f"no file {report_path}")
    try:
        figures = json.loads(report_path.read_text())["figures"]
        power_mw = float(figures["power_mw"])
        split = {name: float(figures[key]) for name, key in SPLIT}
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{report_path}: no power figures ({error})") from None

    rows = read_instances(folder / "power" / "instances.tsv")
    clocks = clock_repeaters(rows, read_clock_drivers(folder / "layout" / "final.def"))

    groups = {name: [0, 0.0] for name, _ in GROUPS}
    faults = []
    for instance, cell, total in rows:
        matches = [name for name, rule in GROUPS if rule(instance, cell, clocks)]
        if len(matches) != 1:
            faults.append(f"{instance} ({cell}) in {len(matches)} groups {matches}")
            continue
        groups[matches[0]][0] += 1
        groups[matches[0]][1] += total * 1e3
    if faults:
        raise InputError(f"{label}: {len(faults)} instances not in exactly one group, first {faults[:5]}")

    summed = sum(power for _, power in groups.values())
    if abs(summed - power_mw) > TOLERANCE_MW:
        raise InputError(f"{label}: groups sum to {summed:.3f} mW, the report gives {power_mw:.3f} mW")
    return {"label": label, "groups": groups, "power_mw": power_mw, "split": split}


def simple_table(header, rows):
    table = [header] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def render(first, second):
    header = ["Group", f"{first['label']} cells", f"{first['label']} mW",
              f"{second['label']} cells", f"{second['label']} mW", "Difference mW"]
    rows = []
    for name, _ in GROUPS:
        count_a, power_a = first["groups"][name]
        count_b, power_b = second["groups"][name]
        rows.append([name, f"{count_a:,}", f"{power_a:.2f}", f"{count_b:,}", f"{power_b:.2f}", f"{power_b - power_a:+.2f}"])
    rows.append(["total", f"{sum(c for c, _ in first['groups'].values()):,}", f"{first['power_mw']:.2f}",
                 f"{sum(c for c, _ in second['groups'].values()):,}", f"{second['power_mw']:.2f}",
                 f"{second['power_mw'] - first['power_mw']:+.2f}"])
    groups = simple_table(header, rows)

    header = ["Sign-off group", f"{first['label']} mW", f"{second['label']} mW", "Difference mW"]
    rows = [[name, f"{first['split'][name]:.2f}", f"{second['split'][name]:.2f}",
             f"{second['split'][name] - first['split'][name]:+.2f}"] for name, _ in SPLIT]
    split = simple_table(header, rows)
    return groups + "\n\n" + split + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs=2, metavar="LABEL=FOLDER", help="sign-off run folders (report.json, power/instances.tsv, layout/final.def), earlier first")
    parser.add_argument("--out", type=Path, help="file for the table; standard output if not given")
    args = parser.parse_args(argv)

    try:
        runs = []
        for run in args.runs:
            label, equals, folder = run.partition("=")
            if not equals or not label or not folder:
                raise InputError(f"run {run!r} is not LABEL=FOLDER")
            runs.append(read_run(label, folder))
    except InputError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    text = render(*runs)
    if args.out:
        args.out.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
