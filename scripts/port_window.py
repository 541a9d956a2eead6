#!/usr/bin/env python3
"""Setup and hold window that the block's Liberty views demand at its inputs."""
import argparse
import json
import re
import sys
from bisect import bisect_right

# pins by interface, each with the clock its arcs count from
GROUPS = (
    ("lane_s_*", re.compile(r"^lane_s_"), "clk"),
    ("m_axis_tready", re.compile(r"^m_axis_tready$"), "clk"),
    ("cfg_req, cfg_we, cfg_addr, cfg_wdata", re.compile(r"^cfg_(req|we|addr|wdata)"), "cfg_clk"),
)
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


class LibertyError(Exception):
    pass


def numbers(text):
    return [float(value) for value in re.split(r"[\s,\"\\]+", text) if value]


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
        indices = {key: numbers(value) for key, value in re.findall(r"(index_\d)\(\"([^\"]*)\"\)", body)}
        templates[match.group(1)] = (variables, indices)
    return templates


def interpolate(table, index_1, index_2, x, y):
    """Bilinear value of a table at related transition x and constrained transition y."""
    def bracket(axis, value):
        position = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
        low, high = axis[position], axis[position + 1]
        return position, (value - low) / (high - low)
    row, fx = bracket(index_1, x)
    column, fy = bracket(index_2, y)
    top = table[row][column] * (1 - fy) + table[row][column + 1] * fy
    bottom = table[row + 1][column] * (1 - fy) + table[row + 1][column + 1] * fy
    return top * (1 - fx) + bottom * fx


def read_constraints(path, slew):
    """{pin: {(related pin, setup|hold): worst value in ns}} at the given slews."""
    with open(path) as handle:
        text = handle.read()
    templates = read_templates(text)
    if not templates:
        raise LibertyError(f"{path}: no table templates")
    found = {}
    for pin_match in re.finditer(r'\n    pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        pin, body = pin_match.groups()
        for arc in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            arc_body = arc.group(1)
            kind = re.search(r"timing_type\s*:\s*(setup|hold)_rising\s*;", arc_body)
            if not kind:
                continue
            related = re.search(r'related_pin\s*:\s*"(\w+)"\s*;', arc_body)
            if not related:
                raise LibertyError(f"{path}: pin {pin} has a {kind.group(1)} arc without a related pin")
            values = []
            for name, template, data in re.findall(r"(rise|fall)_constraint\((\w+)\)\s*\{\s*values\((.*?)\);", arc_body, re.S):
                if template not in templates:
                    raise LibertyError(f"{path}: pin {pin} uses the unknown template {template}")
                variables, indices = templates[template]
                if variables.get("variable_1") != "related_pin_transition" or \
                   variables.get("variable_2") != "constrained_pin_transition":
                    raise LibertyError(f"{path}: template {template} is not indexed by the two transitions")
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', data)]
                if len(rows) != len(indices["index_1"]) or any(len(row) != len(indices["index_2"]) for row in rows):
                    raise LibertyError(f"{path}: pin {pin}: a table does not match template {template}")
                values.append(interpolate(rows, indices["index_1"], indices["index_2"], slew, slew))
            if not values:
                raise LibertyError(f"{path}: pin {pin} has a {kind.group(1)} arc without tables")
            key = (related.group(1), kind.group(1))
            found.setdefault(pin, {})[key] = max(values + [found.get(pin, {}).get(key, -1e9)])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the block's sign-off run")
    parser.add_argument("--slew", type=float, default=0.1, help="clock and data transition at the pins, ns")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("libs", nargs="+", help="CORNER=FILE for each of slow, typ and fast")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
        lines = [f"input window of gangway_dcr from its views, at {args.slew} ns of clock and data transition",
                 "times in ns from the clock edge at the block's pin, and from the block's mean register arrival",
                 f"{'corner':7} {'inputs':38} {'clock':8} {'setup':>7} {'hold':>7} {'mean':>7} "
                 f"{'from mean':>17}"]
        seen = set()
        for item in args.libs:
            corner, _, path = item.partition("=")
            if corner not in CORNERS or not path:
                raise LibertyError(f"cannot read '{item}', expected CORNER=FILE")
            seen.add(corner)
            constraints = read_constraints(path, args.slew)
            for label, pattern, clock in GROUPS:
                pins = [pin for pin in constraints if pattern.match(pin)]
                if not pins:
                    raise LibertyError(f"{path}: no pin of {label}")
                setups = [constraints[pin].get((clock, "setup")) for pin in pins]
                holds = [constraints[pin].get((clock, "hold")) for pin in pins]
                if None in setups or None in holds:
                    raise LibertyError(f"{path}: a pin of {label} has no setup or hold arc from {clock}")
                key = f"clock_arrival_{clock}_func_{CORNERS[corner]}_ns"
                if key not in figures:
                    raise LibertyError(f"{args.report} has no figure {key}")
                mean = figures[key]
                setup, hold = max(setups), max(holds)
                # stable from setup before the edge to hold after it
                window = f"{-setup - mean:+.3f} to {hold - mean:+.3f}"
                lines.append(f"{corner:7} {label:38} {clock:8} {setup:7.3f} {hold:7.3f} {mean:7.3f} {window:>17}")
        if seen != set(CORNERS):
            raise LibertyError(f"views given for {sorted(seen)}, not for slow, typ and fast")
    except (LibertyError, OSError, KeyError, ValueError, ZeroDivisionError) as error:
        print(f"port_window: cannot read the views: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
