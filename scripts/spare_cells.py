#!/usr/bin/env python3
"""List the spare cells of a gangway_dcr layout, check that they are usable, and tell which a metal-only ECO used."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import LEF_FILES  # noqa: E402

MIN_FRACTION = 0.008
MAX_FRACTION = 0.015
# physical-only classes, not counted as standard cells
PHYSICAL_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
TIE_CELLS = re.compile(r"^sg13g2_tie(lo|hi)$")
SHOWN = 20
USE_COLUMNS = ("instance", "master", "x_um", "y_um", "orientation", "cluster", "state")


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

    directions = {}
    if re.search(r"^\s*PINS \d+ ;", text, re.M):
        for words in section(text, "PINS", path):
            if "DIRECTION" in words[:-1]:
                directions[unescape(words[1])] = words[words.index("DIRECTION") + 1]

    nets = {}
    for words in section(text, "NETS", path):
        statement = " ".join(words)
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        nets[unescape(words[1])] = [(unescape(inst), pin) for inst, pin in connections]
    return {"rows": rows, "components": components, "nets": nets, "directions": directions}


def group_cells(layout, masters, prefix):
    """Return (spares, ties, standard cell count) of a layout."""
    components = layout["components"]
    unknown = sorted({item["master"] for item in components.values() if item["master"] not in masters})
    if unknown:
        raise LayoutError(f"masters missing from the LEF: {', '.join(unknown[:5])}")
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
    return spares, ties, cells


def placement_failures(layout, masters, names):
    failures = []
    for name in names:
        item = layout["components"][name]
        if item["status"] not in ("PLACED", "FIXED"):
            failures.append(f"{name} is {item['status']}, not PLACED or FIXED")
            continue
        width = masters[item["master"]]["width"] or 0.0
        if not any(abs(row["y"] - item["y"]) < 1e-6 and row["x0"] - 1e-6 <= item["x"] and
                   item["x"] + width <= row["x1"] + 1e-6 for row in layout["rows"]):
            failures.append(f"{name} at ({item['x']:.3f}, {item['y']:.3f}) lies on no row of the core")
    return failures


def pin_nets(layout):
    found = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            found[(inst, pin)] = net
    return found


def check_spares(layout, masters, prefix):
    """Return (spares, ties, standard cell count, failures)."""
    components = layout["components"]
    spares, ties, cells = group_cells(layout, masters, prefix)
    pin_net = pin_nets(layout)

    def drivers(net):
        found = []
        for inst, pin in layout["nets"][net]:
            if inst == "PIN":
                found.append(("PIN", pin))
            elif pin in masters[components[inst]["master"]]["outputs"]:
                found.append((inst, pin))
        return found

    failures = placement_failures(layout, masters, spares + ties)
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


# after a metal-only ECO

def spare_use(layout, masters, prefix):
    """Return (spares, ties, standard cell count, {name: (cluster, state)}, failures).

    A spare is used once any input leaves its cluster's tie net or its output
    drives a pin, and free otherwise.
    """
    components = layout["components"]
    nets = layout["nets"]
    spares, ties, cells = group_cells(layout, masters, prefix)
    pin_net = pin_nets(layout)

    def drivers(net):
        found = []
        for inst, pin in nets[net]:
            if inst == "PIN":
                if layout["directions"].get(pin) != "OUTPUT":
                    found.append(("PIN", pin))
            elif pin in masters[components[inst]["master"]]["outputs"]:
                found.append((inst, pin))
        return found

    def listed(connections):
        return ", ".join(f"{inst}/{pin}" for inst, pin in connections) or "nothing"

    failures = placement_failures(layout, masters, spares + ties)
    naming = re.compile(rf"{re.escape(prefix)}(\d+)_(tie|\d+)")
    clusters = {}
    for name in spares + ties:
        match = naming.fullmatch(name)
        if not match or (match.group(2) == "tie") != (name in ties):
            kind = "tie cell" if name in ties else "spare"
            failures.append(f"{name} ({components[name]['master']}) is a {kind} not named "
                            f"{prefix}N_{'tie' if name in ties else 'K'}")
            continue
        clusters[name] = int(match.group(1))

    # tie net of each cluster
    tie_nets = {}
    for name in ties:
        if name not in clusters:
            continue
        cluster = clusters[name]
        outputs = sorted(masters[components[name]["master"]]["outputs"])
        net = pin_net.get((name, outputs[0])) if len(outputs) == 1 else None
        if net is None:
            failures.append(f"{name} drives no net, so cluster {cluster} has no tie net")
            continue
        others = [driver for driver in drivers(net) if driver != (name, outputs[0])]
        if others:
            failures.append(f"tie net {net} of cluster {cluster} is driven by {listed(others)} as well")
        tie_nets[cluster] = net
    owners = {net: cluster for cluster, net in tie_nets.items()}
    tied = {clusters[name] for name in ties if name in clusters}
    for cluster in sorted({clusters[name] for name in spares if name in clusters} - tied):
        failures.append(f"cluster {cluster} has no tie cell {prefix}{cluster}_tie")

    states = {}
    for name in spares:
        item = components[name]
        master = masters[item["master"]]
        if SEQUENTIAL.match(item["master"]):
            failures.append(f"{name} is a sequential cell ({item['master']})")
        cluster = clusters.get(name)
        if cluster not in tie_nets:
            continue
        wired = []
        for pin in sorted(master["inputs"]):
            net = pin_net.get((name, pin))
            if net is None:
                failures.append(f"{name}/{pin} is on no net")
            elif net in owners and owners[net] != cluster:
                failures.append(f"{name}/{pin} is on net {net}, the tie net of cluster {owners[net]}, not of its own")
            elif net != tie_nets[cluster]:
                sources = drivers(net)
                if len(sources) != 1:
                    failures.append(f"{name}/{pin} is on net {net}, driven by {listed(sources)}, not by one driver")
                wired.append(pin)
        driving = []
        for pin in sorted(master["outputs"]):
            net = pin_net.get((name, pin))
            loads = [connection for connection in nets.get(net, []) if connection != (name, pin)]
            if not loads:
                continue
            others = [driver for driver in drivers(net) if driver != (name, pin)]
            if net in owners:
                failures.append(f"{name}/{pin} drives net {net}, the tie net of cluster {owners[net]}")
            elif others:
                failures.append(f"{name}/{pin} drives net {net} together with {listed(others)}")
            driving.append(pin)
        if wired and not driving:
            failures.append(f"{name} takes {', '.join(wired)} from logic but drives nothing")
        states[name] = (cluster, "used" if wired or driving else "free")
    for name in ties:
        if clusters.get(name) in tie_nets:
            states[name] = (clusters[name], "tie")
    return spares, ties, cells, states, failures


def placement_changes(start, final):
    """Components that a metal-only ECO added, removed, replaced or moved."""
    before, after = start["components"], final["components"]
    changes = []
    for name, item in before.items():
        now = after.get(name)
        if now is None:
            changes.append(f"{name} ({item['master']}) is gone")
        elif now["master"] != item["master"]:
            changes.append(f"{name} is {now['master']}, was {item['master']}")
        elif (now["x"], now["y"], now["orient"]) != (item["x"], item["y"], item["orient"]):
            changes.append(f"{name} is at {place_text(now)}, was at {place_text(item)}")
    for name in sorted(set(after) - set(before)):
        changes.append(f"{name} ({after[name]['master']}) is new")
    return changes


def place_text(item):
    if item["x"] is None:
        return item["status"]
    return f"({item['x']:.3f}, {item['y']:.3f}) {item['orient']}"


def use_rows(layout, states):
    """Listing rows of every spare and tie cell, by cluster, tie first, then by kind."""
    components = layout["components"]

    def order(name):
        cluster, state = states[name]
        index = name.rsplit("_", 1)[1]
        return cluster, state != "tie", components[name]["master"], int(index) if index.isdigit() else -1

    rows = []
    for name in sorted(states, key=order):
        item = components[name]
        cluster, state = states[name]
        rows.append({"instance": name, "master": item["master"], "x_um": f"{item['x']:.3f}",
                     "y_um": f"{item['y']:.3f}", "orientation": item["orient"], "cluster": str(cluster),
                     "state": state})
    return rows


def use_table(rows, source):
    """Used and free spares by cluster and kind, and the totals by kind, from listing rows."""
    kinds = sorted({row["master"] for row in rows if row["state"] != "tie"})
    clusters = {}
    for row in rows:
        cluster = clusters.setdefault(int(row["cluster"]), {"tie": None, "kinds": {}})
        if row["state"] == "tie":
            cluster["tie"] = row
        else:
            counts = cluster["kinds"].setdefault(row["master"], {"used": 0, "free": 0})
            counts[row["state"]] += 1

    def grid(cells):
        widths = [max(len(cell) for cell in column) for column in zip(*cells)]
        return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells]

    cells = [["cluster", "tie x_um", "tie y_um"] + kinds + ["used", "free"]]
    for number, cluster in sorted(clusters.items()):
        tie = cluster["tie"] or {"x_um": "-", "y_um": "-"}
        counts = [cluster["kinds"].get(kind, {"used": 0, "free": 0}) for kind in kinds]
        cells.append([str(number), tie["x_um"], tie["y_um"]]
                     + [f"{count['used']}/{count['used'] + count['free']}" for count in counts]
                     + [str(sum(count["used"] for count in counts)), str(sum(count["free"] for count in counts))])
    lines = [f"# spare cells of {source} by cluster and kind, as used/all", ""] + grid(cells) + [""]
    totals = [["kind", "used", "free", "all"]]
    for kind in kinds + [None]:
        chosen = [row for row in rows if row["state"] != "tie" and kind in (None, row["master"])]
        used = sum(row["state"] == "used" for row in chosen)
        totals.append([kind or "every kind", str(used), str(len(chosen) - used), str(len(chosen))])
    return "\n".join(lines + grid(totals)) + "\n"


def read_use(path):
    """Listing rows of a spare list written with --eco."""
    lines = Path(path).read_text().splitlines()
    if not lines or tuple(lines[0].split("\t")) != USE_COLUMNS:
        raise LayoutError(f"{path}: the header is not {' '.join(USE_COLUMNS)}")
    rows = []
    for line in lines[1:]:
        row = dict(zip(USE_COLUMNS, line.split("\t")))
        if len(line.split("\t")) != len(USE_COLUMNS) or row["state"] not in ("used", "free", "tie"):
            raise LayoutError(f"{path}: cannot read '{line}'")
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", help="tab-separated list of the spare cells, written only if every check passes")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--lef", action="append", help="LEF files of every master (default: the kit's)")
    parser.add_argument("--eco", action="store_true",
                        help="the layout is a metal-only ECO's, so spares may be used; the list gives each one's state")
    parser.add_argument("--start", help="the layout that the ECO started from, where every cell must stand as here "
                                        "(implies --eco)")
    parser.add_argument("--summary", help="with --eco, the used and free spares by cluster and kind")
    args = parser.parse_args()
    eco = args.eco or args.start is not None
    if args.summary and not eco:
        parser.error("--summary needs --eco")

    changes = []
    try:
        masters = read_lef(args.lef or LEF_FILES)
        layout = read_def(args.def_file)
        if eco:
            spares, ties, cells, states, failures = spare_use(layout, masters, args.prefix)
        else:
            spares, ties, cells, failures = check_spares(layout, masters, args.prefix)
        if args.start:
            start = read_def(args.start)
            *_, start_states, start_failures = spare_use(start, masters, args.prefix)
            failures += [f"start layout: {message}" for message in start_failures]
            changes = placement_changes(start, layout)
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"spare_cells: cannot check {args.def_file}: {error}", file=sys.stderr)
        return 2

    if not spares:
        failures.append(f"no spare cells named {args.prefix}*")
    fraction = len(spares) / cells if cells else 0.0
    if spares and not MIN_FRACTION <= fraction <= MAX_FRACTION:
        failures.append(f"{len(spares)} spare cells are {100 * fraction:.2f}% of {cells} standard cells, "
                        f"outside {100 * MIN_FRACTION:.1f}% to {100 * MAX_FRACTION:.1f}%")
    failures += changes[:SHOWN]
    if len(changes) > SHOWN:
        failures.append(f"and {len(changes) - SHOWN} more cells added, removed, replaced or moved since the start")
    for message in failures:
        print(f"FAIL {message}")
    counts = f"spare cells: {len(spares)} with {len(ties)} tie cells, {100 * fraction:.2f}% of {cells} standard cells"
    if eco:
        used = sum(state == "used" for _, state in states.values())
        counts += f", {used} used and {sum(state == 'free' for _, state in states.values())} free"
    print(f"{counts}, {len(failures)} failed")
    if args.start:
        before = sum(state == "used" for _, state in start_states.values())
        print(f"against {args.start}: {len(changes)} cells added, removed, replaced or moved; "
              f"{before} spares used there")
    if failures:
        return 1

    components = layout["components"]
    if eco:
        rows = use_rows(layout, states)
        table = use_table(rows, args.def_file)
        print(table, end="")
        if args.summary:
            Path(args.summary).write_text(table)
    if args.out and eco:
        with open(args.out, "w") as handle:
            handle.write("\t".join(USE_COLUMNS) + "\n")
            for row in rows:
                handle.write("\t".join(row[column] for column in USE_COLUMNS) + "\n")
    elif args.out:
        with open(args.out, "w") as handle:
            handle.write("instance\tmaster\tx_um\ty_um\torientation\n")
            for name in sorted(spares + ties, key=lambda name: (components[name]["y"], components[name]["x"], name)):
                item = components[name]
                handle.write(f"{name}\t{item['master']}\t{item['x']:.3f}\t{item['y']:.3f}\t{item['orient']}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
