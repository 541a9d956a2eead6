#!/usr/bin/env python3
"""List the spare cells of a gangway_dcr layout and check that they are usable."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import LEF_FILES  # noqa: E402

MIN_FRACTION = 0.008
MAX_FRACTION = 0.015
# physical-only classes, not counted as standard cells
PHYSICAL_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
TIE_CELLS = re.compile(r"^sg13g2_tie(lo|hi)$")


class LayoutError(Exception):
    pass


def read_lef(paths):
    """Return {master: {"class": ..., "width": ..., "inputs": set, "outputs": set}}."""
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise LayoutError(f"missing LEF {path}")
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": None, "subclass": None, "width": None, "inputs": set(), "outputs": set()}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                    master["subclass"] = words[2] if len(words) > 2 else None
                elif words[0] == "SIZE" and pin is None:
                    master["width"] = float(words[1])
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        if pin["direction"] == "INPUT":
                            master["inputs"].add(pin["name"])
                        elif pin["direction"] in ("OUTPUT", "INOUT"):
                            master["outputs"].add(pin["name"])
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in masters and masters[words[1]] is master:
                    master = None
    if not masters:
        raise LayoutError(f"no macros in {' '.join(paths)}")
    return masters


def section(text, name, path):
    match = re.search(rf"^\s*{name} (\d+) ;\s*$(.*?)^\s*END {name}\s*$", text, re.S | re.M)
    if not match:
        raise LayoutError(f"{path}: no {name} section")
    statements = [statement.split() for statement in match.group(2).split(";")]
    statements = [words for words in statements if words]
    if any(words[0] != "-" for words in statements) or len(statements) != int(match.group(1)):
        raise LayoutError(f"{path}: {name} holds {len(statements)} statements, declared {match.group(1)}")
    return statements


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Units, rows, components and net connections of a DEF file."""
    if not os.path.exists(path):
        raise LayoutError(f"missing DEF {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise LayoutError(f"{path}: no UNITS")
    scale = float(units.group(1))

    rows = []
    row_pattern = r"^\s*ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)"
    for match in re.finditer(row_pattern, text, re.M):
        x, y, count, step = int(match.group(3)), int(match.group(4)), int(match.group(6)), int(match.group(8))
        rows.append({"x0": x / scale, "x1": (x + count * step) / scale, "y": y / scale, "orient": match.group(5)})
    if not rows:
        raise LayoutError(f"{path}: no ROW statements")

    components = {}
    for words in section(text, "COMPONENTS", path):
        if len(words) < 3:
            raise LayoutError(f"{path}: component statement {' '.join(words)!r}")
        item = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise LayoutError(f"{path}: component {words[1]}: no location after {word}")
                item.update(status=word, x=int(words[index + 2]) / scale, y=int(words[index + 3]) / scale,
                            orient=words[index + 5])
        components[unescape(words[1])] = item

    nets = {}
    for words in section(text, "NETS", path):
        statement = " ".join(words)
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        nets[unescape(words[1])] = [(unescape(inst), pin) for inst, pin in connections]
    return {"rows": rows, "components": components, "nets": nets}


def check_spares(layout, masters, prefix):
    """Return (spares, ties, standard cell count, failures)."""
    components = layout["components"]
    unknown = sorted({item["master"] for item in components.values() if item["master"] not in masters})
    if unknown:
        raise LayoutError(f"masters missing from the LEF: {', '.join(unknown[:5])}")

    pin_net = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def drivers(net):
        found = []
        for inst, pin in layout["nets"][net]:
            if inst == "PIN":
                found.append(("PIN", pin))
            elif pin in masters[components[inst]["master"]]["outputs"]:
                found.append((inst, pin))
        return found

    failures = []
    spares = []
    ties = []
    cells = 0
    for name, item in components.items():
        master = masters[item["master"]]
        if master["class"] != "CORE" or master["subclass"] in PHYSICAL_CLASSES:
            continue
        if not name.startswith(prefix):
            cells += 1
        elif TIE_CELLS.match(item["master"]):
            ties.append(name)
        else:
            spares.append(name)

    for name in spares + ties:
        item = components[name]
        if item["status"] not in ("PLACED", "FIXED"):
            failures.append(f"{name} is {item['status']}, not PLACED or FIXED")
            continue
        width = masters[item["master"]]["width"] or 0.0
        if not any(abs(row["y"] - item["y"]) < 1e-6 and row["x0"] - 1e-6 <= item["x"] and
                   item["x"] + width <= row["x1"] + 1e-6 for row in layout["rows"]):
            failures.append(f"{name} at ({item['x']:.3f}, {item['y']:.3f}) lies on no row of the core")

    for name in spares:
        item = components[name]
        master = masters[item["master"]]
        if SEQUENTIAL.match(item["master"]):
            failures.append(f"{name} is a sequential cell ({item['master']})")
        for pin in sorted(master["inputs"]):
            net = pin_net.get((name, pin))
            if net is None:
                failures.append(f"{name}/{pin} is on no net")
                continue
            sources = drivers(net)
            ties_here = [inst for inst, _ in sources
                         if inst.startswith(prefix) and TIE_CELLS.match(components[inst]["master"])]
            if len(sources) != 1 or len(ties_here) != 1:
                described = ", ".join(f"{inst}/{pin}" for inst, pin in sources) or "nothing"
                failures.append(f"{name}/{pin} is on net {net}, driven by {described}, not by one {prefix} tie cell")
        for pin in sorted(master["outputs"]):
            net = pin_net.get((name, pin))
            if net is None:
                continue
            loads = [f"{inst}/{load}" for inst, load in layout["nets"][net] if (inst, load) != (name, pin)]
            if loads:
                failures.append(f"{name}/{pin} drives {len(loads)} pins on net {net}, such as {loads[0]}")
    return spares, ties, cells, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", help="tab-separated list of the spare cells, written only if every check passes")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--lef", action="append", help="LEF files of every master (default: the kit's)")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef or LEF_FILES)
        layout = read_def(args.def_file)
        spares, ties, cells, failures = check_spares(layout, masters, args.prefix)
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"spare_cells: cannot check {args.def_file}: {error}", file=sys.stderr)
        return 2

    if not spares:
        failures.append(f"no spare cells named {args.prefix}*")
    fraction = len(spares) / cells if cells else 0.0
    if spares and not MIN_FRACTION <= fraction <= MAX_FRACTION:
        failures.append(f"{len(spares)} spare cells are {100 * fraction:.2f}% of {cells} standard cells, "
                        f"outside {100 * MIN_FRACTION:.1f}% to {100 * MAX_FRACTION:.1f}%")
    for message in failures:
        print(f"FAIL {message}")
    print(f"spare cells: {len(spares)} with {len(ties)} tie cells, {100 * fraction:.2f}% of {cells} standard cells, "
          f"{len(failures)} failed")
    if failures:
        return 1

    if args.out:
        components = layout["components"]
        with open(args.out, "w") as handle:
            handle.write("instance\tmaster\tx_um\ty_um\torientation\n")
            for name in sorted(spares + ties, key=lambda name: (components[name]["y"], components[name]["x"], name)):
                item = components[name]
                handle.write(f"{name}\t{item['master']}\t{item['x']:.3f}\t{item['y']:.3f}\t{item['orient']}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
