#!/usr/bin/env python3
"""Compare the clock trees of two DEF files of a block: the same tree cells, placed alike, and the same sinks."""

import argparse
import re
import sys
from collections import Counter, deque
from pathlib import Path

CLOCKS = ("clk", "cfg_clk")
SHOWN = 40

OUTPUTS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[hl]")
GATE = re.compile(r"^sg13g2_s?lgcp")
SRAM = re.compile(r"^RM_IHPSG13_")
DIODE = re.compile(r"^sg13g2_antenna")
CELL = re.compile(r"^sg13g2_")

# select and enable inputs of combinational cells stop the trace like a data pin
CONTROLS = {"S", "S0", "S1", "TE_B"}


class DefError(Exception):
    pass


class Design:
    def __init__(self):
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.instance_pins = {}


def number(word, path, line):
    try:
        return int(word)
    except ValueError:
        raise DefError(f"{path}:{line}: '{word}' is not a whole number") from None


def read_component(words, design, path, line):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise DefError(f"{path}:{line}: malformed component")
    name, master = words[1], words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if index + 5 >= len(words) or words[index + 1] != "(" or words[index + 4] != ")":
                raise DefError(f"{path}:{line}: malformed placement of {name}")
            place = (number(words[index + 2], path, line), number(words[index + 3], path, line), words[index + 5])
    if name in design.components:
        raise DefError(f"{path}:{line}: component {name} is given twice")
    design.components[name] = (master, place)


def read_port(words, design, path, line):
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        raise DefError(f"{path}:{line}: malformed pin")
    net = next((words[index + 1] for index, word in enumerate(words[:-1]) if word == "NET"), None)
    if words[1] in design.ports:
        raise DefError(f"{path}:{line}: pin {words[1]} is given twice")
    design.ports[words[1]] = net


def read_connections(words, path, line):
    """Net name and its (instance, pin) pairs from the words ahead of the first option."""
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"{path}:{line}: malformed net")
    pairs = []
    index = 2
    while index < len(words):
        if words[index] != "(":
            raise DefError(f"{path}:{line}: '{words[index]}' in the connections of {words[1]}")
        try:
            close = words.index(")", index)
        except ValueError:
            raise DefError(f"{path}:{line}: unclosed connection in {words[1]}") from None
        inside = words[index + 1:close]
        if len(inside) < 2 or inside[0] == "*":
            raise DefError(f"{path}:{line}: connection '( {' '.join(inside)} )' is not read by this comparison")
        pairs.append((inside[0], inside[1]))
        index = close + 1
    return words[1], pairs


def read_def(path):
    design = Design()
    declared = {}
    counted = Counter()
    section = None
    statement = []
    wiring = False
    ended = False
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None

    with handle:
        try:
            for line_number, line in enumerate(handle, 1):

                # routed geometry of a net
                if wiring:
                    if line.lstrip().startswith("- "):
                        raise DefError(f"{path}:{line_number}: net in NETS runs into the next one")
                    if line.rstrip().endswith(";"):
                        wiring = False
                    continue

                words = line.split()
                if not words:
                    continue

                if section is None:
                    if words[0] in ("COMPONENTS", "PINS", "NETS"):
                        if words[0] in declared or len(words) != 3 or words[2] != ";":
                            raise DefError(f"{path}:{line_number}: unexpected {line.strip()}")
                        section = words[0]
                        declared[section] = number(words[1], path, line_number)
                    elif words == ["END", "DESIGN"]:
                        ended = True
                        break
                    continue

                if words[0] == "END":
                    if words != ["END", section] or statement:
                        raise DefError(f"{path}:{line_number}: {line.strip()} inside {section}")
                    if counted[section] != declared[section]:
                        raise DefError(f"{path}: {section} declares {declared[section]} "
                                       f"but holds {counted[section]}")
                    section = None
                    continue

                if words[0] == "-" and statement:
                    raise DefError(f"{path}:{line_number}: statement in {section} runs into the next one")

                if section != "NETS":
                    statement += words
                    if statement[-1] == ";":
                        counted[section] += 1
                        if section == "COMPONENTS":
                            read_component(statement, design, path, line_number)
                        else:
                            read_port(statement, design, path, line_number)
                        statement = []
                    continue

                # a net's connections end at its first option, ahead of the wiring
                depth = 0
                finished = False
                for index, word in enumerate(words):
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        depth -= 1
                    elif depth == 0 and (word.startswith("+") or word == ";"):
                        statement += words[:index]
                        finished = True
                        break
                if not finished:
                    statement += words
                    continue
                name, pairs = read_connections(statement, path, line_number)
                statement = []
                counted["NETS"] += 1
                if name in design.nets:
                    raise DefError(f"{path}:{line_number}: net {name} is given twice")
                design.nets[name] = pairs
                for instance, pin in pairs:
                    if instance != "PIN":
                        design.instance_pins.setdefault(instance, []).append((pin, name))
                wiring = not line.rstrip().endswith(";")
        except UnicodeDecodeError:
            raise DefError(f"{path}: not a text file") from None

    if not ended:
        raise DefError(f"{path}: ends before END DESIGN, so the file is cut short")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            raise DefError(f"{path}: no {section} section")
    return design


def classify(master, pin):
    """Role of an instance pin that a clock net reaches."""
    if SRAM.match(master):
        return ("sink", "sram") if pin.endswith("_CLK") else ("stop", "data pin")
    if not CELL.match(master):
        return ("unknown", None)
    if pin in OUTPUTS:
        return ("stop", "second driver")
    if FLOP.match(master):
        return ("sink", "flop") if pin == "CLK" else ("stop", "data pin")
    if LATCH.match(master):
        return ("sink", "latch") if pin.startswith("GATE") else ("stop", "data pin")
    if GATE.match(master):
        return ("tree", "clock gate") if pin == "CLK" else ("stop", "enable pin")
    if DIODE.match(master):
        return ("stop", "diode")
    if pin in CONTROLS:
        return ("stop", "select pin")
    return ("tree", "cell")


def trace(design, path, port):
    """Tree cells, sinks and stops of the clock that enters at a port."""
    if port not in design.ports:
        raise DefError(f"{path}: no clock port {port}")
    start = design.ports[port]
    if start not in design.nets:
        raise DefError(f"{path}: port {port} is on no net")
    tree = {}
    sinks = {}
    stops = {}
    queue = deque([(start, ("PIN", port))])
    seen = {start}

    while queue:
        net, driver = queue.popleft()
        source = " ".join(driver)
        for instance, pin in design.nets[net]:
            if (instance, pin) == driver:
                continue
            if instance == "PIN":
                stops[("PIN", pin)] = ("port", net, source)
                continue
            if instance not in design.components:
                raise DefError(f"{path}: net {net} names an unknown component {instance}")
            master, place = design.components[instance]
            role, kind = classify(master, pin)
            if role == "unknown":
                raise DefError(f"{path}: net {net} reaches {instance} {pin} of master {master}, "
                               "which this comparison cannot classify")
            if role == "sink":
                sinks[(instance, pin)] = (kind, master, net, source)
            elif role == "stop":
                stops[(instance, pin)] = (kind, net, source)
            else:
                if instance in tree:
                    tree[instance]["inputs"].add((pin, source))
                    continue
                tree[instance] = {"master": master, "place": place, "inputs": {(pin, source)}}
                for output, output_net in design.instance_pins.get(instance, []):
                    if output in OUTPUTS and output_net not in seen:
                        seen.add(output_net)
                        queue.append((output_net, (instance, output)))
    return tree, sinks, stops


def traced(path, clocks):
    design = read_def(path)
    return {clock: trace(design, path, clock) for clock in clocks}


def place_text(place):
    return "unplaced" if place is None else f"({place[0] / 1000:g} {place[1] / 1000:g}) {place[2]}"


def inputs_text(inputs):
    return ", ".join(f"{pin} from {source}" for pin, source in sorted(inputs))


def summary(trace_result):
    """Rows of counts: tree cells by master, sinks by kind and pin, stops by kind."""
    tree, sinks, stops = trace_result
    rows = {("tree cells", ""): len(tree)}
    for master, count in Counter(cell["master"] for cell in tree.values()).items():
        rows[("tree cells", master)] = count
    rows[("sinks", "")] = len(sinks)
    for (kind, pin), count in Counter((value[0], key[1]) for key, value in sinks.items()).items():
        rows[("sinks", f"{kind} {pin}")] = count
    rows[("stops", "")] = len(stops)
    for kind, count in Counter(value[0] for value in stops.values()).items():
        rows[("stops", kind)] = count
    return rows


def differences(first, second):
    """(kind, text) of every change from the first trace to the second."""
    tree_one, sinks_one, stops_one = first
    tree_two, sinks_two, stops_two = second
    found = []

    for name in sorted(set(tree_one) - set(tree_two)):
        cell = tree_one[name]
        found.append(("tree cell removed", f"{name} {cell['master']} at {place_text(cell['place'])}"))
    for name in sorted(set(tree_two) - set(tree_one)):
        cell = tree_two[name]
        found.append(("tree cell added", f"{name} {cell['master']} at {place_text(cell['place'])}"))
    for name in sorted(set(tree_one) & set(tree_two)):
        one, two = tree_one[name], tree_two[name]
        if one["master"] != two["master"]:
            found.append(("tree cell resized", f"{name} {one['master']} to {two['master']}"))
        if one["place"] != two["place"]:
            if one["place"] and two["place"] and one["place"][:2] == two["place"][:2]:
                found.append(("tree cell turned", f"{name} {one['place'][2]} to {two['place'][2]}"))
            else:
                found.append(("tree cell moved", f"{name} {place_text(one['place'])} to {place_text(two['place'])}"))
        if one["inputs"] != two["inputs"]:
            found.append(("tree cell on another net", f"{name} {inputs_text(one['inputs'])} "
                                                      f"to {inputs_text(two['inputs'])}"))

    for key in sorted(set(sinks_one) - set(sinks_two)):
        found.append(("sink removed", f"{' '.join(key)} on {sinks_one[key][2]}"))
    for key in sorted(set(sinks_two) - set(sinks_one)):
        found.append(("sink added", f"{' '.join(key)} on {sinks_two[key][2]}"))
    for key in sorted(set(sinks_one) & set(sinks_two)):
        (_, master_one, net_one, source_one), (_, master_two, net_two, source_two) = sinks_one[key], sinks_two[key]
        if source_one != source_two:
            found.append(("sink on another net", f"{' '.join(key)} from {net_one} ({source_one}) "
                                                 f"to {net_two} ({source_two})"))
        if master_one != master_two:
            found.append(("sink resized", f"{' '.join(key)} {master_one} to {master_two}"))

    for key in sorted(set(stops_one) - set(stops_two)):
        found.append(("stop removed", f"{stops_one[key][0]} {' '.join(key)} on {stops_one[key][1]}"))
    for key in sorted(set(stops_two) - set(stops_one)):
        found.append(("stop added", f"{stops_two[key][0]} {' '.join(key)} on {stops_two[key][1]}"))
    return found


def report(clocks, first, second):
    lines = []
    faults = 0
    for clock in clocks:
        rows = [summary(first[clock]), summary(second[clock])]
        keys = sorted(set(rows[0]) | set(rows[1]), key=lambda key: (("tree cells", "sinks", "stops").index(key[0]),
                                                                     key[1] != "", key[1]))
        lines += ["", f"clock {clock}", f"  {'':30} {'first':>8} {'second':>8}"]
        for group, item in keys:
            label = group if not item else f"  {item}"
            one, two = rows[0].get((group, item), 0), rows[1].get((group, item), 0)
            mark = "" if one == two else "  DIFFERENT"
            lines.append(f"  {label:30} {one:8d} {two:8d}{mark}")

        # a stop is where the clock reaches a pin that is neither a sink nor a tree cell input
        stops = sorted(first[clock][2].items())
        for key, (kind, net, _) in stops[:SHOWN]:
            lines.append(f"  stop at {kind}: {' '.join(key)} on {net}")
        if len(stops) > SHOWN:
            lines.append(f"  and {len(stops) - SHOWN} more stops")

        found = differences(first[clock], second[clock])
        faults += len(found)
        if found:
            lines.append(f"  {'differences':30} {len(found):17d}")
            for kind, count in Counter(kind for kind, _ in found).items():
                lines.append(f"    {kind:28} {count:17d}")
        for kind, text in found[:SHOWN]:
            lines.append(f"  {kind}: {text}")
        if len(found) > SHOWN:
            lines.append(f"  and {len(found) - SHOWN} more")
        if not found:
            lines.append(f"  {clock}: same tree")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="DEF file whose clock tree is kept, such as the released one")
    parser.add_argument("second", help="DEF file to hold against it, such as the ECO")
    parser.add_argument("--clock", action="append",
                        help=f"clock port to trace, repeatable, {' and '.join(CLOCKS)} by default")
    parser.add_argument("--out", help="write the report to this file as well")
    args = parser.parse_args()
    clocks = args.clock or list(CLOCKS)

    try:
        traces = [traced(path, clocks) for path in (args.first, args.second)]
    except DefError as error:
        print(f"compare_clock_tree: FAIL {error}")
        return 2

    lines, faults = report(clocks, *traces)
    lines = [f"first:  {args.first}", f"second: {args.second}"] + lines + [""]
    if faults:
        lines.append(f"FAIL {faults} differences in the clock trees of {', '.join(clocks)}")
    else:
        lines.append(f"PASS clock trees of {', '.join(clocks)} have the same cells, placement and sinks")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
